rec4: one layout signed off at 7.0 ns and at 8.0 ns
====================================================

Release 1.3's layout (the folded flag, the flow at 7.0 ns with the SRAM clock offset) was judged by
the whole sign-off command twice, in the work tree at commit ddc361d (the layout's scripts are
those of 421d2b4): ``signoff run signoff/vfb_143.toml --record`` with the grade's locked limits and
clk at 7.0 ns, then ``signoff run signoff/vfb.toml --record`` with the specification's limits and clk
at 8.0 ns. Both wrote their figures to ``signoff.csv``; the configuration vfb_143 had no rows
before, and vfb's rows of rec3 were replaced.

::

  SIGNOFF PASS vfb_143: 30 passed; not applicable: frozen, rebuilt, levels, record
  figures: power_mw=45.91 period_ns=7 setup_slack_ns=0.65027 hold_slack_ns=0.081538
           die_area_um2=4.828e+06 synth_cells=98810 wire_length_um=7.2375e+06

::

  SIGNOFF PASS vfb: 30 passed; not applicable: frozen, rebuilt, levels, record
  figures: power_mw=41.846 period_ns=8 setup_slack_ns=1.6503 hold_slack_ns=0.081538
           die_area_um2=4.828e+06 synth_cells=98810 wire_length_um=7.2375e+06

The record check reads "not applicable" because each run wrote its figures with ``--record``.

Figures beside release 1.2.1
----------------------------

==========================  =================  =================  =================
figure                      release 1.2.1      1.3 at 7.0 ns      1.3 at 8.0 ns
                            (8.0 ns)           (vfb_143)          (vfb)
==========================  =================  =================  =================
setup slack, slow           +0.624 ns          +0.650 ns          +1.650 ns
hold slack, fast            +0.099 ns          +0.082 ns          +0.082 ns
shift setup slack, slow     +4.615 ns          +1.922 ns          +2.922 ns
power at the workload       41.95 mW           45.91 mW           41.85 mW
clock power                 9.86 mW            11.29 mW           10.13 mW
IR drop VDD / VSS           0.056 / 0.069%     0.092 / 0.088%     0.081 / 0.078%
clock slew, typical         83.7 ps            75.7 ps            same layout
port register skew, slow    0.082 ns           0.115 ns           same layout
placed cells                about 120,000      118,590            same layout
synthesized cells           98,823             98,810             same layout
die                         4,827,166 µm²      4,828,028 µm²      same layout
coverage, lines/branches    99.1% / 98.4%      99.1% / 98.4%      same RTL
mutants                     27/30, 18/20       27/30, 18/20       same RTL
planted faults              3 of 3 (change)    3 of 3 (base)      3 of 3
==========================  =================  =================  =================

At 7.0 ns the worst setup path is a bank read (bank 7, A_DOUT[45] to capture[45]), which keeps
+0.650 ns with the offset; the worst hold is a prior_tdata input at the fast corner. The shift
mode's worst setup (+1.922 ns) is the ring-to-core crossing, now bounded by 7.0 ns. The power at
7.0 ns is below the 47.9 mW that 41.95 × 8/7 gives, since the hold cells at the SRAM inputs went
from about 1,600 to 65 and the tree is no larger.

Own checks
----------

``make own-checks`` on the same final layout: 9 passed, 0 failed::

  check-scan: PASS 17352 of 17352 scan flops on 8 chains, 166 spare flip-flops left out, longest 2459 cycles
  check-bench-four-state: PASS rtl: 12 of 12 runs passed; netlist: 12 of 12 runs passed at 7.0 ns
  check-clock-slew: PASS SRAM clock pins worst 0.106 ns (at most 0.2) at g_hyp[5].u_bank.u_sram.u_macro/A_CLK func slow
  check-port-clocks: PASS worst clk func slow skew 0.086 ns of 0.500, 198 registers, insertion 2.570 ns
  check-latency: PASS latency 14 cycles, constant, at most 16
  check-floorplan-final: PASS 83 passed, 0 failed
  check-sram-offset: PASS 9 macros in 2 modes, offset slow 1.108 to 1.184 ns (0.9 to 1.2);
                     fast 0.455 to 0.506 ns (at least 0.42), 65 hold cells at SRAM inputs

``make equiv`` proved the final netlist equal to the RTL (EQUIVALENT, exit 0, 68 s).

Correlation at 7.0 ns
---------------------

