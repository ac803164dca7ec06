Design specification
====================

The velocity-filter bank integrator ``vfb`` is a hard macro of the small-target marine radar
processor, built in IHP SG13G2. From release 1.3 one layout, built at 7.0 ns, is signed off both at
the specification's 125 MHz and at a 143 MHz speed grade (see Clocks and resets). For every polar
cell of a new scan it updates eight velocity hypotheses. Each hypothesis reads its prior integrated
map at the place where a target with that velocity would have been one scan earlier, interpolates it
bilinearly and averages it recursively with the new amplitude. The block returns the eight updated
bytes as one 64-bit record to the map store and streams the largest byte with its hypothesis index
to the plot extractor. It takes one range cell per cycle, and every record leaves exactly 14 cycles
after its video beat.

The ports, the register ring and the arithmetic are defined bit for bit in the interface
specification. These notes describe how the block is built and refer to it for the exact rules.

Units and data flow
-------------------

====================  ====================  ===========  ===================================================
unit                  instance              clock        job
====================  ====================  ===========  ===================================================
sweep sequencer       ``u_sequencer``       clk          accepts video, counts cells, checks TLAST and
                                                         TUSER, starts trains, issues copy points
geometry unit         ``u_geometry``        clk, gated   reads the sine/cosine table once a sweep and
                                                         computes d and c of every hypothesis
reciprocal reader     ``u_recip``           clk          reads the reciprocal table ahead of the beats and
                                                         presents R(r) of the next cell
prior loader          ``u_loader``          clk          accepts prior records, answers restarts, gathers
                                                         each hypothesis's bytes into words
window bank (8)       ``g_hyp[h].u_bank``   clk          one 512x64 SRAM with its controller and line buffer
lane (8)              ``g_hyp[h].u_lane``   clk, gated   angular shift, sample select, bilinear
                                                         interpolation, recursive average, saturation
reducer               ``u_reducer``         clk          packs the record, finds the maximum, its index and
                                                         the saturation flag, drives ``rec_*`` and ``det_*``
register node         ``u_ring``            clk_ring     pass-through, frame decoding, acknowledge, ring
                                                         side of the crossing, STATUS read-back
register file         ``u_regs``            clk          core side of the crossing, configuration sets,
                                                         sticky flags, table write requests
reset synchronizers   ``u_core_reset``,     both         release of each reset in its own clock
                      ``u_mem_reset``,
                      ``u_ring_reset``
====================  ====================  ===========  ===================================================

A video beat that the sequencer accepts is registered with its cell number, its sweep tag and the
reciprocal R(r) that the reciprocal reader holds ready for it. Two broadcast stages carry it east
along the lanes. Each lane turns the sweep's cross-range coefficient and R(r) into an angular
shift, takes four samples of the prior map from its bank's line buffer, interpolates them and
averages the result with the new amplitude. The reducer collects the eight bytes into the record
and the detection.

Prior records arrive as 64-bit beats, one byte per hypothesis. The loader passes byte h to bank h,
where eight consecutive cells form one word that is written into the slot receiving that line.

Configuration travels over the register ring on clk_ring. Frames are decoded in ``u_ring`` and
cross into ``u_regs``, which keeps the pending set and the next set. At each copy point the
geometry unit computes the next sweep's radial shifts and cross-range coefficients from the next
set, and the lanes take them with the sweep's gain.

LANES sets the number of lanes. The accepted range is 4 to 8, and below 8 each lane would serve
two hypotheses with two cycles a cell. We build LANES = 8 only, with one lane per hypothesis, and
the two-hypothesis lane is not built.

Arithmetic
----------

The exact rules, with every width and rounding, are in the interface specification, Arithmetic.
The reference model and the RTL follow them bit for bit. Every product is rounded to nearest with
ties up by adding half an LSB before an arithmetic shift, and nothing after a multiply in the same
stage is more than that rounding add.

==============  =====================================  ==========================================
quantity        format                                 made in
==============  =====================================  ==========================================
e, n            signed 12-bit, 6 fraction bits         ring registers DISP_h
sin(a), cos(a)  signed 16-bit, 14 fraction bits        sine/cosine table, quadrant map in 17 bits
d, c            signed 15-bit, 6 fraction bits         geometry unit, once a sweep
R(r)            unsigned 16-bit, 10 fraction bits      reciprocal table
s               1/64 line, clamped to −64 to 64        lane, S3 and S4
wr, wa          6 bits                                 lane, S4
g               unsigned 8-bit fraction of 256         ring register GAIN
v, p, y         0 to 255                               lane, S6 to S9
==============  =====================================  ==========================================

==============================  ============  ================================================
product                         operand bits  where
==============================  ============  ================================================
e·sin, n·cos, e·cos, n·sin      12 × 17       geometry unit, two shared multipliers,
                                              32 products a sweep
c·R(r)                          15 × 16       lane, S3
wr·(B − A), one for each line   6 × 9         lane, S6
wa·(v1 − v0)                    6 × 9         lane, S7
g·(x − p)                       8 × 9         lane, S8
==============================  ============  ================================================

The angular shift is clamped to −1 and +1 line, the edges of the window. A 6-bit weight reaches
both edges. At −1 line (pa = 64) the pair is lines a + 1 and a + 2 with weight 0, so the prior is
line a + 1 alone and no sample of line a + 2 is needed. Line a + 1 is the side role's line
whenever c is zero or below, which pa = 64 requires. The clamp is common in practice (a cross-range speed of 8
cells per scan already clamps a whole sweep), so it is tested at both edges.

Memories and window slots
-------------------------

==========================  ================================  ================  ======================================
instance                    macro                             size (µm)         contents and address
==========================  ================================  ================  ======================================
``g_hyp[h].u_bank.u_sram``  RM_IHPSG13_1P_512x64_c2_bm_bist   784.48 × 191.34   four prior lines of hypothesis h at
                                                                                {slot[1:0], word[6:0]}, byte j of
                                                                                word w is cell 8w + j
``u_recip.u_sram``          RM_IHPSG13_1P_512x32_c2_bm_bist   416.64 × 191.34   entry k holds R(2k) in [15:0] and
                                                                                R(2k + 1) in [31:16]
``u_geometry.u_sram``       RM_IHPSG13_1P_256x32_c2_bm_bist   416.64 × 118.78   entry i holds sin in [15:0] and cos
                                                                                in [31:16] of i·2π/1024
==========================  ================================  ================  ======================================

Every SRAM sits behind a wrapper (``u_sram``, with the macro as ``u_macro``) that is wiring only.
The BIST inputs are tied inactive, A_DLY is tied to 1 and A_BM to all ones. Address and enables are
registered at one edge and the read data is captured at the next, straight into a register with no
logic in between.

