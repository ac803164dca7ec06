release-1.5: release 1.5's layout rebuilt from a clean clone
============================================================

From a clean clone of commit dbb0344 in a folder of its own, with an empty build folder and the
locked limits beside the clone, ``make release`` rebuilt every stage and view from the committed
files at 7.0 ns, ran the whole sign-off of the 143 MHz grade (``signoff/vfb_143.toml``) and of the
specification's 125 MHz (``signoff/vfb.toml``) under the release bars, and the own checks, in 93
minutes at 8 threads (slower than release 1.4.1's 59 minutes because the density and extra-rule
runs of the same GDS shared the machine). Both sign-offs ended **SIGNOFF PASS** with 31 checks
passed, the lock (the two limit files), the three planted faults of the saturation flag, the
goals of release 1.4 (die at most 4,500,000 µm², at most 45.91 mW at 7.0 ns) and the record (19 of
19 against rec6's rows of ``runs/signoff.csv``) among them. All ten own checks passed and the views'
check found 0 failures. The final DEF and GDS are byte-identical to those of run fl-15, which rec6
signed off (SHA-256 dfd1ec1a...7c42c95f and f530fa34...7ffea444), and ``make base-digest-check``
in the clone found 13 of 13 entries equal to ``runs/base-1.5.digest``.

143 MHz grade (signoff/vfb_143.toml):

::

  PASS  lock         2 of 2 items passed, 0 s
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  PASS  design       14 of 14 items passed, 2 s
  PASS  size         2 of 2 items passed, 25 s
  PASS  structure    7 of 7 items passed, 73 s
  PASS  placement    3 of 3 items passed, 128 s
  PASS  antenna      1 of 1 items passed, 183 s
  PASS  grid         7 of 7 items passed, 211 s
  PASS  bench        16 of 16 items passed, 279 s
  PASS  crossings    6 of 6 items passed, 330 s
  PASS  parasitics   3 of 3 items passed, 442 s
  PASS  electrical   19 of 19 items passed, 442 s
  PASS  slack        39 of 39 items passed, 447 s
  PASS  corners      12 of 12 items passed, 448 s
  PASS  coverage     3 of 3 items passed, 636 s
  PASS  constrained  19 of 19 items passed, 870 s
  PASS  exceptions   3 of 3 items passed, 870 s
  PASS  clocks       16 of 16 items passed, 870 s
  PASS  sdc          23 of 23 items passed, 870 s
  PASS  power        4 of 4 items passed, 922 s
  PASS  equiv        6 of 6 items passed, 1319 s
  PASS  lvs          12 of 12 items passed, 1448 s
  PASS  drc          3 of 3 items passed, 1455 s
  PASS  routing      6 of 6 items passed, 1549 s
  PASS  macros       15 of 15 items passed, 1553 s
  PASS  rtl          7 of 7 items passed, 1680 s
  PASS  ir           2 of 2 items passed, 1803 s
  PASS  gatesim      24 of 24 items passed, 2038 s
  PASS  mutants      2 of 2 items passed, 2159 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        6 of 6 items passed, 0 s
  PASS  faults       3 of 3 items passed, 302 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS vfb_143: 31 passed; not applicable: frozen, rebuilt, levels

125 MHz (signoff/vfb.toml):

::

  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  N/A   frozen       the configuration freezes nothing
  PASS  design       14 of 14 items passed, 2 s
  PASS  size         2 of 2 items passed, 33 s
  PASS  structure    7 of 7 items passed, 91 s
  PASS  placement    3 of 3 items passed, 159 s
  PASS  crossings    6 of 6 items passed, 234 s
  PASS  bench        16 of 16 items passed, 252 s
  PASS  parasitics   3 of 3 items passed, 335 s
  PASS  electrical   19 of 19 items passed, 336 s
  PASS  grid         7 of 7 items passed, 351 s
  PASS  antenna      1 of 1 items passed, 363 s
  PASS  corners      12 of 12 items passed, 364 s
  PASS  slack        39 of 39 items passed, 364 s
  PASS  exceptions   3 of 3 items passed, 752 s
  PASS  clocks       16 of 16 items passed, 758 s
  PASS  constrained  19 of 19 items passed, 759 s
  PASS  sdc          23 of 23 items passed, 764 s
  PASS  coverage     3 of 3 items passed, 769 s
  PASS  equiv        6 of 6 items passed, 880 s
  PASS  routing      6 of 6 items passed, 1037 s
  PASS  power        4 of 4 items passed, 1592 s
  PASS  lvs          12 of 12 items passed, 1594 s
  PASS  drc          3 of 3 items passed, 1709 s
  PASS  macros       15 of 15 items passed, 1709 s
  PASS  rtl          7 of 7 items passed, 1906 s
  PASS  gatesim      24 of 24 items passed, 2108 s
  PASS  ir           2 of 2 items passed, 2208 s
  PASS  mutants      2 of 2 items passed, 2324 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        5 of 5 items passed, 0 s
  PASS  faults       3 of 3 items passed, 311 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS vfb: 31 passed; not applicable: frozen, rebuilt, levels

Own checks, in the same run::

  check-scan: PASS 13876 of 13876 scan flops on 8 chains, 154 spare flip-flops left out
  check-xprop: PASS rtl: 16 control outputs known; netlist: 16 control outputs known
  check-bench-four-state: PASS rtl: 12 of 12 runs passed; netlist: 12 of 12 runs passed; 2714 bits
    from the reset end and 11263 from their first load, 0 registers unknown at 7.0 ns
  check-clock-slew: PASS SRAM clock pins worst 0.121 ns (at most 0.2)
  check-port-clocks: PASS worst clk func slow skew 0.174 ns of 0.500
  check-topmetal2: PASS 0 TopMetal2 shapes
  check-latency: PASS latency 14 cycles, constant, at most 16
  check-floorplan-final: PASS 83 passed, 0 failed
  check-sram-offset: PASS offset slow 1.024 to 1.166 ns (0.9 to 1.2); fast 0.457 to 0.497 ns
    (at least 0.42), 64 hold cells at SRAM inputs
  check-side-sign: PASS 8 of 8 banks see c change sign both ways; 8 of 8 banks see a flush 1 and
    2 cycles after a side fetch (16 and 16 in all); 12 of 12 runs passed
  10 passed, 0 failed

The kit's extra DRC rules and its density deck ran on the same GDS in runs of their own (runs
drc-extra-1.5 and density-1.5).
