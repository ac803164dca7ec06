Interface specification
=======================

The velocity-filter bank integrator ``vfb`` takes one sweep of radar video at a time, one range
cell per beat, and for each cell updates eight velocity hypotheses from the prior integrated map.
It returns the eight updated bytes as one 64-bit record and streams the largest of them with its
hypothesis index. This document specifies what is seen at the ports and at the registers of the
ring, fully enough to verify the block from. Where two requests can meet on one address or
resource, the outcome is given, or it is stated that the order is free.

All rules below are for the main mode (``func``, with ``scan_en`` and ``scan_mode`` low). Numbers
are decimal unless written in hexadecimal (``0x1f``). A clock edge means a rising edge.

Ports
-----

Every data and handshake input is registered next to its pin, and every output comes from a
register next to its pin. The exceptions are the video_tready register, whose next value also
sees video_tvalid and video_tlast at the pins (see Video stream), and the prior_tready register,
whose next value also sees prior_tvalid at its pin. Clocks, resets and the scan controls are not
registered.

=====================  =====  ======  ======================================================
port                   dir    width   use
=====================  =====  ======  ======================================================
clk                    in     1       core clock, 143 MHz or 125 MHz (speed grade)
clk_ring               in     1       register ring clock, 25 MHz, asynchronous to clk
rst_n                  in     1       core reset, active low, asynchronous
rst_ring_n             in     1       ring reset, active low, asynchronous
scan_en                in     1       scan shift enable
scan_mode              in     1       test mode: reset synchronizers bypassed
scan_in                in     8       scan chain inputs
scan_out               out    8       scan chain outputs
ring_in_data           in     8       ring bytes from the previous node
ring_in_start          in     1       first byte of a frame on ring_in_data
ring_out_data          out    8       ring bytes to the next node
ring_out_start         out    1       first byte of a frame on ring_out_data
video_tdata            in     8       log amplitude of one range cell
video_tuser            in     10      azimuth of the sweep (read on its first beat)
video_tvalid           in     1
video_tready           out    1
video_tlast            in     1       last cell of a sweep (cell 1023)
prior_tdata            in     64      prior record: byte h is hypothesis h
prior_tuser            in     1       first beat of a restarted prior line
prior_tvalid           in     1
prior_tready           out    1
prior_tlast            in     1       last cell of a prior line
prior_restart          out    1       request to restart the prior stream
prior_restart_line     out    10      azimuth of the line that the restart must begin with
rec_tdata              out    64      updated record: byte h is hypothesis h
rec_tvalid             out    1
rec_tlast              out    1       record of cell 1023
det_tdata              out    16      detection: maximum and its hypothesis index
det_tvalid             out    1
det_tlast              out    1       detection of cell 1023
=====================  =====  ======  ======================================================

The record and detection streams have no TREADY. The map store and the plot extractor must take
a beat in every cycle in which TVALID is high.

Clocks and resets
-----------------

``clk`` clocks the whole core. ``clk_ring`` clocks the ring node and its side of the crossing. The
two clocks have no phase relation.

Each reset is asserted asynchronously and released through a two-stage synchronizer of its own
clock. The copy of the core reset that clears the memory enables, on clk, and the ring's copy of
the core reset, on clk_ring, are asserted through their two stages as well. A reset is said to
*end* at the second rising edge of its clock after the reset input rises. From that edge on the
domain runs. No port of a domain accepts a transfer while the domain is in reset or before the
edge after the reset ends.

Both clocks must run during either reset, because the memory enables and the synchronizers are
cleared on clock edges. Minimum reset lengths:

============  ==========================  =========================================================
reset         minimum assertion           reason
============  ==========================  =========================================================
rst_n         12 clk cycles               the memory enables are cleared by a copy of the reset that
                                          is synchronized on both edges and takes two clk cycles. A
                                          write performed before the reset must not be performed
                                          again: the ring lowers its request at E + 120 ns (see
                                          Writes at a core reset), a core reset does not lower it,
                                          and the core samples it again at the third clk edge after
                                          rst_n rises, so the reset plus two clk cycles must exceed
                                          the 80 ns from E + 40 ns to E + 120 ns. 12 cycles also
                                          keep rst_n low over two clk_ring edges (80 ns), which the
                                          ring's copy of the reset takes to be asserted
