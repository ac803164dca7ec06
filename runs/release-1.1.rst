release-1.1: the release run
============================

From a clean clone of commit bd7a071 in a folder of its own, with an empty build folder and the
locked files beside the clone, ``make release`` rebuilt every stage and view from the committed
files, ran ``signoff run signoff/vfb.toml --release`` and then the own checks, in 30 minutes on
this machine at 8 threads. The sign-off ended **SIGNOFF PASS** at level vfb under the release bars,
with the lock check compared this time (3 of 3), the power goal of 52 mW met at 42.09 mW, and the
record check passing 17 of 17 against ``runs/signoff.csv`` as written by rec2. All eight own checks
passed. The final DEF is byte-identical to that of rec2.

Verdict block:

::

  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  PASS  lock         3 of 3 items passed, 0 s
  PASS  design       14 of 14 items passed, 1 s
  PASS  size         2 of 2 items passed, 18 s
  PASS  structure    7 of 7 items passed, 48 s
  PASS  bench        16 of 16 items passed, 87 s
  PASS  crossings    5 of 5 items passed, 150 s
  PASS  antenna      1 of 1 items passed, 182 s
  PASS  placement    3 of 3 items passed, 201 s
  PASS  parasitics   3 of 3 items passed, 229 s
  PASS  electrical   19 of 19 items passed, 230 s
  PASS  grid         7 of 7 items passed, 231 s
  PASS  slack        39 of 39 items passed, 236 s
  PASS  corners      12 of 12 items passed, 236 s
  PASS  coverage     3 of 3 items passed, 242 s
  PASS  constrained  19 of 19 items passed, 463 s
  PASS  exceptions   3 of 3 items passed, 464 s
  PASS  clocks       16 of 16 items passed, 465 s
  PASS  sdc          23 of 23 items passed, 468 s
  PASS  macros       15 of 15 items passed, 622 s
  PASS  routing      6 of 6 items passed, 939 s
  PASS  power        4 of 4 items passed, 1010 s
  PASS  lvs          12 of 12 items passed, 1088 s
  PASS  rtl          7 of 7 items passed, 1136 s
  PASS  equiv        6 of 6 items passed, 1148 s
  PASS  drc          3 of 3 items passed, 1279 s
  PASS  gatesim      24 of 24 items passed, 1318 s
  PASS  mutants      2 of 2 items passed, 1455 s
  PASS  ir           2 of 2 items passed, 1529 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        4 of 4 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS vfb: 30 passed; not applicable: frozen, rebuilt, levels, faults

  check-scan: PASS 17360 of 17360 scan flops on 8 chains, longest 2465 cycles; SCAN PASS (7 s)
  check-xprop: PASS rtl: XPROP PASS: 16 control outputs known; netlist: XPROP PASS: 16 control outputs known (5 s)
  check-bench-four-state: PASS rtl: 12 of 12 runs passed; netlist: 12 of 12 runs passed (18 s)
  check-clock-slew: PASS SRAM clock pins worst 0.063 ns (at most 0.2) at g_hyp[3].u_bank.u_sram.u_macro/A_CLK func slow, clock tree worst 0.204 ns (func slow), no -clock_path limit in the SDC (13 s)
  check-port-clocks: PASS worst clk func slow skew 0.068 ns of 0.500 at g_hyp[1].u_bank.param_offset[23]$_DFFE_PP1P_/CLK, 197 registers, insertion 2.229 ns (12 s)
  check-topmetal2: PASS 0 TopMetal2 shapes and 21396 TopMetal1 shapes, 0 TM2.bR violations (4 s)
  check-latency: PASS latency 14 cycles, constant, at most 16 (37 s)
  check-floorplan-final: PASS 83 passed, 0 failed (2 s)
  8 passed, 0 failed

Figures beside release 1.0.1's:

==============================  ===============  ===============
figure                          release-1.0.1    release-1.1
==============================  ===============  ===============
power at the workload           63.47 mW         42.09 mW
setup slack, func slow          +0.575 ns        +0.563 ns
setup slack, shift slow         +2.425 ns        +4.000 ns
hold slack, fast                +0.091 ns        +0.096 ns
port skew, clk slow             0.078 ns         0.075 ns
clock slew, typical             76.7 ps          76.8 ps
IR drop VDD, VSS                0.090%, 0.080%   0.070%, 0.075%
synthesized cells               103,054          98,586
clock gates                     18               109
scan flops                      17,359           17,360
die                             4,888,875 µm²    4,827,164 µm²
coverage, lines and branches    99.1%, 98.8%     99.1%, 98.4%
mutants, drawn and control      27/30, 18/20     27/30, 18/20
==============================  ===============  ===============

What changed: the RTL gates the register groups that the power breakdown of run power-1 showed
idle most of the time (109 gates, each with every term of its enable in the specification, Clock
gating); the flow places each gate at its registers and puts a diode beside every logic-driven
SRAM input; the RTL four-state runs fail on an unknown gate enable; the sign-off configuration has
the power goal. The bench is unchanged. The power by cell class, unit and register group before
and after is in ``runs/rec2.rst``.

Not run in the release run: the kit's extra DRC rules and its density deck, which ran on the same
layout afterwards (runs drc-extra-3, clean, and density-2, record ``runs/decks-1.1.rst``), and the
drop at feed pitches of 200 and 400 µm, also run afterwards (ir200-rec2 and ir400-rec2, 0.081% at
most).
