release-1.3: one layout released at 7.0 ns and at 8.0 ns
========================================================

From a clean clone of commit 0d18870 in a folder of its own, with an empty build folder and the
locked files beside the clone, ``make release`` rebuilt every stage and view from the committed
files at 7.0 ns, ran the whole sign-off of the 143 MHz grade (``signoff/vfb_143.toml``) and of the
specification's 125 MHz (``signoff/vfb.toml``) under the release bars, and the own checks, in 61
minutes on this machine at 8 threads. Both sign-offs ended **SIGNOFF PASS** with 31 checks
passed: the lock, the three planted faults of the saturation flag and the record (17 of 17 against
rec4) among them. All nine own checks passed and the views' check found 0 failures. The final DEF
and GDS are byte-identical to those of rec4 (SHA-256 8697...92c1 and ea61...749f), and
``make base-digest-check`` in the clone found 13 of 13 entries equal to ``runs/base-1.3.digest``.

143 MHz grade (signoff/vfb_143.toml):

::

  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         3 of 3 items passed, 0 s
  PASS  design       14 of 14 items passed, 1 s
  PASS  size         2 of 2 items passed, 19 s
  PASS  structure    7 of 7 items passed, 47 s
  PASS  placement    3 of 3 items passed, 104 s
  PASS  bench        16 of 16 items passed, 105 s
  PASS  grid         7 of 7 items passed, 147 s
  PASS  antenna      1 of 1 items passed, 162 s
  PASS  crossings    5 of 5 items passed, 163 s
  PASS  coverage     3 of 3 items passed, 177 s
  PASS  parasitics   3 of 3 items passed, 270 s
  PASS  electrical   19 of 19 items passed, 271 s
  PASS  corners      12 of 12 items passed, 274 s
  PASS  slack        39 of 39 items passed, 275 s
  PASS  equiv        6 of 6 items passed, 358 s
  PASS  exceptions   3 of 3 items passed, 499 s
  PASS  constrained  19 of 19 items passed, 502 s
  PASS  clocks       16 of 16 items passed, 502 s
  PASS  sdc          23 of 23 items passed, 506 s
  PASS  macros       15 of 15 items passed, 535 s
  PASS  power        4 of 4 items passed, 776 s
  PASS  routing      6 of 6 items passed, 824 s
  PASS  rtl          7 of 7 items passed, 973 s
  PASS  lvs          12 of 12 items passed, 1159 s
  PASS  gatesim      24 of 24 items passed, 1325 s
  PASS  ir           2 of 2 items passed, 1448 s
  PASS  mutants      2 of 2 items passed, 1488 s
  PASS  drc          3 of 3 items passed, 1553 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        4 of 4 items passed, 0 s
  PASS  faults       3 of 3 items passed, 121 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS vfb_143: 31 passed; not applicable: frozen, rebuilt, levels

125 MHz (signoff/vfb.toml):

::

  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  PASS  lock         3 of 3 items passed, 0 s
  PASS  design       14 of 14 items passed, 1 s
  PASS  size         2 of 2 items passed, 20 s
  PASS  structure    7 of 7 items passed, 52 s
  PASS  placement    3 of 3 items passed, 119 s
  PASS  bench        16 of 16 items passed, 119 s
  PASS  grid         7 of 7 items passed, 158 s
  PASS  antenna      1 of 1 items passed, 170 s
  PASS  crossings    5 of 5 items passed, 176 s
  PASS  equiv        6 of 6 items passed, 273 s
  PASS  parasitics   3 of 3 items passed, 279 s
  PASS  electrical   19 of 19 items passed, 280 s
  PASS  slack        39 of 39 items passed, 283 s
  PASS  corners      12 of 12 items passed, 284 s
  PASS  coverage     3 of 3 items passed, 304 s
  PASS  macros       15 of 15 items passed, 408 s
  PASS  exceptions   3 of 3 items passed, 502 s
  PASS  constrained  19 of 19 items passed, 502 s
  PASS  clocks       16 of 16 items passed, 504 s
  PASS  sdc          23 of 23 items passed, 507 s
  PASS  rtl          7 of 7 items passed, 721 s
  PASS  lvs          12 of 12 items passed, 989 s
  PASS  routing      6 of 6 items passed, 1080 s
  PASS  drc          3 of 3 items passed, 1117 s
  PASS  power        4 of 4 items passed, 1153 s
  PASS  gatesim      24 of 24 items passed, 1371 s
  PASS  mutants      2 of 2 items passed, 1511 s
  PASS  ir           2 of 2 items passed, 1519 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        4 of 4 items passed, 0 s
  PASS  faults       3 of 3 items passed, 115 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS vfb: 31 passed; not applicable: frozen, rebuilt, levels

