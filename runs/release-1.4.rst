release-1.4: two read roles per bank, released at 7.0 ns and at 8.0 ns
======================================================================

From a clean clone of commit 61ae9ba in a folder of its own, with an empty build folder and the
locked files beside the clone, ``make release`` rebuilt every stage and view from the committed
files at 7.0 ns, ran the whole sign-off of the 143 MHz grade (``signoff/vfb_143.toml``) and of the
specification's 125 MHz (``signoff/vfb.toml``) under the release bars, and the own checks, in 55
minutes on this machine at 8 threads. Both sign-offs ended **SIGNOFF PASS** with 31 checks
passed: the lock, the three planted faults of the saturation flag, the goals of this release (die
at most 4,500,000 µm², and at 7.0 ns at most 45.91 mW) and the record (17 of 17 against rec5)
among them. All ten own checks passed and the views' check found 0 failures. The final DEF and GDS
are byte-identical to those of rec5 (SHA-256 fd08...25fe and 1794...52e0), and ``make
base-digest-check`` in the clone found 13 of 13 entries equal to ``runs/base-1.4.digest``.

143 MHz grade (signoff/vfb_143.toml):

::

  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  PASS  lock         3 of 3 items passed, 0 s
  PASS  design       14 of 14 items passed, 1 s
  PASS  size         2 of 2 items passed, 22 s
  PASS  structure    7 of 7 items passed, 58 s
  PASS  placement    3 of 3 items passed, 62 s
  PASS  grid         7 of 7 items passed, 143 s
  PASS  crossings    5 of 5 items passed, 154 s
  PASS  antenna      1 of 1 items passed, 205 s
  PASS  bench        16 of 16 items passed, 209 s
  PASS  parasitics   3 of 3 items passed, 241 s
  PASS  electrical   19 of 19 items passed, 242 s
  PASS  slack        39 of 39 items passed, 250 s
  PASS  corners      12 of 12 items passed, 252 s
  PASS  coverage     3 of 3 items passed, 323 s
  PASS  constrained  19 of 19 items passed, 476 s
  PASS  exceptions   3 of 3 items passed, 477 s
  PASS  clocks       16 of 16 items passed, 480 s
  PASS  sdc          23 of 23 items passed, 486 s
  PASS  equiv        6 of 6 items passed, 835 s
  PASS  lvs          12 of 12 items passed, 982 s
  PASS  routing      6 of 6 items passed, 1018 s
  PASS  power        4 of 4 items passed, 1076 s
  PASS  macros       15 of 15 items passed, 1172 s
  PASS  gatesim      24 of 24 items passed, 1199 s
  PASS  drc          3 of 3 items passed, 1269 s
  PASS  rtl          7 of 7 items passed, 1374 s
  PASS  ir           2 of 2 items passed, 1374 s
  PASS  mutants      2 of 2 items passed, 1378 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        6 of 6 items passed, 0 s
  PASS  faults       3 of 3 items passed, 133 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS vfb_143: 31 passed; not applicable: frozen, rebuilt, levels

125 MHz (signoff/vfb.toml):