The registers that drive an SRAM's enables (men, wen, ren) have no asynchronous reset. They are
cleared through their D input by ``rst_mem_n``, a copy of the core reset that is asserted two clk
edges after rst_n falls and released with the core reset. An access started at the edge before the
reset therefore completes, and no reset edge can fall inside the macro's hold window. The address
and data registers have no reset at all.

Window slots
  A bank holds four line slots of 128 words. During sweep a three slots hold lines a − 1, a and
  a + 1, and the fourth receives line a + 2 from the prior stream. When sweep a ends, the slot of
  line a − 1 is retired and receives line a + 3. Hand-over is word by word, so the prior stream
  can run one line ahead of the window's leading line a + 1 without stalling the video. The
  loader holds a prior beat off while the word it belongs to is still needed, and the sequencer
  holds a sweep off while a word it needs has not been written. The rules as seen at the ports are in the interface
  specification, Prior stream.

Read roles
  s has the sign of c or is zero, so a sweep gives weight to at most two of the three window lines
  in a bank. Each bank therefore reads two lines a sweep, with two read roles. The centre role
  reads line a, and the side role reads line a − 1 when the hypothesis's c is above zero and line
  a + 1 otherwise. The bit c > 0 is loaded with d into the bank's parameter set of the sweep, and
  the lane places the side samples by its line pair (core microarchitecture, Read roles). Up to
  release 1.3 every bank read all three lines with three roles.

Port schedule
  The range position r − d advances by one cell per beat, so each of the two lines that a bank
  reads needs a new word every eight cells. In every eight cycles a bank does two prefetch reads
  and one write of a gathered prior word, which leaves five cycles free. Near the end of a sweep
  the free cycles fetch the first words of both lines of the next sweep, so that sweeps run back
  to back. Prefetched words go into the line buffer, a queue of six words for each role, from which
  the bank gives the lane its four samples.

Train start
  After a reset or an error the sequencer starts a new train. It holds video_tready low, reads the
  azimuth a of the waiting beat, makes a copy point, starts the geometry and asks the map store
  for line a − 1 (prior_restart). The beat is accepted once lines a − 1, a and a + 1 are in the
  banks, the geometry is done, the first words are fetched and the reciprocal reader is ready.
  With the prior stream offered without bubbles this takes a little over 3,072 cycles.

Errors
  A framing error on either stream ends the train. So does an azimuth that differs from the
  prediction a + 1, because the first beat of that sweep was accepted before the compare and the
  window holds lines that do not match it. The whole sweep is dropped, and the next train starts at
  the following sweep with the prior stream requested at that sweep's azimuth minus one.

Configuration
  Ring writes fill the pending set, and COMMIT marks it. At a copy point the committed set moves
  to the next set, from which the geometry unit computes the following sweep. While a committed
  set waits, writes to DISP, GAIN and COMMIT are refused, so the set that is copied is exactly the
  one that was committed. Two sweeps are in flight at a boundary, so d, c and g travel with the
  cell by its sweep tag, and each lane holds two parameter sets.

Pipeline and latency
--------------------

The latency is fixed and counts from the edge t at which a video beat is accepted. Stage Sk
registers load at edge t + k. The bank and reciprocal reads are prefetched, so no SRAM access lies
on the per-cell path.

===========  ==========  =====================================================================
stage        unit        work
===========  ==========  =====================================================================
S0           sequencer   input registers: amplitude, cell number, sweep tag, R(r), valid
S1, S2       broadcast   two register stages along the lanes, the second with one copy for each
                         pair of lanes
S3           lane        c·R(r)
S4           lane        rounding and clamp of s, line pair, weights wa and wr, sample cells
S5           lane        four samples from the line buffer, zero outside cells 0 to 1023
S6           lane        range interpolation on both lines of the pair
S7           lane        azimuth interpolation
S8           lane        recursive average with the sweep's gain
S9           lane        saturation, lane output register
S10 to S12   reducer     maximum tree and index, record bytes carried alongside
S13          reducer     output registers next to the ``rec_*`` and ``det_*`` pins, the
                         saturation flag among them
===========  ==========  =====================================================================

S13 is loaded at edge t + 13, so the map store and the extractor sample the record and the
detection at edge t + 14. The saturation flag (``det_saturated``, det_tdata[11]) is the AND of the
eight bits of ``max_s12`` and is loaded at the edge that loads ``det_max``, so it has the latency of
the maximum. The latency is 14 cycles against the bound of 16, and it is the same at sweep
boundaries, at train starts and under stalls. Discarded beats carry a cleared valid bit through
the same stages.

Clocks and resets
-----------------

=========  ==============  ==============  =========  =========================================
clock      source          func            shift      clocks
=========  ==============  ==============  =========  =========================================
clk        port clk        7.0 or 8.0 ns   40.0 ns    everything except the register node
clk_ring   port clk_ring   40.0 ns         40.0 ns    ``u_ring`` and the ring side of the crossing
=========  ==============  ==============  =========  =========================================

The block has two speed grades on one layout. The layout is built at 7.0 ns, and each grade has a
sign-off configuration that times the same layout at the grade's period:

==================  =========  ========================  ===================================
grade               clk, func  sign-off configuration    limits
==================  =========  ========================  ===================================
143 MHz             7.0 ns     ``signoff/vfb_143.toml``  the grade's, at 7.0 ns
125 MHz             8.0 ns     ``signoff/vfb.toml``      the specification's, at 8.0 ns
==================  =========  ========================  ===================================

The constraints take the core period from ``CLK_PERIOD``, which each configuration sets for each
of its modes and the flow sets to 7.0 ns, and they stop with an error when it is not set. The two
grades differ in that period alone. The ring clock, the shift clocks, the uncertainty, the 5% OCV,
the port delays in ns and the latency of 14 cycles are the same in both. Every bound that follows
the core period (the crossing bounds and the reset bound below) is one period of the grade in
force. Inside the block, nine SRAMs are clocked ahead of their registers (see SRAM clock offset),
which the chip does not see.

The two clocks are asynchronous. Writes cross from clk_ring to clk by a four-phase level
handshake. The ring side raises ``req`` when it takes a write and holds the operation, space,
address and data in registers that have no reset. The core synchronizes ``req`` in two flip-flops,
performs the write and raises ``ack``. The ring side lowers ``req`` once its synchronized copy of
``ack`` is high, and the core lowers ``ack`` when ``req`` is low again. A new write is taken only
when ``req`` and the synchronized ``ack`` are both low. Because the request is a level, a reset of
either side can only lower it, and a write is then performed once, twice or not at all, but never
with other data. The sticky flags and COMMITTED reach the ring through two-flop synchronizers.

