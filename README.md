# Chalumeau-VFB

`vfb` is the velocity-filter bank integrator of a small-target marine radar processor, built as a
hard macro in IHP SG13G2 at 125 MHz. For every polar cell of a new scan it updates eight velocity
hypotheses: each lane reads the prior integrated map at the position the target held one scan
earlier, interpolates it bilinearly and averages it recursively with the new amplitude. The block
returns the eight updated bytes as one 64-bit record and streams the largest with its hypothesis
index, at one cell per clock and a fixed latency of 14 cycles. From release 1.2.1 on, the detection
also flags a saturated maximum. It holds eight 512x64 window banks, a 512x32 reciprocal table and a
256x32 sine/cosine table.

![Placed layout: banks in mirrored pairs along the south edge, tables in the west](runs/placed.png)

The specification is in `doc/`: `specification.rst` (the design, floorplan and clocking),
`interface.rst` (ports, streams, registers, resets), `integration.rst`, `design_review.rst`,
`microarchitecture.rst` and `verification.rst`.

## Targets and results

The base's figures are from run `rec3` on commit c38f601 (record `runs/rec3.rst`), the whole
sign-off of release 1.2's layout with its spare cells, and the change's from run `eco1-rec` on
commit cd6a5e2 (record `runs/eco1-rec.rst`), the whole sign-off of release 1.2.1's change in
metal on that base. Run `release-1.2.1` on commit 8ae3782 rebuilt both layouts byte for byte and
gave the same figures. Where the change's figure equals the base's, the column says so. Figures are
the sign-off command's, or the own checks' where the source says so. Timing is at the slow corner
(1.08 V, 125 C) with 5% OCV and the stated uncertainty, hold also at the fast corner, on
parasitics extracted from the routed layout. The design has one level, so its timing is flat.

