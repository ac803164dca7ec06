First full pass: routing and the first whole sign-off
=====================================================

Runs ``route-1`` (flow) and ``vfb-1`` (whole sign-off, ``make signoff`` without the own checks)
on commit 9d24b56, 8 threads.

Routing
-------

The registered prior write of commit 1e42955 added 700 registers next to the banks, and global
routing stopped at the old layer adjustments (0.65 on Metal2, 0.5 on Metal3, 0.15 above)::

  [WARNING GRT-1285] 3441 nets must cross the edge of the area from (0.0, 0.0) to
  (2705.8, 784.8) um, but at these settings the router counts 2452 tracks across it
  [ERROR GRT-0116] Global routing finished with congestion.

The banks block Metal1 to Metal4, so every vertical wire into the bank row runs in the strips,
the back-to-back gaps and the west region, and the adjustment on Metal2 took most of the vertical
tracks there. At 0.35, 0.3 and 0.1 global routing finished and detailed routing ended with no
marker in 138 s. The hot spot of about 150% stays in the channel between the tables and bank 0.

Sign-off
--------

=============  ========================================================================
figure         vfb-1
=============  ========================================================================
verdict        SIGNOFF FAIL, 26 passed; gatesim, clocks, electrical and record failed
setup slack    +0.152 ns (func, slow)
hold slack     +0.053 ns (func and shift, fast)
clock skew     0.294 ns; port skew 0.160 ns
power          66.9 mW at the workload (clock 16.5 mW)
IR drop        0.08%, fed on every TopMetal1 pin
cells          103,054 synthesized, 121,737 placed, 70.2% utilization
=============  ========================================================================

The failing items::

  fail slew/func/slow_1p08V_125C: 5 pins over; worst _169833_/A2 2.82 ns (at most 2.507)
  fail slew/func/typ_1p20V_25C: 197.5 ps (at most 150), u_geometry.east[64]$_DFFE_PP_/CLK
  fail synth/test=framing: ERROR VFRAME and AZIM were not both seen set after the one-beat sweep

The slew misses sit on long nets driven by the smallest buffers, such as a 770 µm scan and data
net from a buf_1. The flow read them at 1.73 ns with its nominal extraction; the sign-off's slow
corner with maximum RC read 2.83 ns. The clock pin sat on a leaf of the geometry unit's gated
clock that spread over 380 µm. The flow now holds slews to 1.4 ns in the routed stages, repairs
with a 20% margin and keeps clock leaves within 60 µm. A partial run on that layout
(``--only electrical,clocks``) passed both checks.

The gate-level failures came from a bench that was being extended while the run read it; the new
one-beat case passes on the final netlist of the next layout in the project's gate-level build.
The IR figure fed the grid at every pin, which shows little; the next run feeds it only where
the chip's assumed TopMetal2 straps cross the block's TopMetal1 straps.
