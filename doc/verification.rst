Verification
============

The block is verified at three levels: a bit-exact reference model of the arithmetic, a
self-checking testbench of the whole block written from the interface specification, and the
project's own checks of the final layout for what the sign-off command does not measure. This
note covers release 1.5, which mends four defects of the RTL (a prior framing error that meets a
train start, the TLAST of a restart's answer, the ring's copy of the core reset and the angular
clamp) on a new layout, and says what each level covers, what was run, and what is known to be
weak.

Reference model
---------------

``model/vfb_model.py`` follows the interface specification, Arithmetic, function by function.
``model/test_model.py`` holds hand-worked cases (quadrant mapping at a = 0, 255, 256, 511, 767,
1023, rounding ties of both signs, both clamps and a cell clamped to each edge of the window,
cells outside 0 to 1023, saturation, ties in the maximum) and properties. Each test was seen to fail on at least one of 33 deliberately wrong
copies of the model. ``model/gen_cases.py`` writes the table contents and three golden four-sweep
scenarios (A, B and C) into ``tests/cases``; ``make check-cases`` regenerates them and fails on any
difference. A second implementation written from the specification text matched all 8,192
golden records of scenarios A and B.

Testbench
---------

The bench (``tb/vfb_tb.sv``) drives the block as the map store, the video source and the ring
master would, and checks every record, detection, handshake and ring frame against its own port
of the arithmetic (``tb/vfb_tb_model.sv``), which the golden run checks against the reference
model's files. It tracks which beats are processed or discarded, which configuration set each
sweep uses and which window lines it reads, and accepts either outcome only where the
specification leaves the order free. Every run prints ``FIGURE latency_cycles`` and fails if the
latency is not constant or exceeds 16 cycles.

The sign-off command takes at most twelve runs, so six runs carry two or three tests one after
the other (``+test=golden,edges``). Each test draws its stimulus from its own name and the seed, so
it sees the same stimulus alone or second in a run. A second test starts from the drained block
and the resets at its own start, not from power-up.

================  ==========================  ===============================================================
test              run                         cases
================  ==========================  ===============================================================
workload          workload                    back-to-back sweeps with both streams offered without bubbles;
                                              prints ``FIGURE cells_per_kcycle`` and gives the activity for
                                              power
golden            golden,edges,clamp_edges    scenarios A, B and C bit for bit against the reference
                                              model's files, all 16 bits of det_tdata included
edges             golden,edges,clamp_edges    both clamps (R4), cells outside the line, ties in the maximum
                                              (R9), gain 0 and 255
clamp_edges       golden,edges,clamp_edges    three whole sweeps with four hypotheses clamped to pa = 64 and
                                              four to pa = −64, the model's hand-worked case among them;
                                              fails unless both edges are reached
random            random, seeds 1 and 2       bubbles on video and prior, the prior stream early and late,
                                              random configurations and commits, identical table writes
                                              during traffic, and changed reciprocal and sine/cosine entries
                                              between trains
reset_core        reset_core,reset_ring       core reset alone in mid-traffic at its minimum length, at a
                                              sweep boundary, during table writes (R13), access in the first
                                              cycle after it ends
reset_ring        reset_core,reset_ring       ring reset alone at its minimum length, asserted in each cycle
                                              of a ring-to-core transfer in turn (S6), access in the first
                                              cycle after it ends
reset_both        reset_both,prior_ahead      both resets together from a random start state, and a
                                              scan_mode phase in which the resets act directly; c changes
                                              sign in every bank, both ways, in the sweeps after the resets
prior_ahead       reset_both,prior_ahead      one train of eight sweeps with the prior stream offered in
                                              every cycle and the video slowed (40 to 60% bubbles, held
                                              before each sweep), c changing sign both ways in every bank;
                                              fails unless the prior stream gets three lines ahead
framing           framing,prior_error,        azimuth skip and repeat (R1, S2), early and missing TLAST (R2),
                  azimuth_restart             the beat after a discard's TLAST (S4), a one-beat sweep with
                                              both errors; c changes sign in every bank next to each error
prior_error       framing,prior_error,        early and missing prior TLAST and the restart that follows
                  azimuth_restart             (S1); c changes sign in every bank between sweeps
azimuth_restart   framing,prior_error,        six trains, each of the first five ended by an azimuth error at
                  azimuth_restart             the first beat of its second sweep, the next starting 64 to 512
                                              lines away so that k/8 changes in every bank
commit            commit,restart_side         commits at random cells including the first and last of a sweep
                                              (R3), writes refused while a committed set waits (S3)
restart_side      commit,restart_side         20 short trains ended by an early TLAST at every cell position
                                              modulo 16, by azimuth errors and by prior framing errors, the
                                              next train timed so that the flush falls at every distance from
                                              the last side fetch, with c ≤ 0 and late prior lines
ring              ring                        acknowledges during each reset and back to back (R5), STATUS
                                              read and clear, clears at −2 to +2 clk edges from a new VFRAME,
                                              AZIM and PFRAME, refused addresses, cut-short frames, other
                                              nodes; c changes sign in every bank next to the traffic
answer_tlast      ring,answer_tlast           answers to a restart with prior_tlast high, PFRAME against
                                              STATUS clears at −2 to +2 clk edges, the waiting sweep
                                              discarded and the next train checked
reset_crossing    reset_crossing              clk_ring at 40.3 ns; core reset alone at its minimum length,
                                              asserted in each clk cycle from 26 before to 40 after the
                                              clk_ring edge that drives byte 0 of a COMMIT on (twice), then
                                              of a write that changes a reciprocal entry, each trial at a new
                                              phase of clk, and at six points of writes that change
                                              sine/cosine entries; COMMITTED after every reset, and one train
                                              over every changed entry
ring_phase        ring_phase                  clk_ring at 40.3 ns, so that byte 0 meets clk at every phase;
                                              configuration sets, commits a few clk cycles either side of a
                                              copy point, changed reciprocal entries and STATUS reads and
                                              clears during back-to-back video
table_traffic     table_traffic               reciprocal entries changed while the video reaches their cells,
                                              a third of them with a cell exactly at edge 4 or 9 of the
                                              write, and one sine/cosine entry per sweep changed before its
                                              geometry is computed, while it is computed, or after the sweep
                                              has started, each read checked against the old or the new value
