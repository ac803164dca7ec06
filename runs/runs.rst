Runs
====

One row per run that decided something. Timing is at the slow corner (1.08 V, 125 C) with 5% OCV
and 0.24 ns setup uncertainty; before the clock tree, clocks are ideal.

=============  ========  =============  ===========  =========  ==========  ========  ======  ==========================
run            commit    stage reached  WNS clk ns   TNS ns     hold ns     overflow  DRC     area
=============  ========  =============  ===========  =========  ==========  ========  ======  ==========================
trial-synth    260021f   synthesis      not timed    n/a        n/a         n/a       n/a     1.590 mm² cells, 100,921
place-1        47259e1   placement      −0.148       −0.473     −0.690      n/a       n/a     1.916 mm² placed, 69.0%
=============  ========  =============  ===========  =========  ==========  ========  ======  ==========================

Records: trial synthesis and first placement (place-1).