The flow's final timing against the vfb_143 run on the same layout (``flow/correlate.tcl`` with the
final stage's parasitics, then ``flow/correlation.py``):

=====  ======================  =========  ========  ===============
mode   figure                  flow       sign-off  difference (ps)
=====  ======================  =========  ========  ===============
func   setup slow              0.628      0.650     -22
shift  setup slow              1.922      1.922     -0
func   hold fast               0.082      0.082     +0
shift  hold fast               0.082      0.082     +0
func   hold slow               0.175      0.175     -1
shift  hold slow               0.175      0.175     -1
func   worst slew slow         0.3611 ns  0.36 ns   +0.3%
func   worst capacitance slow  20.8 fF    20.81 fF  -0.0%
=====  ======================  =========  ========  ===============

The sign-off's five worst setup ends (bank reads) agree to 1 ps. The flow's worst, lane 7's
average[9] to [11], read 0.628 ns in the flow and 0.671 ns in the sign-off, so the flow is 43 ps
pessimistic there; its setup figure is the lower bound of the two.

SRAM clock offset per macro
---------------------------

``make check-sram-offset`` on the final layout (func; shift gives the same figures), and
``make sram-offset-cts`` on the database after the tree, on the placement estimate:

==========  ===========  ===========  =========  ===========  ===========  ===========
macro       final, slow  final, fast  final,     after tree,  after tree,  hold cells
                                      typical    slow         fast         at inputs
==========  ===========  ===========  =========  ===========  ===========  ===========
bank 0      1.125        0.460        0.702       1.175        0.491        0
bank 1      1.108        0.456        0.693       1.187        0.497        0
bank 2      1.158        0.497        0.737       1.219        0.548        0
bank 3      1.116        0.477        0.710       1.183        0.530        0
bank 4      1.184        0.506        0.752       1.254        0.575        0
bank 5      1.163        0.491        0.736       1.232        0.554        0
bank 6      1.128        0.455        0.701       1.183        0.506        0
bank 7      1.133        0.460        0.705       1.186        0.508        0
reciprocal  1.131        0.486        0.715       1.208        0.533        0
sine/cos.   0.064        0.025        (none)     0.067        0.025        65
==========  ===========  ===========  =========  ===========  ===========  ===========

Every offset lies in the window on the final layout. After the tree four of them lie above 1.2 ns
on the estimate, because the tree step aims at 1.10 to 1.24 ns: the routed parasitics took 0.03 to
0.08 ns off at the slow corner and 0.03 to 0.06 ns at the fast one in every run. The check's
after-tree target therefore fails on this layout, and that stays open. On release 1.2's layout the
same check gave 0.016 to 0.131 ns at slow and 0.008 to 0.078 ns at fast, and 1,647 hold cells at
SRAM inputs (1,570 at the nine macros), and failed, as it must (run offset-probe).

How the offset was built
------------------------

Each attempt was a flow run from placement to the final layout at 7.0 ns, judged by the offset
check on the final layout and, for the later ones, after the tree.

========================================  ==========================================================
attempt                                   result
========================================  ==========================================================
cell beside the pin, aim 0.95 to 1.15 ns  final 0.985 to 1.102 slow, but 0.407 fast at bank 1 (fail)
at slow, no fast floor
cell beside the pin, aim 1.05 to 1.24     taps moved to the root's nets, whose extra load moved the
ns, fast at least 0.50                    other macros' offsets; final 1.109 to 1.229 slow (fail)
cell beside the tap's driver, driving     slew at the SRAM clock pins 0.29 to 0.54 ns (over the
the wire to the SRAM                      0.2 ns limit) and taps at the root again
two cells, a trim cell and a driver       taps near the root, 1.07 to 1.26 after the tree (fail)
cell beside the pin, aim 1.10 to 1.24     final 1.108 to 1.184 slow, 0.455 to 0.506 fast (pass);
ns, fast at least 0.48, delay cells       after the tree 1.175 to 1.254 (four over 1.2)
cell beside the pin, aim 1.06 to 1.19     after the tree two banks at 1.23 and 1.25 still; no tap
ns, fast at least 0.49                    and cell gives both windows at once for them
========================================  ==========================================================

The fifth is the layout of this record. The fast floor binds: the offsets keep a slow to fast
ratio of 2.3 to 2.5, so 0.42 ns at the fast corner needs about 1.0 ns at the slow, and the levels
of the tree near the banks step by 0.2 to 0.5 ns.