rst_ring_n    4 clk_ring cycles (160 ns)  the ring's own synchronizers take two cycles; the core
                                          finishes a write that was in the crossing within four clk
                                          cycles, long before the ring can take another frame
============  ==========================  =========================================================

Twelve clk cycles are 84 ns at 143 MHz and 96 ns at 125 MHz.

A core reset (rst_n alone):

* clears the sweep sequencer, the prior loader, every window slot's state, the pipeline's valid
  bits, the sticky error flags, and all three configuration sets (pending, next and the one in use)
  to zero, whatever was written to them before it;
* keeps the contents of the reciprocal table, the sine/cosine table and the window banks (the
  tables are undefined at power-up until the ring master has written them); an SRAM
  access that was started at the edge before the reset is completed, because the SRAM control
  registers have no asynchronous reset;
* drives video_tready, prior_tready, prior_restart, rec_tvalid and det_tvalid low from the
  reset's assertion until the reset ends;
* makes the ring refuse every write (no acknowledge) whose byte 0 is sent on from the third
  clk_ring edge after rst_n falls up to the second clk_ring edge after rst_n rises, while the ring's
  own copy of the core reset is asserted (see Writes at a core reset);
* does not cancel a write that is still in the crossing. Such a write is performed in the core
  after the reset ends (see Writes at a core reset).

After a core reset the ring master writes DISP_0 to DISP_7, GAIN and COMMIT again once STATUS
reads CORE_RESET low. A register write acknowledged shortly before the reset, or in its first two
clk_ring cycles, may stand after it, but the master cannot tell from the ring whether it does.

Writes at a core reset
~~~~~~~~~~~~~~~~~~~~~~

Let E be the clk_ring edge at which a write's byte 0 is driven onto ring_out_data with the ring's
answer. The core performs a register write and acknowledges it at the third clk edge after E. A
table write is acknowledged when its table port takes it, one clk cycle later when no sweep read
holds the port. The ring samples the acknowledge at the clk_ring edge E plus one clk_ring cycle,
and lowers its request two clk_ring cycles after that. A table write that sweep reads hold at its
port can be acknowledged after E + 40 ns. The ring then samples the acknowledge one clk_ring cycle
later, and for that write the last two rows below move by one clk_ring cycle. The outcome of a
write depends only on when rst_n falls against these edges, for a reset of at least the minimum
length:

===============================================  =================================================
core reset                                       outcome
===============================================  =================================================
E is the third clk_ring edge after the fall of   the write is refused (ack low) and the ring
rst_n or a later one, up to and including the    master sends it again
second clk_ring edge after rst_n rises
E is the first or second clk_ring edge after     the write is taken (ack high) and performed after
the fall of rst_n                                the reset ends, not before it. A register write
                                                 stands after the reset, and a COMMIT sets
                                                 COMMITTED
rst_n falls at or after E, before the clk_ring   the write is performed after the reset ends (it
edge at E plus one clk_ring cycle                may also have been performed before the reset).
                                                 A register write stands after the reset, and a
                                                 COMMIT sets COMMITTED
rst_n falls after the clk_ring edge at E plus    the write was performed before the reset and is
one clk_ring cycle                               not performed again. A register write is cleared
                                                 by the reset, and a table entry keeps the written
                                                 value
===============================================  =================================================

A table entry that was acknowledged therefore always holds the written value after the reset,
whether the write was performed before it, after it or both times.

At 125 MHz and 25 MHz, with n the number of clk edges from E to the fall of rst_n, a write
acknowledged before the reset is performed after it for n from 0 to 4 and not for n of 6 or more. At
n = 5 the clk_ring edge at E + 40 ns falls inside the clk cycle, and the outcome follows whether
rst_n falls before or after it. At 143 MHz the write is performed after the reset for n from 0 to 4
and not for n of 7 or more. The clk_ring edge at E + 40 ns falls in the cycle of n = 5 or of n = 6,
depending on the phase of clk against E, and the outcome in that cycle follows whether rst_n falls
before or after it. Before that cycle the write is performed after the reset, and after it the write
is not. When rst_n falls within a flip-flop's setup and hold window of one of these clk_ring edges,
either outcome is possible.

