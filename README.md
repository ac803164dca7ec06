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

All figures are from run `rec3` on commit c38f601 (record `runs/rec3.rst`), the whole sign-off
of release 1.2's base layout with its spare cells: the sign-off command's, or the own checks'
where the source says so. Timing is at the slow corner (1.08 V, 125 C) with 5% OCV and the stated
uncertainty, hold also at the fast corner, on parasitics extracted from the routed layout. The
design has one level, so its timing is flat.

| target | required | measured | source |
|---|---|---|---|
| core clock | 125 MHz, setup uncertainty 240 ps | setup slack +0.624 ns | slack |
| ring clock | 25 MHz, asynchronous | met in both modes | slack |
| hold | uncertainty 50 ps, slow and fast | hold slack +0.099 ns (fast) | slack |
| clock gates | enable setup and hold at every gate, both modes and corners | 109 gates, every enable met within the setup and hold checks | slack |
| port budgets | in 3.2 ns; out 3.6 ns records, 4.0 ns detections and others; 18 ns ring | met | sdc, slack |
| port registers | within the skew bound of the mean arrival | 0.082 ns of 0.5 ns | clocks |
| modes | func, and scan shift at 25 MHz | both timed; shift setup slack +4.615 ns | slack |
| throughput | one cell per cycle | 1000 beats per 1000 cycles | bench workload, goals |
| latency | constant, at most 16 cycles | 14 in every run; 14 on the final netlist | bench, goals, own check-latency |
| fanout | at most 24 per signal net | at most 8 | electrical |
| clock slew | 150 ps at typical; 0.2 ns at the SRAM clock pins | 78.3 ps; 0.062 ns | clocks, own check-clock-slew |
| outline | about 3:2, die at most 4,900,000 um2 | core 2,669.28 x 1,780.38 um (1.50), die 4,827,166 um2 | placement, goals |
| utilization | 62% | 62.0% at the floorplan; 70.9% placed, 70.1% without the spares | floorplan log, own check-floorplan-final |
| spare cells | groups on a grid of about 150 um over the free rows (specification, Spare cells) | 166 groups, 2,988 cells, 0.037 mm2 | floorplan and place logs, own check-floorplan-final |
| pins | north and west edges in the stated order | 83 of 83 items pass | own check-floorplan-final |
| layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1, TopMetal2 free | met; no TopMetal2 shape | routing, own check-topmetal2 |
| IR drop | at most 3% per rail | VDD 0.056%, VSS 0.069% | ir, fed at the assumed TopMetal2 crossings |
| DRC, LVS | clean, no waiver | clean | drc, lvs |
| antennas | the kit's ratios | met, with a diode beside each logic-driven SRAM input | antenna |
| density | the kit's density rules, fill left to the chip | not run on this layout; on release 1.1's, minimums of Metal1 to Metal5 and TopMetal1 failed without fill and Activ passed (run `density-2`) | drc with density rules |
| equivalence | final netlist equal to the RTL | full proof of the final netlist against the RTL with each register copy folded (`make equiv`); full proof of the final against the synthesized netlist (equiv); the synthesized netlist against the RTL leaves 563 of 54,809 compare points to 64 random runs of 20,000 cycles (rtl), so that comparison is not a full proof | make equiv, equiv, rtl |
| scan | eight chains | 17,360 flops (9 register copies among them) shift through all chains; the 166 spare flip-flops are on none | own check-scan |
| size | about 103,000 synthesized cells planned (specification), the sign-off's basis 190,000 | 98,586 synthesized (LANES = 8) | size |
| power | at most 52 mW at the workload, the specification's target (Power) | 41.94 mW | power, goals |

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
with spares (run rec3) with the power target; the hand-off views and the integration notes.

Open:

- Density: the block has no fill, so the kit's density minimums fail on it (run `density-2` on
  release 1.1's layout; not run on release 1.2's); the chip's fill must add what the integration
  notes list.
- Five mutants survive; `doc/verification.rst` gives the reason for each, and the known
  weaknesses of the bench, among them the gate enable terms that no run catches (the flush of the
  bank's tag 0 parameter gate, sram_men and the memory reset of the geometry gate) or that only
  the RTL's assertions catch (the flush of the tag 1 gate, geo_done).
- The drop figure assumes the chip's TopMetal2 feed; pitches of 200 and 400 um were run on
  release 1.1's layout (0.081% at most), and wider pitches were not run.
- The equivalence checker proves the final netlist only with each register copy folded into its
  register after a structural check of the copy. The sign-off's comparison of the synthesized
  netlist with the RTL rests on simulation for 563 compare points.
- The kit's extra DRC rules were run on release 1.1's layout (run `drc-extra-3`, clean), not on
  release 1.2's.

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
| `make spare-probes` | the scan and floorplan checks on probe layouts with an unstitched flip-flop and with spares |
| `make base-digest-check` | the base-layer digest of the rebuilt base against `runs/base-1.2.digest` |
| `make power-breakdown POWER_RUN=...` | a power check's per-instance table split by cell class, unit and register group |
| `make branches-cts`, `make branches-final` | each clock branch's latency, skew to the free clock and hold buffers |

CI runs `.ci/run`, which installs what the checks need and calls `make ci`.