restart_error     table_traffic,              prior framing errors accepted at each clk edge from five before
                  restart_error               to one after the rise of prior_restart, with a map store that
                                              answers over 1,000 cycles late and one that answers within 20
                                              cycles behind single-beat sweeps
================  ==========================  ===============================================================

Core reset across a transfer
  The bench holds every write to the rule of the interface specification, Writes at a core
  reset, with the clk_ring edge E at which byte 0 is driven on known from its own clocks. A
  write is refused when E falls within the ring's copy of the core reset, from the third clk_ring
  edge after rst_n falls up to the second after it rises. A write whose E is the first or second
  clk_ring edge after the fall is taken and performed once the reset ends. A write taken at E and
  met by the reset before E plus one
  clk_ring cycle is performed after the reset ends; met later, it was performed before the reset
  and a register write is cleared by it. After the reset the core performs it again only if it
  samples the ring's request before the request falls, two clk_ring cycles after the acknowledge
  was seen, and the bench works that out from the reset's end too. Both outcomes are taken only
  within 0.25 ns of a deciding edge, and reset_crossing places its resets, the release of rst_n
  and the core's first sample of the request after the reset at least 0.5 ns away from the
  deciding clk_ring edges, so each of its trials has one outcome and the run fails on a trial that
  has none. A write taken while a write repeated after the reset may still be crossing is
  accepted with either answer up to six clk_ring cycles after rst_n rises.

  A table write holds its new value afterwards in every case, and no other entry changes.

  reset_crossing runs clk_ring at 40.3 ns, within 1% of its period, so byte 0 moves 0.3 ns against
  clk in every clk_ring cycle. Each reset offset from −26 to 40 clk cycles is tried three times
  (two commits and one reciprocal write), and before each trial the test waits for a clk_ring edge
  that puts byte 0 into an eighth of the clk cycle that the offset has not seen yet. It prints the
  phases and outcomes of every offset and fails if an offset saw fewer than three eighths. It also
  sorts every trial by the place of E against the reset and fails if a place has no commit or no
  table write. In the sign-off's run at 8.0 ns (run rec6, vfb_143), 63 offsets saw three eighths
  and 4 saw four. 23 commits were refused and repeated, COMMITTED was required set 61 times and
  clear 73 times, and none had two outcomes. Commits and table writes by place: E at F1 8 and 6, at
  F2 11 and 5, at F3 10 and 5, from F4 to U2 13 and 6, after U2 8 and 4, a fall within one clk_ring
  cycle after E 11 and 5, and a later fall 73 and 36. The outcome changed with the phase at
  offsets −11 (refused at one phase, set at another, as E moves between F2 and F3) and 4 (set, then
  cleared), as the rule predicts. All 67 changed reciprocal entries showed in the records of the
  check train. At 40 ns release 1.4.1's form of the test failed ("61 reset offsets saw byte 0 in
  fewer than 3 eighths of clk", run fn-141).

Table writes under traffic
  The interface specification, Register ring, states that a cell reads its reciprocal entry as the
  table holds it at the clk edge that accepts its beat, and that a taken table write is in its
  table at one of clk edges 5 to 9 counted from the clk_ring edge that drives its byte 0 on. The
  bench holds every run to these rules. A reciprocal read at edge 4 or earlier must give the old
  value, one at edge 9 or later the new value, and one in between either. A sweep reads its
  sine/cosine entry anywhere between the copy point that starts its geometry and the acceptance
  of its first beat, and the same landing window decides which value it may give. A third of
  table_traffic's reciprocal writes are aimed so that a cell of the entry is accepted exactly at
  edge 4 or edge 9. In run fn-141 (8.0 ns) the run checked 53 reciprocal reads before a change,
  436 after one and 25 inside the window, 17 of them exactly at edge 4 and 17 at edge 9, all with a
  record that the other value would have changed, and sine/cosine sweeps 3 before, 2 after and 2
  inside. The run fails unless both exact cases occur for both tables with a record that the
  other value would have changed, edges 4 and 9 each have such a reciprocal read, and the window
  case occurs too. Before release 1.4.1 the window ran from byte 0 to 12 clk cycles after it.

STATUS clear against a new error
  The interface specification states that an error sets its flag at the second clk edge after
  the edge that accepted the beat that shows it, that a STATUS write clears at edge 3 of its write
  timing, and that the set wins when both fall on one edge. The bench checks every STATUS read of
  every run against this, and the ring run places a clear at −2, −1, 0, +1 and +2 clk edges from a
  new VFRAME (early TLAST), AZIM (wrong azimuth at a second sweep) and PFRAME (early prior TLAST).
  It fails unless each flag has a trial with one outcome at each of the five steps. Only a trial
  whose byte 0 falls within 0.25 ns of a clk edge may take either of two neighbouring outcomes, and
  such a trial is repeated. In run fn-141 every flag had one trial at every step and none fell near
  an edge. The flag was cleared at −2 and −1 and stayed set at 0, +1 and +2, as the rule gives.

Prior lead
  Every run prints how far the prior stream runs ahead of the video: at each processed video beat
  from a train's second sweep on, the prior beats kept since the train's restart less the beats up
  to and including the video's own, with line 0 the train's line a − 1. With both streams offered
  without bubbles (workload, run fn-141) the lead is constant at 2,052 beats, two lines and four
  beats, so the prior stream loads line a + 2 during sweep a, one line ahead of the window's
  leading line a + 1. It grows only while the video waits: 3,093 beats at most in random seed 2
  and 3,507 in reset_both,prior_ahead.

Crossing phase
  At 40.3 ns byte 0 moves 0.3 ns against clk every clk_ring cycle, and ring_phase counts the
  writes taken during traffic by the eighth of the clk cycle in which byte 0 falls. It fails if
  any eighth has fewer than four. The same test at exactly 40 ns put all 158 writes into one
  eighth and failed that count.

Prior restart
  A monitor in every run holds the port protocol of the restart: prior_restart_line does not
  change while prior_restart is high, prior_restart falls in the cycle after its answer is
  accepted and at no other time, and every rise belongs to a train whose first beat waits and has
  no request yet. restart_error ends each train with an early video TLAST and offers the next
  sweep's first beat at once, so prior_restart rises a fixed number of clk edges after that TLAST
  (15). The first train of each map store measures that number without an error, and each later
  train gets a prior beat with TLAST inverted, accepted k edges from the rise, k = −5 to +1, with
  both streams offered in every cycle. The test requires PFRAME for k < 0 only, the rise one cycle
  late at k = −3 only, no discarded sweep and every record right, so every train runs on the lines
  of its own azimuth. The slow map store answers 1,100 to 1,600 cycles after each rise. The fast
  one answers within 8 to 20 cycles and its sweeps are single beats, so a sweep discarded by
  mistake would put the next request within about 15 cycles of the first, while it is pending or
  just answered. At k = 0 the fast store's faulty beat also carries prior_tuser high, and must not
  count as the answer.

