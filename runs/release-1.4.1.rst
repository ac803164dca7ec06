release-1.4.1: release 1.4's layout with the stronger bench
============================================================

From a clean clone of commit 2df2bdd in a folder of its own, with an empty build folder and the
locked limits beside the clone, ``make release`` rebuilt every stage and view from the committed
files at 7.0 ns, ran the whole sign-off of the 143 MHz grade (``signoff/vfb_143.toml``) and of the
specification's 125 MHz (``signoff/vfb.toml``) under the release bars with the new bench, and the
own checks, in 59 minutes on this machine at 8 threads. Both sign-offs ended **SIGNOFF PASS** with
31 checks passed, the lock (the two limit files), the three planted faults of the saturation flag,
the goals of release 1.4 and the record (19 of 19 against ``runs/signoff.csv``) among them. All ten
own checks passed and the views' check found 0 failures. The final DEF and GDS are byte-identical
to those of rec5 and release-1.4 (SHA-256 fd08...25fe and 1794...52e0), and ``make
base-digest-check`` in the clone found 13 of 13 entries equal to ``runs/base-1.4.digest``.

A first run on commit f5e0d04 stopped after the 143 MHz grade: 30 checks passed and the record
failed, because the bench's two new figures (bench_prior_lead_beats_max and
bench_prior_lead_lines_mean) were not in ``runs/signoff.csv``. Both configurations were recorded
with ``--only design,bench --record`` (run rec-141, 2,052 beats and 2.004 lines), which added the
four rows and changed no other, and the release was run again on the commit that holds them.

143 MHz grade (signoff/vfb_143.toml):

::

  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  N/A   frozen       the configuration freezes nothing
  PASS  design       14 of 14 items passed, 1 s
  PASS  size         2 of 2 items passed, 19 s
  PASS  structure    7 of 7 items passed, 48 s
  PASS  placement    3 of 3 items passed, 80 s
  PASS  grid         7 of 7 items passed, 115 s
  PASS  crossings    5 of 5 items passed, 150 s
  PASS  antenna      1 of 1 items passed, 160 s
  PASS  bench        16 of 16 items passed, 209 s
  PASS  parasitics   3 of 3 items passed, 325 s
  PASS  electrical   19 of 19 items passed, 326 s
  PASS  slack        39 of 39 items passed, 328 s
  PASS  corners      12 of 12 items passed, 329 s
  PASS  coverage     3 of 3 items passed, 330 s
  PASS  macros       15 of 15 items passed, 438 s
  PASS  exceptions   3 of 3 items passed, 599 s
  PASS  clocks       16 of 16 items passed, 599 s
  PASS  constrained  19 of 19 items passed, 599 s
  PASS  sdc          23 of 23 items passed, 600 s
  PASS  routing      6 of 6 items passed, 616 s
  PASS  power        4 of 4 items passed, 695 s
  PASS  equiv        6 of 6 items passed, 912 s
  PASS  drc          3 of 3 items passed, 921 s
  PASS  ir           2 of 2 items passed, 1093 s
  PASS  lvs          12 of 12 items passed, 1184 s
  PASS  gatesim      24 of 24 items passed, 1273 s
  PASS  rtl          7 of 7 items passed, 1355 s
  PASS  mutants      2 of 2 items passed, 1417 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        6 of 6 items passed, 0 s
  PASS  faults       3 of 3 items passed, 147 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS vfb_143: 31 passed; not applicable: frozen, rebuilt, levels

125 MHz (signoff/vfb.toml):

