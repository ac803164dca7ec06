# Chalumeau-VFB

`vfb` is the velocity-filter bank integrator of a small-target marine radar processor, built as a
hard macro in IHP SG13G2. One layout is signed off at two speed grades: 143 MHz (7.0 ns) and the
specification's 125 MHz (8.0 ns). For every polar cell of a new scan it updates eight velocity
hypotheses: each lane reads the prior integrated map at the position the target held one scan
earlier, interpolates it bilinearly and averages it recursively with the new amplitude. The block
returns the eight updated bytes as one 64-bit record and streams the largest with its hypothesis
index and a saturation flag, at one cell per clock and a fixed latency of 14 cycles. It holds eight
512x64 window banks, a 512x32 reciprocal table and a 256x32 sine/cosine table.

![Placed layout: banks in mirrored pairs along the south edge, tables in the west](runs/placed.png)

The specification is in `doc/`: `specification.rst` (the design, floorplan, clocking and the SRAM
clock offset), `interface.rst` (ports, streams, registers, resets), `integration.rst`,
`design_review.rst`, `microarchitecture.rst` and `verification.rst`.

## Targets and results

The figures are from run `rec4` on commit ddc361d (record `runs/rec4.rst`), the whole
sign-off of release 1.3's layout by both configurations: `signoff/vfb_143.toml` with the grade's
locked limits (clk at 7.0 ns) and `signoff/vfb.toml` with the specification's (clk at 8.0 ns).
Run `release-1.3` on commit 0d18870 rebuilt the layout byte for byte from a clean clone and gave
the same figures. Figures are the sign-off command's, or the own checks' where the source says so.
Timing is at the slow corner (1.08 V, 125 C) with 5% OCV and the stated uncertainty, hold also at
the fast corner, on parasitics extracted from the routed layout. The design has one level, so its
timing is flat.

