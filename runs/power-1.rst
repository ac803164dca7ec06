power-1: where the power of release 1.0.1 goes
===============================================

The power check was run alone on the released layout (commit 6fd8067, the layout of release 1.0.1
and release 1.0): ``signoff run signoff/vfb.toml --only power`` with its own output folder,
5 minutes. It gives the same figure as the release.

::

  PASS  power        4 of 4 items passed, 284 s
        pass total: 63.47 mW on the run test=workload, mode func, corner typ_1p20V_25C
  figures: power_mw=63.467 internal_power_mw=48.62 switching_power_mw=14.819
           clock_power_mw=15.037 sequential_power_mw=41.636 combinational_power_mw=5.0851
           macro_power_mw=1.7094

``make power-breakdown POWER_RUN=...`` splits the check's per-instance table. It maps every
instance on a clock network to its root (a clock port or a clock gate) on the layout that the
check read (``flow/clock_branches.tcl``), and groups the instances by cell class, by unit and by
register (``flow/power_breakdown.py``). A tree buffer counts to the unit of the gate above it.
The clock part of a register group is its flip-flops' clock rate times the power per clock
transition of a flip-flop whose D and Q never toggle in the workload and whose clock runs at a fifth
of the full rate or more (745 such flip-flops, 5.34 µW each at the full 125 MHz).

Cell classes
------------

===========================  =======  ========  ======
class                        cells    mW        share
===========================  =======  ========  ======
flip-flops                   17,359   41.636    65.6%
clock gates                  18       0.056     0.1%
clock-tree buffers           3,748    14.981    23.6%
other buffers and inverters  30,604   2.827     4.5%
logic                        227,991  2.258     3.6%
SRAMs                        10       1.709     2.7%
===========================  =======  ========  ======

Clock gates and tree buffers together give the check's clock power of 15.04 mW. The free clk
tree alone draws 8.82 mW in 1,020 buffers, and the eight bank queue gates' branches 5.12 mW.

Units
-----

==========  ==========  =====  ======  ==============  ======  ======  ======
unit        flip-flops  gates  tree    other buffers   logic   SRAMs   total
==========  ==========  =====  ======  ==============  ======  ======  ======
banks (8)   29.677      0.026  5.119   0               0       1.611   36.433
top level   1.391       0      8.905   2.827           2.258   0       15.380
lanes (8)   3.520       0.027  0.938   0               0       0       4.486
regs        2.129       0      0       0               0       0       2.129
reducer     2.036       0      0       0               0       0       2.036
recip       1.166       0      0       0               0       0.099   1.265
others      1.727       0.003  0.019   0               0       0       1.748
==========  ==========  =====  ======  ==============  ======  ======  ======

Buffers and logic that repair added carry flat names and count to the top level.

Register groups
---------------

The largest groups, all eight banks or lanes together. The clock rate is the share of clk edges
that reach the group.

=====================  ======  =====  ==========  ========  ===========  ==============
group                  flops   mW     clock rate  Q rate    clock part   clock
=====================  ======  =====  ==========  ========  ===========  ==============
bank queue role 0      3,072   4.091  25.1%       0.67%     4.124        queue gate
bank queue role 1      3,072   4.104  25.1%       0.65%     4.124        queue gate
bank queue role 2      3,072   4.142  25.1%       0.65%     4.124        queue gate
bank gather            448     2.931  100%        7.63%     2.393        free
bank SRAM write data   512     2.454  100%        0.92%     2.734        free
bank role_reach        288     1.390  100%        0.28%     1.538        free
bank role_word         216     1.086  100%        0.37%     1.154        free
bank capture           512     1.024  25.1%       2.47%     0.687        queue gate
bank param_offset      192     0.992  100%        0%        1.025        free
bank param_k           160     0.768  100%        0%        0.855        free
configuration sets     400     1.901  100%        0%        2.136        free
lane parameter sets    464     0.582  25.0%       0%        0.621        lane gate
bank samples           384     0.880  25.1%       5.48%     0.516        queue gate
=====================  ======  =====  ==========  ========  ===========  ==============

The whole table is written by the breakdown with the run (``build/power/breakdown.csv``).

Findings
--------

* The workload has a cell in flight in 25% of the clk cycles, so the queue gate and the lane
  gates are open a quarter of the time, not every cycle. An idle flip-flop on the free clock
  costs 5.34 µW, four times the 1.33 µW that the power recovery plan took for it.
* The queues' power is clock power within the estimate's accuracy (their clock part equals their
  whole power, and their data toggle in 0.65% of cycles), well above the 83% that per-role gates
  need. We start with per-role gates, not the pointer queue.
* The groups on the free clock that change rarely (SRAM write data, gather, parameter sets,
  configuration sets) draw about 8 mW, more than the plan expected, and their clock-tree share
  comes on top.
* role_reach and role_word (2.5 mW) change rarely too, but their loads are decided by the port
  schedule in the same cycle, which is the bank's tightest logic, so they stay on the free clock.
