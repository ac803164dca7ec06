release-1.2.1: the release run of the base and the change in metal
==================================================================

From a clean clone of commit 8ae3782 in a folder of its own, with an empty build folder and the
locked files beside the clone, ``make release`` rebuilt the base from the committed files, ran
its sign-off under the release bars and its own checks, then checked the rebuilt base against
``runs/base-1.2.digest`` (13 of 13 entries equal), built the change in metal on it with the
patched RTL's synthesis, its views and their check, and ran the change's sign-off under the
release bars and its own checks, in 64 minutes on this machine at 8 threads. Both sign-offs ended
**SIGNOFF PASS**: the base with 30 checks passed (record 17 of 17 against rec3), the change with
32 (frozen, faults and record 18 of 18 against eco1-rec among them). All eight own checks passed on
each layout. The base's final DEF and GDS are byte-identical to rec3's, and the change's to those
of eco1-rec.

Base (signoff/vfb.toml):

::

  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         3 of 3 items passed, 0 s
  PASS  design       14 of 14 items passed, 1 s
  PASS  size         2 of 2 items passed, 20 s
  PASS  structure    7 of 7 items passed, 56 s
  PASS  bench        16 of 16 items passed, 104 s
  PASS  placement    3 of 3 items passed, 176 s
  PASS  crossings    5 of 5 items passed, 181 s
  PASS  grid         7 of 7 items passed, 231 s
  PASS  coverage     3 of 3 items passed, 255 s
  PASS  parasitics   3 of 3 items passed, 278 s
  PASS  electrical   19 of 19 items passed, 279 s
  PASS  corners      12 of 12 items passed, 291 s
  PASS  slack        39 of 39 items passed, 294 s
  PASS  antenna      1 of 1 items passed, 295 s
  PASS  macros       15 of 15 items passed, 356 s
  PASS  exceptions   3 of 3 items passed, 540 s
  PASS  constrained  19 of 19 items passed, 540 s
  PASS  clocks       16 of 16 items passed, 541 s
  PASS  sdc          23 of 23 items passed, 544 s
  PASS  power        4 of 4 items passed, 710 s
  PASS  equiv        6 of 6 items passed, 851 s
  PASS  routing      6 of 6 items passed, 1170 s
  PASS  lvs          12 of 12 items passed, 1210 s
  PASS  drc          3 of 3 items passed, 1233 s
  PASS  gatesim      24 of 24 items passed, 1392 s
  PASS  ir           2 of 2 items passed, 1433 s
  PASS  mutants      2 of 2 items passed, 1540 s
  PASS  rtl          7 of 7 items passed, 1584 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        4 of 4 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS vfb: 30 passed; not applicable: frozen, rebuilt, levels, faults

Change (signoff/vfb_eco1.toml):

::

  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 1 s
  PASS  size         2 of 2 items passed, 19 s
  PASS  structure    7 of 7 items passed, 93 s
  PASS  bench        16 of 16 items passed, 106 s
  PASS  crossings    5 of 5 items passed, 173 s
  PASS  antenna      1 of 1 items passed, 214 s
  PASS  parasitics   3 of 3 items passed, 237 s
  PASS  electrical   19 of 19 items passed, 239 s
  PASS  corners      12 of 12 items passed, 242 s
  PASS  slack        39 of 39 items passed, 244 s
  PASS  grid         7 of 7 items passed, 259 s
  PASS  placement    3 of 3 items passed, 268 s
  PASS  coverage     3 of 3 items passed, 340 s
  PASS  exceptions   3 of 3 items passed, 455 s
  PASS  clocks       16 of 16 items passed, 455 s
  PASS  constrained  19 of 19 items passed, 455 s
  PASS  sdc          23 of 23 items passed, 456 s
  PASS  frozen       8 of 8 items passed, 467 s
  PASS  macros       15 of 15 items passed, 508 s
  PASS  routing      6 of 6 items passed, 1137 s
  PASS  lvs          12 of 12 items passed, 1148 s
  PASS  equiv        6 of 6 items passed, 1170 s
  PASS  gatesim      24 of 24 items passed, 1206 s
  PASS  power        4 of 4 items passed, 1256 s
  PASS  rtl          7 of 7 items passed, 1305 s
  PASS  mutants      2 of 2 items passed, 1393 s
  PASS  ir           2 of 2 items passed, 1560 s
  PASS  drc          3 of 3 items passed, 1627 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        8 of 8 items passed, 0 s
  PASS  faults       3 of 3 items passed, 117 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS vfb_eco1: 32 passed; not applicable: rebuilt, levels

