Core microarchitecture
======================

The core turns one accepted video beat into one record and one detection, 14 clock cycles later, at
one beat per cycle. Eight window banks feed eight lanes, one per hypothesis. The sweep sequencer
admits a beat only when every bank already holds the words that the beat will read, so no stage
after the input register ever stalls. The prior loader writes the banks word by word and holds
the prior stream off only where a word is still needed.

These notes cover the bank controller, the lanes, the loader and the sequencer. The geometry unit,
the reciprocal reader, the reducer and the register ring are described with their own sources.

Pipeline
--------

A beat accepted at edge t is in stage Sk after edge t + k. Each stage holds at most one multiply.

=====  ====================  ==============================================================
stage  unit                  work
=====  ====================  ==============================================================
S0     sequencer             input registers at the pins, cell count, TLAST and TUSER checks
S1     sequencer             beat register: valid, sweep tag, cell 1023, cell bits 2 to 0,
                             amplitude and R(r) from the reciprocal reader
S2     top                   one copy of the beat per pair of lanes
S3     lane, bank            c·R(r) (15 x 16 bits); the bank registers the cell for its queues
S4     lane, bank            round, clamp and azimuth weight; the bank selects four samples
S5     lane                  four samples of the line pair, mapped by la
S6     lane                  range interpolation of both lines
S7     lane                  azimuth interpolation
S8     lane                  recursive average
S9     lane                  saturation, lane output register
S10    reducer               record delay, first level of the maximum tree
S11    reducer               second level
S12    reducer               third level
S13    reducer               output registers at the pins
=====  ====================  ==============================================================

The products are written as one sum with the rounding constant and the scaled first operand (for
example ``64·A + 32 + wr·(B − A)``), so each of S6 to S8 has one multiplier array and one carry
chain. The c·R(r) product of S3 has the whole stage to itself.

Two sweeps are in flight at a boundary, so every parameter travels by sweep tag (the sweep index
modulo 2). A lane holds two sets of c, the range weight ``(−d) & 63`` and the gain. A bank holds two
sets of ``k = floor(−d / 64)`` and the bit c > 0, with the sweep index they belong to.

Window bank
-----------

Slots and addresses
~~~~~~~~~~~~~~~~~~~

Lines are numbered from the last restart, line 0 being a − 1 of the train's first sweep. Line L
lives in slot L mod 4, at address ``{slot, word}`` with word = cell >> 3. The window of sweep σ of
the train (the first sweep is 1) is lines σ − 1, σ and σ + 1, and each bank reads two of them.

For cell r of a sweep with offset k, the read position is ``ir = r + k`` and the range weight is the
same for every cell. The position therefore moves one cell per beat, and each line needs a new word
every eight beats. A sweep reads words m to m + 128 of each of its two lines, with ``m = k >> 3``.
Words outside 0 to 127 read as zero.

Read roles
~~~~~~~~~~

c is fixed for a sweep and a hypothesis. R(r) is unsigned and the rounding adds half an LSB before
an arithmetic shift, so s has the sign of c or is zero, and a sweep never gives weight to more than
two lines in one bank:

==============  ==========  ===============  ===============================================
c of the sweep  s           la               lines with weight
==============  ==========  ===============  ===============================================
above zero      0 to 64     −1, 0 at s = 0   σ − 1 and σ (σ alone at s = 0, σ − 1 alone at
                                             s = 64)
zero            0           0                σ alone
below zero      −64 to 0    0, 1 at s = −64  σ and σ + 1 (σ + 1 alone at s = −64)
==============  ==========  ===============  ===============================================

A bank therefore has two read roles. The centre role reads line σ. The side role reads line σ − 1
when the sweep's c is above zero and line σ + 1 otherwise. The top forms the bit c > 0 of each
hypothesis from the geometry unit's c (sign bit clear and c not zero), and the bank loads it into
the parameter set of the sweep's tag together with k, so it travels with the sweep like k. The side
role takes its line from the bit in its own sweep's set. That set is never loaded while the role
is armed (see Read queues), so the line cannot change under a role.

At S4 the bank gives the lane four samples: cells ir and ir + 1 of the centre line and of the side
line. At S5 the lane maps them by la:

=====  ===========  ===========
la     v0           v1
=====  ===========  ===========
−1, 1  side line    centre line
0      centre line  side line
=====  ===========  ===========

