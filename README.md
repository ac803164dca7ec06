# Chalumeau-VFB

`vfb` is the velocity-filter bank integrator of a small-target marine radar processor, built as a
hard macro in IHP SG13G2 at 125 MHz. For every polar cell of a new scan it updates eight velocity
hypotheses: each lane reads the prior integrated map at the position the target held one scan
earlier, interpolates it bilinearly and averages it recursively with the new amplitude. The block
returns the eight updated bytes as one 64-bit record and streams the largest with its hypothesis
index, at one cell per clock and a fixed latency of 14 cycles. It holds eight 512x64 window banks,
a 512x32 reciprocal table and a 256x32 sine/cosine table.

![Placed layout: banks in mirrored pairs along the south edge, tables in the west](runs/placed.png)

The specification is in `doc/`: `specification.rst` (the design, floorplan and clocking),
`interface.rst` (ports, streams, registers, resets), `integration.rst`, `design_review.rst`,
`microarchitecture.rst` and `verification.rst`.

## Targets and results

All figures are from run `release-1.0.1` on commit 6fd8067 (the layout is byte-identical to those
of runs `release-1.0` on commit 0bbea8c and `closure-1` on commit fbd1c40): the sign-off command's,
or the own checks' where the source says so. Timing is at the slow corner (1.08 V, 125 C) with 5% OCV and the stated
uncertainty, hold also at the fast corner, on parasitics extracted from the routed layout. The
design has one level, so its timing is flat. The flow's own final timing agrees with the
sign-off's to 1 ps on the same layout (run `corr3`).

| target | required | measured | source |
|---|---|---|---|
| core clock | 125 MHz, setup uncertainty 240 ps | setup slack +0.575 ns | slack |
| ring clock | 25 MHz, asynchronous | met in both modes | slack |
| hold | uncertainty 50 ps, slow and fast | hold slack +0.091 ns (fast) | slack |
| port budgets | in 3.2 ns; out 3.6 ns records, 4.0 ns detections and others; 18 ns ring | met | sdc, slack |
| port registers | within the skew bound of the mean arrival | 0.078 ns of 0.5 ns | clocks |
| modes | func, and scan shift at 25 MHz | both timed; shift setup slack +2.425 ns | slack |
| throughput | one cell per cycle | 1000 beats per 1000 cycles | bench workload, goals |
| latency | constant, at most 16 cycles | 14 in every run; 14 on the final netlist | bench, goals, own check-latency |
| fanout | at most 24 per signal net | at most 8 | electrical |
| clock slew | 150 ps at typical; 0.2 ns at the SRAM clock pins | 76.7 ps; 0.066 ns | clocks, own check-clock-slew |
| outline | about 3:2, die at most 4,900,000 um2 | core 2,686.56 x 1,791.72 um (1.50), die 4,888,875 um2 | placement, goals |
| utilization | 62% | 62.0% at the floorplan, 69.8% placed | floorplan log, placement |
| pins | north and west edges in the stated order | 83 of 83 items pass | own check-floorplan-final |
| layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1, TopMetal2 free | met; no TopMetal2 shape | routing, own check-topmetal2 |
| IR drop | at most 3% per rail | VDD 0.090%, VSS 0.080% | ir, fed at the assumed TopMetal2 crossings |
| DRC, LVS | clean, no waiver | clean; the kit's extra rules clean on this layout (run `drc-extra-2`) | drc, lvs |
| density | the kit's density rules, fill left to the chip | minimums fail without fill, no maximum (run `density-1`, table in the integration notes) | drc with density rules |
| equivalence | final netlist equal to the RTL | full proof of the final netlist against the RTL with each register copy folded (`make equiv`, run ci-4); full proof of the final against the synthesized netlist (equiv); the synthesized netlist against the RTL proves 106 of 106 outputs and 16,845 of 17,413 register next states, and 568 of 54,845 compare points rest on 64 random runs of 20,000 cycles (rtl), so that comparison is not a full proof | make equiv, equiv, rtl |
| scan | eight chains | 17,359 flops (8 register copies among them) shift through all chains | own check-scan |
| size | about 103,000 synthesized cells planned (specification), the sign-off's basis 190,000 | 103,054 synthesized, 119,708 placed (LANES = 8) | size, placement |
| power | none | 63.5 mW at the workload | power |

## Release 1.0.1

