rec2: the whole sign-off on the gated layout, recorded
======================================================

The RTL of release 1.1 gates the register groups that run power-1 showed idle most of the time
(specification, Clock gating: 109 gates). The flow places each gate at the centroid of its
registers after global placement and puts a diode beside every logic-driven SRAM input before
routing. ``signoff run signoff/vfb.toml --record`` on that layout (commit 069b063, 24 minutes at
8 threads) ended **SIGNOFF PASS** and wrote ``runs/signoff.csv`` again. The own checks passed on
the same layout (8 of 8).

::

  PASS  antenna      1 of 1 items passed, 148 s
  PASS  slack        39 of 39 items passed, 225 s
  PASS  clocks       16 of 16 items passed, 381 s
  PASS  power        4 of 4 items passed, 720 s
  PASS  drc          3 of 3 items passed, 999 s
  PASS  lvs          12 of 12 items passed, 1105 s
  PASS  mutants      2 of 2 items passed, 1421 s
  PASS  goals        4 of 4 items passed, 0 s
          pass power_mw: 42.09 (at most 52)
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS vfb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The first whole run on the gated layout, g4, failed one check: the antenna check read a ratio
of 220.15 against 200 on a 218 µm Metal2 wire that ends on A_ADDR[2] of bank 3's SRAM. The
layout tool's own antenna check, run on the same database, reports that net from Metal3 upwards
and leaves the Metal2 wire out, so the flow's repair never saw it. The route stage now puts an
sg13g2_antennanp beside each of the 695 SRAM inputs that logic drives, before global routing
(ties are beside their pins already). The antenna check then passed alone (ant-g5, 76 s) and in
rec2. The diodes load the SRAM inputs a little more, and the hold buffers at those pins went from
1,105 to 1,385. Setup moved from +0.549 to +0.563 ns.

Figures
-------

==============================  ===============  ===============
figure                          release-1.0.1    rec2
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
die                             4,888,875 µm²    4,827,164 µm²
utilization at the floorplan    62.0%            62.0%
==============================  ===============  ===============

The gated registers lost their hold multiplexers, so synthesis gave 4,468 fewer cells, and the
floorplan derived a smaller outline from the cell area (1.615 mm² against 1.652 mm²) at 62% and
3:2, with the pins in their order: core 2,669.28 x 1,780.38 µm, die 2,688.48 x 1,795.50 µm. The shift mode's worst setup path moved from a gated flop's branch to a path on the free
clock.

Every clock gate's enable is timed in both modes at every corner, with the gate's own setup and
hold against its clock pin: 109 gates, worst enable setup +1.631 ns (func slow, the geometry
gate) and worst hold +0.328 ns (fast, a bank's sample gate).

Power before and after
----------------------

``make power-breakdown`` on the power checks of power-1 and rec2.

===========================  =============  =============
class                        release-1.0.1  rec2
===========================  =============  =============
flip-flops                   41.636 mW      25.417 mW
clock gates                  0.056          0.270
clock-tree buffers           14.981         9.764
other buffers and inverters  2.827          2.681
logic                        2.258          2.245
SRAMs                        1.709          1.713
total                        63.467         42.090
===========================  =============  =============

==========  =============  =============
unit        release-1.0.1  rec2
==========  =============  =============
banks (8)   36.433 mW      19.913 mW
top level   15.380         13.226
lanes (8)   4.486          3.843
regs        2.129          0.072
reducer     2.036          2.043
recip       1.265          1.267
others      1.748          1.725
==========  =============  =============

======================  ======  ====================  ====================
group                   flops   release-1.0.1         rec2
======================  ======  ====================  ====================
bank queue entries      9,216   12.337 mW, 25.1%      4.172 mW, 6.3%
bank gather             448     2.931 mW, 100%        1.701 mW, 34.5%
bank SRAM write data    512     2.454 mW, 100%        0.658 mW, 4.3%
bank capture            512     1.024 mW, 25.1%       0.705 mW, 9.4%
bank parameter sets     432     2.143 mW, 100%        0.002 mW, 0%
configuration sets      400     1.901 mW, 100%        0.004 mW, 0%
lane parameter sets     464     0.582 mW, 25.0%       0.003 mW, 0%
bank samples            384     0.880 mW, 25.1%       0.915 mW, 25.0%
======================  ======  ====================  ====================

The percentage is the share of clk edges that reach the group. The free clk tree fell from
8.82 mW (1,020 buffers) to 6.83 mW (796 buffers), since 1,832 flip-flops left it for gated
branches.

Clock branches
--------------

``make branches-final`` on the same layout reads each gate's branch against the free clk sinks:
the gated branches' mean latency lies from 0.027 ns before to 0.077 ns after the free sinks at
the slow corner (mean +0.024 ns), and from 0.004 ns before to 0.053 ns after at the fast corner.
The worst is a role gate of bank 4 (384 flip-flops, +0.077 ns slow). Of 1,398 hold buffers, 1,311
feed SRAM inputs on the free clock and 74 the geometry SRAM behind its gate; no other gated branch
has one. After the tree (``make branches-cts``, placement estimate) the gated branches lie within -0.023 to
+0.049 ns of the free sinks at the slow corner and -0.013 to +0.052 ns at the fast corner; of the
tree stage's 1,097 hold buffers, 1,028 feed SRAM inputs on the free clock and 66 the geometry SRAM. The scan chains are stitched
one gate branch at a time (109 branches of clk), 2,458 or 2,459 flip-flops on chains 1 to 7.

Correlation
-----------

The flow's final timing against rec2 on the same layout (``flow/correlate.tcl`` with the final
stage's parasitics, ``flow/correlation.py``):

=====  ======================  =========  =========  ===============
mode   figure                  flow       sign-off   difference (ps)
=====  ======================  =========  =========  ===============
func   setup slow              0.558      0.563      -5
shift  setup slow              3.999      4.000      -0
func   hold fast               0.096      0.096      -0
shift  hold fast               0.096      0.096      -0
func   hold slow               0.220      0.220      +0
shift  hold slow               0.220      0.220      +0
func   worst slew slow         0.3259 ns  0.3255 ns  +0.1%
func   worst capacitance slow  28.6 fF    28.59 fF   +0.0%
=====  ======================  =========  =========  ===============

Not run here: the kit's extra DRC rules and density rules on this layout.
