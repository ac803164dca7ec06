Verification
============

The block is verified at three levels: a bit-exact reference model of the arithmetic, a
self-checking testbench of the whole block written from the interface specification, and the
project's own checks of the final layout for what the sign-off command does not measure. This
note says what each covers, what was run, and what is known to be weak.

Reference model
---------------

``model/vfb_model.py`` follows the interface specification, Arithmetic, function by function.
``model/test_model.py`` holds hand-worked cases (quadrant mapping at a = 0, 255, 256, 511, 767,
1023, rounding ties of both signs, both clamps, cells outside 0 to 1023, saturation, ties in the
maximum) and properties. Each test was seen to fail on at least one of 33 deliberately wrong
copies of the model. ``model/gen_cases.py`` writes the table contents and two golden four-sweep
scenarios into ``tests/cases``; ``make check-cases`` regenerates them and fails on any
difference. A second implementation written from the specification text matched all 8,192
golden records.

Testbench
---------

The bench (``tb/vfb_tb.sv``) drives the block as the map store, the video source and the ring
master would, and checks every record, detection, handshake and ring frame against its own port
of the arithmetic (``tb/vfb_tb_model.sv``), which the golden run checks against the reference
model's files. It tracks which beats are processed or discarded, which configuration set each
sweep uses and which window lines it reads, and accepts either outcome only where the
specification leaves the order free. Every run prints ``FIGURE latency_cycles`` and fails if the
latency is not constant or exceeds 16 cycles.

The sign-off command takes at most twelve runs, so three runs carry two tests one after the
other (``+test=golden,edges``). Each test draws its stimulus from its own name and the seed, so
it sees the same stimulus alone or second in a run. A second test starts from the drained block
and the resets at its own start, not from power-up.

==============  ==========================  ===============================================================
test            run                         cases
==============  ==========================  ===============================================================
workload        workload                    back-to-back sweeps with both streams offered without bubbles;
                                            prints ``FIGURE cells_per_kcycle`` and gives the activity for
                                            power
golden          golden,edges                scenarios A and B bit for bit against the reference model's
                                            files
edges           golden,edges                both clamps (R4), cells outside the line, ties in the maximum
                                            (R9), gain 0 and 255
random          random, seeds 1 and 2       bubbles on video and prior, the prior stream early and late,
                                            random configurations and commits, identical table writes
                                            during traffic, and changed reciprocal and sine/cosine entries
                                            between trains
reset_core      reset_core,reset_ring       core reset alone in mid-traffic at its minimum length, at a
                                            sweep boundary, during table writes (R13), access in the first
                                            cycle after it ends
reset_ring      reset_core,reset_ring       ring reset alone at its minimum length, asserted in each cycle
                                            of a ring-to-core transfer in turn (S6), access in the first
                                            cycle after it ends
reset_both      reset_both                  both resets together from a random start state, and a
                                            scan_mode phase in which the resets act directly
framing         framing,prior_error         azimuth skip and repeat (R1, S2), early and missing TLAST (R2),
                                            the beat after a discard's TLAST (S4), a one-beat sweep with
                                            both errors
prior_error     framing,prior_error         early and missing prior TLAST and the restart that follows (S1)
commit          commit                      commits at random cells including the first and last of a sweep
                                            (R3), writes refused while a committed set waits (S3)
ring            ring                        acknowledges during each reset and back to back (R5), STATUS
                                            read and clear, a clear moved across a new error, refused
                                            addresses, cut-short frames, other nodes
reset_crossing  reset_crossing              core reset alone at its minimum length, asserted in each clk
                                            cycle from 12 before to 40 after the clk_ring edge that drives
                                            byte 0 of a COMMIT on, then of a write that changes a
                                            reciprocal entry, and at six points of writes that change
                                            sine/cosine entries; COMMITTED after every reset, and one train
                                            over every changed entry
ring_phase      ring_phase                  clk_ring at 40.3 ns, so that byte 0 meets clk at every phase;
                                            configuration sets, commits a few clk cycles either side of a
                                            copy point, changed reciprocal entries and STATUS reads and
                                            clears during back-to-back video
table_traffic   table_traffic               reciprocal entries changed while the video reaches their cells,
                                            and one sine/cosine entry per sweep changed before its geometry
                                            is computed, while it is computed, or after the sweep has
                                            started, each read checked against the old or the new value
==============  ==========================  ===============================================================

Core reset across a transfer
  A write in the crossing is performed after a core reset only while the ring's request stands.
  The ring lowers it once its synchronizer has sampled the acknowledge, which the core raises
  within five clk cycles of byte 0 and which the reset clears. The bench therefore expects, for a
  reset asserted at its minimum length:

  * before byte 0 is driven on: the write is refused, and the repeat is taken after the reset;
  * less than one clk_ring cycle after byte 0: the write is performed after the reset ends
    (COMMITTED set afterwards);
  * more than one clk_ring cycle and one clk cycle after byte 0: the write was performed before
    the reset, and the reset clears it like any earlier register write (COMMITTED clear);
  * in between: either.

  A table write holds its new value afterwards in every case, and no other entry changes. With
  seed 1, 12 commits were refused and repeated, 5 were performed again after the reset, 35 were
  cleared by it and one fell in the window. All 53 changed reciprocal entries showed in the
  records of the check train.

