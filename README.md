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

All figures are from run `release-1.1` on commit bd7a071 (record `runs/release-1.1.rst`), whose
layout is byte-identical to that of run `rec2` on commit 069b063 (record `runs/rec2.rst`, with the
power before and after): the sign-off command's, or the own checks' where the source says so. Timing is
at the slow corner (1.08 V, 125 C) with 5% OCV and the stated uncertainty, hold also at the fast
corner, on parasitics extracted from the routed layout. The design has one level, so its timing
is flat. The flow's own final timing agrees with the sign-off's to 5 ps on the same layout (run
`corr-rec2`).

| target | required | measured | source |
|---|---|---|---|
| core clock | 125 MHz, setup uncertainty 240 ps | setup slack +0.563 ns | slack |
| ring clock | 25 MHz, asynchronous | met in both modes | slack |
| hold | uncertainty 50 ps, slow and fast | hold slack +0.096 ns (fast) | slack |
| clock gates | enable setup and hold at every gate, both modes and corners | 109 gates; worst enable setup +1.631 ns, hold +0.328 ns | slack |
| port budgets | in 3.2 ns; out 3.6 ns records, 4.0 ns detections and others; 18 ns ring | met | sdc, slack |
| port registers | within the skew bound of the mean arrival | 0.075 ns of 0.5 ns | clocks |
| modes | func, and scan shift at 25 MHz | both timed; shift setup slack +4.000 ns | slack |
| throughput | one cell per cycle | 1000 beats per 1000 cycles | bench workload, goals |
| latency | constant, at most 16 cycles | 14 in every run; 14 on the final netlist | bench, goals, own check-latency |
| fanout | at most 24 per signal net | at most 8 | electrical |
| clock slew | 150 ps at typical; 0.2 ns at the SRAM clock pins | 76.8 ps; 0.063 ns | clocks, own check-clock-slew |
| outline | about 3:2, die at most 4,900,000 um2 | core 2,669.28 x 1,780.38 um (1.50), die 4,827,164 um2 | placement, goals |
| utilization | 62% | 62.0% at the floorplan | floorplan log, own check-floorplan-final |
| pins | north and west edges in the stated order | 83 of 83 items pass | own check-floorplan-final |
| layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1, TopMetal2 free | met; no TopMetal2 shape | routing, own check-topmetal2 |
| IR drop | at most 3% per rail | VDD 0.070%, VSS 0.075% | ir, fed at the assumed TopMetal2 crossings |
| DRC, LVS | clean, no waiver | clean; the kit's extra rules clean on this layout (run `drc-extra-3`) | drc, lvs |
| antennas | the kit's ratios | met, with a diode beside each logic-driven SRAM input | antenna |
| density | the kit's density rules, fill left to the chip | minimums of Metal1 to Metal5 and TopMetal1 fail without fill, Activ passes at 35.00%, no maximum (run `density-2`, table in the integration notes) | drc with density rules, `make density-table` |
| equivalence | final netlist equal to the RTL | full proof of the final netlist against the RTL with each register copy folded (`make equiv`); full proof of the final against the synthesized netlist (equiv); the synthesized netlist against the RTL proves 106 of 106 outputs and 16,836 of 17,401 register next states, and 565 of 54,809 compare points rest on 64 random runs of 20,000 cycles (rtl), so that comparison is not a full proof | make equiv, equiv, rtl |
| scan | eight chains | 17,360 flops (8 register copies among them) shift through all chains, stitched one clock branch at a time | own check-scan |
| size | about 103,000 synthesized cells planned (specification), the sign-off's basis 190,000 | 98,586 synthesized (LANES = 8) | size |
| power | at most 52 mW at the workload (the power recovery plan), a goal of the project's configuration | 42.09 mW, against 63.47 mW for release 1.0.1 | power, goals |

## Release 1.1: clock gating

Release 1.1 lowers the power at the workload from 63.47 to 42.09 mW with the function, the bench
and every other target unchanged. Run `power-1` split release 1.0.1's power by cell class, unit
and register group: a cell is in flight in a quarter of the cycles, the read queues' 12.3 mW are
clock power, and the groups that load rarely on the free clock drew about 8 mW more. The RTL now
has 109 clock gates, each listed with every term of its enable in the specification (Clock
gating): a gate per role of each bank's queues, gates for the capture, sample, gather and SRAM
write-data registers, one per parameter set in the banks and lanes, and one per register set of the
configuration sets. Registers whose load is not their gate's enable keep their hold selects, and
the reciprocal queue stays on the free clock. The design review gains rows P1 to P5.

