release-1.0: the release run
============================

From a clean clone of commit 0bbea8c in a folder of its own, with an empty build folder,
``make release`` rebuilt every stage and view from the committed files, ran
``signoff run signoff/vfb.toml --release`` and then the own checks, in 28 minutes on this machine
at 8 threads. The sign-off ended **SIGNOFF PASS** at level vfb under the release bars, and all
seven own checks passed. The layout is byte-identical to that of runs rec1, corr3 and closure-1
(same final DEF).

The release bars left the kit's extra DRC rules out (the command's note: a release of over 10,000
cells); they ran clean on vfb-3's layout in run drc-extra and were not run on this layout. Density
was not checked, since the block has no metal fill. The lock check found nothing to compare in
the clean clone's folder; the same release run in the project's checkout on the same layout
(run release-probe, on the layout of commit b0f7cda) passed it, with 30 checks passed.

Verdict block:

::

  N/A   lock         (no lock beside the clean clone, so nothing was compared)
  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  design       14 of 14 items passed, 1 s
  PASS  size         2 of 2 items passed, 20 s
  PASS  structure    7 of 7 items passed, 47 s
  PASS  bench        16 of 16 items passed, 81 s
  PASS  placement    3 of 3 items passed, 118 s
  PASS  coverage     3 of 3 items passed, 158 s
  PASS  crossings    5 of 5 items passed, 166 s
  PASS  antenna      1 of 1 items passed, 174 s
  PASS  grid         7 of 7 items passed, 179 s
  PASS  parasitics   3 of 3 items passed, 361 s
  PASS  electrical   19 of 19 items passed, 362 s
  PASS  corners      12 of 12 items passed, 363 s
  PASS  slack        39 of 39 items passed, 364 s
  PASS  constrained  19 of 19 items passed, 650 s
  PASS  clocks       16 of 16 items passed, 650 s
  PASS  exceptions   3 of 3 items passed, 650 s
  PASS  sdc          23 of 23 items passed, 650 s
  PASS  power        4 of 4 items passed, 666 s
  PASS  routing      6 of 6 items passed, 746 s
  PASS  equiv        6 of 6 items passed, 790 s
  PASS  macros       15 of 15 items passed, 909 s
  PASS  lvs          12 of 12 items passed, 1024 s
  PASS  gatesim      24 of 24 items passed, 1080 s
  PASS  mutants      2 of 2 items passed, 1210 s
  PASS  ir           2 of 2 items passed, 1227 s
  PASS  drc          3 of 3 items passed, 1344 s
  PASS  rtl          7 of 7 items passed, 1364 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        3 of 3 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       17 of 17 items passed, 0 s
  figures: bench_cells_per_kcycle=1000 bench_latency_cycles=14 synth_cells=1.0305e+05 die_area_um2=4.8889e+06 core_area_um2=4.8136e+06 cell_area_um2=2.0312e+06 wire_length_um=7.856e+06 power_mw=63.467 period_ns=8 setup_slack_ns=0.57452 hold_slack_ns=0.091151 timed_endpoints=76218 exceptions=16 excepted_endpoints=6334 max_delays_ns=26
  SIGNOFF PASS vfb: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Own checks:

::

  check-scan: PASS 17359 of 17359 scan flops on 8 chains, longest 2461 cycles; SCAN PASS (5 s)
  check-xprop: PASS rtl: XPROP PASS: 16 control outputs known; netlist: XPROP PASS: 16 control outputs known (5 s)
  check-clock-slew: PASS SRAM clock pins worst 0.066 ns (at most 0.2) at u_geometry.u_sram.u_macro/A_CLK func slow, clock tree worst 0.222 ns (func slow), no -clock_path limit in the SDC (10 s)
  check-port-clocks: PASS worst clk func slow skew 0.076 ns of 0.500 at u_geometry.sram_din[27]$_DFFE_PP_/CLK, 197 registers, insertion 2.046 ns (10 s)
  check-topmetal2: PASS 0 TopMetal2 shapes and 21572 TopMetal1 shapes, 0 TM2.bR violations (3 s)
  check-latency: PASS latency 14 cycles, constant, at most 16 (44 s)
  check-floorplan-final: PASS 83 passed, 0 failed (1 s)
  7 passed, 0 failed

Figures
-------

======================  ==================================
setup slack, slow       +0.575 ns (func), +2.425 ns (shift)
hold slack              +0.091 ns (fast), +0.191 ns (slow)
port register skew      0.078 ns of 0.5 (clk, slow)
clock slew, typical     76.7 ps of 150
die area                4,888,875 um2 (goal at most 4,900,000)
cells                   103,054 synthesized, 119,708 placed
cell area, utilization  2.031 mm2, 69.8% placed
wire length             7.86 m
power, workload         63.5 mW
IR drop VDD / VSS       0.090% / 0.080% (100 um feed)
coverage                99.1% lines, 98.8% branches
mutants                 27 of 30, 18 of 20
bench                   1000 cells per kcycle, latency 14
======================  ==================================

The worst paths are those of run closure-1 (same layout); ``closure-1.rst`` lists them.