::

  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  PASS  lock         3 of 3 items passed, 0 s
  PASS  design       14 of 14 items passed, 1 s
  PASS  size         2 of 2 items passed, 19 s
  PASS  placement    3 of 3 items passed, 53 s
  PASS  structure    7 of 7 items passed, 55 s
  PASS  grid         7 of 7 items passed, 114 s
  PASS  crossings    5 of 5 items passed, 141 s
  PASS  antenna      1 of 1 items passed, 148 s
  PASS  bench        16 of 16 items passed, 169 s
  PASS  parasitics   3 of 3 items passed, 210 s
  PASS  electrical   19 of 19 items passed, 212 s
  PASS  corners      12 of 12 items passed, 215 s
  PASS  slack        39 of 39 items passed, 215 s
  PASS  coverage     3 of 3 items passed, 256 s
  PASS  constrained  19 of 19 items passed, 399 s
  PASS  clocks       16 of 16 items passed, 400 s
  PASS  exceptions   3 of 3 items passed, 400 s
  PASS  sdc          23 of 23 items passed, 403 s
  PASS  power        4 of 4 items passed, 546 s
  PASS  routing      6 of 6 items passed, 622 s
  PASS  equiv        6 of 6 items passed, 622 s
  PASS  lvs          12 of 12 items passed, 887 s
  PASS  macros       15 of 15 items passed, 1042 s
  PASS  gatesim      24 of 24 items passed, 1121 s
  PASS  ir           2 of 2 items passed, 1167 s
  PASS  drc          3 of 3 items passed, 1218 s
  PASS  mutants      2 of 2 items passed, 1315 s
  PASS  rtl          7 of 7 items passed, 1322 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        5 of 5 items passed, 0 s
  PASS  faults       3 of 3 items passed, 116 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS vfb: 31 passed; not applicable: frozen, rebuilt, levels

Own checks::

  check-scan: PASS 13884 of 13884 scan flops on 8 chains, 154 spare flip-flops left out, longest 1968 cycles
  check-xprop: PASS rtl: 16 control outputs known; netlist: 16 control outputs known
  check-bench-four-state: PASS rtl: 12 of 12 runs passed; netlist: 12 of 12 runs passed at 7.0 ns
  check-clock-slew: PASS SRAM clock pins worst 0.122 ns (at most 0.2) at u_recip.u_sram.u_macro/A_CLK
  check-port-clocks: PASS worst clk func slow skew 0.129 ns of 0.500, 199 registers, insertion 2.789 ns
  check-topmetal2: PASS 0 TopMetal2 shapes and 18866 TopMetal1 shapes, 0 TM2.bR violations
  check-latency: PASS latency 14 cycles, constant, at most 16
  check-floorplan-final: PASS 83 passed, 0 failed
  check-sram-offset: PASS 9 macros in 2 modes, offset slow 1.111 to 1.171 ns (0.9 to 1.2);
    fast 0.450 to 0.488 ns (at least 0.42), 94 hold cells at SRAM inputs
  check-side-sign: PASS 8 of 8 banks see c change sign both ways, fewest changes 16
  10 passed, 0 failed

Release 1.4 beside release 1.3
------------------------------

==========================  =================  =================  =================  =================
figure                      1.3 at 7.0 ns      1.3 at 8.0 ns      1.4 at 7.0 ns      1.4 at 8.0 ns
==========================  =================  =================  =================  =================
synthesized cells           98,810             same               77,538             same
synthesized cell area       1,614,527 µm²      same               1,280,073 µm²      same
registers                   17,352             same               13,872             same
die                         4,828,028 µm²      same               4,288,603 µm²      same
core width × height (µm)    2,669.76 ×         same               2,513.28 ×         same
                            1,780.38                              1,678.32
placed cells                118,590            same               94,673             same
setup slack, slow           +0.650 ns          +1.650 ns          +0.464 ns          +1.464 ns
hold slack, fast            +0.082 ns          +0.082 ns          +0.091 ns          +0.091 ns
power at the workload       45.91 mW           41.85 mW           38.86 mW           35.32 mW
IR drop VDD / VSS           0.092 / 0.088%     0.081 / 0.078%     0.061 / 0.055%     0.053 / 0.048%
SRAM offset, slow           1.108 to 1.184 ns  same layout        1.111 to 1.171 ns  same layout
SRAM offset, fast           0.455 to 0.506 ns  same layout        0.450 to 0.488 ns  same layout
latency                     14 cycles          14 cycles          14 cycles          14 cycles
==========================  =================  =================  =================  =================

The area breakdown before the change is in area-1 and after it in area-trial; the die and power
targets of the release are met at both grades. The kit's extra DRC rules and its density deck run
on this GDS in runs of their own (drc-extra-1.4 and density-1.4).