- The flow places each gate at the centroid of its registers; `make branches-cts` and
  `make branches-final` report each branch's latency and skew against the free clock and its hold
  buffers. Gated branches lie within -0.027 to +0.077 ns of the free sinks, and none but the
  geometry gate's SRAM costs a hold buffer.
- A diode now stands beside every logic-driven SRAM input, since the sign-off's antenna check
  found a Metal2 wire on an SRAM pin that the layout tool's check leaves out (run `g4`).
- `make gate-faults` takes each term out of each enable in a copy of the RTL and runs the bench:
  42 of 45 planted faults fail a run. The three terms that no run catches, and the two that only
  the RTL's assertions catch, are listed in the verification notes with the reason and the run
  that would catch them.
- The RTL four-state runs now fail on an unknown clock-gate enable.

**Release 1.1 is commit bd7a071.** A clean clone of that commit, with an empty build folder and
the locked files beside it, ran `make release` (run `release-1.1`, record `runs/release-1.1.rst`):
every stage and view rebuilt from the committed files, `signoff run --release` ended SIGNOFF PASS
at level vfb (30 checks passed, the lock among them; frozen, rebuilt, levels and faults not
applicable), with the power goal met at 42.09 mW and the record check passing 17 of 17 against
rec2, and all eight own checks passed. Commits after bd7a071 change only run records, the README
and the verification notes.

## Earlier releases

**Release 1.0.1 is commit 6fd8067** (run `release-1.0.1`, record `runs/release-1.0.1.rst`): a
clean clone ran `make release` to SIGNOFF PASS at level vfb and all eight own checks. Its figures
are those of rec1 (63.47 mW at the workload, setup +0.575 ns, hold +0.091 ns). **Release 1.0 is
commit 0bbea8c** (run `release-1.0`, record `runs/release-1.0.rst`), with the same layout.

## Status

Closed: the RTL at full size with LANES = 8, gated for power in release 1.1; the reference model
and golden cases; the bench (twelve runs, locked, each also passing four-state on the RTL and the
final netlist; coverage 99.1% of lines and 98.4% of branches, mutants 27 of 30 and 18 of 20 on the
gated RTL); constraints for both modes; the flow from synthesis to GDS with scan, register copies
from placed timing, gate placement, clock tree, routing and ECO, its timing correlated with the
sign-off's to 5 ps; the whole sign-off on the gated layout with the power goal (run rec2) and
from a clean clone under the release bars with the lock compared (run release-1.1); the hand-off
views and the integration notes with the density table.

Open:

- Density: the block has no fill, so the kit's density minimums fail on it (run `density-2`);
  the chip's fill must add what the integration notes list.
- Five mutants survive; `doc/verification.rst` gives the reason for each, and the known
  weaknesses of the bench, among them a repeated table write whose data differed only in bits 0
  and 16, which the check train of reset_crossing did not show, and the gate enable terms that no
  run catches (the flush of the bank's tag 0 parameter gate, sram_men and the memory reset of the
  geometry gate) or that only the RTL's assertions catch (the flush of the tag 1 gate, geo_done).
- The drop figure assumes the chip's TopMetal2 feed; the integration notes give it for pitches of
  100 to 400 um (0.081% at most, runs rec2, ir200-rec2 and ir400-rec2), and wider pitches were not
  run.
- The equivalence checker proves the final netlist only with each register copy folded into its
  register after a structural check of the copy; with the copies in place it found no answer
  within its budget. The sign-off's comparison of the synthesized netlist with the RTL rests on
  simulation for 565 compare points.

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
| `make gate-faults` | the bench on a copy of the RTL for each planted clock-gate enable fault (`tests/gate_faults`) |
| `make power-breakdown POWER_RUN=...` | a power check's per-instance table split by cell class, unit and register group |
| `make branches-cts`, `make branches-final` | each clock branch's latency, skew to the free clock and hold buffers |

CI runs `.ci/run`, which installs what the checks need and calls `make ci`.