Table writes under traffic
  A cell reads its reciprocal at the edge that accepts its beat, where the design specification
  registers R(r) with the beat. A sweep reads its sine/cosine entry between the copy point that
  starts its geometry and the acceptance of its first beat. A read before byte 0 of a write is
  driven on must give the old value, a read more than 12 clk cycles after it the new value, and a
  read in between either. With seed 1 the run checked 28 reciprocal reads just before a change,
  439 after one and 48 inside the window, and sine/cosine sweeps 3 before, 2 after and 2 inside.
  The run fails unless both exact cases occur for both tables with a record that the other value
  would have changed, and the window case occurs too.

Crossing phase
  At 40.3 ns byte 0 moves 0.3 ns against clk every clk_ring cycle, and ring_phase counts the
  writes taken during traffic by the eighth of the clk cycle in which byte 0 falls. It fails if
  any eighth has fewer than four. The same test at exactly 40 ns put all 158 writes into one
  eighth and failed that count.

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
=========================================================  =================================================

The twelve runs take about 6 s together on an idle machine. They pass in the simulator's
four-state mode too, except ring, in which the window bank's ``offset_of_cell`` assertion fails
from 349 µs on.

Coverage and mutants
--------------------

The sign-off coverage check (lines and branches of the RTL over all runs) and its mutant check
both pass. In the whole sign-off run vfb-3, 835 of 843 lines and 325 of 329 branches were
covered, and 27 of 30 drawn mutants and 18 of 20 control mutants were caught, one of each draw
proved equivalent. The function checks (lock, design, bench, coverage and mutants) on the twelve
runs above give the same figures and the same survivors. The bench also passes on the
synthesized and the final netlist from three random starts and from all ones (gatesim in vfb-3,
and again with the twelve runs above).

The uncovered code is the saturation of the recursive average, which the specification shows
can never act, and two arbitration branches of the bank port (``vfb_bank.sv`` at its second and
third eligible fetch role). Eight stimulus settings, with the prior stream up to 90% idle and
displacements of up to 700/64 cells, did not reach them; they need one fetch role blocked while
the next in the rotation can fetch, and may be unreachable.

Five mutants survive. Each was examined and run with all twelve runs:

* The sine/cosine SRAM's clock inverted: in a zero-delay simulation the macro reads half a cycle
  earlier, and the result is used two edges after the read, so nothing changes at the ports. It
  is a timing fault, which the sign-off equivalence and timing checks see (clock edge of every
  register and macro pin) and no functional test can.
* The sixth entry of a read queue loaded on every push: that entry is read only once the queue
  holds six words, which is reached only through the correct load, so the mutant has no effect.
* Bit 3 of a range-interpolation product inverted: the other addend has its low six bits at 32,
  so bits 0 to 4 of the product never carry into the used bits 13 to 6; the mutant has no effect.
* The sweep parameter load inverted in one bank, or held one cycle longer in the sequencer: the
  rewritten slot belongs to the sweep whose geometry is still pending, and the repeated load
  writes the same values. The only visible change can be in rec_tdata while rec_tvalid is low,
  which the specification leaves undefined.

The proofs of the sign-off command did not settle these within its time, so they stay listed as
survivors.

Known weaknesses
----------------

* A STATUS clear and a new error in the same clk cycle: the bench checks the trials on either
  side exactly, but accepts either result for the one trial that may fall in the same cycle,
  because the specification bounds both delays only from above.
* The interface specification says that a write acknowledged before a core reset is performed
  after it, or was performed before it and is performed once more, but not up to when. The bench
  takes the boundary from the handshake of the design specification and accepts either outcome
  for one clk cycle after it. A register write whose acknowledge the ring has sampled is
  performed once, before the reset, which then clears it, so the sentence does not hold for it.
* The sine/cosine entry of a sweep may be read anywhere between the copy point that starts its
  geometry and its first beat, so a write that lands in that span, about one sweep, is accepted
  with either value. The read cycle itself is not checked.
* The specification does not say when a cell reads its reciprocal. The bench takes the edge that
  accepts the beat, which a design that let a prefetched entry outlive the write window would
  fail while meeting a reading by SRAM access.
* reset_crossing runs clk_ring at 40 ns, so each reset offset is tried at one phase of clk.

Own checks of the final layout
------------------------------

``make own-checks`` runs these on ``build/flow/final``; all seven pass on the layout of vfb-3 and
on that of the closure run. Each was seen to fail on a deliberately bad input. The timing checks
read the final parasitics with the sign-off's capacitance scale at each corner.

==================  ==============================================================================
check               what it measures
==================  ==============================================================================
check-scan          a shift through every chain of the final netlist in the shift mode, each output
                    against its input delayed by the chain's length
check-xprop         a four-state run of the RTL and of the final netlist in which every control
                    output is known from the edge after each reset ends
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
==================  ==============================================================================

The equivalence check of the final netlist (``make equiv``) folds each register copy into its
register before the comparison. The fold first shows that the copy has its register's cell type
and that every input but the scan input comes from the same net through buffers or inverter pairs,
and stops otherwise (seen to stop when one copy's D input was moved to another register's output).
The comparison itself took 38 s with the copies folded; with them left in, it found no relation
within its 18-minute budget, in both the replace and the settled mode.

``checks/flow_results.py`` holds the routed flow's own slack and router markers to zero unless
``signoff/pending`` lists them, and ``flow/check_floorplan.tcl`` holds the placed design to the
floorplan targets in CI.