::

  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 1 s
  PASS  size         2 of 2 items passed, 24 s
  PASS  structure    7 of 7 items passed, 47 s
  PASS  antenna      1 of 1 items passed, 117 s
  PASS  placement    3 of 3 items passed, 133 s
  PASS  bench        16 of 16 items passed, 196 s
  PASS  parasitics   3 of 3 items passed, 223 s
  PASS  electrical   19 of 19 items passed, 225 s
  PASS  grid         7 of 7 items passed, 226 s
  PASS  corners      12 of 12 items passed, 228 s
  PASS  slack        39 of 39 items passed, 229 s
  PASS  crossings    5 of 5 items passed, 233 s
  PASS  coverage     3 of 3 items passed, 304 s
  PASS  clocks       16 of 16 items passed, 400 s
  PASS  constrained  19 of 19 items passed, 402 s
  PASS  exceptions   3 of 3 items passed, 404 s
  PASS  sdc          23 of 23 items passed, 409 s
  PASS  routing      6 of 6 items passed, 653 s
  PASS  drc          3 of 3 items passed, 955 s
  PASS  power        4 of 4 items passed, 1008 s
  PASS  lvs          12 of 12 items passed, 1040 s
  PASS  equiv        6 of 6 items passed, 1120 s
  PASS  macros       15 of 15 items passed, 1180 s
  PASS  rtl          7 of 7 items passed, 1216 s
  PASS  ir           2 of 2 items passed, 1338 s
  PASS  gatesim      24 of 24 items passed, 1339 s
  PASS  mutants      2 of 2 items passed, 1484 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        5 of 5 items passed, 0 s
  PASS  faults       3 of 3 items passed, 141 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS vfb: 31 passed; not applicable: frozen, rebuilt, levels

Own checks::

  check-scan: PASS 13884 of 13884 scan flops on 8 chains, 154 spare flip-flops left out, longest 1968 cycles
  check-xprop: PASS rtl: 16 control outputs known; netlist: 16 control outputs known
  check-bench-four-state: PASS rtl: 12 of 12 runs passed; netlist: 12 of 12 runs passed; checked 2722 bits
    from the reset end (2621 registers and 101 clock-gate enables) and 11263 from their first load,
    0 registers unknown in the netlist runs at 7.0 ns
  check-clock-slew: PASS SRAM clock pins worst 0.122 ns (at most 0.2) at u_recip.u_sram.u_macro/A_CLK
  check-port-clocks: PASS worst clk func slow skew 0.129 ns of 0.500, 199 registers, insertion 2.789 ns
  check-topmetal2: PASS 0 TopMetal2 shapes and 18866 TopMetal1 shapes, 0 TM2.bR violations
  check-latency: PASS latency 14 cycles, constant, at most 16
  check-floorplan-final: PASS 83 passed, 0 failed
  check-sram-offset: PASS 9 macros in 2 modes, offset slow 1.111 to 1.171 ns (0.9 to 1.2);
    fast 0.450 to 0.488 ns (at least 0.42), 94 hold cells at SRAM inputs
  check-side-sign: PASS 8 of 8 banks see c change sign both ways, fewest changes 25; 8 of 8 banks see
    a flush 1 and 2 cycles after a side fetch (16 and 8 in all); 12 of 12 runs passed
  10 passed, 0 failed

What the new bench gives in the release run
-------------------------------------------

==================================  ==========================================================
figure                              release-1.4.1 (vfb_143; vfb the same)
==================================  ==========================================================
bench                               16 of 16 items, 12 runs; latency 14; prior lead 2,052
                                    beats in the workload run, 3,507 at most (prior_ahead)
gatesim                             24 of 24 (synthesized and final netlist, three random
                                    starts and all ones)
coverage                            824 of 828 lines (99.5%), 308 of 311 branches (99.0%)
mutants                             26 of 30 and 18 of 20; 99 caught by commit,restart_side;
                                    survivors 14, 20, 21, 29, 91, 111
planted faults (flag)               3 of 3
==================================  ==========================================================

The layout's timing, power, drop and offsets are those of rec5 (the same files): at 7.0 ns setup
+0.464 ns, hold +0.091 ns, 38.86 mW, drop 0.061% and 0.055%; at 8.0 ns setup +1.464 ns, 35.32 mW.
The kit's extra DRC rules and density deck were not run again, since the GDS is the one of
drc-extra-1.4 and density-1.4.