For a fall of rst_n before E only clk_ring edges count, at both grades. The write is taken when E
is the first or second clk_ring edge after the fall, and refused from the third on. When rst_n falls
within a flip-flop's setup and hold window of a clk_ring edge, that edge may or may not count as
the first, so a write whose E lies two clk_ring edges later may be taken or refused. Its
acknowledge and its request into the core always agree.

After a core reset the sequencer discards video up to and including the next beat with
video_tlast high, and then starts a sweep train (see Video stream). The loader discards prior
beats until a restart has been requested and its first beat has arrived (see Prior stream).

A ring reset (rst_ring_n alone):

* clears the ring node, its frame decoder and the ring's side of the crossing;
* drives ring_out_start low and ring_out_data to zero while it lasts; frames that were inside the
  node are lost, and zero is driven in place of every byte sampled up to the edge at which the
  reset ends;
* does not change the core's state. A write that was in the crossing is either performed or not
  performed, but never performed with other data or at another address, because the held address
  and data registers have no reset. If it was acknowledged, the ring master must send it again
  after a ring reset;
* after the reset ends, the node acts only on frames whose first byte it samples at or after the
  edge after the reset ended.

Both resets together behave as the two alone.

Video stream
------------

A sweep is 1024 beats, cells 0 to 1023 in order, with video_tlast high on cell 1023 only.
video_tuser carries the sweep's azimuth a (0 to 1023, 1024 lines per turn, clockwise from north)
and is read only on the first beat of a sweep. The block expects consecutive azimuths: after sweep
a it predicts a + 1 (modulo 1024).

Normal operation
  A sweep train starts with a first sweep whose beat waits at the port with video_tready low. The
  sequencer reads video_tuser of the waiting beat (which AXI4-Stream holds stable), requests the
  prior lines (see Prior stream), computes the geometry, waits for the window lines and fetches
  the first words. Only then does video_tready rise and the beat is accepted as cell 0 of sweep
  a. The sweeps after it run back to back at one cell per cycle.

Throughput
  When the video and the prior stream are both offered without bubbles from the start of a train,
  video_tready is high in every cycle after the first beat of the train, and the block accepts
  one cell per cycle across sweep boundaries. The prior stream then loads line a + 2 during
  sweep a, 2,052 beats (two lines and four beats) ahead of the video's cell and one line ahead of
  the window's leading line a + 1, held off by the hand-over rules below. Under other timing the block can stall either
  stream at any beat, but every result is the same.

Framing errors
  TLAST is checked on every beat that is processed. A discarded beat is looked at only for the
  TLAST that ends the discard. A *video framing error* is a beat with video_tlast high at a cell
  other than 1023, or a beat at cell 1023 with video_tlast low.

  * The erroneous beat itself is processed as its cell and gives a record.
  * If the error was a missing TLAST, the beats that follow are discarded (accepted with
    video_tready high, no record) up to and including the next beat with video_tlast high.
  * The sticky flag VFRAME is set, and a new sweep train starts with the next beat.

Azimuth errors
  An *azimuth error* is a first beat of a sweep, other than the first sweep of a train, whose
  video_tuser differs from the predicted azimuth. The beat has been accepted before the compare.
  The whole sweep is dropped: its first beat gives no record, its other beats are discarded up to
  and including the next beat with video_tlast high, the sticky flag AZIM is set, and a new sweep
  train starts with the next beat. A train therefore always runs on the lines that the map store
  sent for it. A first beat with a wrong azimuth and video_tlast high is both an azimuth error and
  a video framing error: AZIM and VFRAME are set, the beat gives no record, and a new train starts
  with the next beat.

Prior framing errors
  See Prior stream. They end the train in progress as well: the video beats of the sweep in
  progress that are accepted at or after the second clk edge after the one that accepted the faulty
  prior beat are discarded up to and including the next beat with video_tlast high, and a new
  train starts with the next beat. Records of the sweep in progress that were produced before
  that are not guaranteed to be correct, because the window may hold the faulty line.

