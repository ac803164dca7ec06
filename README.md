# Chalumeau-VFB

`vfb` is the velocity-filter bank integrator of a small-target marine radar processor, built as a
hard macro in IHP SG13G2. One layout is signed off at two speed grades: 143 MHz (7.0 ns) and the
specification's 125 MHz (8.0 ns). For every polar cell of a new scan it updates eight velocity
hypotheses: each lane reads the prior integrated map at the position the target held one scan
earlier, interpolates it bilinearly and averages it recursively with the new amplitude. The block
returns the eight updated bytes as one 64-bit record and streams the largest with its hypothesis
index and a saturation flag, at one cell per clock and a fixed latency of 14 cycles. It holds eight
512x64 window banks, a 512x32 reciprocal table and a 256x32 sine/cosine table. From release 1.4
each bank reads only the two window lines that its hypothesis needs in a sweep. Release 1.5 mends
four defects of the RTL on a new layout.

![Placed layout: banks in mirrored pairs along the south edge, tables in the west](runs/placed.png)

The specification is in `doc/`: `specification.rst` (the design, floorplan, clocking and the SRAM
clock offset), `interface.rst` (ports, streams, registers, resets), `integration.rst`,
`design_review.rst`, `microarchitecture.rst` and `verification.rst`.

## Targets and results

The layout's figures are from run `rec6` on commit 5ec34be (record `runs/rec6.rst`), the whole
sign-off of release 1.5's layout by both configurations: `signoff/vfb_143.toml` with the grade's
locked limits (clk at 7.0 ns) and `signoff/vfb.toml` with the specification's (clk at 8.0 ns). The
own checks are from run `own-15` and the planted clock-gate faults from `gf-15`, on the same
layout and commit. Run `release-1.5` on commit dbb0344 rebuilt the layout byte for byte from a
clean clone and gave the same figures. Figures are the sign-off command's, or the own checks' where the
source says so. Timing is at the slow corner (1.08 V, 125 C) with 5% OCV and the stated
uncertainty, hold also at the fast corner, on parasitics extracted from the routed layout. The
design has one level, so its timing is flat.

