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

All figures are from run `release-1.0` on commit 0bbea8c (the layout is byte-identical to that of
run `closure-1` on commit fbd1c40): the sign-off command's, or the own checks' where the source
says so. Timing is at the slow corner (1.08 V, 125 C) with 5% OCV and the stated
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
| DRC, LVS | clean, no waiver | clean; the kit's extra rules clean on vfb-3's layout (drc-extra) | drc, lvs |
| equivalence | final netlist equal to the RTL | proved (register copies folded, see `doc/verification.rst`) | equiv, rtl, make equiv |
| scan | eight chains | 17,359 flops (8 register copies among them) shift through all chains | own check-scan |
| size | about 103,000 synthesized cells planned (specification), the sign-off's basis 190,000 | 103,054 synthesized, 119,708 placed (LANES = 8) | size, placement |
| power | none | 63.5 mW at the workload | power |

## Release 1.0

**Release 1.0 is commit 0bbea8c.** A clean clone of that commit ran `make release` (run
`release-1.0`, record `runs/release-1.0.rst`): every stage and view rebuilt from the committed
files, `signoff run --release` ended SIGNOFF PASS at level vfb (29 checks passed; lock, frozen,
rebuilt, levels and faults not applicable, the lock because the clone's folder holds no copy of
the locked limits), and all seven own checks passed. The same release run in the project's
checkout on the same layout passed the lock check too (run `release-probe`, 30 checks). The
layout is the one of the clean-checkout sign-off `closure-1` (commit fbd1c40, record
`runs/closure-1.rst`), which also compared its figures with `runs/signoff.csv`. Commits after
0bbea8c change only documents and run records.

Closed: the RTL at full size with LANES = 8 (unchanged since commit 1e42955); the reference model
and golden cases; the bench (twelve runs, among them a core reset across a ring transfer, a
sliding ring phase and table writes under traffic; coverage 99.1% of lines and 98.8% of branches,
mutants 27 of 30 and 18 of 20); constraints for both modes; the flow from synthesis to GDS with
scan, register copies from placed timing, clock tree, routing and ECO, its timing correlated with
the sign-off's to 1 ps; the whole sign-off from a clean checkout under the release bars and the
own checks; the hand-off views and the integration notes.

Open:

- The kit's density rules were not run: the block has no metal fill, which is left to the chip.
  The kit's extra DRC rules ran on vfb-3's layout only (drc-extra), not on the closure layout.
- Five mutants survive; `doc/verification.rst` gives the reason for each, and the known weaknesses
  of the bench. Among them: the interface specification's sentence on a write acknowledged before
  a core reset does not hold for register writes, and the bench's `ring` run fails an assertion
  of the window bank in the simulator's four-state mode, which was not examined.
- The drop figure assumes the chip's TopMetal2 feed; the integration notes give it for pitches of
  100 to 400 um (0.124% at most), and wider pitches were not run.
- The equivalence checker proves the final netlist only with each register copy folded into its
  register after a structural check of the copy; with the copies in place it found no answer
  within its budget.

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
