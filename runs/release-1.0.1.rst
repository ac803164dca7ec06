release-1.0.1: the release run
==============================

From a clean clone of commit 6fd8067 in a folder of its own, with an empty build folder,
``make release`` rebuilt every stage and view from the committed files, ran
``signoff run signoff/vfb.toml --release`` and then the own checks, in 28 minutes on this machine
at 8 threads. The sign-off ended **SIGNOFF PASS** at level vfb under the release bars, and all
eight own checks passed, among them the new four-state runs of the bench. The final DEF is
byte-identical to that of release-1.0 (and of rec1, corr3 and closure-1), so the record check
compared the figures with ``runs/signoff.csv`` as written by rec1 and passed 17 of 17. The lock
check found nothing to compare in the clean clone's folder; in the project's checkout it passed
(``--only lock``, run lock-101).

Verdict block (notes shortened):

::

  N/A   frozen       the configuration freezes nothing
  N/A   lock         (no lock beside the clean clone, so nothing was compared)
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  design       14 of 14 items passed, 1 s
  PASS  size         2 of 2 items passed, 22 s
  PASS  structure    7 of 7 items passed, 53 s
  PASS  bench        16 of 16 items passed, 94 s
  PASS  crossings    5 of 5 items passed, 167 s
  PASS  coverage     3 of 3 items passed, 174 s
  PASS  placement    3 of 3 items passed, 215 s
  PASS  parasitics   3 of 3 items passed, 226 s
  PASS  electrical   19 of 19 items passed, 228 s
  PASS  slack        39 of 39 items passed, 248 s
  PASS  corners      12 of 12 items passed, 251 s
  PASS  grid         7 of 7 items passed, 257 s
  PASS  antenna      1 of 1 items passed, 271 s
  PASS  constrained  19 of 19 items passed, 402 s
  PASS  clocks       16 of 16 items passed, 402 s
  PASS  exceptions   3 of 3 items passed, 402 s
  PASS  sdc          23 of 23 items passed, 403 s
  PASS  routing      6 of 6 items passed, 654 s
  PASS  power        4 of 4 items passed, 860 s
  PASS  drc          3 of 3 items passed, 1014 s
          note: the kit's extra rules were not run: this is a release of over 10,000 cells
          note: density was not checked
  PASS  equiv        6 of 6 items passed, 1059 s
  PASS  macros       15 of 15 items passed, 1082 s
  PASS  lvs          12 of 12 items passed, 1100 s
  PASS  gatesim      24 of 24 items passed, 1139 s
  PASS  mutants      2 of 2 items passed, 1253 s
  PASS  ir           2 of 2 items passed, 1255 s
  PASS  rtl          7 of 7 items passed, 1367 s
          note: not a full proof: 568 of 54845 compare points rest on 20000 random cycles
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        3 of 3 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS vfb: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

  check-scan: PASS 17359 of 17359 scan flops on 8 chains, longest 2461 cycles; SCAN PASS
  check-xprop: PASS rtl: XPROP PASS: 16 control outputs known; netlist: XPROP PASS: ...
  check-bench-four-state: PASS rtl: 12 of 12 runs passed; netlist: 12 of 12 runs passed (16 s)
  check-clock-slew: PASS SRAM clock pins worst 0.066 ns (at most 0.2) ..., clock tree worst 0.222 ns
  check-port-clocks: PASS worst clk func slow skew 0.076 ns of 0.500 ..., insertion 2.046 ns
  check-topmetal2: PASS 0 TopMetal2 shapes and 21572 TopMetal1 shapes, 0 TM2.bR violations
  check-latency: PASS latency 14 cycles, constant, at most 16
  check-floorplan-final: PASS 83 passed, 0 failed
  8 passed, 0 failed

Figures beside release 1.0's:

==============================  ===============  ===============
figure                          release-1.0      release-1.0.1
==============================  ===============  ===============
setup slack, func slow          +0.575 ns        +0.575 ns
setup slack, shift slow         +2.425 ns        +2.425 ns
hold slack, fast                +0.091 ns        +0.091 ns
port skew                       0.078 ns         0.078 ns
clock slew                      76.7 ps          76.7 ps
IR drop VDD, VSS                0.090%, 0.080%   0.090%, 0.080%
power at the workload           63.47 mW         63.47 mW
placed cells                    119,708          119,708
die                             4,888,875 µm²    4,888,875 µm²
coverage lines, branches        99.1%, 98.8%     99.1%, 98.8%
mutants all, control            27/30, 18/20     27/30, 18/20
rtl: register next states       16,845/17,413    16,845/17,413
sign-off checks passed          29               29
own checks passed               7 of 7           8 of 8
==============================  ===============  ===============

What changed since release 1.0: the bench (the ring run's table load, exact outcomes of writes at
a core reset, unknown outputs seen in four-state runs), the interface specification (core reset
and register writes, the outcome table, tables written in full), the integration notes (density
table, reload after a core reset), the equivalence statements, the own check
check-bench-four-state in the own checks and in CI, and the DRC runs drc-extra-2 and density-1 on
the released layout. The RTL, the constraints and the flow did not change, and neither did the
layout.

Not run in this release: the kit's extra DRC rules and density rules (run separately on the same
layout, drc-extra-2 clean and density-1 failing its minimums without fill), and IR drop at feed
pitches wider than 400 µm.