The crossing paths carry a set_max_delay of one core period (7.0 or 8.0 ns) with
-ignore_clock_latency and a set_false_path -hold in both directions, in both modes. A bound of one
clk period lets the held data settle at least one clk cycle before the core samples it, two edges
after its synchronizer first sees the request. No clock groups are declared.

Both resets are active low, asserted asynchronously and released through a two-stage synchronizer
in their own clock. In scan_mode the synchronizers are bypassed so that the tester drives the
resets directly.

==================  ===================  ==========  ==================================================
synchronizer        output               clock       clears
==================  ===================  ==========  ==================================================
``u_core_reset``    ``rst_core_n``       clk         the core and its side of the crossing
``u_mem_reset``     ``rst_mem_n``        clk         the SRAM enables through D, asserted two edges late
``u_ring_reset``    ``rst_ring_sync_n``  clk_ring    the register node and its side of the crossing
in ``u_ring``       ring copy of rst_n   clk_ring    no state, blocks the acknowledge and shows
                                                     CORE_RESET, asserted two edges late
==================  ===================  ==========  ==================================================

What each reset alone does, and its minimum length, are given in the interface specification,
Clocks and resets.

The two modes are ``func``, with scan_en and scan_mode held at 0 by case analysis, and ``shift``,
with both held at 1, both clocks at 40 ns and 18 ns of budget on every port.

Registers without a defined value
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every register of the netlist that has a reset, and every register that steers the block (states,
counters, valid bits, tags, SRAM enables and clock-gate enables), holds a known value from the edge
at which its domain's reset ends, as long as every input is known. The registers below have no reset
and carry data that is used only under a valid bit or a load of its own. Each one is undefined from
power-up until its first load, and from then on it stays known, because both tables must be written
in full before the first train (interface specification, Register ring). A reset does not make any
of them undefined again. Names are those of the netlist, and ``*`` stands for any index or any
ending of a name.

===============  ====================================  ========================  ====================
group            registers                             undefined because         known from
===============  ====================================  ========================  ====================
ring hold        ``u_ring.xfer_addr``,                 held address and data of  the first write that
                 ``u_ring.xfer_data``,                 a ring write, valid with  enters the crossing
                 ``u_ring.xfer_space``                 xfer_req
table write      ``u_regs.tbl_wr_addr``,               core copy of a table      the first table
                 ``u_regs.tbl_wr_data``,               write, valid with         write
                 ``u_regs.tbl_wr_space``               tbl_wr_valid
table ports      ``u_recip.sram_din``,                 write data and address    the first write to
                 ``u_recip.snoop_addr``,               of a table, loaded by a   that table
                 ``u_geometry.sram_din``               write
table address    ``u_geometry.sram_addr``              sine/cosine address,      the first access to
                                                       valid with the macro's    the sine/cosine
                                                       enable                    table
bank ports       ``g_hyp[*].u_bank.sram_addr``,        address and write data    the first prior word
                 ``g_hyp[*].u_bank.sram_din``          of a window bank, valid   written to the bank
                                                       with the macro's enable
prior gather     ``g_hyp[*].u_bank.gather``            bytes of the word being   the seventh prior
                                                       gathered                  beat that the bank
                                                                                 stores
read capture     ``g_hyp[*].u_bank.capture``,          read data of an SRAM,     the first read of a
                 ``u_recip.capture``,                  valid in the cycle after  written word
                 ``u_geometry.capture``                the read
window queues    ``g_hyp[*].u_bank.entry``             queued words, valid up    the first push into
                                                       to the role's count       each entry
samples          ``g_hyp[*].u_bank.sample_a``,         samples of a cell, valid  the first cell of
                 ``g_hyp[*].u_bank.sample_b``          with the lane's valid     the first train
                                                       bit
reciprocal       ``u_recip.queue``,                    reciprocal entries ahead  the first train
                 ``u_recip.recip_value``,              of and at the range
                 ``u_recip.upper``,                    position
                 ``u_sequencer.beat_recip``,
                 ``pair_recip``
train azimuth    ``u_sequencer.train_azimuth``,        azimuth of the waiting    the first train
                 ``u_sequencer.geo_az``,               beat, of the next         start
                 ``u_loader.prior_restart_line``       geometry and of the
                                                       restart line (valid with
                                                       prior_restart)
geometry         ``u_geometry.azimuth``,               snapshot of the           the first geometry,
                 ``u_geometry.east``,                  configuration, and the    which the first
                 ``u_geometry.north``,                 products and sums of one  train start begins
                 ``u_geometry.gain``,                  computation, valid with
                 ``u_geometry.sine``,                  geo_done
                 ``u_geometry.cosine``,
                 ``u_geometry.operand_*``,
                 ``u_geometry.product_*``,
                 ``u_geometry.work_*``,
                 ``u_geometry.geo_c``,
                 ``u_geometry.geo_d``,
                 ``u_geometry.geo_gain``
lane parameters  ``g_hyp[*].u_lane.coefficient``,      the lane's copy of a      the first load of
                 ``g_hyp[*].u_lane.range_weight``,     sweep parameter set, one  that set
                 ``g_hyp[*].u_lane.gain``              set per tag
lane pipeline    ``g_hyp[*].u_lane.amplitude``,        operands and results of   the first cell that
                 ``g_hyp[*].u_lane.shift_product``,    a cell, valid with the    reaches the stage
                 ``g_hyp[*].u_lane.near_side``,        lane's valid bit of the
                 ``g_hyp[*].u_lane.azimuth_weight*``,  stage
                 ``g_hyp[*].u_lane.near_*``,
                 ``g_hyp[*].u_lane.far_*``,
                 ``g_hyp[*].u_lane.prior``,
                 ``g_hyp[*].u_lane.average``,
                 ``g_hyp[*].u_lane.y``
reducer          ``u_reducer.record_s1*``,             record, maximum and       the first record
                 ``u_reducer.max_s1*``,                index of a cell, valid
                 ``u_reducer.index_s1*``,              with the valid stage
                 ``u_reducer.rec_tdata``,              bits, rec_tvalid and
                 ``u_reducer.det_max``,                det_tvalid
                 ``u_reducer.det_index``,
                 ``u_reducer.det_saturated``
===============  ====================================  ========================  ====================

SRAM clock offset
-----------------

At 7.0 ns no SRAM read of the 512-word macros fits the period when the macro and its registers
share one clock edge. The kit's Liberty gives these clock-to-output delays:

=================================  ===============  =====================
macro                              A_CLK to A_DOUT  A_CLK to A_DOUT,
                                   at slow          earliest at fast
=================================  ===============  =====================
RM_IHPSG13_1P_512x64_c2_bm_bist    6.31 to 6.73 ns  2.32 ns
RM_IHPSG13_1P_512x32_c2_bm_bist    6.27 to 6.69 ns  2.30 ns
RM_IHPSG13_1P_256x32_c2_bm_bist    5.02 to 5.44 ns  1.84 ns
=================================  ===============  =====================

