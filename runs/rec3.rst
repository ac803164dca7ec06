rec3: the whole sign-off on the base with spare cells, recorded
===============================================================

The base layout of release 1.2 carries 166 groups of 18 spare cells (specification, Spare cells)
and a buffer with a tie of its own behind every constant output. The RTL and the testbench are
those of release 1.1. ``signoff run signoff/vfb.toml --record`` on that layout (flow of commit
1b18272, configuration of commit c38f601, 25 minutes at 8 threads) ended **SIGNOFF PASS** and
wrote ``runs/signoff.csv`` again. The own checks passed on the same layout (8 of 8).

::

  PASS  structure    7 of 7 items passed, 54 s
          note: constant outputs that are listed: 5
  PASS  slack        39 of 39 items passed, 303 s
  PASS  clocks       16 of 16 items passed, 683 s
  PASS  power        4 of 4 items passed
          total 41.94 mW on the run test=workload, mode func, corner typ_1p20V_25C
  PASS  ir           2 of 2 items passed, 1486 s
          drop/VDD 0.056167 % (at most 3); drop/VSS 0.069333 % (at most 3)
  PASS  rtl          7 of 7 items passed, 1496 s
          note: not a full proof: 563 of 54809 compare points rest on 20000 random cycles
  PASS  goals        4 of 4 items passed, 0 s
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS vfb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

A first pass of the structure check on this layout (base-q1) stopped at reading the netlist:
each new tie cell and its net had the same name, which a Verilog netlist cannot hold. The nets
are now named ``spare_gNNN_low_K``, ``spare_gNNN_high`` and ``port_constant_PORT``. The same run
showed that the placement's electrical repair had merged the five new port ties back into one,
so the port ties and their nets are dont_touch as the spares are. The next pass (base-q2,
structure, electrical, slack, constrained and clocks) passed, and so did rec3.

Figures
-------

==============================  ===============  ===============
figure                          rec2             rec3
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
placed utilization              70.3%            70.9%, 70.1% without spares
die                             4,827,164 µm²    4,827,166 µm²
utilization at the floorplan    62.0%            62.0%
==============================  ===============  ===============

The spares draw 0.47 µW, all leakage at the typical corner (``make power-breakdown`` on rec3's
power check). The rest of the difference in power comes from a different placement and tree:
the spare sites were kept free during global placement, so the logic took other places, and the
clock-tree buffers drew 9.86 mW against 9.76. The placed utilization was read by the floorplan
check on the final database (fill excluded), and rec2's from its recorded cell area.

The spare groups stand 126 in the north band, 30 in the strips between the banks, 5 in the west
region above the tables and 5 in the east margin. The grid has 18 by 12 points, and 50 points
fell on a macro or its halo further than 50 µm from a free place.

What was not run here: the kit's extra DRC rules and its density rules (as for rec2), and the
drop at wider feed pitches.