Own checks, base then change, and the change's views check:

::

  check-scan: PASS 17360 of 17360 scan flops on 8 chains, 166 spare flip-flops left out, longest 2468 cycles; SCAN PASS (6 s)
  check-xprop: PASS rtl: XPROP PASS: 16 control outputs known; netlist: XPROP PASS: 16 control outputs known (4 s)
  check-bench-four-state: PASS rtl: 12 of 12 runs passed; netlist: 12 of 12 runs passed (17 s)
  check-clock-slew: PASS SRAM clock pins worst 0.062 ns (at most 0.2) at g_hyp[2].u_bank.u_sram.u_macro/A_CLK func slow, clock tree worst 0.205 ns (func slow), no -clock_path limit in the SDC (12 s)
  check-port-clocks: PASS worst clk func slow skew 0.062 ns of 0.500 at u_reducer.rec_tdata[46]$_DFF_P_/CLK, 197 registers, insertion 2.398 ns (15 s)
  check-topmetal2: PASS 0 TopMetal2 shapes and 21396 TopMetal1 shapes, 0 TM2.bR violations (4 s)
  check-latency: PASS latency 14 cycles, constant, at most 16 (39 s)
  check-floorplan-final: PASS 83 passed, 0 failed (2 s)
  8 passed, 0 failed
  check-scan: PASS 17361 of 17361 scan flops on 8 chains, 165 spare flip-flops left out, longest 2469 cycles; SCAN PASS (5 s)
  check-xprop: PASS rtl: XPROP PASS: 16 control outputs known; netlist: XPROP PASS: 16 control outputs known (4 s)
  check-bench-four-state: PASS rtl: 12 of 12 runs passed; netlist: 12 of 12 runs passed (17 s)
  check-clock-slew: PASS SRAM clock pins worst 0.062 ns (at most 0.2) at g_hyp[2].u_bank.u_sram.u_macro/A_CLK func slow, clock tree worst 0.205 ns (func slow), no -clock_path limit in the SDC (12 s)
  check-port-clocks: PASS worst clk func slow skew 0.061 ns of 0.500 at u_reducer.rec_tdata[46]$_DFF_P_/CLK, 198 registers, insertion 2.399 ns (12 s)
  check-topmetal2: PASS 0 TopMetal2 shapes and 21396 TopMetal1 shapes, 0 TM2.bR violations (4 s)
  check-latency: PASS latency 14 cycles, constant, at most 16 (44 s)
  check-floorplan-final: PASS 83 passed, 0 failed (1 s)
  8 passed, 0 failed
  views-check: PASS abstract equal to the base's, flag registered in every timing model

The frozen check's figures: cells added 1, removed 1 (the rename of spare_g127_dff to
u_reducer.det_saturated$_DFF_P_), moved 0, resized 0, nets rerouted 26; no change in ports, pins,
pin order, outline, base layers, placement or clock tree beyond the flag register under except.

==============================  ===============  ===============
figure                          base             change
==============================  ===============  ===============
power at the workload           41.94 mW         41.95 mW
setup slack, func slow          +0.624 ns        +0.624 ns
hold slack, fast                +0.099 ns        +0.099 ns
flag to det_tdata[11], slow     n/a              +2.401 ns (flow)
max_s12 to the flag, fast hold  n/a              +0.289 ns (flow)
port skew, clk slow             0.082 ns         0.082 ns
clock slew, typical             78.3 ps          83.7 ps
IR drop, worst rail             0.069%           0.069%
scan flops, longest chain       17,360, 2,468    17,361, 2,469
==============================  ===============  ===============

The picture of the change's region is ``runs/eco1-region.png``. Not run in the release run: the
kit's extra DRC rules and its density deck, on either layout.