| target | required | 143 MHz grade (vfb_143) | 125 MHz (vfb) | source |
|---|---|---|---|---|
| core clock | 7.0 ns or 8.0 ns, setup uncertainty 240 ps | setup slack +0.650 ns (a bank read) | setup slack +1.650 ns | slack |
| ring clock | 25 MHz, asynchronous | met in both modes | same | slack |
| hold | uncertainty 50 ps, slow and fast | +0.082 ns (fast) | +0.082 ns | slack |
| SRAM clock offset | 0.9 to 1.2 ns at slow, at least 0.42 ns at fast, nine macros, both modes (specification, SRAM clock offset) | 1.108 to 1.184 ns; 0.455 to 0.506 ns | same layout | own check-sram-offset |
| hold cells at SRAM inputs | fewer than release 1.2's (1,311 in run rec2; 1,647 on release 1.2's layout by the offset check) | 65, all at the sine/cosine table; none at the nine offset macros | same | own check-sram-offset |
| clock gates | enable setup and hold at every gate, both modes and corners | 109 gates, every enable met | same | slack |
| port budgets | in 3.2 ns; out 3.6 ns records, 4.0 ns detections and others; 18 ns ring | met | met | sdc, slack |
| port registers | within the skew bound of the mean arrival | 0.115 ns of 0.5 ns, 195 port registers | same | clocks |
| modes | func, and scan shift at 25 MHz | both timed; shift setup slack +1.922 ns (ring crossing bound of 7.0 ns) | shift +2.922 ns | slack |
| throughput | one cell per cycle | 1000 beats per 1000 cycles | same | bench workload, goals |
| latency | constant, at most 16 cycles | 14 in every run; 14 on the final netlist | same | bench, goals, own check-latency |
| fanout | at most 24 per signal net | at most 8 | same | electrical |
| clock slew | 150 ps at typical; 0.2 ns at the SRAM clock pins | 75.7 ps; 0.106 ns at slow | same | clocks, own check-clock-slew |
| outline | about 3:2, die at most 4,900,000 um2 | core 2,669.76 x 1,780.38 um (1.50), die 4,828,028 um2 | same | placement, goals |
| utilization | 62% | 62.0% at the floorplan; 70.7% placed | same | floorplan log, placement |
| synthesized area | at most 2.5% over release 1.2's (die limit, specification, Floorplan) | 1,614,527 um2, +0.02% (run grade-trial) | same | synthesis report |
| spare cells | groups on a grid of about 150 um over the free rows (specification, Spare cells) | 166 groups, 2,988 cells | same | floorplan and place logs |
| pins | north and west edges in the stated order | 83 of 83 items pass | same | own check-floorplan-final |
| layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1, TopMetal2 free | met; no TopMetal2 shape | same | routing, own check-topmetal2 |
| IR drop | at most 3% per rail | VDD 0.092%, VSS 0.088% at 45.91 mW | VDD 0.081%, VSS 0.078% at 41.85 mW | ir, fed at the assumed TopMetal2 crossings |
| DRC, LVS | clean, no waiver | clean | clean | drc, lvs |
| extra DRC rules | clean on the released GDS | clean, 862 rules, 0 markers | same GDS | drc with the kit's extra rules, run drc-extra-1.3 |
| density | run on the released GDS as a record, fill left to the chip | run: minimums of Metal1 to Metal5, TopMetal1 and TopMetal2 fail without fill, no maximum, Activ 35.09% | same GDS | drc with density rules, run density-1.3 |
| antennas | the kit's ratios | met | same | antenna |
| equivalence | final netlist equal to the RTL | full proof against the RTL (`make equiv`, 68 s; the layout has no register copy to fold); full proof against the synthesized netlist (equiv); the synthesized netlist against the RTL leaves 535 of 54,745 compare points to random runs of 20,000 cycles (rtl), so that comparison is not a full proof | same | make equiv, equiv, rtl |
| scan | eight chains | 17,352 flops shift through all chains; the 166 spare flip-flops are on none | same | own check-scan |
| size | about 103,000 synthesized cells planned (specification), the sign-off's basis 190,000 | 98,810 synthesized (LANES = 8) | same | size |
| coverage, mutants | the sign-off's bars | 99.1% of lines, 98.4% of branches; 27 of 30 and 18 of 20 | same | coverage, mutants |
| planted faults | each caught | 3 of 3 (the saturation flag's) caught by the golden run | same | faults |
| bench at the grade | every run on the RTL and the final netlist, four states | 12 of 12 on each at 7.0 ns | 12 of 12 on each at 8.0 ns (sign-off, two states) | own check-bench-four-state, bench, gatesim |
| power | at most 52 mW at the workload, the specification's target (Power) | 45.91 mW at 7.0 ns | 41.85 mW at 8.0 ns | power, goals |

## Release 1.3: the 143 MHz grade

Release 1.3 closes the same function, cycle for cycle, at 7.0 ns, and signs the same layout off
against the 125 MHz specification too.

- The saturation flag of release 1.2.1 is folded into the RTL, the reference model, the bench and
  the golden cases; its register stands beside det_tdata[11]'s pin, and its three planted faults
  are the base's. The change in metal (`eco/`, `signoff/vfb_eco1.toml`) has left main.
- The constraints take the core period from `CLK_PERIOD`: 7.0 ns in the flow and in
  `signoff/vfb_143.toml`, 8.0 ns in `signoff/vfb.toml`. Each configuration names its own modes.
  The crossing and reset bounds follow the period in force, and the grade's power workload runs
  at 7.0 ns.
- The banks' and the reciprocal table's reads take 6.3 to 6.7 ns at the slow corner, so these nine
  SRAMs are clocked about 1.1 ns ahead of their registers. Before the tree the constraints give
  their clock pins an ideal latency of -1.05 ns; after it `flow/clock_offset.tcl` hangs each pin on
  a cell of its own from an earlier net of its branch, and `make check-sram-offset` measures the
  offset of each macro at three corners in both modes. The hold cells at SRAM inputs fell from
  1,647 to 65.
- The trial at 7.0 ns (run `grade-trial`) needed no RTL change: synthesis grew the cell area by
  0.02% and placed timing kept +0.054 ns with no failing endpoint.
- The views add the 125 MHz functional constraints beside the grade's; a new base digest is in
  `runs/base-1.3.digest`.

**Release 1.3 is commit 0d18870.** A clean clone of that commit, with an empty build folder and the
locked files beside it, ran `make release` (run `release-1.3`, record `runs/release-1.3.rst`, 61
minutes): every stage and view rebuilt from the committed files, byte-identical to rec4's layout and
matching `runs/base-1.3.digest`; SIGNOFF PASS vfb_143 and SIGNOFF PASS vfb, each with 31 checks
passed (the lock, the three planted faults and the record among them); all nine own checks and the
views' check passed. Commits after 0d18870 change only run records, the README and the notes.

## Release 1.2.1 and earlier

**Release 1.2.1 is commit 8ae3782** (run `release-1.2.1`, record `runs/release-1.2.1.rst`): the
saturation flag made in metal from spare cells on release 1.2's base, signed off at 125 MHz (41.95
mW, setup +0.624 ns). Its layout is rebuilt from its own commit: a clean clone of 8ae3782 with the
locked files of that release beside it and `make release`, which rebuilds the base, matches
`runs/base-1.2.digest` and builds the change in `build/eco1/`. The kit's extra DRC rules and its
density deck were run on that GDS (runs `drc-extra-1.2.1` and `density-1.2.1`).

**Release 1.2 is commit 0d8f47e** (run `release-1.2`, record `runs/release-1.2.rst`): 166 spare
cell groups and the base-layer digest. **Release 1.1 is commit bd7a071** (run `release-1.1`,
record `runs/release-1.1.rst`): 109 clock gates took the power at the workload from 63.47 to
42.09 mW. **Release 1.0.1 is commit 6fd8067** (run `release-1.0.1`, record
`runs/release-1.0.1.rst`) and **release 1.0 is commit 0bbea8c** (run `release-1.0`, record
`runs/release-1.0.rst`), with the same layout.