la = −1 needs s > 0, so c is above zero and the side line is σ − 1, the pair's first line. With
la = 0 and c zero or below, the side line is σ + 1, the pair's second line. With la = 0 and c above
zero, s is 0, so the side line σ − 1 is not the pair's second line, but wa is 0 and ``p = v0``. The
side samples then carry no weight, and any value gives the same result bit for bit. la = 1 needs
s = −64, so c is below zero and the side line is σ + 1, the pair's first line. wa is 0 there, so
the centre samples stand in for line σ + 2, which no role reads.

pa = −s lies in −64 to 64 and is held in 8 bits. At S4 the lane registers bit 6 of pa, which is
set for la = −1 and la = 1 only, as the select of the table above (``near_side``), and the low six
bits as wa.

The window stays four lines a bank, in the same 512x64 macro. Which outer line a sweep reads is
known only from its geometry, computed one sweep ahead, while the loader writes every line into
all eight banks up to three lines ahead of the video. Each line is still read by up to three
consecutive sweeps (as their line σ + 1, σ and σ − 1), and the fourth slot takes the line being
loaded.

Read queues
~~~~~~~~~~~

A bank has two read queues, one per role. Each queue is a shift register of six 64-bit words. The
head holds the word of ir, and the word after it is needed only when ``ir mod 8 = 7``. The consumer
at S3 selects byte o = (r + k) mod 8 of the head and byte o + 1, which may be byte 0 of the next
word, for both roles. It pops one word when o = 7, and one more after cell 1023, which leaves the
first word of the next sweep at the head. Because the pop selects every entry, o and the pop are
computed from the S2 beat and registered with the cell.

Each role fetches its sweep's 129 words in order and then moves on to the next sweep as soon as
that sweep's parameters are loaded. The words of the next sweep thus follow the last words of the
current one in the same queue, and the sweep boundary needs no second buffer and no bubble. The
side role may change lines from one sweep to the next when c changes sign. Its queue is the same
either way.

A role may fetch when its queue has room (words present plus words in flight below six), its
parameters are loaded, and the word has been written: the word's line-space position
``{line, word}`` must be below the count of written words. Words outside the line are pushed as
zeros without a macro access.

The port decision and the limit are the deepest logic in the bank, so they start from registers.
Each role keeps k of its set, whether it has words left, the sum ``8·f − k − 2`` and whether its
word is written. These registers are loaded with the values that the role will have in the next
cycle (from its arming, its grant, the count's next value and, for k, the parameter load and the
tag change), so they equal what the set select and the compares would give. A set is never loaded
while a role that stays armed uses it, which the sequencer's load rule ensures and an assertion
checks. The rule covers the c > 0 bit as well. The flush masks the chosen role after the rotation,
because it comes from the sequencer.

Port schedule
~~~~~~~~~~~~~

The macro has one port. Per eight beats at full rate a bank needs two reads and one write.

* The write has priority. It goes in the cycle in which its eighth byte arrives, so the loader
  never waits and the gather register needs no second copy.
* The loader's decision to keep a beat, the beat's position and its byte are registered in every
  bank, at the same edge as the loader's own registers, together with the bank's own count of
  written words. The wires across the die then end at a register beside the macro, and the write
  keeps the cycle it had with one shared copy.
* The reads rotate between the two roles when both request. A one-bit register gives the first
  claim to the role that was not granted last. A zero word needs no port and may be granted beside
  a write.
* A read decided in cycle c loads the port registers at c + 1, the macro reads at c + 2, the
  capture register takes the data at c + 3 and the queue at c + 4.

The capture register is the only load on the macro's output. The enable, write and read registers
have no asynchronous reset and are cleared through their D input by the memory reset. Address and
data registers have no reset.

Progress reports
~~~~~~~~~~~~~~~~

Each bank reports two positions, and the top keeps the lowest of the eight in two register stages.
Within a train both only grow, so the delayed copies are always on the safe side. A train start
sets both to the empty train.

=========  ========  ===========================================================================
report     bits      meaning
=========  ========  ===========================================================================
limit      12        ``{sweep mod 4, cell}`` of the last cell whose words are fetched or in flight
                     in both roles; a role at word f covers cells up to ``8·f − k − 2``
release    11        ``{line mod 16, word}`` below which the side role no longer needs its line,
                     by the table below
=========  ========  ===========================================================================

The limit clamps each role's registered sum and takes the lower of the two with one compare
modulo 4096. Of equal positions the centre role is kept.

The release comes from the side role alone. With f the next word that the role will fetch:

========================  ======================================================================
side role                 release
========================  ======================================================================
waiting with sweep σ      ``{σ − 1, 0}``
armed for σ, c > 0        ``{σ − 1, f}`` with f clamped to 0 to 128, and ``{σ, 0}`` once the role
                          has fetched all its words