| target | required | base, release 1.2 | change, release 1.2.1 | source |
|---|---|---|---|---|
| core clock | 125 MHz, setup uncertainty 240 ps | setup slack +0.624 ns | same | slack |
| ring clock | 25 MHz, asynchronous | met in both modes | same | slack |
| hold | uncertainty 50 ps, slow and fast | hold slack +0.099 ns (fast) | same | slack |
| clock gates | enable setup and hold at every gate, both modes and corners | 109 gates, every enable met within the setup and hold checks | same | slack |
| port budgets | in 3.2 ns; out 3.6 ns records, 4.0 ns detections and others; 18 ns ring | met | met, det_tdata[11] with 2.401 ns to spare | sdc, slack |
| port registers | within the skew bound of the mean arrival | 0.082 ns of 0.5 ns | same, 195 port registers | clocks |
| modes | func, and scan shift at 25 MHz | both timed; shift setup slack +4.615 ns | same | slack |
| throughput | one cell per cycle | 1000 beats per 1000 cycles | same | bench workload, goals |
| latency | constant, at most 16 cycles | 14 in every run; 14 on the final netlist | same | bench, goals, own check-latency |
| fanout | at most 24 per signal net | at most 8 | same | electrical |
| clock slew | 150 ps at typical; 0.2 ns at the SRAM clock pins | 78.3 ps; 0.062 ns | 83.7 ps at the flag's clock pin; 0.062 ns | clocks, own check-clock-slew |
| outline | about 3:2, die at most 4,900,000 um2 | core 2,669.28 x 1,780.38 um (1.50), die 4,827,166 um2 | same | placement, goals |
| utilization | 62% | 62.0% at the floorplan; 70.9% placed, 70.1% without the spares | same | floorplan log, own check-floorplan-final |
| spare cells | groups on a grid of about 150 um over the free rows (specification, Spare cells) | 166 groups, 2,988 cells, 0.037 mm2 | 10 cells used, of two groups | floorplan and place logs, eco/flag.tcl |
| change in metal | no cell added, removed, moved or resized; base layers, pins and outline kept | n/a | frozen check: 0 changes in ports, pins, pin order, outline, base layers, placement and clock tree (the flag register under except); cells moved 0, resized 0, added 1 and removed 1 (the flag register's rename); 26 nets routed again | frozen, goals |
| pins | north and west edges in the stated order | 83 of 83 items pass | same; LEF pins and obstructions equal to the base's | own check-floorplan-final, make eco-views-check |
| layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1, TopMetal2 free | met; no TopMetal2 shape | same | routing, own check-topmetal2 |
| IR drop | at most 3% per rail | VDD 0.056%, VSS 0.069% | same | ir, fed at the assumed TopMetal2 crossings |
| DRC, LVS | clean, no waiver | clean | clean | drc, lvs |
| antennas | the kit's ratios | met, with a diode beside each logic-driven SRAM input | met, no spare diode needed | antenna |
| density | the kit's density rules, fill left to the chip | not run on this layout; on release 1.1's, minimums of Metal1 to Metal5 and TopMetal1 failed without fill and Activ passed (run `density-2`) | not run | drc with density rules |
| equivalence | final netlist equal to the RTL | full proof against the RTL with each register copy folded (`make equiv`); full proof against the synthesized netlist (equiv); the synthesized netlist against the RTL leaves 563 of 54,809 compare points to 64 random runs of 20,000 cycles (rtl), so that comparison is not a full proof | full proof against the patched RTL (`make eco-equiv`) and against the patched RTL's synthesized netlist (equiv); rtl as for the base, 563 of 54,812 points on simulation | make equiv, equiv, rtl |
| scan | eight chains | 17,360 flops (9 register copies among them) shift through all chains; the 166 spare flip-flops are on none | 17,361 flops, the flag in chain 7 behind det_max[0] | own check-scan |
| size | about 103,000 synthesized cells planned (specification), the sign-off's basis 190,000 | 98,586 synthesized (LANES = 8) | 98,823 from the patched RTL | size |
| coverage, mutants | the sign-off's bars | 99.1% of lines, 98.4% of branches; 27 of 30 and 18 of 20 | same, on the patched RTL | coverage, mutants |
| planted faults | each caught | none listed | 3 of 3 caught by the golden run | faults |
| power | at most 52 mW at the workload, the specification's target (Power) | 41.94 mW | 41.95 mW | power, goals |

## Release 1.2.1: saturation flag

Release 1.2.1 makes the first change in metal on release 1.2's base: det_tdata[11] is high when
det_tdata[7:0] is 255, for the same beat, at the same latency of 14 cycles (interface
specification, Records and detections). The RTL and bench of release 1.1 stay locked, and the
change stands in `eco/` as patches that make applies to a copy in `build/eco/src`: the reducer's
flag register, the reference model, the bench, which now compares all 16 detection bits on every
beat, and a third golden train with maxima of 255, 254 and 0 in the golden run.

- `eco/flag.tcl` reads the rebuilt base's final database and the flow's own final parasitics once
  `make base-digest-check` has matched `runs/base-1.2.digest`. It takes the two spare groups nearest
  the max_s12 registers and the det_tdata[11] pin, builds the AND of max_s12 from four NAND2, three
  NOR2 and two inverters, renames the group's flip-flop to the patched register, clocks it from the
  leaf that clocks det_max[0], gives it a scan enable with room and a place in chain 7, moves the
  det_tdata[11] buffer's input from its tie to it, and routes the 26 touched nets again. No cell is
  added, removed, moved or resized, and no timing fix was needed.
- `signoff/vfb_eco1.toml` has the locked limits, the common settings, the patched design, bench
  and netlist, det_tdata[12] to [15] as constant outputs, a frozen table against the base's final
  DEF, its own goals and three planted faults.
- The views come from the change's database (`make eco-views`); `make eco-views-check` holds its
  LEF to the base's and finds a clock-to-output arc on det_tdata[11] in each timing model.

**Release 1.2.1 is commit 8ae3782.** A clean clone of that commit, with an empty build folder and
the locked files beside it, ran `make release` (run `release-1.2.1`, record
`runs/release-1.2.1.rst`, 64 minutes): the base rebuilt and signed off under the release bars
(SIGNOFF PASS, 30 checks passed), its digest matched, the change built on it with its views and
their check, and the change signed off under the release bars (SIGNOFF PASS vfb_eco1, 32 checks
passed, frozen, faults and record among them), with all eight own checks passing on each layout.
The frozen check's figures: cells added 1 and removed 1 (the rename), moved 0, resized 0, 26 nets
rerouted. Commits after 8ae3782 change only run records, the README, the notes and the picture
script.

## Release 1.2: spare cells

Release 1.2 is the base on which the block can change in metal alone once the chip's base layers
are made. The RTL and the testbench are those of release 1.1, and the function does not change.

- 166 groups of 18 spare cells stand on a 150 um grid over every free row, the north band of port
  registers included (specification, Spare cells): a scan flip-flop of the design's type, NAND2,
  NOR2, AOI21, OAI21, inverters, MUX2, XNOR2, a buffer, a hold delay cell, an antenna diode and
  four ties. The floorplan script finds the free rows by query and keeps the sites free until the
  spares are placed after global placement. Inputs are tied, outputs open, the flip-flop's clock
  tied low.
- Every output port has its buffer, the constant ones too, each behind a tie of its own.
- The own scan and floorplan checks leave the spares out by name and count a spare stitched in by
  a change like a register copy; `make spare-probes` shows both fail on an unstitched flip-flop
  that is no spare.
- The GDS is written without timestamps, and `runs/base-1.2.digest` (from `flow/base_digest.py`)
  holds the hash of every instance's master, place and orientation and of each base layer of the
  GDS. `make base-digest-check` recomputes it on a rebuilt base and stops when it differs, which
  it did on a base with one inverter moved by one site (run `digest-probe`).
- The sign-off's design, layout files and constant outputs now stand in `signoff/vfb.base.toml`,
  which each configuration of the base includes, so that a change can name its own. The list of
  open items is `tb/pending`.

**Release 1.2 is commit 0d8f47e.** A clean clone of that commit, with an empty build folder and
the locked files beside it, ran `make release` (run `release-1.2`, record `runs/release-1.2.rst`):
every stage and view rebuilt from the committed files, byte-identical to rec3's and matching the
base digest, `signoff run --release` ended SIGNOFF PASS at level vfb (30 checks passed, the lock
and the record among them; frozen, rebuilt, levels and faults not applicable), with the power goal
met at 41.94 mW, and all eight own checks passed. From that commit on, the base's RTL,
constraints and flow scripts stay as they are.

## Earlier releases

**Release 1.1 is commit bd7a071** (run `release-1.1`, record `runs/release-1.1.rst`): 109 clock
gates took the power at the workload from 63.47 to 42.09 mW, with a clean clone's `make release`
at SIGNOFF PASS and eight own checks. **Release 1.0.1 is commit 6fd8067** (run `release-1.0.1`,
record `runs/release-1.0.1.rst`): its figures are those of rec1 (63.47 mW, setup +0.575 ns, hold
+0.091 ns). **Release 1.0 is commit 0bbea8c** (run `release-1.0`, record `runs/release-1.0.rst`),
with the same layout.

## Status

Closed: the RTL at full size with LANES = 8, gated for power in release 1.1; the reference model
and golden cases; the bench (twelve runs, locked, each also passing four-state on the RTL and the
final netlist; coverage 99.1% of lines and 98.4% of branches, mutants 27 of 30 and 18 of 20); the
constraints for both modes; the flow from synthesis to GDS with scan, register copies from placed
timing, gate placement, spare cells, clock tree, routing and ECO; the whole sign-off of the base
with spares (run rec3, and release-1.2 from a clean clone) with the power target; the saturation
flag as a change in metal with its patches, script and own configuration, signed off (run
eco1-rec); the hand-off views and the integration notes.

Open:

- Density: the block has no fill, so the kit's density minimums fail on it (run `density-2` on
  release 1.1's layout; not run on release 1.2's or 1.2.1's); the chip's fill must add what the
  integration notes list.
- Five mutants survive, on the base's and on the patched RTL; `doc/verification.rst` gives the
  reason for each, and the known weaknesses of the bench, among them the gate enable terms that no
  run catches (the flush of the bank's tag 0 parameter gate, sram_men and the memory reset of the
  geometry gate) or that only the RTL's assertions catch (the flush of the tag 1 gate, geo_done).
- The drop figure assumes the chip's TopMetal2 feed; pitches of 200 and 400 um were run on
  release 1.1's layout (0.081% at most), and wider pitches were not run.
- The equivalence checker proves the final netlist only with each register copy folded into its
  register after a structural check of the copy. The sign-off's comparison of the synthesized
  netlist with the RTL rests on simulation for 563 compare points.
- The kit's extra DRC rules were run on release 1.1's layout (run `drc-extra-3`, clean), not on
  release 1.2's or 1.2.1's.
- The frozen check pairs cells by name, so the flag register's rename reads as one cell added and
  one removed; its base layers and placement items find no change, and the goals hold the added and
  removed cells equal.

The hand-off views are the change's: `make eco-views` builds every view into `build/eco1/views/`
from the change's final layout and checks them there (`views.rpt`), as `make views` does for the
base in `build/views/`:

| view | file | built by |
|---|---|---|
| layout | `vfb.gds` | `make eco-gds`, copied by `make eco-views` |
| abstract with antenna figures | `vfb.lef` | `flow/abstract.tcl`, equal to the base's in pins and obstructions |
| timing models, slow, typical, fast | `vfb_slow.lib`, `vfb_typ.lib`, `vfb_fast.lib` | `flow/views.tcl`, one corner a session |
| netlist | `vfb.v` | `eco/flag.tcl`, copied |
| parasitics, nominal and per corner | `vfb.spef`, `vfb_slow.spef`, `vfb_typ.spef`, `vfb_fast.spef` | `flow/extract.tcl`, scaled by `flow/views.tcl` |
| constraints, func and shift | `vfb.sdc`, `vfb_shift.sdc` | `eco/flag.tcl` and `flow/shift_sdc.tcl` |
| pin order | `vfb_pins.csv` | `flow/pin_order.py`, read back by `flow/check_floorplan.tcl` |
| routed database | `vfb.def`, `vfb.odb` | `eco/flag.tcl`, copied |

## Building

Required tools: the sign-off command `signoff`, and the synthesis, layout, simulation and
equivalence tools listed with their versions in `tools/README.rst`, which also says which tool
runs each step. OpenROAD and KLayout draw the pictures and merge the GDS, and Verilator builds the
bench. The IHP SG13G2 kit is read from `$PDK_ROOT` and the flow platform from `$FLOW_HOME`.

| command | what it does |
|---|---|
| `make` | synthesis to the merged GDS in `build/flow/` with the base's views in `build/views/`, and the change in metal with its views in `build/eco1/` |
| `make ci` | the test command: model tests and golden cases, the bench with coverage and mutants, the flow through detailed routing, the early constraint check on the placed design, the routed slack and router markers, the floorplan check on the final database, the bench in four-state mode on the RTL and the final netlist, the placement, macro and grid checks, the change's cases, model tests and bench and its flow through routing, the equivalence of the final netlist, and the base's views with their check |
| `make signoff` | every stage of the base and the change from the committed files, both whole sign-offs and the own checks of both layouts (about an hour) |
| `make release` | the same, with the views and the change's views check, under the release bars |
| `make eco-layout`, `make eco-checks` | the change in metal on the rebuilt base, once its digest matches; the own checks on it |
| `make eco-bench`, `make eco-faults`, `make eco-equiv` | the patched bench on the patched RTL, its planted faults, and the change's netlist against the patched RTL |
| `make own-checks` | the project's own checks of the final layout |
| `make gate-faults` | the bench on a copy of the RTL for each planted clock-gate enable fault (`tests/gate_faults`) |
| `make spare-probes` | the scan and floorplan checks on probe layouts with an unstitched flip-flop and with spares |
| `make base-digest-check` | the base-layer digest of the rebuilt base against `runs/base-1.2.digest` |
| `make power-breakdown POWER_RUN=...` | a power check's per-instance table split by cell class, unit and register group |
| `make branches-cts`, `make branches-final` | each clock branch's latency, skew to the free clock and hold buffers |

CI runs `.ci/run`, which installs what the checks need and calls `make ci`.