When video_tready falls
  video_tready comes from a register. So that not one beat too many is accepted, its next value
  is computed from video_tvalid and video_tlast at the pins (through the input logic, not through
  the input registers): video_tready is low in the cycle after a beat with video_tlast high is
  accepted whenever the following beat must wait (the end of a discard, the end of a sweep that
  ends a train, and the end of a sweep after which the next sweep is not yet ready).

Prior stream
------------

The map store sends the prior integrated map one line after another, 1024 beats a line, cells 0 to
1023, prior_tlast high on cell 1023. Byte h of prior_tdata is hypothesis h's value at that cell.
The stream carries no azimuth. The lines must be consecutive, starting at the line that the last
restart asked for.

Restart
  At the start of every sweep train the block asks for the lines a − 1, a, a + 1, ... where a is
  the azimuth read from the waiting video beat. It drives prior_restart_line = a − 1 (modulo 1024)
  and raises prior_restart. Both hold until the beat that answers the request is accepted, and
  prior_restart falls in the cycle after it. While prior_restart is low, prior_restart_line keeps
  its last value. The map store must then send line a − 1 from cell 0,
  with prior_tuser high on that first beat and low on every other beat. It may end its current
  line early to do so. While a restart is pending the loader accepts and discards every beat
  whose prior_tuser is low. A beat with prior_tuser high that is accepted before the clk edge at
  which prior_restart rises is taken as an ordinary beat, and one accepted at that edge is
  discarded.

  After a core reset, and after a prior framing error, the loader accepts and discards prior
  beats until the next restart has been requested and answered.

Hand-over
  The eight banks hold four lines each. During sweep a three of them hold lines a − 1, a and a + 1,
  and the fourth receives line a + 2. When sweep a ends, the slot of line a − 1 receives line a + 3.
  Hand-over is word by word: a prior beat of line a + 3 is held off (prior_tready low) while the
  eight-cell word that it belongs to is still needed by sweep a in some bank. A beat of line a + 4
  is held off until sweep a + 1 has started. A sweep is held off (video_tready low) while a word
  that it needs has not yet been written.

  In bank h, sweep a needs line a and one outer line: line a − 1 when c of hypothesis h in sweep a
  (see Arithmetic) is above zero, and line a + 1 when it is zero or below. A word of line a − 1 is
  therefore needed by sweep a only in the banks whose c is above zero. The first sweep of a train
  still waits until lines a − 1, a and a + 1 are complete.

  In release 1.3 every sweep needed all three lines in every bank. Against that release a line may
  be released earlier, never later, and the stall timing of either stream may change only towards
  fewer stalls. A sweep no longer waits for words of line a + 1 in a bank whose c is above zero,
  and a beat of line a + 3 is no longer held off for a bank whose c is zero or below. For the same
  accepted beats the records and detections are the same as in release 1.3, each 14 cycles after
  its beat.

Prior framing errors
  A beat with prior_tlast high at a cell other than 1023, or a cell 1023 with prior_tlast low, is a
  *prior framing error*. TLAST is checked only on beats that the loader keeps: the beats of the
  lines being loaded that are accepted before the clk edge at which prior_restart next rises, and
  the answer to a restart, on which prior_tlast high is an error. Beats accepted from that edge up
  to the answer are discarded unchecked, like every other discarded beat. The sticky flag PFRAME is
  set, the loader discards until the next restart is answered, and the video train in progress
  ends (see Video stream). The same rule holds between sweeps and while a train waits for its
  first beat: the next sweep that arrives is then discarded, and a new train starts after it.

  A train runs from the clk edge at which its prior_restart rises. While no train runs, a prior
  framing error only sets PFRAME, and the next train starts normally. If the faulty beat is
  accepted at clk edge e and prior_restart would rise at e + 3, the train start is held back by one
  cycle and prior_restart rises at e + 4.

Records and detections
----------------------

Every video beat that is processed (not discarded) gives exactly one record and one detection, in
order, at a fixed latency of 14 clk cycles: if the beat is accepted at edge t, rec_tvalid and
det_tvalid are high, with the beat's results, for the edge t + 14. The latency is the same in every
cycle, at sweep boundaries, at train starts and under stalls. Discarded beats give neither.