Answer with TLAST
  answer_tlast answers restarts with prior_tuser and prior_tlast high on cell 0 of line a − 1 and
  continues the line from cell 1. It requires PFRAME at the second clk edge after the answer, with
  STATUS clears placed at −2 to +2 clk edges from that set as for the other flags, the waiting
  sweep discarded up to its TLAST, a second rise for the train after it, and that train's records.

Clamp at the window's edges
  clamp_edges writes displacements that clamp hypotheses 0 to 3 towards line a + 1 (hypothesis 0
  is the reference model's hand-worked case, d = −518, c = −1,368, gain 125) and hypotheses 4 to 7
  towards line a − 1, and checks three whole sweeps against the bench's model, which follows the
  reference model. It counts the cells at each edge and fails if either count is zero. The
  sign-off's run at 8.0 ns had 8,226 cells at pa = 64, of which 3,734 have a record that a clamp at
  pa = 63 would change, and 8,226 at pa = −64.

Each new test was seen to catch a fault planted in a copy of the RTL. The other runs pass on
each copy.

=========================================================  =================================================
planted fault                                              runs that failed
=========================================================  =================================================
the ring drops its held request when its copy of the core  reset_crossing (COMMITTED clear after resets 0 to
reset is asserted                                          4 clk cycles after byte 0, table writes lost)
the core's acknowledge is a pulse of three clk cycles      ring_phase (a pulse falls between two clk_ring
instead of a level held until the request falls            edges, the request never falls and every later
                                                           write is refused), reset_crossing (the repeat
                                                           after a reset acknowledges at a random phase);
                                                           ring_phase at 40 ns failed only its phase count
a reciprocal write is acknowledged in a cycle in which a   table_traffic (records with the old entry after
read holds the table port, and is lost                     the window), ring_phase
COMMITTED kept across a core reset                         reset_crossing (the next DISP and COMMIT writes
                                                           are refused where the bench expects them taken)
a table write performed again after a core reset carries   reset_crossing (records of the check train); a
other data (bits 7:0 and 23:16 inverted)                   change of bits 0 and 16 alone was not seen
the ring's copy of the core reset released one clk_ring    reset_crossing (a COMMIT driven on at the second
edge early                                                 clk_ring edge after rst_n rises is
                                                           acknowledged); the bench before the exact rule
                                                           and the resets from 20 clk cycles before byte 0
                                                           passed on this copy
=========================================================  =================================================

The last three rows were planted for the exact rule of Writes at a core reset. The unknown-output
check of the bench (below) was seen to fail on a copy of the bench that forces rec_tdata bit 3
unknown for one valid cycle, ring_out_data bit 6 for 100 ns, and video_tready for 10 ns.

The rules of release 1.4.1 were seen to fail on these copies of the RTL, each run with all twelve
runs of the new bench and of release 1.4's bench (the other eleven runs passed every copy):