Own checks, on the same layout::

  check-scan: PASS 17352 of 17352 scan flops on 8 chains, 166 spare flip-flops left out, longest 2459 cycles
  check-xprop: PASS rtl: 16 control outputs known; netlist: 16 control outputs known
  check-bench-four-state: PASS rtl: 12 of 12 runs passed; netlist: 12 of 12 runs passed at 7.0 ns
  check-clock-slew: PASS SRAM clock pins worst 0.106 ns (at most 0.2) at g_hyp[5].u_bank.u_sram.u_macro/A_CLK func slow
  check-port-clocks: PASS worst clk func slow skew 0.086 ns of 0.500, 198 registers, insertion 2.570 ns
  check-topmetal2: PASS 0 TopMetal2 shapes and 21396 TopMetal1 shapes, 0 TM2.bR violations
  check-latency: PASS latency 14 cycles, constant, at most 16
  check-floorplan-final: PASS 83 passed, 0 failed
  check-sram-offset: PASS 9 macros in 2 modes, offset slow 1.108 to 1.184 ns (0.9 to 1.2); fast 0.455 to
                     0.506 ns (at least 0.42), 65 hold cells at SRAM inputs
  9 passed, 0 failed

Figures beside release 1.2.1
----------------------------

==========================  =================  =================  =================
figure                      release 1.2.1      1.3, 143 MHz       1.3, 125 MHz
                            (125 MHz)          (vfb_143)          (vfb)
==========================  =================  =================  =================
clk period                  8.0 ns             7.0 ns             8.0 ns
setup slack, slow           +0.624 ns          +0.650 ns          +1.650 ns
hold slack, fast            +0.099 ns          +0.082 ns          +0.082 ns
shift setup slack, slow     +4.615 ns          +1.922 ns          +2.922 ns
power at the workload       41.95 mW           45.91 mW           41.85 mW
clock power                 9.86 mW            11.29 mW           10.13 mW
IR drop VDD / VSS           0.056 / 0.069%     0.092 / 0.088%     0.081 / 0.078%
clock slew, typical         83.7 ps            75.7 ps            75.7 ps
port register skew, slow    0.082 ns           0.115 ns           0.115 ns
SRAM clock offset, slow     0.016 to 0.131 ns  1.108 to 1.184 ns  same layout
SRAM clock offset, fast     0.008 to 0.078 ns  0.455 to 0.506 ns  same layout
hold cells at SRAM inputs   1,647              65                 same layout
synthesized cells           98,823             98,810             same
placed cells                about 120,000      118,590            same
die                         4,827,166 µm²      4,828,028 µm²      same
latency                     14 cycles          14 cycles          14 cycles
==========================  =================  =================  =================

Release 1.2.1's offsets and hold cells are those of release 1.2's base, which the change in metal
kept (run offset-probe).

Offset per macro
----------------

From the release's own check (func; shift gives the same figures), in ns:

==========  ======  =======  ======
macro       slow    typical  fast
==========  ======  =======  ======
bank 0      1.125   0.702    0.460
bank 1      1.108   0.693    0.456
bank 2      1.158   0.737    0.497
bank 3      1.116   0.710    0.477
bank 4      1.184   0.752    0.506
bank 5      1.163   0.736    0.491
bank 6      1.128   0.701    0.455
bank 7      1.133   0.705    0.460
reciprocal  1.131   0.715    0.486
==========  ======  =======  ======

The 65 hold cells at SRAM inputs all stand at the sine/cosine table, which is not offset; the nine
offset macros have none. After the tree, on the placement estimate, four of the offsets read above
1.2 ns (runs rec4), which stays listed as open.

Not run in the release
----------------------

The kit's extra DRC rules and its density deck leave the whole runs above 10,000 cells; they ran on
the same GDS in runs of their own (runs drc-extra-1.3 and density-1.3).