================  =================================================================
field             value
================  =================================================================
rec_tdata         byte h (bits 8h + 7 to 8h) is y of hypothesis h for this cell
rec_tlast         high for the record of cell 1023
det_tdata[7:0]    the largest of the eight bytes of the record
det_tdata[10:8]   its hypothesis index; of equal values the lowest index wins
det_tdata[11]     saturation flag: high when det_tdata[7:0] is 255, from release 1.2.1 on
                  (zero in release 1.2 and earlier)
det_tdata[15:12]  zero (reserved)
det_tlast         high for the detection of cell 1023
================  =================================================================

The saturation flag belongs to the same beat as its maximum and has the same latency. The plot
extractor takes a flagged detection as clipped. Release 1.2.1 made it in metal, and from release
1.3 it comes from the RTL, with no change at the port. Like every other output bit it comes from a
register beside its pin, loaded at the edge that loads det_tdata[7:0].

Arithmetic
----------

Every product is rounded to nearest with ties up: ``round(v / 2^k) = (v + 2^(k-1)) >> k`` with an
arithmetic (floor) shift. All widths below are wide enough that no intermediate value overflows for
any register or table contents.

Geometry, once per sweep, for azimuth a and each hypothesis h
  The sine/cosine table entry ``i`` (0 to 255) holds ``S = bits[15:0]`` and ``C = bits[31:16]``,
  both signed 16-bit with 14 fraction bits, written by software as sin(2 pi i / 1024) and
  cos(2 pi i / 1024). With ``q = a[9:8]`` and ``i = a[7:0]``, and negation in 17 bits:

  ===  ========  ========
  q    sin(a)    cos(a)
  ===  ========  ========
  0    S         C
  1    C         −S
  2    −S        −C
  3    −C        S
  ===  ========  ========

  With the displacements e (east) and n (north), signed 12-bit with 6 fraction bits in range cells
  per scan:

  * ``d = round(e·sin(a) / 2^14) + round(n·cos(a) / 2^14)``, the radial shift, signed 15-bit with
    6 fraction bits;
  * ``c = round(e·cos(a) / 2^14) − round(n·sin(a) / 2^14)``, the cross-range coefficient, signed
    15-bit with 6 fraction bits.

Per cell r (0 to 1023), for each hypothesis
  * Reciprocal: the reciprocal table entry ``r >> 1`` holds R(2k) in bits [15:0] and R(2k + 1) in
    bits [31:16], unsigned 16-bit with 10 fraction bits (software writes 1024 / (2 pi r), saturated
    to 0xffff).
  * Angular shift: ``s = clamp(round(c·R(r) / 2^10), −64, 64)``, in 1/64 line. The clamp keeps the
    position within the window, −1 to +1 line.
  * Azimuth position ``pa = −s`` (−64 to 64): line pair base ``la = pa >> 6`` (−1, 0 or 1), weight
    ``wa = pa & 63``. The pair is lines ``a + la`` and ``a + la + 1``. At pa = 64 (la = 1, wa = 0)
    the prior is line a + 1 alone, interpolated in range only, and no sample of line a + 2 is
    needed.
  * Range position ``pr = 64·r − d``: ``ir = pr >> 6``, weight ``wr = pr & 63``. The samples are the
    prior values at cells ir and ir + 1 of each line of the pair; a cell outside 0 to 1023 reads as
    zero.
  * Range interpolation, for each line of the pair, with A at ir and B at ir + 1:
    ``v = A + round(wr·(B − A) / 2^6)``.
  * Azimuth interpolation, with v0 from line a + la and v1 from line a + la + 1:
    ``p = v0 + round(wa·(v1 − v0) / 2^6)``.
  * Recursive average with the new amplitude x (video_tdata) and the sweep's gain g (unsigned 8-bit,
    a fraction g/256): ``y = p + round(g·(x − p) / 2^8)``, saturated to 0 to 255.

  The results v, p and y lie within 0 to 255 by construction, so the saturation never acts on
  legal inputs; it is kept because the requirements fix it.

The displacements and the gain used by sweep a are those of the configuration set from which
sweep a's geometry was computed (see Configuration).

Register ring
-------------

