release-1.2: the release run of the base with spare cells
=========================================================

From a clean clone of commit 0d8f47e in a folder of its own, with an empty build folder and the
locked files beside the clone, ``make release`` rebuilt every stage and view from the committed
files, ran ``signoff run signoff/vfb.toml --release`` and then the own checks, in 27 minutes on
this machine at 8 threads. The sign-off ended **SIGNOFF PASS** at level vfb under the release bars,
with the lock compared (3 of 3), the power goal of 52 mW met at 41.94 mW, and the record check
passing 17 of 17 against ``runs/signoff.csv`` as written by rec3. All eight own checks passed. The
final DEF and GDS are byte-identical to those of rec3, and ``make base-digest-check`` in the clone
matched ``runs/base-1.2.digest`` in all 13 entries.

Verdict block:

::

  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         3 of 3 items passed, 0 s
  PASS  design       14 of 14 items passed, 1 s
  PASS  size         2 of 2 items passed, 19 s
  PASS  structure    7 of 7 items passed, 45 s
  PASS  bench        16 of 16 items passed, 92 s
  PASS  antenna      1 of 1 items passed, 152 s
  PASS  crossings    5 of 5 items passed, 154 s
  PASS  placement    3 of 3 items passed, 159 s
  PASS  coverage     3 of 3 items passed, 187 s
  PASS  grid         7 of 7 items passed, 216 s
  PASS  parasitics   3 of 3 items passed, 245 s
  PASS  electrical   19 of 19 items passed, 246 s
  PASS  corners      12 of 12 items passed, 256 s
  PASS  slack        39 of 39 items passed, 257 s
  PASS  macros       15 of 15 items passed, 316 s
  PASS  constrained  19 of 19 items passed, 468 s
  PASS  exceptions   3 of 3 items passed, 469 s
  PASS  clocks       16 of 16 items passed, 470 s
  PASS  sdc          23 of 23 items passed, 474 s
  PASS  power        4 of 4 items passed, 587 s
  PASS  equiv        6 of 6 items passed, 821 s
  PASS  lvs          12 of 12 items passed, 966 s
  PASS  drc          3 of 3 items passed, 984 s
  PASS  routing      6 of 6 items passed, 1000 s
  PASS  ir           2 of 2 items passed, 1184 s
  PASS  gatesim      24 of 24 items passed, 1257 s
  PASS  rtl          7 of 7 items passed, 1283 s
  PASS  mutants      2 of 2 items passed, 1369 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        4 of 4 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS vfb: 30 passed; not applicable: frozen, rebuilt, levels, faults
  check-scan: PASS 17360 of 17360 scan flops on 8 chains, 166 spare flip-flops left out, longest 2468 cycles; SCAN PASS (5 s)
  check-xprop: PASS rtl: XPROP PASS: 16 control outputs known; netlist: XPROP PASS: 16 control outputs known (4 s)
  check-bench-four-state: PASS rtl: 12 of 12 runs passed; netlist: 12 of 12 runs passed (15 s)
  check-clock-slew: PASS SRAM clock pins worst 0.062 ns (at most 0.2) at g_hyp[2].u_bank.u_sram.u_macro/A_CLK func slow, clock tree worst 0.205 ns (func slow), no -clock_path limit in the SDC (10 s)
  check-port-clocks: PASS worst clk func slow skew 0.062 ns of 0.500 at u_reducer.rec_tdata[46]$_DFF_P_/CLK, 197 registers, insertion 2.398 ns (10 s)
  check-topmetal2: PASS 0 TopMetal2 shapes and 21396 TopMetal1 shapes, 0 TM2.bR violations (3 s)
  check-latency: PASS latency 14 cycles, constant, at most 16 (34 s)
  check-floorplan-final: PASS 83 passed, 0 failed (1 s)
  8 passed, 0 failed

Figures beside release 1.1's:

==============================  ===============  ===============
figure                          release-1.1      release-1.2
==============================  ===============  ===============
power at the workload           42.09 mW         41.94 mW
setup slack, func slow          +0.563 ns        +0.624 ns
setup slack, shift slow         +4.000 ns        +4.615 ns
hold slack, fast                +0.096 ns        +0.099 ns
port skew, clk slow             0.075 ns         0.082 ns
clock slew, typical             76.8 ps          78.3 ps
IR drop VDD, VSS                0.070%, 0.075%   0.056%, 0.069%
synthesized cells               98,586           98,586
spare cells                     none             2,988 in 166 groups
scan flops                      17,360           17,360, spares on no chain
placed utilization              70.3%            70.9%, 70.1% without spares
die                             4,827,164 µm²    4,827,166 µm²
coverage, lines and branches    99.1%, 98.4%     99.1%, 98.4%
mutants, drawn and control      27/30, 18/20     27/30, 18/20
==============================  ===============  ===============

What changed: spare groups on a 150 µm grid over the free rows (specification, Spare cells), a
buffer and a tie of its own behind every constant output, the chain checks' handling of spares,
the GDS without timestamps and the base-layer digest, and the sign-off settings of the design
moved into ``signoff/vfb.base.toml``. The RTL and the bench are release 1.1's (locked).

Not run in the release run: the kit's extra DRC rules and its density deck, and the drop at wider
feed pitches (run on release 1.1's layout, runs drc-extra-3, density-2, ir200-rec2 and
ir400-rec2). From this commit on, the base's RTL, constraints and flow scripts stay as they are.
