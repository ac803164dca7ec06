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

## Status

**Signed off at commit c550bc0**: the whole sign-off run `vfb-3` ended SIGNOFF PASS (29 checks
passed; frozen, rebuilt, levels, faults and record not applicable), and all seven own checks passed
on that layout. The record is `runs/vfb-3.rst`, with the figures in `runs/signoff.csv`. The
commits after c550bc0 add documents, run records, the hand-off views and CI steps; none changes
the RTL, the constraints or a layout stage, so the layout that make builds is the one signed off.

## Targets and results

All figures are from run `vfb-3` on commit c550bc0: the sign-off command's, or the own checks' where
the source says so. Timing is at the slow corner (1.08 V, 125 C) with 5% OCV and the stated
uncertainty, hold also at the fast corner, on parasitics extracted from the routed layout. The
design has one level, so its timing is flat.

| target | required | measured | source |
|---|---|---|---|
| core clock | 125 MHz, setup uncertainty 240 ps | setup slack +0.353 ns | slack |
| ring clock | 25 MHz, asynchronous | met in both modes | slack |
| hold | uncertainty 50 ps, slow and fast | hold slack +0.047 ns (fast) | slack |
| port budgets | in 3.2 ns; out 3.6 ns records, 4.0 ns detections and others; 18 ns ring | met | sdc, slack |
| port registers | within the skew bound of the mean arrival | 0.179 ns of 0.5 ns | clocks |
| modes | func, and scan shift at 25 MHz | both timed; shift setup slack +2.139 ns | slack |
| throughput | one cell per cycle | 1000 beats per 1000 cycles | bench workload |
| latency | constant, at most 16 cycles | 14 in every run; 14 on the final netlist | bench, own check-latency |
| fanout | at most 24 per signal net | at most 8 | electrical |
| clock slew | 150 ps at typical; 0.2 ns at the SRAM clock pins | 76.9 ps; 0.057 ns | clocks, own check-clock-slew |
| outline | about 3:2 | core 2,686.56 x 1,791.72 um (1.50) | placement |
| utilization | 62% | 62.0% at the floorplan, 71.8% placed | floorplan log, placement |
| pins | north and west edges in the stated order | 83 of 83 items pass | own check-floorplan-final |
| layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1, TopMetal2 free | met; no TopMetal2 shape | routing, own check-topmetal2 |
| IR drop | at most 3% per rail | VDD 0.065%, VSS 0.062% | ir, fed at the assumed TopMetal2 crossings |
| DRC, LVS | clean, no waiver | clean; the kit's extra rules clean in a DRC run of their own (drc-extra) | drc, lvs |
| equivalence | final netlist equal to the RTL | proved | equiv, rtl |
| scan | eight chains | 17,351 flops shift through all chains | own check-scan |
| size | about 103,000 synthesized cells planned (specification), the sign-off's basis 190,000 | 103,054 synthesized, 128,685 placed (LANES = 8) | size, placement |
| power | none | 72.1 mW at the workload | power |

## Building

Required tools: the sign-off command `signoff`, and the synthesis, layout, simulation and
equivalence tools listed with their versions in `tools/README.rst`, which also says which tool
runs each step. OpenROAD and KLayout draw the pictures and merge the GDS, and Verilator builds the
bench. The IHP SG13G2 kit is read from `$PDK_ROOT` and the flow platform from `$FLOW_HOME`.

| command | what it does |
|---|---|
| `make` | synthesis to the merged GDS in `build/flow/`, and the hand-off views (LEF, Liberty per corner, netlist, SPEF, SDC) in `build/views/` |
| `make ci` | the test command: model tests and golden cases, the bench with coverage and mutants, the flow through detailed routing, the early constraint check on the placed design, the routed slack and router markers, the floorplan check on the final database, the placement, macro and grid checks, the equivalence of the final netlist, and the hand-off views with their check |
| `make signoff` | the whole sign-off and the own checks (about 30 minutes) |
| `make own-checks` | the project's own checks of the final layout |

CI runs `.ci/run`, which installs what the checks need and calls `make ci`.

## Closed and open

Closed: the RTL at full size with LANES = 8; the reference model and golden cases; the bench
(twelve runs, coverage 99.1% of lines and 98.8% of branches, mutants 27 of 30 and 18 of 20);
constraints for both modes; the flow from synthesis to GDS with scan, clock tree, routing and ECO;
the whole sign-off and the own checks.

Open:

- The kit's density rules were not run: the block has no metal fill, which is left to the chip.
- Five mutants survive; `doc/verification.rst` gives the reason for each, and the known weaknesses
  of the bench.
- The IR figure rests on the assumed TopMetal2 pitch of the integration notes.