==================================================  ========================================  ================
planted fault                                       release 1.4.1 bench                       release 1.4 bench
==================================================  ========================================  ================
the reciprocal reader's correction of entries read  table_traffic (old value at edges 9 and   passes
before a write is removed                           10)
a reciprocal write takes the port only after five   table_traffic (old value at edges 9 and   passes
waiting cycles (lands at edge 10 or later)          10)
a STATUS clear wins over a set in the same cycle    ring (the same-edge trial of each flag)   passes
a STATUS clear performed one clk cycle late         ring (the same-edge trial of each flag)   passes
the ring takes writes on rst_n instead of its own   reset_crossing (a COMMIT acknowledged     reset_crossing
copy of the core reset                              during the ring's copy of the reset)
==================================================  ========================================  ================

Each test of release 1.5 was run on the RTL before its change, with the whole RTL reverted and
with only the file of its defect reverted. Each failed in both cases, and passes on the new RTL.

=========================  ======================================================================
file reverted              failing test, first error
=========================  ======================================================================
vfb_sequencer.sv           restart_error: first beat of a train accepted before the prior restart
                           was answered (160 errors, among them a rise 15 edges after the TLAST
                           where 16 were expected, and prior_restart_line changed while
                           prior_restart was high)
vfb_prior_loader.sv        answer_tlast: a record with no processed beat in flight, STATUS bit 2
                           read 0 where 1 was expected (208 errors)
vfb_ring.sv                reset_crossing: a COMMIT with E at the second clk_ring edge after the
                           fall refused where the rule takes it (59 errors at 8.0 ns, 71 at 7.0 ns)
vfb_lane.sv                clamp_edges, and every run with cells clamped towards line a + 1: the
                           records of those cells differ (800 errors, the bench's limit)
=========================  ======================================================================

No simulation shows the ring's race itself, because it lies within the setup and hold window of
one clk_ring edge. The sign-off's crossing check shows the structure instead: its entry takes
rst_n into the ring's copy of the core reset as a two-stage synchroniser. On a netlist of the
old RTL rst_n reached the clear pins of both stages, the reset entry took both crossings, and the
synchroniser entry failed with "matches no crossing that an earlier entry has not taken". On the
new netlist it takes one crossing, into stage 0, and passes (run cross-15).

Wrong expectations in copies of the bench failed as well: the old value required at edge 5 (five
records show the new value there, so the lower bound is reached), reset_crossing at 40 ns, the
clear trials aimed three cycles late, and a same-edge set taken as either outcome. None of these
copies was committed.

The twelve runs take about 7 s of processor time together on an idle machine, about 1.3 s more
than release 1.4's bench, and 15 s under the sign-off's parallel load (run fn-141).

Changes to the bench in release 1.5
  Every run keeps its plusargs, and the three new tests are appended to three of them.

  * restart_error (after table_traffic), answer_tlast (after ring) and clamp_edges (after
    golden,edges), and the restart monitor in every run, as above.
  * The bench's model follows the new rules: a prior framing error before the rise of
    prior_restart only sets PFRAME, a beat accepted at the rise is discarded unchecked, and writes
    met by a core reset follow the new refusal window. reset_crossing sorts every trial by the
    place of E against the reset (first, second or third clk_ring edge after the fall, later up to
    the second edge after the rise, after that, and falls within one clk_ring cycle after E or
    later), checks each place against the rule directly as well as through the model, and fails
    if a place has no commit or no table write. Its offsets start 26 clk cycles before byte 0.
  * Resets at the minimum length last 12 clk cycles. The acknowledge of a commit after a core reset
    is left unchecked only where COMMITTED was set at the reset, and the acknowledges after a
    reset that rose near a clk_ring edge only for that edge. The CORE_RESET bit is allowed two
    clk_ring cycles to clear.
  * One reset_ring offset at 7.0 ns fell exactly on a clk_ring edge, where the bench raced the
    block. It is moved off the edge.

Changes to the bench in release 1.4.1
  Every run of release 1.2.1's bench stays with its plusargs, and new tests are appended to three
  of them. Each check is at least as strict as before.

  * restart_side (after commit), azimuth_restart (after framing,prior_error) and prior_ahead
    (after reset_both), for the flush after a side fetch, the tag 1 flush term at the ports and the
    release report under a prior stream at full speed (see Two read roles).
  * reset_both, framing, prior_error and ring draw displacements that turn the sign of c in every
    bank, both ways, next to their resets, framing errors and ring traffic, so the two read roles
    are tried across a sign change in those runs too.
  * Table writes land at edges 5 to 9 instead of 0 to 12, STATUS clears and sets are exact, and
    reset_crossing drifts clk_ring, as above.
  * Every run prints the prior lead (FIGURE prior_lead_beats_max and prior_lead_lines_mean).
  * Two faults of the bench itself were fixed. After a prior framing error between sweeps or while
    a train waits for its first beat, the interface specification discards the next sweep, and the
    bench started a new train instead. No run of release 1.4's bench reached the case, and
    restart_side now does. At 40.3 ns the bench's next clk_ring edge could come out one edge early
    for a time exactly on an edge, which moved the end of the ring's copy of the reset one edge
    early in its model. No run of release 1.4's bench hit it.
  * The three new tests write only the table entries that an earlier test of the run left changed.

Four-state runs
  The sign-off runs the bench two-state, where an unknown value is never seen. ``make
  check-bench-four-state`` runs all twelve in the simulator's four-state mode on the RTL and on
  the final netlist (kit cell models without timing), four at a time, in about 45 s. In this
  mode the bench also fails on an unknown stream control, ring output or prior_restart_line once a
  reset has ended, and on an unknown bit of a record or detection while its valid is high.

  From release 1.4.1 a register check is bound into the netlist runs. ``checks/netlist_registers.py``
  queries the final netlist with the kit's Liberty for every flip-flop and clock gate, traces each
  clock pin to clk or clk_ring and each reset pin to rst_n or rst_ring_n through the
  synchronizers, and writes the check. It reads every register at every falling edge of its clock
  from the edge at which its domain's reset ends (cycle 0), while that reset stays high. A
  register outside the design specification's table of registers without a defined value must be
  known at every read. A register in the table must stay known from its first known value on, and
  must have one by the end of the run. Nothing is sampled. On release 1.5's netlist the query
  finds 14,030 flip-flops, of which the 154 spares are left out, and 101 clock gates, whose enable
  is read. 2,613 registers and the 101 enables (2,714 bits) are held from cycle 0 and 11,263 bits
  from their first load, and all 12 runs pass with no unknown register (run own-15, 85 s). On
  release 1.4's netlist the counts were 14,038 flip-flops and 2,722 bits from cycle 0 (run fn-141's
  layout).
  The query fails with no flip-flop, a cell it does not know, a clock or reset it cannot trace, a
  table entry that matches nothing, or a register with a reset in the table.

  The check failed 12 of 12 runs on copies of the netlist with the reset of
  ``g_hyp[5].u_bank.role_armed[1]`` or ``u_sequencer.mode[0]`` tied off, where the bench alone
  passed all 12 in the first case. It also failed the ring run of a copy of the bench without the
  sine/cosine write of entry first + 13 (described below), naming 134 registers, the bank's role
  state and param_k among them. Not read are the time a reset is asserted and the two synchronizer
  edges after it, and the latch of a clock gate apart from its enable.

  Before release 1.0.1 the ring run failed the window bank's ``offset_of_cell`` assertion from
  349 µs on, on the RTL only. The cause was the bench. Its last sweeps repeat azimuth
  first + 12, and at the first beat of each the geometry reads the sine/cosine entry of the
  predicted azimuth first + 13, which the run had not written. The unwritten SRAM word made the
  geometry result unknown, and the next parameter load put it into ``param_k`` of sweep tag 1 in
  every bank. Each repeated azimuth was an azimuth error, so the train restarted and no beat of
  that set was processed. The bank's offset register follows the idle beat tag in every cycle,
  so it carried the unknown while ``cell_valid`` was low, and the assertion, which compares the
  offset without that qualifier, failed for 24 cycles until the next load of tag 1 cleared it. A
  monitor over the whole run saw no unknown on any bank's fetch, queue, port or limit controls,
  and none at the block's ports. The interface specification already asks for both tables to
  be written in full before the first train, and now says why. The ring run writes the entry of
  first + 13 as well. With that line reverted the ring run fails on the RTL again (192 assertion
  failures, none on the netlist, which holds no assertions).

Two read roles
--------------

Release 1.4 keeps two read roles in each window bank (core microarchitecture, Read roles). The
centre role reads line σ, and the side role reads line σ − 1 when the sweep's c is above zero and
line σ + 1 otherwise. The records and detections are the same for the same accepted beats, but a
beat may be accepted earlier than in release 1.3. The bench times every record from the
acceptance of its beat and judges only the stall rules that the interface specification states.

The risk is the release report, which comes from the side role alone (core microarchitecture,
Progress reports, and design review A2). A release that runs ahead lets the loader overwrite a
word that a role has yet to fetch, and the bench sees that only when the prior stream is far
enough ahead of the video for the loader to get there first. Two assertions of the bank watch it
in every RTL run:

* ``write_after_fetch``, one for each role, fails when a prior word lands in a slot on a word that
  the armed role has yet to fetch from the slot's old line.
* ``release_monotone`` fails when the release report falls between train starts.

Release 1.4.1 adds a check of the report itself (``checks/release_check.sv``), bound into every
bank by ``make check-side-sign`` and ``make gate-faults``. While a role is armed on the line below
its sweep, ``release_covers_reads`` fails when the report is above the lowest word that the role
still has to read from the macro (the word of a read in the port registers, or else the next word
to fetch, taken as 0 below the line). ``loader_copy_covers_reads`` holds the copy that the loader
acts on, two cycles later and cleared by a flush, to the same bound. With c > 0 the report equals
that word after every side read, so the bound has no margin. A report one word higher failed all
12 runs on a copy of the RTL, and no other assertion of the bank fires on that copy. The core
microarchitecture, Progress reports, states the bound and the eight clk edges between a report and
the earliest write that it allows, which is why a report a word early is not seen at the ports.

``make check-side-sign`` also counts, in every bank, the flushes that fall exactly one and two
cycles after a side fetch (a cycle in which the port schedule grants the side role a word), and
asserts that every push into the side queue follows a side fetch three cycles before with no
flush in between (``side_push_fetched``). The stale side word of mutant 99 needs such a flush.

==============================================  ==================================================
bad copy                                        result
==============================================  ==================================================
released_words at 128 while the side role is    random seed 2 and reset_both,prior_ahead fail at
armed, whatever the sign of c                   the ports (wrong records); the release check fires
                                                in 12 of 12 runs, write_after_fetch in both random
                                                runs and in reset_both,prior_ahead
the release as the lower of both roles'         ``release_monotone`` fires in 12 of 12 runs, and
positions (design review A2)                    ``loader_copy_covers_reads`` in 11; every check
                                                of the bench passes
the release taken from the centre role by the   ``release_covers_reads`` fires in 11 of 12 runs
same rule (about one word early)                (28,330 firings); every check of the bench passes
fetch_valid[3] stuck at 1 in the side push      commit,restart_side fails at the ports (800 record
(mutant 99, ``bank_side_stale_push``)           errors) and on side_push_fetched; with release
                                                1.4's bench no run failed
==============================================  ==================================================

These are planted faults of ``make gate-faults`` (run gf-141, commit 53681b4). Before release
1.4.1 the copy with the release from the centre role passed every check, and the stale side push
every run. On release 1.5's RTL and bench (run gf-15) each of them is caught again.

Flushes after a side fetch
  restart_side ends 20 short trains, 16 of them by an early TLAST at every cell position modulo 16,
  with the map store holding back the line that the side role reads when c ≤ 0, so that the role
  fetches each word as it arrives and is still fetching when the train ends. The next train's first
  beat is offered so that the flush falls at every distance from the last side fetch. In the
  sign-off's run every bank saw two flushes one cycle and one flush two cycles after a side fetch
  (16 and 8 over the eight banks; 16 and 16 with release 1.5's bench, run own-15). Only a bank with c ≤ 0 gives these, because a side role on the
  complete line σ − 1 refills its queue within a few cycles, and a train starts only after 12
  cycles without a taken beat. The check fails unless every bank sees both distances.

Sign of c between sweeps
  The release rule depends on the sign of c, and the case of design review A2 needs c ≤ 0 in one
  sweep and c > 0 in the next in the same bank. ``make check-side-sign`` runs every run on the RTL
  with a monitor (``checks/side_sign_monitor.sv``) bound into each bank, which compares the c > 0
  bit of every parameter load with that of the previous sweep's load and counts the changes, and
  among them those to c > 0. The check fails unless every run exits with the bench's pass line and
  no failed assertion, every run prints one monitor line and one release check line for each bank,
  every bank sees a change in both directions over all runs, and every bank sees a change in each
  run of reset_both, framing and ring. From release 1.4.1 those runs turn the sign in every bank.

  On commit 53681b4 (run side-141) the check passed: 12 of 12 runs, 8 of 8 banks with both
  directions, 25 changes at the fewest (bank 3), and no assertion fired. The changes per run and
  bank were:

  ======================================  ===  ===  ===  ===  ===  ===  ===  ===
  run                                     0    1    2    3    4    5    6    7
  ======================================  ===  ===  ===  ===  ===  ===  ===  ===
  workload                                0    1    0    0    0    0    0    0
  golden,edges                            1    1    0    0    0    3    0    0
  random, seed 1                          5    2    2    2    4    3    1    3
  random, seed 2                          2    6    5    2    4    3    3    3
  reset_core,reset_ring                   1    1    1    2    1    0    1    1
  reset_both,prior_ahead                  6    6    4    4    4    4    6    6
  framing,prior_error,azimuth_restart     3    3    3    3    3    3    3    3
  commit,restart_side                     7    4    6    3    5    7    6    5
  ring                                    2    2    2    2    2    2    16   2
  reset_crossing                          3    3    2    3    1    4    3    3
  ring_phase                              3    3    3    2    3    1    4    3
  table_traffic                           2    2    2    2    0    2    2    2
  all runs                                35   34   30   25   27   32   45   31
  of them to c > 0                        19   17   16   15   17   16   31   15
  ======================================  ===  ===  ===  ===  ===  ===  ===  ===

  With release 1.4's bench the same check fails: no flush after a side fetch in any bank, and no
  sign change in reset_both, framing,prior_error and ring. The earlier parts of the check were
  seen to fail with the monitor's count held at zero, with the line of one bank suppressed, and
  on the copy with released_words at 128 (run verif-side-sign-bad). A monitor without the two new
  fields failed as unparsed, and a missing bind file stops the check.

Clock gating
------------

Release 1.1 adds the clock gates of the specification, Clock gating, with the bench unchanged. In
the RTL runs the clock-gate model (``checks/clock_gates.v``) reports an error when a gate's enable
is unknown at a rising edge once it has been known, so the four-state runs fail on it. It was seen
to fail with one enable term left undriven.

``make gate-faults`` shows that each term of each enable matters. Each patch in
``tests/gate_faults`` takes one term out of an enable in a copy of the RTL, or plants a fault in a
bank's release report, and all twelve runs run on that copy, four-state, judged as in the
four-state check. A baseline on the unpatched RTL must pass first. A fault in a generate loop is
taken out of one index at a time and acts in all eight banks or lanes.

The patches apply without fuzz, so the bank's patches were made again against the two-role bank
(design review A4). Four role faults (``bank_centre_pop``, ``bank_centre_push``,
``bank_side_pop`` and ``bank_side_push``) replace the six of roles 0 to 2, and two faults of the
release report are new: ``bank_release_armed`` (released_words at 128 while the side role is
armed) and ``bank_release_both`` (the release as the lower of both roles' positions, the case of
design review A2). In run gate-faults-a2 (commit fdc61e2) the baseline passed 12 of 12 runs and
42 of 45 faults were caught. The three not caught are those of release 1.3
(``bank_param0_flush``, ``geometry_memory_enable`` and ``geometry_memory_reset``). A first run on
the RTL before the gather gate's own flag (run verif-gate-faults) gave the same result for every
fault.

Release 1.4.1 binds the bank monitor and the release check into every run of ``make gate-faults``
and judges a run by its exit status as well, so a fault that only those checks see is caught and
shown as caught on assertions alone. Two faults are new: ``bank_release_centre`` (the release
taken from the centre role by the side role's rule) and ``bank_side_stale_push`` (the change of
mutant 99). In run gf-141 (commit 53681b4, the new bench) the baseline passed 12 of 12 runs and 44
of 47 faults were caught, the three of release 1.4 still not. The table gives gf-141. Run gf-15
(release 1.5's RTL and bench) gave the same: 12 of 12 baseline runs, 44 of 47 caught, the same
three not.

=================================  ===========  ===================================================
faults                             runs failed  first failure
=================================  ===========  ===================================================
role gates, pop (2) and push (2)   12 each      wrong records of the workload run, or an unknown
                                                sample bit that the lane's range_in_byte assertion
                                                and the bench both flag
queue entry without its hold       12           wrong records of the workload run (P1)
select (bank_entry_hold)
capture, sample, gather, SRAM      12 each      an unknown bit in a valid record, which the lane's
write data                                      range_in_byte assertion flags first
bank parameter load, tag 0 and 1   12 each      video_tready low in back-to-back traffic, or the
                                                offset_of_cell assertion and the watchdog
bank parameter flush, tag 1, and   4 each       at the ports in three: azimuth_restart (the
both tags (P2)                                  first beat after the first restart is never
                                                accepted, watchdog), commit,restart_side and ring
                                                (wrong records); reset_both,prior_ahead on set_kept
                                                alone. Release 1.4's bench: 2, set_kept alone
bank parameter flush, tag 0        none         not caught
lane parameter load, tag 0 and 1   12 each      an unknown bit in a valid record
lane gate, beat_valid, valid[9]    12 each      a missing record, or a record with no beat in
                                                flight
lane gate, valid[3] to valid[8]    3, valid[8]  both random runs and reset_both,prior_ahead
                                   4            (latency changed, a missing record), and
                                                commit,restart_side for valid[8]
pending displacement 0 to 7,       12 each      wrong records of the workload run
gain, next set
held table write                   12           an unknown geometry gate enable, and the ring
                                                acknowledge missing
geometry start, busy, write        11 or 12     watchdog, or the offset_of_cell assertion
request
geometry done                      12           set_kept assertion of the RTL alone
geometry sram_men, memory reset    none         not caught
ring decoder, whole frame          12           an unknown gate enable, the ring acknowledge
                                                missing
ring decoder, read in progress     7            a STATUS read with a wrong byte
release at 128 while the side      12           the release check in every run; wrong records in
role is armed                                   random seed 2 and reset_both,prior_ahead
release as the lower of both       12           ``release_monotone`` and the loader's copy of the
roles                                           release check; the bench's checks pass
release from the centre role       11           ``release_covers_reads`` alone (all but the
                                                workload run); the bench's checks pass
stale side push (mutant 99)        1            commit,restart_side, 800 wrong records, and
                                                side_push_fetched
=================================  ===========  ===================================================

The faults that no run catches, or that only the RTL's assertions catch, are:

* The flush term of the tag 0 parameter gate. After a flush every role restarts at sweep 1 and
  reads only set 1, and the sequencer reloads set 0 with sweep 2 about 25 cycles later, long
  before a role reaches sweep 2, so a stale valid flag of set 0 is never read. No run at the
  ports can catch it.
* The flush term of the tag 1 gate (P2). With release 1.4's bench, in framing and prior_error
  every restart came after sweep 3's parameters had loaded, so the stale set 1 carried another
  sweep id, and in reset_both and ring the new k fell in the same 8-cell word as the old, so only
  the set_kept assertion fired. azimuth_restart now ends five trains with an azimuth error at the
  first beat of the second sweep and starts the next 64 to 512 lines away, where k/8 changes in
  every bank, and the fault is caught at the ports there, in restart_side and in ring (gf-141).
  On this copy the block does not start the next train at all, which the bench's watchdog
  reports.
* geo_done in the geometry gate. Without it geo_done stays high until the next start, so the
  parameters load again with the same values, and only set_kept sees it.
* sram_men in the geometry gate. A sine/cosine write is then done at the next opening of the
  gate, which always comes before the sweep's read, so it is late but never lost.
* The memory reset term in the geometry gate. The SRAM's write and read enables are set only
  with sram_men, which already opens the gate, so the term is redundant with it.
* The release as the lower of both roles. The report falls when the side role arms on a lower
  line, and the top's delayed copies stay safe only because line S + 4 waits until sweep S + 1
  has started (design review A2), so the records do not change. Only release_monotone and the
  release check fire.
* The release from the centre role. It runs about one word ahead of the side role, and the
  eight clk edges between a report and the write that it allows hide that at the ports. Only
  release_covers_reads fires.

Each gate term stays as designed, since the specification's rule asks for every condition under
which a register changes, and each fault is a listed weakness below.

Coverage and mutants
--------------------

The sign-off coverage check (lines and branches of the RTL over all runs) and its mutant check both
pass on the RTL of release 1.5. Run rec6 (the whole sign-off of configuration vfb_143 on commit
5ec34be) gives its figures. The earlier releases are given for comparison.

======================  ===========  ===========  ===========  ===========  =====================
RTL and bench           run          lines        branches     mutants,     mutants, control
                                                               all
======================  ===========  ===========  ===========  ===========  =====================
release 1.1             rec2         837 of 845   315 of 320   27 of 30     18 of 20
release 1.3             rec4         838 of 846   315 of 320   27 of 30     18 of 20
                                     (99.1%)      (98.4%)
release 1.4, before     verif-       822 of 826   308 of 311   26 of 30     18 of 20
the gather gate's flag  function     (99.5%)      (99.0%)
release 1.4             rec5         824 of 828   308 of 311   26 of 30     17 of 20
                                     (99.5%)      (99.0%)
release 1.4.1 (new      fn-141       824 of 828   308 of 311   26 of 30     18 of 20
bench)                               (99.5%)      (99.0%)
release 1.5             rec6         824 of 828   308 of 311   26 of 30     18 of 20
                                     (99.5%)      (99.0%)
======================  ===========  ===========  ===========  ===========  =====================

In rec2 and rec4 two mutants of each draw were proved equivalent and replaced. In verif-function,
rec5, fn-141 and rec6 one of the whole draw and two of the control draw were. Two roles take fewer lines
and branches than three, and the gather gate's flag adds two lines. The bench also passes on the
synthesized and the final netlist from three random starts and from all ones (gatesim, 24 of 24
in fn-141 and in rec6). The draw of fn-141 is that of rec5, since the RTL did not change. The RTL
of release 1.5 gives a new draw. Its six survivors are 14, 20, 21 and 91 as below, 10 (bit 3 of
the far line's range-interpolation product in bank 2, of the kind of 29) and 110 (the parameter
load's ``~param_load`` term stuck at 1, which holds the load one cycle longer as 111 does).

The uncovered code is the saturation of the recursive average (four lines and two branches of
``vfb_lane.sv``), which the specification shows can never act, and the hold of a bank parameter
set (the implicit else after its load). That hold is kept by the gating rule, because the set's
load is not its gate's enable, but the gate opens only for a flush or a load of the set, so
outside shift mode no clock edge reaches the set without one of them. The new tests reach no
further line or branch.

Mutant 99 of rec5, ``fetch_valid[3]`` stuck at 1 in the push of the side role in bank 2, is caught
in fn-141 by commit,restart_side. The flush clears fetch_valid but not fetch_side, so after a
flush one or two cycles after a side fetch the mutant pushes a stale word into the side queue, and
the records of the next train are wrong (800 errors in the run, the bench's limit). Six mutants
survive, four of the whole draw and two of the control draw. Each was examined again against the
new tests:

* 14, the sine/cosine SRAM's clock inverted. In a zero-delay simulation the macro reads half a
  cycle earlier, and the result is used two edges after the read, so nothing changes at the ports.
  It is a timing fault, which the sign-off equivalence and timing checks see (clock edge of every
  register and macro pin) and no functional test can.
* 20, the sixth entry of the centre role's queue in bank 6 loaded whenever its role gate opens.
  That entry is read only once the queue holds six words, which is reached only through the
  correct load, so the mutant has no effect.
* 21, ``param_side_low[1]`` stuck at 1 where bank 7 forms the release report. Only the report
  reads this copy, and a sweep of tag 1 with c ≤ 0 then reports ``{σ − 1, f}`` as with c > 0.
  That report is lower and still monotone, so a prior beat can only be held off longer, and only
  the timing of prior_tready changes, which the specification allows. The release check holds
  the report from above only, so it does not fire either.
* 29, bit 3 of a range-interpolation product inverted. The other addend has its low six bits at
  32, so bits 0 to 4 of the product never carry into the used bits 13 to 6, and the mutant has no
  effect.
* 91, the gather gate's copy of the prior byte flag (``gather_valid``) in bank 4 without its
  reset. The copy is loaded at every edge and only opens the gather gate, and after a reset all
  seven gathered bytes of a word are shifted in again before the word is committed. Run on its
  own (run m91-141, with the mutant binary of fn-141) all twelve runs passed from all ones, and
  the workload, reset_both,prior_ahead, commit,restart_side and random seed 1 runs passed from
  three random starts. It costs only power, in the first cycles after a reset.
* 111, the sweep parameter load held one cycle longer in the sequencer. The rewritten slot
  belongs to the sweep whose geometry is still pending, and the repeated load writes the same
  values. The only visible change can be in rec_tdata while rec_tvalid is low, which the
  specification leaves undefined.

The proofs of the sign-off command did not settle these within its time, so they stay listed as
survivors.

Known weaknesses
----------------

Release 1.5's tests reach three cases that no run reached before: a prior framing error at each
edge around a train start, an error on a restart's answer while the train waits, and cells clamped
to either edge of the window with a record that the edge changes. Release 1.4.1 closed eight
weaknesses that release 1.4 listed: the STATUS clear against a new
error in the same cycle, the reciprocal read cycle, reset_crossing at one phase of clk_ring, the
netlist runs without a check inside the netlist, the tag 1 flush term seen only by an assertion,
the release about one word early, the flush after a side fetch (mutant 99) and the runs without
a sign change of c (see design review V1 to V8). What is left:

* The sine/cosine entry of a sweep may be read anywhere between the copy point that starts its
  geometry and its first beat, so a write that lands in that span, about one sweep, is accepted
  with either value. The read cycle itself is not checked.
* reset_crossing's check train did not show a repeated table write whose data differed in bits 0
  and 16 alone (see the planted faults), because the records of those cells round the change
  away.
* A write taken after a core reset while a write repeated after it may still be crossing is
  accepted with either answer for six clk_ring cycles.
* No run catches the flush term of the bank's tag 0 parameter gate, sram_men or the memory reset
  of the geometry gate, and only the RTL's set_kept assertion catches geo_done of the geometry
  gate (see Clock gating). On the final netlist, which has no assertions, geo_done would pass.
* A release report that falls (``bank_release_both``) and a release from the centre role
  (``bank_release_centre``) are caught only by assertions in the RTL runs (release_monotone and
  the release check). In every run the bench's own checks pass, because the register stages
  between the report and the loader hide both at the ports.
* The ring's race at a core reset that falls at a clk_ring edge is shown only by the sign-off's
  crossing check, because a simulation without delays cannot reach a setup and hold window.
  reset_crossing keeps its resets 0.5 ns away from the deciding edges.
* A prior framing error inside a line while a train waits for its first beat is tried only by a
  probe outside the committed bench, which the RTL passed. answer_tlast tries an error on the
  answer while the train waits, and restart_side one between sweeps.
* The netlist's register check does not read a domain while its reset is asserted or during the
  two synchronizer edges after it, and reads a clock gate only at its enable.
* Most sign changes of c still come from the random, commit, reset_crossing, ring_phase and
  table_traffic runs and the new tests. golden,edges, workload and reset_core,reset_ring change
  the sign in some banks only.

Own checks of the final layout
------------------------------

``make own-checks`` runs these, the layout checks on ``build/flow/final``. Each was seen to fail on
a deliberately bad input. The timing checks read the final parasitics with the sign-off's
capacitance scale at each corner.

==================  ==============================================================================
check               what it measures
==================  ==============================================================================
check-scan          a shift through every chain of the final netlist in the shift mode, each output
                    against its input delayed by the chain's length
check-xprop         a four-state run of the RTL and of the final netlist in which every control
                    output is known from the edge after each reset ends
check-bench-four-   the twelve runs of the bench in four-state mode on the RTL and on the final
state               netlist, with every register of the netlist held known from the reset end or
                    from its first load (seen to fail on the ring run's earlier table load and on
                    netlists with one register's reset cut)
check-clock-slew    slew at every clock-tree pin at each corner and mode, and at the SRAM clock pins
                    against 0.2 ns (review R12)
check-port-clocks   insertion delay and spread of the port registers' clock arrivals per clock,
                    corner and mode
check-topmetal2     the kit's TopMetal2 spacing rule on the GDS; the block draws no TopMetal2
check-latency       the workload run of the bench on the final netlist, latency constant and at most
                    16 cycles
check-floorplan-    utilization against 62%, the 3:2 outline, pin sides and order, macro
final               orientation, scan chains and routing layers on the final database; the clk
                    chains are balanced to one flop once the register copies on each are
                    counted out (seen to fail when the copies are renamed)
check-sram-offset   the clock offset of the eight banks and the reciprocal table at each corner and
                    mode against the window of the specification, SRAM clock offset, and the hold
                    cells at SRAM inputs (seen to fail on release 1.2's layout, which has no
                    offset)
check-side-sign     the twelve runs of the bench on the RTL with a monitor and the release check in
                    each window bank: every bank must see c change sign between consecutive sweeps
                    both ways, and in each run of reset_both, framing and ring, and a flush one
                    and two cycles after a side fetch, with no assertion failing (see Two read
                    roles)
==================  ==============================================================================

Both chain checks (check-scan and check-floorplan-final) leave out a spare flip-flop by its name
(``spare_*``) while its output is open, and count a spare that a change has stitched into a chain
(marked ``eco_spare`` in the database) like a register copy. ``make spare-probes`` builds three
probe layouts from the final database: with an unstitched flip-flop that is no spare both checks
fail, and with two more unstitched spares, or with a spare stitched in front of the longest chain,
both pass (run ``spare-probes`` on the base of rec3). ``make base-digest-check`` compares the
rebuilt base's instances and base layers with the digest that its release commits
(``runs/base-1.3.digest`` from release 1.3); on a copy of release 1.2's base with one inverter
moved by one site it stopped (run ``digest-probe``).

The saturation flag
-------------------

Release 1.3 folds the saturation flag of release 1.2.1 into the RTL, the reference model, the
bench and the golden cases. Up to release 1.4 ``tb/`` equalled release 1.2.1's patched bench,
and the bench passes on the folded RTL.

* The bench compares all 16 bits of det_tdata with the detection of the beat's own record on every
  valid beat after the first reset, including beats whose record value the bench does not predict.
* The golden run takes scenario C (sweeps 510 to 513, gain 0), whose 4,096 detections hold 19
  maxima of 255, 25 of 254 and 75 of 0, and fails if any of the three is missing.
* On release 1.2's RTL, which drives no flag, the bench fails 3 of its 12 runs (golden, reset_core
  and commit).
* The flag's three planted faults (``tests/faults``) are faults of the base configuration, so every
  whole sign-off run plants each one and expects the bench to fail. In rec5 the golden run caught
  all three. On release 1.2.1's patched RTL the flag taken one beat late failed all 12 four-state
  runs, the flag at 254 and over failed 8, and the flag stuck at zero failed golden, reset_core
  and commit. The workload run alone does not catch the last one.

In both configurations the sign-off runs the bench at the period of the design's clock in
``design.json`` (8.0 ns). Only the power workload of the grade's configuration runs at 7.0 ns.
The own check ``check-bench-four-state`` runs all twelve runs at the layout's grade instead
(``+period_ns=7.0``), in four states on the RTL and on the final netlist, and all 24 pass. In
reset_crossing at 7.0 ns (run own-15), 24 commits were refused and repeated, COMMITTED was
required set 63 times and clear 71 times, none had two outcomes, and 64 offsets saw three phases
and 3 saw four.

Equivalence
-----------

Three comparisons join the RTL to the final netlist. All three hold scan_en and scan_mode at 0
and leave the scan outputs out.

=============================  ================  ===========================================================
comparison                     by                result
=============================  ================  ===========================================================
synthesized netlist against    sign-off, rtl     106 of 106 outputs, 2,582 of 2,582 macro inputs and every
the RTL                                          register's clock and reset proved; 13,368 of 13,925
                                                 registers' next states proved. 557 of 44,381 compare points
                                                 (among them ``g_hyp[0].u_bank.role_reach[11]`` and
                                                 ``role_written``) rest on 64 random runs of 20,000 cycles
                                                 without a difference, so this comparison is not a full proof
final netlist against the      sign-off, equiv   every output, register next state, clock, reset and macro
synthesized netlist                              input proved: a full proof
final netlist against the RTL  ``make equiv``    equivalent, with a proof certificate that the checker
                                                 accepted: a full proof, with each register copy folded into
                                                 its register first
=============================  ================  ===========================================================

The sign-off figures are those of rec5 on release 1.4 (rec2 on release 1.1 had 16,836 of 17,401
and 565 of 54,809). On release 1.5's layout (rec6) the rtl check left 559 of 44,357 compare points
to simulation, and ``make equiv`` found the final netlist equivalent to the RTL in 60 s (run
equiv-15). On the layout of rec5 it took 37 s (run equiv-a1). The fold of ``make equiv`` first shows that each copy has its
register's cell type and that every input but the scan input comes from the same net through
buffers or inverter pairs, and stops otherwise (seen to stop when one copy's D input was moved to
another register's output). On release 1.0.1's netlist, with the copies left in, the comparison found no relation within its 18-minute
budget, in both the replace and the settled mode. The RTL and the final netlist are therefore
proved equal by ``make equiv`` alone, and through the sign-off's two checks only up to the 557
compare points that its rtl check takes from simulation.

``checks/flow_results.py`` holds the routed flow's own slack and router markers to zero unless
``tb/pending`` lists them, and ``flow/check_floorplan.tcl`` holds the placed design to the
floorplan targets in CI.