The ring is a daisy chain of nodes on clk_ring. This block is one node. Every frame passes through
the node with a delay of 8 clk_ring cycles: a byte sampled on ring_in_data at edge t is driven on
ring_out_data, possibly modified, from just after edge t + 8, and ring_in_start likewise onto
ring_out_start. The ring cannot stall.

Frame
  A frame is 8 bytes on consecutive cycles. Byte 0 comes with ring_in_start high, and bytes 1 to 7
  with ring_in_start low. A frame cut short by a new ring_in_start is passed on unchanged and not
  acted on. Between frames ring_in_start is low, and idle bytes are passed on unchanged.

  ====  ===========  =====================================================================
  byte  bits         field
  ====  ===========  =====================================================================
  0     7            ack: set by the addressed node when it takes the frame
  0     6            done: set by the addressed node
  0     5:0          hop: nodes still to pass before the addressed one
  1     7:6          op: 1 write, 2 read, 0 and 3 no operation
  1     5:4          space: 0 registers, 1 reciprocal table, 2 sine/cosine table, 3 none
  1     3:0          address bits 11:8
  2     7:0          address bits 7:0
  3..6  7:0          data bits 31:24, 23:16, 15:8, 7:0
  7     7:0          reserved, passed on unchanged
  ====  ===========  =====================================================================

Node
  * done high: the frame is passed on unchanged.
  * done low and hop not zero: the frame is passed on with hop decreased by one.
  * done low and hop zero: the node is addressed. It sets done, carries out the operation if it
    can, and sets ack only if it did. For a read it replaces bytes 3 to 6 with the read data. A
    frame with op 0 or 3, or space 3, is only marked done.

  Only a taken read changes bytes 3 to 6, and every byte after byte 0 of any other frame passes
  unchanged.

Acknowledge rule
  A write is taken, and acknowledged, only when all of these hold when its byte 0 is sent on:

  * the ring is out of reset, and the frame's byte 0 was sampled at or after the edge after the
    ring reset ended;
  * the ring's copy of the core reset is released. The copy is asserted at the second clk_ring
    edge after rst_n falls and released at the second after rst_n rises (see Writes at a core
    reset);
  * no earlier write is still in the crossing. Outside a core reset, a taken write leaves the
    crossing within seven clk_ring cycles of E, so the next frame is never refused for it;
  * the address exists (see Registers);
  * for a write to space 0 other than STATUS, no committed set is waiting to be copied
    (COMMITTED in STATUS is low).

  A read is taken for STATUS only, whenever the ring is out of reset and the frame's byte 0 was
  sampled after the ring reset ended, also during a core reset and while a write is crossing. Writes and reads that are refused leave the frame with ack low,
  and the ring master must send them again. A taken write reaches the core within 5 clk cycles
  after the clk_ring edge E at which its byte 0 is driven onto ring_out_data.

  Write timing
    We count clk edges from E, the first clk edge after E being edge 1. When E falls within
    0.25 ns of a clk edge, either of the two neighbouring counts applies.

    * A register write, STATUS included, is performed at edge 3.
    * A table write is in its table at one of the edges 5 to 9. Two edges are the synchronizer,
      one the decode, one the table port register and one the table's own clock edge, and the
      write waits for up to four cycles in which sweep reads hold the port.