The ranges cover both data edges over the tables' clock slews and loads. At the clock slew and
load of our pins (about 0.06 to 0.1 ns and 5 fF) a bank read takes about 6.45 ns, or 6.77 ns with
the 5% late derate, so 7.0 − 0.24 − 6.77 ≈ 0 ns is left before the capture register's setup and the
wire. A two-cycle access is possible in principle, since a bank is accessed on four of eight cycles
and the reciprocal table on every second, but it would change the pipeline and its latency of 14
cycles. Instead the eight banks and the reciprocal table are clocked ahead of the registers that
they talk to. The sine/cosine table keeps about 1.1 ns at 7.0 ns without an offset, and its clock
comes through the geometry unit's clock gate, so it stays a normal sink of that gate's branch.

The offset Δ of a macro is the mean clock arrival at the registers that launch into its inputs and
capture its read data, less the arrival at its A_CLK, at the same corner and mode. The read path
gains Δ, and every input loses Δ of setup and gains Δ of hold. The input constraints against A_CLK
in the 512x64 macro's Liberty (setup_rising and hold_rising, both data edges, whole tables) are:

==============  ===============  ===============  ===============
pin             setup, slow      hold, slow       hold, fast
==============  ===============  ===============  ===============
A_ADDR          −1.27 to −0.07   0.17 to 1.38     −0.01 to 0.64
A_DIN, A_BM     −1.10 to −0.31   0.41 to 1.22     0.08 to 0.48
A_MEN, A_WEN    −0.22 to 0.97    −0.17 to 0.91    −0.14 to 0.48
A_REN           −0.61 to 0.65    −0.12 to 0.94    −0.12 to 0.49
==============  ===============  ===============  ===============

The 512x32 macro has the same tables except for A_DIN and A_BM, which need slightly less
(setup up to −0.22 ns, hold up to 1.08 ns at slow and 0.43 ns at fast). The window follows from
these tables:

* Hold at the slow corner sets the slow floor. At the tree's clock slew of about 0.06 ns and data
  slews of 0.03 to 0.06 ns, A_DIN needs 1.02 to 1.05 ns of hold. The strip registers'
  clock-to-output (sg13g2_sdfrbpq_1 at 0.06 ns and 10 fF) is about 0.34 ns, or 0.32 ns with the
  early derate. The hold uncertainty of 0.05 ns then asks for Δ ≥ 1.05 + 0.05 − 0.32 ≈ 0.78 ns. The
  spread of a macro's registers about their mean (up to 0.06 ns) and the derate of the branches that
  the macro and its registers do not share bring that to 0.9 ns, at which the data and mask inputs
  need no hold cells.
* Hold at the fast corner needs Δ ≥ 0.42 ns, the most that A_DIN asks at the tree's slews. The
  flip-flop's clock-to-output of about 0.14 ns there covers the uncertainty, the derate and the
  spread.
* Setup loses Δ. The largest input setup is 0.97 ns (A_MEN and A_WEN at the largest slews), so at
  Δ = 1.2 ns a registered enable still has 7.0 − 0.24 − 1.2 − 0.97 ≈ 4.6 ns for its clock-to-output
  and wire. Every SRAM input is driven straight from a register.
* Clock buffer delays at the slow corner are 2.3 to 2.4 times those at the fast corner in the
  cells' tables (sg13g2_buf_1 to sg13g2_buf_16 and the dlygate4sd cells at 0.06 ns and 10 fF), and
  the offsets on the final layout keep a ratio of 2.3 to 2.5. A fast offset of 0.42 ns therefore
  comes with about 1.0 ns at the slow corner, so the fast floor is the one that binds.
* The top of the window is a margin on the input side, not a limit of the tables. At 1.2 ns the
  fast offset is about 0.5 ns. The capture registers see A_DOUT change 1.84 ns or more after A_CLK
  at the fast corner (1.75 ns with the early derate), so they keep more than 1 ns of hold.

Every one of the nine macros must have Δ from 0.9 to 1.2 ns at the slow corner and at least
0.42 ns at the fast corner, in both modes. The typical corner is reported only.

Building the offset
  The tree builder balances all its sinks within its skew bound of 0.2 ns and takes no clock
  latency on a pin as a target, so the offset cannot come from the tree alone. Delaying the
  registers instead would move the skew onto their other paths. Before the tree is built, the
  functional constraints put a clock latency of −1.05 ns on the nine A_CLK pins, so that synthesis
  and placement time the reads as they will be. Without it synthesis at 7.0 ns misses the clock on
  the reciprocal table's read and relaxes the whole clock to that path. The latency is set only
  while clocks are ideal (``::clock_tree_built`` not set).

  After the tree, ``flow/cts.tcl`` removes that latency and ``flow/clock_offset.tcl`` moves each
  offset A_CLK off its leaf onto a cell of its own beside the pin, driven from an earlier net of
  the same branch. The net is the latest one that gives the window at both corners, so that the
  macro shares as much of the trunk with its registers as it can. A net that already drives 8
  loads is passed over for its nearest sibling. The cell is the one of sg13g2_buf_16 to
  sg13g2_buf_1 and sg13g2_dlygate4sd1_1 to sg13g2_dlygate4sd3_1 that comes nearest the middle of
  the window. From release 1.4 a tap cell may have a second cell behind it (sg13g2_dlygate4sd2_1
  followed by sg13g2_buf_1, sg13g2_dlygate4sd1_1 or sg13g2_dlygate4sd2_1), which gives the delays
  between those of sg13g2_dlygate4sd2_1 and sg13g2_dlygate4sd3_1 alone. The tree step aims at
  1.10 to 1.24 ns at the slow corner and at least 0.48 ns at the fast one on the placement
  estimate.

  Routing takes 0.01 to 0.13 ns off the estimate, more on the macros whose tap lies farther from
  them, so the aim alone does not keep every macro in the window (on release 1.4's layout bank 5
  came to 0.416 ns at the fast corner, run area-trial). The routed ECO stage therefore measures
  each offset on the extracted wires and moves a macro that lies outside the window, with 0.02 ns
  in hand, to the neighbouring cell of the list on the side of the window, routes the changed nets
  again and measures once more, in at most two rounds.

Measuring the offset
  The sign-off's skew figure counts registers only, so the offset is measured by a project check.
  ``make check-sram-offset`` reads the final layout at the slow, typical and fast corners in both
  modes, one session each, and fails when a macro lies outside the window or a session gives no
  figure. ``make sram-offset-cts`` does the same on the database after the tree. The check failed
  on release 1.2's layout, which has no offset.