armed for σ, c ≤ 0        ``{σ, 0}``
========================  ======================================================================

The report never falls. Through a sweep it goes from ``{σ − 1, 0}`` while the role waits, through
``{σ − 1, f}`` with f growing, to ``{σ, 0}`` (c > 0), or straight to ``{σ, 0}`` (c ≤ 0). The
waiting state of sweep σ + 1 reports ``{σ, 0}`` again. A release taken over both roles would not
have this property. In a bank with k = 0, c ≤ 0 in sweep S and c > 0 in S + 1, it reads
``{S, 124}`` near the end of S (the centre role on line S) and falls to ``{S, 0}`` when the side
role arms for S + 1 on line S. The top's delayed copies would then be safe only because line S + 4
waits for sweep S + 1 to start.

While the side role reads the line below its sweep, the report is never above the lowest word
that the role still has to read from the macro. That word is the one in the port registers when
a side read is there, else the next word to fetch, taken as 0 while it lies below the line. With
c > 0 the report equals that word after every side read, so the bound holds with no margin and
does not rest on the register stages behind the bank. Those stages leave 8 clk edges between the
bank state that forms a report and the earliest prior write that it allows (the bank's report,
the top's two copies, prior_tready, the prior beat, the write copy, the port registers and the
macro's edge). A read granted up to five cycles after the report still comes before that write,
so a report that ran a word or so ahead would not be seen at the ports. The bound itself is therefore checked inside the
bank (see the verification notes, Two read roles). Lines at or above a role's own sweep are not
bounded by the report. Their slots wait for the next sweep, which cannot start before the bank's
limit covers the role's last word.

Line buffer depth
~~~~~~~~~~~~~~~~~

The limit reaches the sequencer three edges after the bank state that made it, and the accepted
beat reaches the consumer four edges after acceptance. The consumer is then about eight cells
behind the newest limit. At the sweep boundary a queue holds up to three words of the old sweep
and must also hold the first words of the new one, so that the limit already covers the new
sweep's first cells when the old sweep's last beat is taken. Six words per queue give at least 15
cells of the new sweep at that point, and the refill then runs at up to seven reads per eight
cycles. With three roles a bank, four words per queue lost the beat-per-cycle rate at sweep
boundaries in simulation and five kept it for the configurations tried, so six leave one word of
margin. Two roles share the same seven reads between two queues, so their refill is no slower.

Checks
~~~~~~

The bank's RTL carries these assertions:

=====================  ============================================================================
assertion              holds
=====================  ============================================================================
consume_fetched        a cell reads only words that are in both queues
write_after_fetch      a prior word never lands in a slot on a word that an armed role has yet to
                       fetch from the slot's old line
release_monotone       the release report only grows between train starts
offset_of_cell         the registered offset and pop equal what the set select gives
set_kept               a set is never loaded while an armed role uses it
pending_of_word,       each role's registered copies equal what its word and set give
reach_of_word,
written_of_word
queue_bound            no role reserves more than six words
=====================  ============================================================================

Hand-over
---------

The loader gathers eight beats into a word and writes the same word address in all eight banks at
once. A prior beat of line L may enter when both hold:

* L is at most three lines ahead of the latest started sweep S (line S + 3 is written during sweep
  S, line S + 4 waits until sweep S + 1 has started);
* word (L − 4, w) lies below the lowest release report, so no bank's side role still needs it.

While S is the latest started sweep, line S − 1 is the only line that a write can reach, because
line S + 3 goes into its slot. Its other readers, the centre role of sweep S − 1 and the side role
of sweep S − 2 when that sweep's c was zero or below, have fetched all their words before the
first beat of sweep S can be accepted. Its only reader left is the side role of sweep S, and only
when c > 0, so the side role's report alone bounds every write. A bank whose c is zero or below
releases line S − 1 as soon as its side role arms for sweep S. A line is therefore released
earlier than with three roles where c allows it, and never later.

A word leaves the bank's concern once it is in a queue, so the loader writes behind the side
role's fetch pointer rather than behind the video. With both streams offered without bubbles it
loads line S + 2 during sweep S, 2,052 beats ahead of the video's cell, and never holds the video
up. It reaches line S + 3 only while the video waits (3,507 beats at most in the bench's
prior_ahead test).

The ready register of the prior port looks at prior_tvalid at the pin. It is computed for the beat
at the pin and for the one after it, so a beat that would have to wait is never taken.

Prior loader
------------

=========  ============================================================================
mode       behaviour
=========  ============================================================================
DISCARD    after reset and after a prior framing error: every beat is taken and dropped
PENDING    a restart is requested: beats with prior_tuser low are dropped, the first beat
           with prior_tuser high that was taken while prior_restart was high is cell 0 of
           line 0 and is checked against TLAST like a line beat
LOADING    beats are checked against TLAST, gathered and written, subject to the hand-over
=========  ============================================================================

prior_restart rises with the request and falls at the edge at which its answer is taken, so it is
low in the cycle after that handshake. A framing error sets PFRAME and returns to DISCARD. It also
ends the video train, except when a restart is requested in the same cycle or the next, because
the error then belongs to a stream that is already abandoned. While no train runs it only sets
PFRAME, and the sequencer holds a start back for the one cycle in which the abort arrives, so that
a train never starts and aborts at once. An assertion checks that no restart is requested while
one is pending.

Sweep sequencer
---------------

Modes
~~~~~

=========  ===================================================================================
mode       behaviour
=========  ===================================================================================
DISCARD    after reset, a missing TLAST, an azimuth error or a prior framing error: beats are
           taken and dropped up to and including the next beat with TLAST
IDLE       video_tready low; waits for a beat at the port and for 12 cycles without a taken beat
PREP       the train start: restart and geometry requested, waiting for the window
RUN        beats are taken while the banks cover them
=========  ===================================================================================

Train start
~~~~~~~~~~~

The waiting beat's TUSER is read from its input register when IDLE moves to PREP. That cycle is a
copy point, and it also requests the prior restart at a − 1, restarts the reciprocal reader, empties
the bank queues and clears the progress reports. The geometry starts one cycle later. PREP raises
video_tready when all of these hold:

* the geometry of sweep 1 is loaded into the lanes and banks;
* lines 0, 1 and 2 are complete (the loader's written count has reached line 3);
* the limit covers cell 31 of sweep 1, so the queues are full before the beats flow;
* the reciprocal reader's head is ready;
* 15 cycles have passed since the start.

The 12 idle cycles before a start let the previous train's cells leave the queues and the lanes,
because the start empties the queues.

Running
~~~~~~~

The first beat of every sweep is a copy point, and the geometry of the next sweep starts one
cycle later at the predicted azimuth. Its result is loaded into the sweep-tag set no earlier than
12 cycles after the sweep began, when the sweep that used the same set has left the lanes.

video_tready is a register whose D input sees video_tvalid and video_tlast at the pins. For the beat
at the pin and for the one after it, the sequencer compares the position with the lowest limit and
chooses by the pin's handshake. After a beat with TLAST it falls when the next sweep is not yet
covered, at an early TLAST and at the end of a discard. It stays high after a missing TLAST because
the discard follows. TUSER reaches it only through its input register and the azimuth compare.

Errors
~~~~~~

=========================  ===============================================================
event                      action
=========================  ===============================================================
early TLAST                the beat is processed, VFRAME is set, IDLE follows
missing TLAST              cell 1023 is processed, VFRAME is set, DISCARD follows
azimuth error              the first beat is dropped, AZIM is set, DISCARD follows (IDLE if
                           that beat carries TLAST, which also sets VFRAME)
prior framing error        beats taken from two cycles after the faulty prior beat go to
                           DISCARD, in PREP and RUN alike; in IDLE a start due in the cycle
                           in which the abort arrives waits one cycle
=========================  ===============================================================

The first beat of an azimuth error is a copy point like every other first beat, but it starts no
geometry.

Clock gates
-----------

The gates follow the power breakdown of release 1.0.1 (run power-1). In the workload a cell is in
flight in a quarter of the cycles, and an idle flip-flop on the free clock costs 5.4 µW at
125 MHz, so a group is worth a gate when it loads in few of the cycles. Every lane has one gate for
its pipeline, open while a valid bit is set from its S2 input to S9, and one gate for each
parameter set. Every bank has a gate for the queue entries of each of its two roles, open for a
pop or a push into the role (about one cycle in sixteen), and gates for the capture register, the
sample registers, the gather register, the SRAM write data and each parameter set. The register file gates each
pending register, the next set and the held table write. Role state, port registers, progress
reports and the reciprocal queue run on the free clock. Every gate and every term of its enable
is listed in the specification, Clock gating.

Size
----

A trial synthesis at the slow corner with an 8 ns clock (4 threads, no layout) gave about 93,400
cells, 16,400 of them registers, with 0.05 ns of estimated slack on the c·R(r) product of S3. With
three roles a bank, the read queues held 9,216 of those registers. From release 1.4 they hold 6,144
(8 banks, 2 roles, 6 words of 64 bits).