Registers (space 0)
  ========  =========  ======================================================================
  address   name       contents
  ========  =========  ======================================================================
  0 to 7    DISP_h     bits 11:0 east displacement e, bits 27:16 north displacement n, of
                       hypothesis h, into the pending set (write only)
  8         GAIN       bits 7:0 gain g, into the pending set (write only)
  9         COMMIT     any data: marks the pending set committed (write only)
  16        STATUS     read: bit 0 VFRAME, bit 1 AZIM, bit 2 PFRAME (sticky error flags),
                       bit 3 COMMITTED (a committed set waits to be copied), bit 4 CORE_RESET
                       (the ring's copy of the core reset), other bits zero. Write: each of bits
                       0 to 2 written as one clears its flag
  ========  =========  ======================================================================

  Bits not listed are ignored on a write.

  The flags in STATUS are read through synchronizers, so a read shows a flag two to three clk_ring
  cycles after it changed in the core, counted to the clk_ring edge that drives byte 6 of the read.
  A video framing error or an azimuth error sets its flag at the second clk edge after the edge
  that accepted the video beat that shows it, and a prior framing error at the second clk edge
  after the edge that accepted the faulty prior beat. A STATUS write clears its flags at edge 3 of
  Write timing. When the clear and a new set fall on the same clk edge the set wins and the flag
  stays set. A set at an earlier edge is cleared, and one at a later edge stands.

Tables (spaces 1 and 2)
  Space 1 addresses 0 to 511 are the reciprocal table and space 2 addresses 0 to 255 the
  sine/cosine table, with the entry formats of Arithmetic. Other addresses in these spaces do not
  exist. Tables can only be written.

  A cell reads its reciprocal entry as the table holds it at the clk edge that accepts the cell's
  video beat. A write that is in its table at that edge or earlier is seen, and a later one is not.
  The block reads entries ahead of the cells, so it must correct an entry read early when a write
  to it lands before the cell's beat is accepted. A sweep reads its sine/cosine entry once, at some
  edge between the copy point that starts its geometry and the acceptance of its first beat.

  Both tables must be written in full before the first train. At the first beat of every sweep
  the geometry reads the sine/cosine entry of the predicted azimuth (the sweep's azimuth plus one),
  also when the next sweep will not come with that azimuth. An unwritten entry then gives an
  unknown result that is discarded when the train restarts, but a four-state simulation carries
  it into registers that no valid beat reads.

Configuration
-------------

There are three configuration sets of eight displacement pairs and a gain: pending, next and the
one in use by the sweep in progress. Ring writes go to the pending set. A write to COMMIT marks it
committed. At a *copy point* a committed set is copied to the next set and the mark is cleared.
The copy points are:

* the acceptance of the first beat of every sweep (a discarded beat is no copy point, but the
  first beat of an azimuth error is one); the geometry of the following sweep is then computed
  from the next set;
* the start of a train, when the waiting beat's azimuth is read (the clk edge at which
  prior_restart rises); the geometry of the train's first sweep is then computed from the next
  set.

A sweep uses the displacements and the gain of the set from which its geometry was computed, so
displacements and gain change together, on a sweep boundary. A commit takes part in a copy point
at edge tc if its byte 0 was driven onto ring_out_data at a clk_ring edge at least 6 clk cycles
before tc, and not if it was driven after tc. In between, either is allowed.

While a committed set waits for its copy point, writes to DISP, GAIN and COMMIT are refused, so the
set that is copied is exactly the one that was committed.

Where requests meet
-------------------

====================================  ===========================================================
requests                              outcome
====================================  ===========================================================
ring write and sweep reads of a       the reads have priority and the write waits for a free port
table                                 cycle (at most 4 clk cycles). Counted as in Write timing,
                                      a read at edge 4 or earlier returns the old entry, one at
                                      edge 9 or later the new entry, and one in between either.
prior write and sweep reads in one    they never meet on one word: the hand-over rules above hold
bank                                  off the one that would. Their order on the port is free and
                                      does not change any result.
commit and geometry computation       the geometry always uses the next set as it was at the copy
                                      point that started it; a commit during the computation waits
                                      for the next copy point.
commit and further pending writes     refused while the committed set waits (see Configuration).
stall at a sweep start                the first beat of a sweep may wait at the port (video_tready
                                      low) for the window; its copy point is the cycle in which it
                                      is accepted.
STATUS write and flag set             the set wins.
video and prior errors in one cycle   both flags are set; one new train follows.
restart request and a beat with       the beat with prior_tuser high that is accepted while the
prior_tuser high                      restart is pending is the first beat of line a − 1.
====================================  ===========================================================

Scan
----

In ``shift`` mode (scan_en and scan_mode high) the flip-flops form eight chains, shifted at
25 MHz: chain 0 holds the clk_ring flip-flops, chains 1 to 7 the clk ones, from scan_in[k] to
scan_out[k]. scan_mode high bypasses both reset synchronizers, so the tester drives the resets
directly. In ``func`` mode both inputs are held low. The RTL ties scan_out low; the chains are
stitched in the layout.