=============================  ===================  ==================  ==================
quantity                       release 1.2          release 1.3         release 1.4
=============================  ===================  ==================  ==================
Δ at the slow corner           0.016 to 0.131 ns    1.108 to 1.184 ns   1.111 to 1.171 ns
Δ at the fast corner           0.008 to 0.078 ns    0.455 to 0.506 ns   0.450 to 0.488 ns
hold cells at SRAM inputs      1,647                65                  94
=============================  ===================  ==================  ==================

Every column comes from the check on the final layout of the flow at 7.0 ns, on the flow's
extraction, and func and shift give the same offsets.

Clock gating
------------

Every clock gate is an instance of the wrapper vfb_clock_gate around sg13g2_slgcp_1, placed in the
RTL, with the test enable driven by scan_en, so that every gate is open in shift mode. The gates
follow these rules:

* A gate's enable is the OR of every condition under which a register behind it can change:
  loads, synchronous clears, flushes and corrections alike. The table below lists every term.
* No gate drives another gate. Every gate is clocked from its clock pin's tree.
* A register keeps its hold select unless its own load equals its gate's enable. Register sets
  with different loads get gates of their own.
* A group of fewer than 8 flip-flops is not gated. A gate costs about as much as three idle
  clocked flip-flops, and 8 is one gate's fanout.
* The reciprocal reader's queue (96 flip-flops) stays on the free clock, because a table write
  corrects its entries in place between pushes and pops.
* Enables come from registers of the gate's own clock through a few levels of logic. The pending
  displacement, gain and table-write enables also take the held ring address and data, which are
  stable whenever the synchronized request qualifies them.

==================================  =====================  ======  ========================================
gate (per bank h, lane h)           registers              flops   enable terms
==================================  =====================  ======  ========================================
``g_hyp[h].u_bank.g_queue[r]``      queue entries of       384     pop of the queue (``pop`` nonzero);
``.u_role_gate`` (r = 0, 1)         role r (0 centre,              a word arriving for role r
                                    1 side), 6 × 64 bits           (``fetch_valid[3]`` and
                                                                   ``fetch_side[3]`` = r)
``g_hyp[h].u_bank.u_capture_gate``  ``capture``            64      SRAM read data valid (``fetch_valid[2]``
                                                                   and not ``fetch_zero[2]``)
``g_hyp[h].u_bank.u_sample_gate``   ``sample_a``,          32      a cell at S3 (``cell_valid``)
                                    ``sample_b``
``g_hyp[h].u_bank.u_gather_gate``   ``gather``             56      a prior byte kept (``gather_valid``,
                                                                   a copy of ``wr_valid``)
``g_hyp[h].u_bank.u_din_gate``      ``sram_din``           64      a prior word written (``write_now``)
``g_hyp[h].u_bank.g_param[t]``      parameter set t:       28      train start (``flush``); a parameter
``.u_param_gate`` (t = 0, 1)        valid, id, k, offset,          load of tag t (``param_load`` and
                                    c > 0                          ``param_sweep[0]`` = t)
``g_hyp[h].u_lane.g_param[t]``      parameter set t:       29      a parameter load of tag t
``.u_param_gate`` (t = 0, 1)        coefficient, range             (``param_load`` and
                                    weight, gain                   ``param_sweep[0]`` = t)
``g_hyp[h].u_lane.u_lane_gate``     the lane pipeline,     170     a beat at S2 (``beat_valid``); a valid
                                    S3 to S9                       bit at S3 to S9 (``valid[3]`` to
                                                                   ``valid[9]``)
``u_regs.g_pending_disp[i]``        pending displacement   24      a write of DISP i (``disp_write`` and
``.u_disp_gate`` (i = 0..7)         i, east and north              address bits 2:0 = i)
``u_regs.u_gain_gate``              pending gain           8       a write of GAIN (``gain_write``)
``u_regs.u_cfg_gate``               next configuration     200     the copy at a sweep's first beat with a
                                    set                            committed set (``copy``)
``u_regs.u_table_gate``             held table write       42      a table write taken (``table_write``)
``u_geometry.u_clock_gate``         the geometry unit      869     ``start``; ``busy``; ``geo_done``;
                                    and its SRAM's                 ``sram_men``; a sine/cosine write
                                    control                        waiting (``write_request``); the
                                                                   memory reset (``rst_mem_n`` low)
``u_ring.u_decoder_gate``           the ring's frame       46      a whole frame in the decoder
                                    decoder                        (``frame_whole``); a read in progress
                                                                   (``read_index`` nonzero)
==================================  =====================  ======  ========================================

In all there are 101 gates: 64 in the banks, 24 in the lanes, 11 in the register file and one
each in the geometry unit and the ring. Release 1.3 had 109, with three role gates a bank. Every
queue entry keeps its hold select, since its role's gate opens for a push into any of the six
entries. The role gates leave out the flush, which only masks a push, so a flushed push loads
nothing and the wider enable changes no register. The bank's parameter sets keep their hold
selects too, because the flush clears only the valid flag. The capture, gather, write data, lane
parameter, pending, gain, next-set and table-write registers load whenever their gate opens, so
they have no hold select.

Power
-----

