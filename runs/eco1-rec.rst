eco1-rec: the change in metal and its whole sign-off, recorded
==============================================================

The first change on release 1.2's base adds the saturation flag det_tdata[11] (interface
specification, Records and detections; design specification, Changes in metal). ``make
eco-layout`` checked the rebuilt base against ``runs/base-1.2.digest``, copied its final DEF to
``build/eco1/start`` and ran ``eco/flag.tcl`` on its final database and the flow's own final
parasitics (12 s), then the base's extraction and final timing on the result (50 s):

::

  [INFO ECO-0001] spare groups spare_g127 and spare_g109, 64.8 and 111.8 um from the centroid of
                  the registers and the pin
  [INFO ECO-0002] flag register u_reducer.det_saturated$_DFF_P_ (was spare_g127_dff), clock
                  clknet_leaf_538_clk, scan enable net6163, chain after net107 before
                  u_reducer.max_s12\[3\]$_DFF_P_
  [INFO ECO-0003] 26 nets routed again: ...
  [INFO ECO-0004] antenna rounds with spare diodes: 0
  [INFO ECO-0005] router markers after the change: 0

The flag register took the leaf that clocks det_max[0] itself (6 sinks now), a scan_en net with
7 loads, and the place in chain 7 behind det_max[0], which made that chain 2,469 flip-flops long.
Nine spare cells of the two groups form the AND. The picture ``runs/eco1-region.png`` (``make
eco-picture``) shows the change's cells filled and the wires of the 25 routed nets that have wires,
over the cells around them; the long Metal4 and Metal5 run goes to the det_tdata[11] buffer at the
north edge.

The flag's own paths, from ``eco/paths.tcl`` on the flow's final parasitics:

::

  to    max  slow     5.575  u_reducer.max_s12[4]$_DFF_P_/Q -> u_reducer.det_saturated$_DFF_P_/D
  from  max  slow     2.401  u_reducer.det_saturated$_DFF_P_/Q -> det_tdata[11]
  to    min  fast     0.289  u_reducer.max_s12[5]$_DFF_P_/Q -> u_reducer.det_saturated$_DFF_P_/D
  from  min  fast     0.269  u_reducer.det_saturated$_DFF_P_/Q -> det_tdata[11]
  clock arrival 2.452 ns at the flag, 2.450 ns at det_max[0] (slow)

No timing fix was needed, so no spare buffer or delay cell was used.

Sign-off
--------

``signoff run signoff/vfb_eco1.toml --record`` (the tree of commit cd6a5e2, 28 minutes at 8 threads) ended **SIGNOFF PASS** and added the change's rows to
``runs/signoff.csv``. A first start of the same run took the kit's extra DRC rules, which the
change's configuration had not turned off as the base's does; it was stopped after 32 minutes
with every other check but faults passed, and the configuration now leaves them out as well.

::

  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 1 s
  PASS  size         2 of 2 items passed, 25 s
  PASS  structure    7 of 7 items passed, 60 s
  PASS  bench        16 of 16 items passed, 106 s
  PASS  crossings    5 of 5 items passed, 187 s
  PASS  antenna      1 of 1 items passed, 187 s
  PASS  grid         7 of 7 items passed, 223 s
  PASS  placement    3 of 3 items passed, 226 s
  PASS  parasitics   3 of 3 items passed, 332 s
  PASS  electrical   19 of 19 items passed, 334 s
  PASS  corners      12 of 12 items passed, 338 s
  PASS  slack        39 of 39 items passed, 339 s
  PASS  coverage     3 of 3 items passed, 425 s
  PASS  frozen       8 of 8 items passed, 435 s
  PASS  macros       15 of 15 items passed, 510 s
  PASS  exceptions   3 of 3 items passed, 544 s
  PASS  constrained  19 of 19 items passed, 545 s
  PASS  clocks       16 of 16 items passed, 545 s
  PASS  sdc          23 of 23 items passed, 548 s
  PASS  power        4 of 4 items passed, 783 s
  PASS  routing      6 of 6 items passed, 921 s
  PASS  drc          3 of 3 items passed, 1116 s
  PASS  lvs          12 of 12 items passed, 1215 s
  PASS  equiv        6 of 6 items passed, 1216 s
  PASS  gatesim      24 of 24 items passed, 1351 s
  PASS  mutants      2 of 2 items passed, 1455 s
  PASS  ir           2 of 2 items passed, 1468 s
  PASS  rtl          7 of 7 items passed, 1481 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        8 of 8 items passed, 0 s
  PASS  faults       3 of 3 items passed, 140 s
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS vfb_eco1: 31 passed; not applicable: rebuilt, levels, record

The frozen check read 0 changes in ports, pins, pin order, outline, base layers, placement and
clock tree (the flag register under except), with the figures cells_added 1, cells_removed 1,
cells_moved 0, cells_resized 0 and nets_rerouted 26. The check pairs cells by name, so the rename
of spare_g127_dff reads as one cell added and one removed. The goals hold the moved and resized
cells at 0 and the added and removed ones equal.

==============================  ===============  ===============
figure                          base (rec3)      change
==============================  ===============  ===============
power at the workload           41.94 mW         41.95 mW
setup slack, func slow          +0.624 ns        +0.624 ns
setup slack, shift slow         +4.615 ns        +4.615 ns
hold slack, fast                +0.099 ns        +0.099 ns
port skew, clk slow             0.082 ns         0.082 ns (195 port registers)
clock slew, typical             78.3 ps          83.7 ps, at the flag's clock pin
IR drop VDD, VSS                0.056%, 0.069%   0.056%, 0.069%
synthesized cells               98,586           98,823 (patched RTL)
registers                       17,351           17,352
coverage, lines and branches    99.1%, 98.4%     99.1%, 98.4%
mutants, drawn and control      27/30, 18/20     27/30, 18/20
equivalence, rtl                563 of 54,809    563 of 54,812 compare points on
                                                 simulation
==============================  ===============  ===============

The planted faults were each caught by the golden run: the flag at 254 and over, the flag taken
from det_max and the flag stuck at zero. The own checks passed on the change's layout (``make
eco-checks``, 8 of 8): 17,361 flops shift through the chains, the longest 2,469, with 165 spares
left out and one stitched; the bench passes in four states on the patched RTL and the final
netlist; the latency on the final netlist is 14. ``make eco-equiv`` proved the final netlist
equal to the patched RTL (38 s), ``make eco-views-check`` found the LEF's 226 pins and
obstructions equal to the base's and a clock-to-output arc on det_tdata[11] in each timing model.

Not run: the kit's extra DRC rules and density rules on the change's GDS.
