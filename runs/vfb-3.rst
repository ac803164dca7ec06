Sign-off pass
=============

Run ``vfb-3``: ``signoff run signoff/vfb.toml --out build/signoff/vfb -j 8 --record`` on commit
c550bc0, after ``make gds``, followed by ``make own-checks``. It took 26 minutes for the command
and 3 minutes for the own checks.

Verdict
-------

::

  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 2 s
  PASS  size         2 of 2 items passed, 24 s
  PASS  structure    7 of 7 items passed, 87 s
  PASS  placement    3 of 3 items passed, 95 s
  PASS  bench        16 of 16 items passed, 95 s
  PASS  antenna      1 of 1 items passed, 190 s
  PASS  grid         7 of 7 items passed, 197 s
  PASS  coverage     3 of 3 items passed, 229 s
  PASS  crossings    5 of 5 items passed, 237 s
  PASS  equiv        6 of 6 items passed, 340 s
  PASS  parasitics   3 of 3 items passed, 372 s
  PASS  electrical   19 of 19 items passed, 373 s
  PASS  corners      12 of 12 items passed, 388 s
  PASS  slack        39 of 39 items passed, 389 s
  PASS  macros       15 of 15 items passed, 510 s
  PASS  constrained  19 of 19 items passed, 615 s
  PASS  exceptions   3 of 3 items passed, 617 s
  PASS  clocks       16 of 16 items passed, 617 s
  PASS  sdc          23 of 23 items passed, 622 s
  PASS  power        4 of 4 items passed, 842 s
  PASS  rtl          7 of 7 items passed, 881 s
  PASS  routing      6 of 6 items passed, 1232 s
  PASS  lvs          12 of 12 items passed, 1306 s
  PASS  drc          3 of 3 items passed, 1336 s
  PASS  ir           2 of 2 items passed, 1450 s
  PASS  gatesim      24 of 24 items passed, 1468 s
  PASS  mutants      2 of 2 items passed, 1548 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        2 of 2 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS vfb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Figures
-------

==============================  ======================================
figure                          value
==============================  ======================================
setup slack, func slow          +0.353 ns
setup slack, shift slow         +2.139 ns
hold slack, fast                +0.047 ns
clock skew, latency             0.337 ns, 2.187 ns
port register skew              0.179 ns (bound 0.5 ns)
clock slew at typical           76.9 ps (bound 150 ps)
power at the workload           72.1 mW, of which clock 20.5 mW
IR drop                         VDD 0.065%, VSS 0.062% (bound 3%)
cells                           103,054 synthesized, 128,685 placed
cell area, utilization          2.125 mm², 71.8% of the core
core, die                       2,686.56 x 1,791.72 um, 2,705.76 x 1,806.84 um
wire                            11.40 m, 1,146,725 vias, no router marker
coverage                        835 of 843 lines, 325 of 329 branches
mutants                         27 of 30, control 18 of 20
==============================  ======================================

Notes printed by the run: the kit's DRC extra rules were not run (``decks.extra_rules`` is false
in signoff/vfb.toml, as at a release of over 10,000 cells). A DRC run of their own on the same GDS
(``drc-extra``: a copy of the configuration with ``extra_rules = true``, ``--only drc``) passed in
69 minutes with no marker; density rules were not checked; the SRAMs are the kit's black boxes in DRC and LVS;
the activity for power comes from a run without cell delays, so glitch power is left out; the
shift mode was not searched for crossings.

Drop at each SRAM
-----------------

From the run's voltage files, by ``checks/ir_per_bank.py``::

  SRAM                                      VDD drop mV  VSS rise mV  worst %
  g_hyp[0].u_bank.u_sram.u_macro                  0.601        0.614    0.051
  g_hyp[1].u_bank.u_sram.u_macro                  0.556        0.663    0.055
  g_hyp[2].u_bank.u_sram.u_macro                  0.588        0.593    0.049
  g_hyp[3].u_bank.u_sram.u_macro                  0.642        0.710    0.059
  g_hyp[4].u_bank.u_sram.u_macro                  0.780        0.582    0.065
  g_hyp[5].u_bank.u_sram.u_macro                  0.632        0.621    0.053
  g_hyp[6].u_bank.u_sram.u_macro                  0.601        0.600    0.050
  g_hyp[7].u_bank.u_sram.u_macro                  0.658        0.680    0.057
  u_geometry.u_sram.u_macro                       0.188        0.221    0.018
  u_recip.u_sram.u_macro                          0.512        0.524    0.044

Own checks
----------

::

  check-scan: PASS 17351 of 17351 scan flops on 8 chains, longest 2459 cycles; SCAN PASS (8 s)
  check-xprop: PASS rtl: XPROP PASS: 16 control outputs known; netlist: XPROP PASS: 16 control outputs known (7 s)
  check-clock-slew: PASS SRAM clock pins worst 0.057 ns (at most 0.2) at g_hyp[5].u_bank.u_sram.u_macro/A_CLK func slow, clock tree worst 0.235 ns (func slow), 
  check-port-clocks: PASS worst clk func slow skew 0.134 ns of 0.500 at u_loader.in_data[28]$_DFF_P_/CLK, 197 registers, insertion 2.136 ns (15 s)
  check-topmetal2: PASS 0 TopMetal2 shapes and 21572 TopMetal1 shapes, 0 TM2.bR violations (7 s)
  check-latency: PASS latency 14 cycles, constant, at most 16 (79 s)
  check-floorplan-final: PASS 83 passed, 0 failed (2 s)
  7 passed, 0 failed

SRAM clocks
-----------

The flow's final report (``build/flow/final/sram_clocks.rpt``, nominal extraction, slow corner):
every read-capture register is clocked after its SRAM, by 0.015 to 0.101 ns, and the slew at
every SRAM clock pin is at most 0.057 ns::

  SRAM                                       slew ns  clock ns   capture - SRAM
  g_hyp[0].u_bank.u_sram.u_macro               0.040     2.070            0.077
  g_hyp[1].u_bank.u_sram.u_macro               0.038     2.044            0.041
  g_hyp[2].u_bank.u_sram.u_macro               0.038     2.127            0.015
  g_hyp[3].u_bank.u_sram.u_macro               0.038     2.123            0.033
  g_hyp[4].u_bank.u_sram.u_macro               0.038     2.033            0.033
  g_hyp[5].u_bank.u_sram.u_macro               0.057     2.050            0.026
  g_hyp[6].u_bank.u_sram.u_macro               0.038     2.027            0.101
  g_hyp[7].u_bank.u_sram.u_macro               0.039     2.061            0.038
  u_geometry.u_sram.u_macro                    0.038     2.081            0.030
  u_recip.u_sram.u_macro                       0.040     2.061            0.056