The block must draw at most 52 mW at the workload (one cell per cycle with the testbench's
workload run as activity, read by the sign-off's power check). The bound is derived from release
1.0's measured 63.5 mW (run power-1) and the clock power that the workload leaves unused there. A
register group that is loaded in few cycles can have its clock gated, and its saving is at most
the clock power of the cycles in which it holds:

=======================================  ================================  ===============
group                                    share of cycles loaded            saving
=======================================  ================================  ===============
bank queue entries, per role (12.3 mW)   about 25%                         7.7 to 9.2 mW
capture, write data, parameter and       below 40%, 12%, 1% and 1%         about 3.4 mW
configuration sets
clock tree below the gates               none                              2 to 3 mW
about 50 gates of their own              every cycle                       −0.2 mW
total                                                                      12.9 to 15.4 mW
=======================================  ================================  ===============

The queue saving runs from the share that is clock power at its break-even (83%) to all of it.
The low end gives 63.5 − 12.9 = 50.6 mW. We keep 1.4 mW of that as reserve, because an idle
clocked flip-flop was costed from the cell library and not measured, which gives 52 mW, or 18%
below release 1.0. Release 1.1 met it at 42.1 mW (run release-1.1), with the gates of Clock
gating above.

The target holds for the 143 MHz grade too. Its sign-off runs the workload at the grade's clock
(``+period_ns=7.0``), and the specification's sign-off at 8.0 ns. Most of the power scales with the
clock frequency, so release 1.2.1's 41.95 mW at 8.0 ns becomes about 41.95 × 8 / 7 ≈ 47.9 mW at
7.0 ns, less the hold cells at the SRAM inputs that the offset removes. Release 1.3 draws
45.91 mW at 7.0 ns (run rec4, configuration vfb_143).

Planned size
------------

The requirements plan about 95,000 placed cells at LANES = 8. Trial synthesis at LANES = 8 gave
100,921 cells (run place-1), and the design as laid out now holds 103,054 synthesized and
121,737 placed cells (run vfb-1). A lane count below eight would make a cell take two cycles,
which the throughput of one cell per cycle forbids, so LANES stays 8 and the planned size is
corrected to about 103,000 synthesized cells. Synthesis at 7.0 ns for release 1.3 gives 98,820 cells
and 1,614,527 µm² of standard cells, against 98,586 cells and 1,614,186 µm² for release 1.2 at
8.0 ns (+0.02%, run grade-trial). It reports the clock met with 0.18 ns to spare and no relaxed
clock. Release 1.4 reads two lines a bank (Read roles) and synthesizes at 7.0 ns to 77,548 cells
and 1,280,073 µm² (run area-trial), 20.7% less area, of which the queue registers, their entry
selects and the sample registers and selects give 295,551 µm² (run area-1 measured where release
1.3's area was). The floorplan below is derived from the cell area A_cell of synthesis, which the floorplan
script reads from the netlist.

==========================  ============  ===========
item                        cells         area
==========================  ============  ===========
standard cells, LANES = 8   103,054       1.65 mm²
8 banks                     8 macros      1.201 mm²
reciprocal table            1 macro       0.080 mm²
sine/cosine table           1 macro       0.049 mm²
==========================  ============  ===========

The macro area A_macro is 1.330 mm², from the sizes in the kit's LEF.

Floorplan
---------

The outline is a 3:2 rectangle with the long edge to the north, where the four streams enter and
leave.

* The eight banks stand in a row along the south edge of the core, turned by 90 degrees so that
  they are 191.34 µm wide and 784.48 µm tall, with hypothesis 0 at the west.
* They are mirrored in pairs (0 and 1, 2 and 3, 4 and 5, 6 and 7) so that the two banks of a pair
  face one shared strip with their pins. The strip holds both banks' address, write-data, enable
  and read-capture registers, placed by region.
* Neighbouring pairs stand back to back with a 20 µm gap that carries a soft placement blockage.
  No blockage covers a strip.
* The north band above the banks holds the lanes and line buffers, each lane in its own bank's
  column under its own prior and record pins, so that a lane's bytes reach the north edge without
  crossing another lane.
* The reducer runs east along the band from lane to lane and ends at the detection pins in the
  north-east corner. Its last stages and the stream-control registers stand in the band as well,
  because the east margin beyond bank 7 is only 23 µm wide from release 1.4 on.
* The west region holds both tables, turned and stacked in its south part with their pins facing
  east, the sine/cosine table lowest and the reciprocal table 20 µm above it. Above them stand the
  sequencer, the geometry unit, the reciprocal reader, the register node and file and the reset
  logic, next to the west-edge pins and the video pins.
* Every macro has a halo of 5 µm. It is kept small on the pin side so that the capture registers
  stand close to the DOUT pins.
* The die adds 9.6 µm (20 sites) to the core at the west and east and 7.56 µm (two rows) at the
  south and north, which holds the pins.

The main sizes follow from the cell area, the macro sizes and the strip. The values are those of
release 1.4's synthesized netlist, A_cell = 1.280 mm², which the floorplan script read (run
area-trial). Its core is 2,513.28 by 1,678.32 µm at 61.9% and its die 2,532.48 by 1,693.44 µm,
4,288,603 µm². Releases 1.1 to 1.3 read 1.615 mm² and had a core of 2,669.76 by 1,780.38 µm (die
4,828,028 µm² for release 1.3), and release 1.0's netlist (commit 9d24b56) had 1.653 mm² and a core
of 2,687 by 1,792 µm.

====================  ======================================================  ==============
quantity              derivation                                              value
====================  ======================================================  ==============
core area             (A_cell + A_macro) / 0.62                               4.210 mm²
core height H         square root of (core area / 1.5)                        1,675 µm
core width W          1.5 × H                                                 2,513 µm
strip, least width    2 × 0.02 mm² / (0.62 × 784.48 µm) + 2 × 5 µm of halo    92 µm
strip width           least width with room for the pins' wiring              150 µm
west region           191.34 µm (wider table) + 2 × 5 µm of halo + about      300 µm
                      100 µm of registers beside its pins
bank row              300 + 4 × (2 × 191.34 + 150) + 3 × 20                   2,491 µm
east margin           W − bank row                                            22 µm
north band height     H − 784.48 − 5                                          886 µm
table stack           2 × 416.64 + 20                                         853 µm
column of one lane    (2 × 191.34 + 150 + 20) / 2                             276 µm
====================  ======================================================  ==============

The strip logic is about 0.02 mm² a bank. It has 140 registers (9 address, 64 write data,
3 enables and 64 read capture) of about 64 µm² each as scan flip-flops, with their multiplexers
and buffers.

The banks fix the row's width, so the outline holds the row only while W is at least the row's
width. At 62% that needs A_cell ≥ 0.62 × 2,491² / 1.5 − A_macro, or about 1.23 mm² of cells. Below
that the strips narrow first, towards their least width of 92 µm, which keeps the same
arrangement down to about 0.78 mm² of cells. The outline is fixed at RTL freeze from the measured
cell area.

The specification's limit on the die is 4,900,000 µm², and release 1.4 aims at 4,500,000 µm². The
floorplan script rounds the core width up to whole sites and the height, W / 1.5, up to whole
rows, and the die adds 19.2 µm to the width and 15.12 µm to the height. The widest core within
4,500,000 µm² is 2,574.24 by 1,719.90 µm (die 4,499,670 µm²). One site wider, the die comes to
4,500,503 µm². That core holds at most 0.62 × 2,574.24² / 1.5 − A_macro ≈ 1.409 mm² of cells,
against 1.280 mm² synthesized. For 4,900,000 µm² the widest core is 2,687.52 by 1,791.72 µm and
holds about 1.655 mm². The hold cells that the SRAM clock offset removes give no credit, because they are
added after the outline is fixed, so synthesis at 7.0 ns sizes only what its paths need.

Signals route on Metal1 to Metal5. The macros block Metal1 to Metal4 only, so Metal5 over the
banks carries signals.

Spare cells
-----------

Once the chip's base layers are made, the block can only change in metal. The base layout
therefore carries groups of unused cells from which a change can be built, and the change is
then made as a script on the frozen routed database.

The groups stand on a grid with a pitch of 150 µm. The grid has as many points as the core
needs for its margins to stay under half a pitch, so that every cell lies within
√2 × 75 µm ≈ 106 µm of a group. A wire of that length on Metal3 adds well under 0.1 ns at the slow
corner, so a fix made from a nearby group stays inside the margins of the timing budget. The grid
points that fall on a macro or its halo move to the nearest free place on two rows within a third
of a pitch (50 µm), or are left out. The floorplan script finds the free rows by query and keeps
each site free of logic with a placement blockage until the spares are placed, after global
placement and before the clock tree.

==========================  ================================================  ========
quantity                    derivation                                        value
==========================  ================================================  ========
grid points                 ⌈2,513 / 150⌉ × ⌈1,678 / 150⌉                     17 × 12
groups                      points on free rows (release 1.4, area-trial)     154
north band                  grid lines above the banks                        112
strips, west and east       the rest                                          35, 7, 0
cells                       154 × 18                                          2,772
area                        154 × 223.2 µm²                                   0.034 mm²
share of the cell area      0.034 / 1.280 mm²                                 2.7%
placed utilization          0.034 / 4.218 mm² of core                         +0.8 point
==========================  ================================================  ========

Every group holds the same 18 cells, in two rows of 63 sites (30.24 µm):

=========================  =====  ===========================================================
cell                       count  use
=========================  =====  ===========================================================
sg13g2_sdfrbpq_1           1      a register of the design's own scan type
sg13g2_nand2_1             2      any small function
sg13g2_nor2_1              2      any small function
sg13g2_a21oi_1             1      complex gate
sg13g2_o21ai_1             1      complex gate
sg13g2_inv_2               2      polarity
sg13g2_mux2_1              1      select
sg13g2_xnor2_1             1      compare
sg13g2_buf_4               1      a long wire or a setup fix
sg13g2_dlygate4sd3_1       1      a hold fix
sg13g2_antennanp           1      an antenna fix, since a change in metal can add no diode
sg13g2_tielo               3      21 inputs, 7 on each
sg13g2_tiehi               1      8 inputs, the flip-flop's reset among them
=========================  =====  ===========================================================

Every input is tied and every output is open. The flip-flop's clock is tied low and its reset
high, so it is no sink of the clock tree and is on no scan chain. The combinational cells and
the ties are dont_touch. The flip-flop is not, because the clock tree builder stops at a
dont_touch register. The spares are named ``spare_gNNN_KIND`` (for example ``spare_g012_dff``),
and the project's own scan and floorplan checks leave them out by that name. A spare that a
change stitches into a scan chain counts there like a register copy. The spares draw only
leakage, and they lie outside every compare point's cone in the equivalence checks.

The utilization at the floorplan stays 62%, since it is derived from the synthesized cell area
before the spares are placed.

Changes in metal
----------------

A change to the base layout is a script on its final routed database that uses spare cells and
rewires only metal. No cell is added, removed, moved or resized. The RTL and testbench changes
stand as patches that make applies to a copy, and the patched RTL is synthesized by the base's
own script for the equivalence checks.

The first change was the saturation flag of the interface specification (Records and
detections), made in metal in release 1.2.1. It was built from the two spare groups nearest the
centroid of the ``max_s12`` registers and the det_tdata[11] pin: NAND2, NOR2 and inverter spares
formed the 8-input AND, the nearer group's flip-flop took the register's name and a clock from the
nearest leaf of det_max's branch, its output drove det_tdata[11]'s port buffer in place of the
buffer's tie, and it joined the scan chain behind det_max[0]. Only the nets whose pins changed were
routed again. Release 1.2.1 is rebuilt from its own commit (8ae3782).

From release 1.3 the flag is in the RTL (see Pipeline and latency), and its register is placed
beside its pin like the other detection registers. The spare groups stay on a grid of the same
pitch, derived again from release 1.4's smaller outline, for the next change, and every output keeps its port buffer, the constant
det_tdata[15:12] behind ties of their own.

Power grid
----------

The grid has Metal1 rails along the rows, horizontal Metal5 straps and vertical TopMetal1 straps.
The block's VDD and VSS pins are its TopMetal1 straps. Nothing of the block is drawn on TopMetal2,
which belongs to the chip.

====================  ==========  =======  =================================  =======================
layer                 direction   width    VDD/VSS pair pitch                 where
====================  ==========  =======  =================================  =======================
Metal1                horizontal  0.44 µm  7.56 µm (two rows)                 every row
Metal5                horizontal  2.0 µm   37.8 µm (ten rows)                 the rows
TopMetal1             vertical    2.2 µm   about 79 µm, a seventh of the      whole core, block pins
                                           bank pair pitch
TopMetal1 macro grid  vertical    5.0 µm   one pair over the periphery band   every SRAM
                                           and two over the array
====================  ==========  =======  =================================  =======================

The TopMetal1 pitch divides the bank pair pitch (552.68 µm at a 150 µm strip), and the straps are
placed so that one pair stands over each back-to-back gap. The short rows in the gaps are fed only
through that pair.

The SRAMs' supply pins (VDD!, VDDARRAY! and VSS!) are on Metal4 and run upright in the macro's own
frame, so they run east-west once the macro is turned. Metal5 straps would run beside them and
never cross them, so the SRAMs are reached from TopMetal1 by stacked vias through Metal5. Of the
68 VDD! shapes of a bank, 64 are short and lie in a band 38.8 µm wide along the pin side, which
feeds the periphery. The regular pitch of about 79 µm can miss that band, so each SRAM has a macro
grid with one VDD and one VSS strap over its band, found from the macro's pin geometry, and two
further pairs over its array for VDDARRAY! and VSS!.

The static IR drop limit is 3% of the supply per rail. The block is fed at the crossings of its
TopMetal1 straps with the chip's TopMetal2 straps, whose assumed pitch is given in the integration
notes, Power. The chip's drop down to those straps adds to the block's, so we plan the block's grid
for well under 1% and leave the rest to the chip. A hand estimate at an assumed 50 mA/mm² (twice
the average of an assumed 150 mW) gives under 0.1 mV along a Metal1 rail or a Metal5 strap and
about as much through a via stack, far inside that share. The figure of record will come from the
sign-off drop run, read per bank, which has not been made yet.

Pins
----

All stream ports are on the north edge, in the map store's order from west to east. The pins of
hypothesis h are centred over bank h, so that every lane reaches its own pins within its column.

======  ====================================================================  ======================
order   pins                                                                  place
======  ====================================================================  ======================
1       video_tdata[7:0], video_tuser[9:0], video_tvalid, video_tlast,        over the west region
        video_tready
2 to 9  for h = 0 to 7, prior_tdata[8h+7:8h] and then rec_tdata[8h+7:8h]      over bank h's column
10      prior_tvalid, prior_tready, prior_tlast, prior_tuser, prior_restart,  over the east end
                                                                              of bank 7
        prior_restart_line[9:0], rec_tvalid, rec_tlast
11      det_tdata[15:0], det_tvalid, det_tlast                                north-east corner
======  ====================================================================  ======================

The north pins stand at a pitch of 2.88 µm, each group centred over the column it serves. The west
edge holds the clocks, resets, scan and ring ports at a pitch of 2.52 µm, from north to south in
this order: clk, clk_ring, rst_n, rst_ring_n, scan_en, scan_mode, scan_in[0] to scan_in[7],
scan_out[0] to scan_out[7], ring_in_start, ring_in_data[0] to [7], ring_out_start and
ring_out_data[0] to [7]. The group is centred on the part of the west edge above the tables, next
to the control logic. The north pins are on Metal4 and the west pins on Metal3. The block has 184
pins on the north edge and 40 on the west edge.

Timing budget
-------------

The block has one level with no hardened partition inside it, so its timing is flat: the flow and
the sign-off time every path from register to register and from port to register on the whole
routed layout, with the SRAMs by their Liberty views.

A stage has one core period less 0.24 ns of setup uncertainty and the 5% late derate, which leaves
about 6.4 ns at 7.0 ns (7.4 ns at 8.0 ns) for the logic and wire of a full-length path. Each stage
holds at most one multiply. Placed at 7.0 ns at the slow corner, with scan, the clock gates, OCV,
uncertainty and ideal clocks, the worst path kept +0.054 ns (a bank queue), no endpoint failed and
13 lay within 5% of the period, with no retiming in the RTL (run grade-trial). Release 1.4's
placement keeps +0.333 ns (a lane), with one endpoint within 5% of the period, once the gather
gate has its own flag and register copies no longer load their register's output with the chain
link (run area-trial). A stage that must be
retimed is changed in the RTL within its cycle, not by synthesis, whose retiming would break
the register matching of the equivalence checks.

SRAM read path
  The 512-word macros' clock-to-output is 6.3 to 6.7 ns in the slow Liberty, and the 256-word
  macro's 5.0 to 5.4 ns. At 6.6 ns with the late derate, 8.0 − 0.24 − 6.93 = 0.83 ns is left at
  8.0 ns for the wire and the capture register's setup of 0.2 to 0.35 ns, or about 0.5 ns of wire.
  At 7.0 ns nothing is left, and the reads of the banks and the reciprocal table fit only with the
  SRAM clock offset. Read data goes straight into capture registers in the strip next to the DOUT
  pins. Placed at 7.0 ns without the offset, 544 read endpoints failed, the worst at −0.497 ns
  (run grade-trial).

SRAM inputs
  The slow Liberty asks for up to 0.97 ns of setup and up to 1.38 ns of hold at its largest slews,
  and the fast one for up to 0.64 ns of hold. The inputs come from strip registers over short
  wires, the clock slew at the SRAM clock pins is kept under 0.2 ns at the slow corner, and hold
  repair keeps a margin of 0.1 ns at these inputs until the design is routed. The offset macros'
  inputs gain Δ of hold and lose Δ of setup (see SRAM clock offset).

Ports
  The budgets count from the mean clock arrival at the registers, so every port register must stay
  within the specification's skew bound of that mean. The detection registers in the north-east
  corner are the farthest from the clock pin and are checked first. Minimum delays are 0.1 ns on
  inputs and 0 ns on outputs. Every port is driven by sg13g2_buf_4 and loaded with 20 fF. The
  resets are asynchronous and bounded instead by a set_max_delay of one core period in func and
  of 18 ns in shift.

The outside delays are the same in ns at both grades, since the map store, the extractor and the
ring master do not change, so the block keeps 1.0 ns less at 7.0 ns on every core port.

=================================================  ===================  ==================  ==================
ports                                              outside delay        left at 7.0 ns      left at 8.0 ns
=================================================  ===================  ==================  ==================
video_* and prior_* inputs, pin to register        3.2 ns               3.56 ns             4.56 ns
rec_*, register to pin                             3.6 ns               3.16 ns             4.16 ns
det_*, video_tready, prior_tready, prior_restart,  4.0 ns               2.76 ns             3.76 ns
prior_restart_line, register to pin
ring_*                                             18 ns on clk_ring    21.76 ns            21.76 ns
scan ports in func (chain 0 on clk_ring)           3.2 ns in, 4.0 out   3.56 in, 2.76 out   4.56 in, 3.76 out
every port in shift                                18 ns                21.76 ns            21.76 ns
=================================================  ===================  ==================  ==================

Every input is registered next to its pin and every output comes from a register next to its pin.
The video_tready register is one exception on the input side, and the prior_tready register, whose
next value also sees prior_tvalid at its pin, is the other. The D input of video_tready also sees
video_tvalid and video_tlast at the pins. Each of these paths has only an input's budget (3.56 ns
at 7.0 ns) and must stay shallow. No path runs combinationally from TUSER to TREADY.