**Release 1.0.1 is commit 6fd8067.** A clean clone of that commit ran `make release` (run
`release-1.0.1`, record `runs/release-1.0.1.rst`): every stage and view rebuilt from the committed
files, `signoff run --release` ended SIGNOFF PASS at level vfb (29 checks passed; lock, frozen,
rebuilt, levels and faults not applicable, the lock because the clone's folder holds no copy of
the locked limits; it passes in the project's checkout), and all eight own checks passed. Its layout is
byte-identical to release 1.0's, so `runs/signoff.csv` (written by run rec1 on that layout) still
holds its figures. The earlier release, **release 1.0, is commit 0bbea8c** (run `release-1.0`,
record `runs/release-1.0.rst`). Release 1.0.1 changes the bench, the specification and the
checks, not the RTL or the layout. Commits after 6fd8067 change only run records, the README and
the verification notes:

- The kit's extra DRC rules ran clean on the released layout (run `drc-extra-2`, record
  `runs/drc-extra-2.rst`). The kit's density rules ran on it too (run `density-1`): the minimums
  fail without fill, as expected, no maximum does, and the integration notes give each layer's
  density over the block and in its worst window for the chip's fill.
- The bench's ring run failed the window bank's `offset_of_cell` assertion in four-state mode
  because the run left unwritten the sine/cosine entry that the geometry reads for the predicted
  azimuth; the unknown reached no control and no port. The run now writes it, and
  `check-bench-four-state` (an own check, also in CI) runs all twelve runs four-state on the RTL
  and the final netlist. The bench now also fails on an unknown control or valid data bit.
- The interface specification now follows the design at a core reset: the reset clears the three
  configuration sets whatever was written before it, the ring master writes DISP, GAIN and COMMIT
  again, and a table gives each write's outcome by the edges that decide it. The bench checks
  every reset offset of reset_crossing with one outcome.
- The equivalence row says which comparison is a full proof.

Closed: the RTL at full size with LANES = 8 (unchanged since commit 1e42955); the reference model
and golden cases; the bench (twelve runs, each also passing four-state on the RTL and the final
netlist; coverage 99.1% of lines and 98.8% of branches, mutants 27 of 30 and 18 of 20); constraints
for both modes; the flow from synthesis to GDS with scan, register copies from placed timing,
clock tree, routing and ECO, its timing correlated with the sign-off's to 1 ps; the whole
sign-off from a clean checkout under the release bars and the own checks; the kit's extra DRC
rules on the released layout; the hand-off views and the integration notes with the density
table.

Open:

- Density: the block has no fill, so the kit's density minimums fail on it (run `density-1`);
  the chip's fill must add what the integration notes list.
- Five mutants survive; `doc/verification.rst` gives the reason for each, and the known
  weaknesses of the bench, among them a repeated table write whose data differed only in bits 0
  and 16, which the check train of reset_crossing did not show.
- The drop figure assumes the chip's TopMetal2 feed; the integration notes give it for pitches of
  100 to 400 um (0.124% at most), and wider pitches were not run.
- The equivalence checker proves the final netlist only with each register copy folded into its
  register after a structural check of the copy; with the copies in place it found no answer
  within its budget. The sign-off's comparison of the synthesized netlist with the RTL rests on
  simulation for 568 compare points.

Each view is built by `make views` into `build/views/` and checked there (`views.rpt`):

| view | file | built by |
|---|---|---|
| layout | `vfb.gds` | `make gds`, copied by `make views` |
| abstract with antenna figures | `vfb.lef` | `flow/abstract.tcl` |
| timing models, slow, typical, fast | `vfb_slow.lib`, `vfb_typ.lib`, `vfb_fast.lib` | `flow/views.tcl`, one corner a session |
| netlist | `vfb.v` | the final stage, copied |
| parasitics, nominal and per corner | `vfb.spef`, `vfb_slow.spef`, `vfb_typ.spef`, `vfb_fast.spef` | `flow/extract.tcl`, scaled by `flow/views.tcl` |
| constraints, func and shift | `vfb.sdc`, `vfb_shift.sdc` | the final stage and `flow/shift_sdc.tcl` |
| pin order | `vfb_pins.csv` | `flow/pin_order.py`, read back by `flow/check_floorplan.tcl` |
| routed database | `vfb.def`, `vfb.odb` | the final stage, copied |

## Building

Required tools: the sign-off command `signoff`, and the synthesis, layout, simulation and
equivalence tools listed with their versions in `tools/README.rst`, which also says which tool
runs each step. OpenROAD and KLayout draw the pictures and merge the GDS, and Verilator builds the
bench. The IHP SG13G2 kit is read from `$PDK_ROOT` and the flow platform from `$FLOW_HOME`.

| command | what it does |
|---|---|
| `make` | synthesis to the merged GDS in `build/flow/`, and the hand-off views in `build/views/` |
| `make ci` | the test command: model tests and golden cases, the bench with coverage and mutants, the flow through detailed routing, the early constraint check on the placed design, the routed slack and router markers, the floorplan check on the final database, the bench in four-state mode on the RTL and the final netlist, the placement, macro and grid checks, the equivalence of the final netlist, and the hand-off views with their check |
| `make signoff` | every stage from the committed files, the whole sign-off and the own checks (about 30 minutes) |
| `make release` | every stage and view from the committed files, the sign-off under its release bars and the own checks |
| `make own-checks` | the project's own checks of the final layout |

CI runs `.ci/run`, which installs what the checks need and calls `make ci`.