## Status

Closed: the RTL at full size with LANES = 8, gated for power, with the saturation flag; the
reference model and golden cases; the bench (twelve runs, locked, each also passing four-state on
the RTL and the final netlist at 7.0 ns); the constraints of both grades and both modes; the flow
from synthesis to GDS with scan, register copies from placed timing (none on this layout), gate placement, spare cells, the clock tree with
the SRAM clock offset, routing and ECO; the whole sign-off of one layout at 7.0 ns and at 8.0 ns
(run rec4, and release-1.3 from a clean clone); the hand-off views and the integration notes.

Open:

- After the tree, on the placement estimate, four of the nine offsets read 1.208 to 1.254 ns at
  the slow corner, over the window's 1.2 ns (`make sram-offset-cts` fails there). The tree aims
  high on purpose, because the routed parasitics take 0.03 to 0.08 ns off, and on the final layout
  all nine lie within the window. A placement that met the window at both stages was tried (a
  lower aim, and a second trim cell) and was dropped, since the taps near the root then moved the
  other macros' offsets by up to 0.3 ns.
- Density: the block has no fill, so the kit's density minimums fail on it; the chip's fill must
  add what the integration notes list.
- Five mutants survive; `doc/verification.rst` gives the reason for each, and the known weaknesses
  of the bench.
- The drop figure assumes the chip's TopMetal2 feed; wider pitches than 400 um were not run.
- The equivalence checker proves a final netlist only with each register copy folded into its
  register after a structural check of the copy; release 1.3's layout has no copy. The sign-off's
  comparison of the synthesized netlist with the RTL rests on simulation for 535 compare points.
- The sign-off runs the bench at design.json's 8.0 ns in both configurations; only the grade's
  power workload and the own four-state check run it at 7.0 ns.

The hand-off views are built by `make views` into `build/views/` from the final layout and checked
there (`views.rpt`):

| view | file | built by |
|---|---|---|
| layout | `vfb.gds` | `flow/gds.py`, copied |
| abstract with antenna figures | `vfb.lef` | `flow/abstract.tcl` |
| timing models, slow, typical, fast | `vfb_slow.lib`, `vfb_typ.lib`, `vfb_fast.lib` | `flow/views.tcl`, one corner a session |
| netlist | `vfb.v` | `flow/finish.tcl`, copied |
| parasitics, nominal and per corner | `vfb.spef`, `vfb_slow.spef`, `vfb_typ.spef`, `vfb_fast.spef` | `flow/extract.tcl`, scaled by `flow/views.tcl` |
| constraints, func at 7.0 ns | `vfb.sdc` | `flow/finish.tcl` |
| constraints, func at 8.0 ns, and shift | `vfb_125.sdc`, `vfb_shift.sdc` | `flow/view_sdc.tcl` |
| pin order | `vfb_pins.csv` | `flow/pin_order.py`, read back by `flow/check_floorplan.tcl` |
| routed database | `vfb.def`, `vfb.odb` | `flow/finish.tcl`, copied |

## Building

Required tools: the sign-off command `signoff`, and the synthesis, layout, simulation and
equivalence tools listed with their versions in `tools/README.rst`, which also says which tool
runs each step. OpenROAD and KLayout draw the pictures and merge the GDS, and Verilator builds the
bench. The IHP SG13G2 kit is read from `$PDK_ROOT` and the flow platform from `$FLOW_HOME`.

| command | what it does |
|---|---|
| `make` | synthesis to the merged GDS in `build/flow/`, at 7.0 ns, with the views in `build/views/` |
| `make ci` | the test command: model tests and golden cases, the bench with coverage and mutants, the flow through detailed routing, the early constraint check on the placed design, the routed slack and router markers, the floorplan check on the final database, the SRAM clock offset, the bench in four-state mode on the RTL and the final netlist, the placement, macro and grid checks, the equivalence of the final netlist, and the views with their check |
| `make signoff` | every stage from the committed files, the whole sign-off at 7.0 ns and at 8.0 ns, and the own checks (about an hour) |
| `make release` | the same, with the views, under the release bars |
| `make own-checks` | the project's own checks of the final layout |
| `make sram-offset-cts` | the SRAM clock offset on the database after the tree |
| `make gate-faults` | the bench on a copy of the RTL for each planted clock-gate enable fault (`tests/gate_faults`) |
| `make spare-probes` | the scan and floorplan checks on probe layouts with an unstitched flip-flop and with spares |
| `make base-digest-check` | the base-layer digest of the rebuilt layout against `runs/base-1.3.digest` |
| `make power-breakdown POWER_RUN=...` | a power check's per-instance table split by cell class, unit and register group |
| `make branches-cts`, `make branches-final` | each clock branch's latency, skew to the free clock and hold buffers |

CI runs `.ci/run`, which installs what the checks need and calls `make ci`.