Long wires
  The amplitude, cell number and R(r) travel about 2 mm from the sequencer to the last lane pair.
  The two broadcast stages split that distance, so that no stage drives more than about 1.2 mm.
  The stream-control pins at the east end are about 2.0 mm from the sequencer (release 1.4), and
  every path between them runs register to register in a full cycle.

Fanout and clock tree
  The SDC limits fanout to 24 per signal net, and the library's limit of 8 binds the flow, the
  clock tree included. A register with a reset whose loads exceed that limit or spread over more
  than 500 µm, and whose worst path lies within 0.5 ns of the worst slack after global placement,
  is copied, and each copy drives one group of its loads. Each clock has one tree from its pin.
  The sine/cosine table's clock pin is balanced with its registers below the geometry unit's gate.
  The other nine SRAM clock pins are balanced with their strip registers first and then moved to
  earlier nets of their branches (see SRAM clock offset). Each clock gate is moved to the centroid
  of its registers' clock pins after global placement, and the tree builder gives it a branch of
  its own below it.

Scan
----

In shift mode the flip-flops form eight chains, shifted at 25 MHz from scan_in[k] to scan_out[k].
Chain 0 holds the clk_ring flip-flops and chains 1 to 7 the clk ones, balanced in length. No chain
mixes the two clocks, so no lockup latch is needed. The scan flip-flops are swapped in after the
floorplan and stitched by location after a first global placement. Within chains 1 to 7 the
flip-flops are taken one clock-gate branch at a time, each in a snake, and the ungated ones last,
because a link between two branches sees the on-chip variation of both and often needs a hold
buffer. Register copies made from placed timing join their register's chain behind the flop of that
chain nearest to them, so that the chain link does not load the register's own output, and a
chain may be longer than the others by the number of copies on it. No chain ends on the first
stage of a synchronizer. scan_en drives the clock gates' test enable and the scan multiplexers
through its own buffer tree, and scan_mode bypasses both reset synchronizers. The RTL declares the
scan ports and ties scan_out low until the chains are stitched. A scan shift simulation through
every chain checks the stitched netlist.
