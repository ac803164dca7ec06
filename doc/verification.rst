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

================  =================================================================================
run               cases
================  =================================================================================
workload          back-to-back sweeps with both streams offered without bubbles; prints
                  ``FIGURE cells_per_kcycle`` and gives the activity for power
golden            scenarios A and B bit for bit against the reference model's files
random, seeds     bubbles on video and prior, the prior stream early and late, random
1 and 2           configurations and commits, identical table writes during traffic, and changed
                  reciprocal and sine/cosine entries between trains
reset_core        core reset alone in mid-traffic at its minimum length, at a sweep boundary, during
                  table writes (R13), access in the first cycle after it ends
reset_ring        ring reset alone at its minimum length, asserted in each cycle of a ring-to-core
                  transfer in turn (S6), access in the first cycle after it ends
reset_both        both resets together from a random start state, and a scan_mode phase in which the
                  resets act directly
framing           azimuth skip and repeat (R1, S2), early and missing TLAST (R2), the beat after a
                  discard's TLAST (S4), a one-beat sweep with both errors
commit            commits at random cells including the first and last of a sweep (R3), writes
                  refused while a committed set waits (S3)
edges             both clamps (R4), cells outside the line, ties in the maximum (R9), gain 0 and 255
ring              acknowledges during each reset and back to back (R5), STATUS read and clear, a clear
                  moved across a new error, refused addresses, cut-short frames, other nodes
prior_error       early and missing prior TLAST and the restart that follows (S1)
================  =================================================================================

The twelve runs take about 5 s together on an idle machine. They pass in the simulator's
four-state mode too.

Coverage and mutants
--------------------

The sign-off coverage check (lines and branches of the RTL over all runs) and its mutant check
both pass. In the whole sign-off run vfb-3, 835 of 843 lines and 325 of 329 branches were
covered, and 27 of 30 drawn mutants and 18 of 20 control mutants were caught, one of each draw
proved equivalent. The bench also passes on the synthesized and the final netlist from three
random starts and from all ones (gatesim, vfb-3).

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
* Table writes during traffic use identical values; changed values are written only between
  trains, so the outcome window of a changed entry under traffic is not checked.
* The ring clock runs at exactly 40 ns, so its phase to clk is fixed within a run and varies only
  by seed.

Own checks of the final layout
------------------------------

``make own-checks`` runs these on ``build/flow/final``; all seven pass on the layout of vfb-3.
Each was seen to fail on a deliberately bad input.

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
final               orientation, scan chains and routing layers on the final database
==================  ==============================================================================

``checks/flow_results.py`` holds the routed flow's own slack and router markers to zero unless
``signoff/pending`` lists them, and ``flow/check_floorplan.tcl`` holds the placed design to the
floorplan targets in CI.