| target | required | 143 MHz grade (vfb_143) | 125 MHz (vfb) | source |
|---|---|---|---|---|
| core clock | 7.0 ns or 8.0 ns, setup uncertainty 240 ps | setup slack +0.487 ns (a window bank's read to its capture register) | setup slack +1.487 ns | slack |
| ring clock | 25 MHz, asynchronous | met in both modes | same | slack |
| hold | uncertainty 50 ps, slow and fast | +0.090 ns (fast) | +0.090 ns | slack |
| SRAM clock offset | 0.9 to 1.2 ns at slow, at least 0.42 ns at fast, nine macros, both modes (specification, SRAM clock offset) | 1.024 to 1.166 ns; 0.457 to 0.497 ns | same layout | own check-sram-offset |
| hold cells at SRAM inputs | fewer than release 1.2's (1,647 on release 1.2's layout by the offset check) | 64, all at the sine/cosine table, none at the offset macros (release 1.4: 94) | same | own check-sram-offset |
| clock gates | enable setup and hold at every gate, both modes and corners | 101 gates, every enable met | same | slack |
| port budgets | in 3.2 ns; out 3.6 ns records, 4.0 ns detections and others; 18 ns ring | met | met | sdc, slack |
| port registers | within the skew bound of the mean arrival | 0.202 ns of 0.5 ns, 196 port registers | same | clocks |
| modes | func, and scan shift at 25 MHz | both timed; shift setup slack +3.737 ns | shift +4.737 ns | slack |
| throughput | one cell per cycle | 1000 beats per 1000 cycles | same | bench workload, goals |
| latency | constant, at most 16 cycles | 14 in every run; 14 on the final netlist | same | bench, goals, own check-latency |
| fanout | at most 24 per signal net | at most 8 | same | electrical |
| clock slew | 150 ps at typical; 0.2 ns at the SRAM clock pins | 77.2 ps; 0.121 ns at slow | same | clocks, own check-clock-slew |
| outline | about 3:2; die at most 4,900,000 um2 (limits), at most 4,500,000 um2 from release 1.4 | core 2,509.92 x 1,674.54 um (1.50), die 4,273,354 um2 | same | placement, goals |
| utilization | 62% | 61.9% at the floorplan; 69.0% placed | same | floorplan log, placement |
| synthesized area | at most 1,409,000 um2 from release 1.4 (specification, Floorplan) | 1,273,029 um2 (release 1.4: 1,280,073) | same | synthesis report |
| spare cells | groups on a grid of about 150 um over the free rows (specification, Spare cells) | 154 groups, 2,772 cells | same | floorplan and place logs |
| pins | north and west edges in the stated order | 83 of 83 items pass | same | own check-floorplan-final |
| layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1, TopMetal2 free | met; no TopMetal2 shape | same | routing, own check-topmetal2 |
| IR drop | at most 3% per rail | VDD 0.077%, VSS 0.075% at 38.91 mW | VDD 0.067%, VSS 0.066% at 35.40 mW | ir, fed at the assumed TopMetal2 crossings |
| DRC, LVS | clean, no waiver | clean | clean | drc, lvs |
| extra DRC rules | clean on the released GDS | clean, 862 rules, 0 markers | same GDS | drc with the kit's extra rules, run drc-extra-1.5 |
| density | run on the released GDS as a record, fill left to the chip | run: minimums of Activ (34.71%), Metal1 to Metal5, TopMetal1 and TopMetal2 fail without fill, no maximum | same GDS | drc with density rules, run density-1.5 |
| antennas | the kit's ratios | met | same | antenna |
| equivalence | final netlist equal to the RTL | full proof against the RTL (`make equiv`, 60 s, run equiv-15); full proof against the synthesized netlist (equiv); the synthesized netlist against the RTL leaves 559 of 44,357 compare points to random runs of 20,000 cycles (rtl), so that comparison is not a full proof | same | make equiv, equiv, rtl |
| scan | eight chains | 13,876 flops shift through all chains; the 154 spare flip-flops are on none | same | own check-scan |
| size | about 103,000 synthesized cells planned (specification), the sign-off's basis 190,000 | 77,169 synthesized (LANES = 8) | same | size |
| coverage, mutants | the sign-off's bars | 99.5% of lines, 99.0% of branches; 26 of 30 and 18 of 20 | same | coverage, mutants |
| planted faults | each caught | 3 of 3 (the saturation flag's) caught by the golden run; the own clock-gate, release and side-push faults 44 of 47 (three listed in `doc/verification.rst`); each of release 1.5's four tests fails on the RTL before its change | same | faults, make gate-faults, bench |
| sign of c | a change between consecutive sweeps in every bank, and in every bank in each reset, framing and ring run | 8 of 8 banks, both ways, at least 25 changes a bank | same RTL | own check-side-sign |
| flush after a side fetch | one and two cycles after, in every bank | 16 and 16 over the eight banks | same RTL | own check-side-sign |
| release report | never above the side role's lowest word still to read, no margin (microarchitecture, Progress reports) | 0 firings in 12 runs | same RTL | own check-side-sign |
| bench at the grade | every run on the RTL and the final netlist, four states | 12 of 12 on each at 7.0 ns, every netlist register known from its reset end or first load | 12 of 12 on each at 8.0 ns (sign-off, two states) | own check-bench-four-state, bench, gatesim |
| interface cycles | reciprocal read, table write landing, STATUS clear against a new error (interface, Register ring) | checked exactly in every run: 17 reads at edge 4 and 17 at edge 9; clears at -2 to +2 edges for each flag | same | bench |
| prior lead | measured | 2,052 beats (line a + 2 during sweep a) with both streams without bubbles | same | bench figure |
| restart protocol | one request at a time, line held while prior_restart is high, every train on its own lines (interface, Prior stream) | held in every run; prior framing errors at each edge from five before to one after a train start, with map stores 1,100 to 1,600 and 8 to 20 cycles late | same | bench (restart_error and its monitor) |
| answer TLAST | the answer's TLAST checked like every kept beat | PFRAME at its exact edge, the waiting sweep discarded | same | bench (answer_tlast) |
| angular clamp | one line each way, pa = 64 takes line a + 1 alone (interface, Arithmetic) | 8,226 cells at each edge against the model | same | bench (clamp_edges), model tests |
| core reset against a ring write | acknowledge and request decided by one register; refused from the third clk_ring edge after rst_n falls (interface, Writes at a core reset) | every place of E tried in reset_crossing at 8.0 and 7.0 ns; the crossing check takes rst_n into the ring's copy as a synchroniser | same | bench, crossings |
| power | at most 52 mW at the workload (specification, Power); at most 45.91 mW at 7.0 ns from release 1.4 | 38.91 mW at 7.0 ns | 35.40 mW at 8.0 ns | power, goals |

## Release 1.5: four RTL defects mended, one new layout

Release 1.5 mends four faults of the RTL against the interface specification and lays the block
out again with the same flow, at the same targets as release 1.4 (latency 14, die at most
4,500,000 um2, at most 45.91 mW at the workload at 7.0 ns, the SRAM clock offsets in their
window).

- A prior framing error whose effect arrived in the cycle of a train start let the train start
  and discard its sweep at once, so the next train raised a second restart over the pending one and
  changed prior_restart_line while prior_restart was high. The sequencer now holds such a start
  back one cycle, and an error while no train runs only sets PFRAME. The loader asserts one
  request at a time. Test: restart_error (errors at each edge from five before to one after the
  rise, with a map store 1,100 to 1,600 cycles late and one 8 to 20 cycles late) and a restart
  monitor in every run.
- The answer to a restart was stored without its TLAST check. It is now checked like every kept
  beat. Test: answer_tlast.
- The ring's copy of the core reset was asserted asynchronously and used as data by the
  registers of the request and of the acknowledge, which a reset at the edge of byte 0 could set
  apart (a write acknowledged and never performed). The copy is now asserted through its
  synchronizer, so both read one register. The refusal window moves to the third clk_ring edge
  after rst_n falls, and the minimum core reset becomes 12 clk cycles, which the ring's request
  after an acknowledge needs at 143 MHz. Test: the sign-off's crossing check with an entry that
  takes rst_n into that copy as a synchroniser (it failed on the old netlist, run cross-15), and
  reset_crossing at each clk_ring edge of the answer.
- The angular shift was clamped to 63/64 of a line towards line a + 1. It is now clamped at one
  line, where line a + 1 is taken alone. The reference model, the golden cases and the bench's
  model follow. Test: clamp_edges, 8,226 cells at each edge of the window.

Each test failed on the RTL before its change and passes after it (`doc/verification.rst`,
Testbench). The documents also close twelve items where the interface was silent or wrong,
among them prior_tready's input path and the bytes of a refused ring frame.

**Release 1.5 is commit dbb0344.** A clean clone of that commit, with an empty build folder and
the locked files beside it, ran `make release` (run `release-1.5`, record `runs/release-1.5.rst`,
93 minutes): SIGNOFF PASS vfb_143 and SIGNOFF PASS vfb, 31 checks each with the record of rec6;
all ten own checks and the views' check passed; the final DEF and GDS are byte-identical to rec6's
layout, matching `runs/base-1.5.digest` (13 of 13). The kit's extra DRC rules are clean on its
GDS (run `drc-extra-1.5`, 862 rules, 0 markers), and its density deck is recorded for the chip's
fill (run `density-1.5`). The CI command on a clean clone of dbb0344 with an empty HOME gave `ci:
14 passed, 0 failed` (run `ci-10`). Commits after dbb0344 change only run records, the README and
the notes.

No script or patch of an earlier change in metal is left in the tree: release 1.2.1's change
(`eco/`, `tools/eco.mk`, `signoff/vfb_eco1.toml`) was folded into the RTL for release 1.3 and
runs at its own commit, 8ae3782. The routed ECO stage `flow/eco.tcl` is part of the flow and ran
on this layout.

## Release 1.4.1: a stronger bench for the two read roles

Release 1.4.1 keeps release 1.4's RTL and layout and closes the weaknesses that release 1.4's
verification notes listed (design review V1 to V8).

- New bench tests, appended to three runs so that every earlier run keeps its plusargs:
  restart_side flushes the queues at every distance from a side fetch and catches the stale side
  push of mutant 99 (800 wrong records); azimuth_restart catches the tag 1 flush term of the bank's
  parameter gate at the ports; prior_ahead runs the prior stream at full speed against a slowed
  video. reset_both, framing, prior_error and ring now turn the sign of c in every bank.
- The interface states when a cell reads its reciprocal entry (at the edge that accepts its beat),
  when a table write lands (clk edges 5 to 9 after its byte 0) and when a STATUS clear acts
  against a new error (the set wins on one edge), and the bench checks each exactly. reset_crossing
  tries every reset offset at three or more phases of clk_ring. The prior stream's lead is measured
  (two lines), and both documents now say so.
- A release check at the report itself (no margin) caught the release taken from the centre role
  in 11 of 12 runs, which nothing caught before. The four-state netlist runs hold every register
  that the design specification does not list as undefined known from the reset end, found by a
  query of the netlist.
- Two faults of the bench itself were fixed (a prior framing error between sweeps, and a clk_ring
  edge rounding at 40.3 ns); neither was reached by release 1.4's runs. No test failed on the RTL.

**Release 1.4.1 is commit 2df2bdd.** A clean clone of that commit, with an empty build folder and the
locked files beside it, ran `make release` (run `release-1.4.1`, record `runs/release-1.4.1.rst`,
59 minutes): the layout rebuilt byte for byte, matching `runs/base-1.4.digest` (13 of 13);
SIGNOFF PASS vfb_143 and SIGNOFF PASS vfb with the new bench; all ten own checks and the views'
check passed. A first release run on f5e0d04 failed only its record check, because the two new
prior lead figures were not yet in `runs/signoff.csv`; they were recorded (run `rec-141`) and the
release run was made again. Commits from 2df2bdd up to 24c1195 change only run records, the README
and the notes.

## Release 1.4: two read roles per bank

Release 1.4 makes the block smaller with the same records and detections for the same accepted
beats, at latency 14, at both grades.

- A sweep gives weight to at most two of its three window lines in a bank, since the angular shift
  has the sign of c. Each bank now has a centre role (line a) and a side role (line a - 1 when the
  sweep's c is above zero, else line a + 1), with one bit, c > 0, in each bank parameter set; the
  lane takes four samples in place of six; two reads and one write per eight beats; the limit over
  both roles and the release from the side role alone, which stays monotone (assertion
  `release_monotone`). The queues hold 6,144 registers in place of 9,216.
- Where the area was (run `area-1`): the queue registers and their entry selects held 834,000 um2 of
  1,614,527. Synthesis at 7.0 ns now gives 77,548 cells and 1,280,073 um2 (run `area-trial`), the
  die 4,288,603 um2 in place of 4,828,028, and the power at the workload fell from 45.91 to 38.86 mW.
- Placement at 7.0 ns first failed on two causes, each fixed at its root: the gather gate beside
  the macro loaded the write decision's flag over 1 mm (it now has its own flag), and register
  copies joined the scan chain behind their register, so the chain link loaded the register's own
  output (a copy now joins its chain behind the nearest flop).
- Routing moved the SRAM clock offsets by up to 0.13 ns, more than the tree's aim allowed; the
  routed ECO stage now measures each offset on extracted wires and moves a macro that leaves the
  window to the neighbouring cell of its list, which gained a trim cell for the delays between
  single cells.
- The bank's planted gate faults were made again (four role faults in place of six) with two new
  faults of the release report, and `make check-side-sign` shows the locked bench changing the sign
  of c between consecutive sweeps in every bank. A new base digest is in `runs/base-1.4.digest`.

**Release 1.4 is commit 61ae9ba.** A clean clone of that commit, with an empty build folder and the
locked files beside it, ran `make release` (run `release-1.4`, record `runs/release-1.4.rst`, 55
minutes): every stage and view rebuilt from the committed files, byte-identical to rec5's layout and
matching `runs/base-1.4.digest`; SIGNOFF PASS vfb_143 and SIGNOFF PASS vfb, each with 31 checks
passed (the lock, the three planted faults, the release's die and power goals and the record among
them); all ten own checks and the views' check passed. On its GDS the kit's extra DRC rules are
clean (run `drc-extra-1.4`, 862 rules, 0 markers) and the density deck is recorded for the chip's
fill (run `density-1.4`). Its bench was release 1.2.1's, held fixed while the RTL changed.

## Release 1.3: the 143 MHz grade

**Release 1.3 is commit 0d18870** (run `release-1.3`, record `runs/release-1.3.rst`): the same
function at 7.0 ns with the SRAMs clocked about 1.1 ns ahead of their registers, one layout signed
off at 7.0 ns and at 8.0 ns (45.91 mW at 7.0 ns, setup +0.650 ns; die 4,828,028 um2), the
saturation flag folded into the RTL. Its layout is rebuilt from its own commit: a clean clone of
0d18870 with the locked files of that release beside it and `make release`, which matches
`runs/base-1.3.digest` of that commit. The kit's extra DRC rules and its density deck were run on
its GDS (runs `drc-extra-1.3` and `density-1.3`).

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

Closed: the RTL at full size with LANES = 8, gated for power, with the saturation flag and two read
roles per bank, and release 1.5's four mended defects; the reference model and golden cases; the
bench (twelve runs, each also passing four-state on the RTL and the final netlist at 7.0 ns, with
the netlist's registers checked, and a restart protocol monitor in every run), the bank checks of
the release report and the flushes after a side fetch; the constraints of both grades and both
modes; the flow from synthesis to GDS with scan, register copies from placed timing, gate
placement, spare cells, the clock tree with the SRAM clock offset, routing and the routed ECO
with the offset trim; the whole sign-off of release 1.5's layout at 7.0 ns and at 8.0 ns (run
rec6, and release-1.5 from a clean clone); the hand-off views and the integration notes.

Open:

- After the tree, on the placement estimate, four of the nine offsets read up to 1.206 ns at the
  slow corner, over the window's 1.2 ns (`make sram-offset-cts` fails there). The tree aims high
  on purpose, because routing takes 0.01 to 0.13 ns off, and on the final layout all nine lie
  within the window after the routed ECO stage.
- Density: the block has no fill, so the kit's density minimums fail on it, Activ's among them;
  the chip's fill must add what the integration notes list.
- Six mutants survive (10, 14, 20, 21, 91 and 110 of release 1.5's draw); `doc/verification.rst`
  gives the reason for each, and the bench's known weaknesses: a sine/cosine write landing inside
  a sweep's read span is accepted with either value; the flush terms of the tag 0 parameter gate
  and of the geometry gate's SRAM enables are caught by no run, and geo_done, a falling release
  report and a release from the centre role only by assertions in the RTL runs; a prior framing
  error inside a line while a train waits is tried only by a probe outside the bench; the ring's
  race at a core reset is shown by the crossing check's structure, not by a simulation.
- The drop figure assumes the chip's TopMetal2 feed at a 100 um pitch; wider pitches were not run
  on release 1.5's layout.
- The equivalence checker proves a final netlist only with each register copy folded into its
  register after a structural check of the copy. The sign-off's comparison of the synthesized
  netlist with the RTL rests on simulation for 559 compare points.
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
| `make ci` | the test command: model tests and golden cases, the bench with coverage and mutants, the flow through detailed routing, the early constraint check on the placed design, the routed slack and router markers, the floorplan check on the final database, the SRAM clock offset, the bench in four-state mode on the RTL and the final netlist with the netlist's registers checked, the bank checks, the placement, macro and grid checks, the equivalence of the final netlist, and the views with their check |
| `make signoff` | every stage from the committed files, the whole sign-off at 7.0 ns and at 8.0 ns, and the own checks (about an hour) |
| `make release` | the same, with the views, under the release bars |
| `make own-checks` | the project's own checks of the final layout, and the bank checks over the bench's runs (`make check-side-sign`: the sign of c, flushes after a side fetch, the release report) |
| `make area-breakdown` | the synthesized area by unit and register group |
| `make classes` | placed endpoints by class at the slow corner with ideal clocks |
| `make sram-offset-cts` | the SRAM clock offset on the database after the tree |
| `make gate-faults` | the bench on a copy of the RTL for each planted clock-gate enable or release fault (`tests/gate_faults`) |
| `make spare-probes` | the scan and floorplan checks on probe layouts with an unstitched flip-flop and with spares |
| `make base-digest-check` | the base-layer digest of the rebuilt layout against `runs/base-1.5.digest` |
| `make power-breakdown POWER_RUN=...` | a power check's per-instance table split by cell class, unit and register group |
| `make branches-cts`, `make branches-final` | each clock branch's latency, skew to the free clock and hold buffers |

CI runs `.ci/run`, which installs what the checks need and calls `make ci`.
