rec5: release 1.4's layout signed off at 7.0 ns and at 8.0 ns
=============================================================

Release 1.4's layout (two read roles per bank, the gather gate's own flag, register copies placed
on their chain's nearest flop, the SRAM offset trimmed on extracted wires) was judged by the whole
sign-off command in the work tree, on the scripts of commit 543f0c0 and the configurations of
45b3d22: ``signoff run signoff/vfb_143.toml --record`` with the grade's locked limits and clk at
7.0 ns, then ``signoff run signoff/vfb.toml --record`` with the specification's limits and clk at
8.0 ns. Both configurations carry this release's goals: a die of at most 4,500,000 µm², and at
7.0 ns at most release 1.3's 45.91 mW at the workload.

First run
---------

The first run of vfb_143 failed one check, the static drop::

  ERROR ir           0 of 2 items passed, 600 s
        error drop/VDD: power.sources: ['TopMetal1', 60.75, 1725.0] lies on no wire of VDD
  SIGNOFF FAIL vfb_143 (not signed off): 29 passed; failed: ir

The feed points in ``signoff/vfb.power.toml`` are generated from the final DEF and were still those
of release 1.3's outline, 102 µm taller, so the top row lay outside the die. ``make feed-points``
wrote them again from the new DEF (714 points on each net, commit 961e8c6), ``--only ir`` then
passed (run ir-a1), and the run of vfb at 8.0 ns, which had started, was stopped. Both
configurations were then run again whole.

Second run
----------

::

  SIGNOFF PASS vfb_143: 30 passed; not applicable: frozen, rebuilt, levels, record
  figures: power_mw=38.858 period_ns=7 setup_slack_ns=0.46361 hold_slack_ns=0.091059
           die_area_um2=4.2886e+06 synth_cells=77538 wire_length_um=5.8634e+06

::

  SIGNOFF PASS vfb: 30 passed; not applicable: frozen, rebuilt, levels, record
  figures: power_mw=35.319 period_ns=8 setup_slack_ns=1.4636 hold_slack_ns=0.091059
           die_area_um2=4.2886e+06 synth_cells=77538 wire_length_um=5.8634e+06

Both wrote their figures to ``signoff.csv`` in place of rec4's, and the goals check passed all
items, the release's die and power goals among them::

  die_area_um2   4.2886e+06 (at most 4.5e+06)
  power_mw       38.858 (at most 45.91)

Figures beside release 1.3
--------------------------

==========================  =================  =================  =================  =================
figure                      1.3 at 7.0 ns      1.3 at 8.0 ns      1.4 at 7.0 ns      1.4 at 8.0 ns
                            (rec4)             (rec4)             (vfb_143)          (vfb)
==========================  =================  =================  =================  =================
setup slack, slow           +0.650 ns          +1.650 ns          +0.464 ns          +1.464 ns
hold slack, fast            +0.082 ns          +0.082 ns          +0.091 ns          +0.091 ns
shift setup slack, slow     +1.922 ns          +2.922 ns          +3.956 ns          +4.956 ns
power at the workload       45.91 mW           41.85 mW           38.86 mW           35.32 mW
clock power                 11.29 mW           10.13 mW           9.42 mW            8.46 mW
IR drop VDD / VSS           0.092 / 0.088%     0.081 / 0.078%     0.061 / 0.055%     0.053 / 0.048%
clock slew, typical         75.7 ps            same layout        77.7 ps            same layout
port register skew, slow    0.115 ns           same layout        0.140 ns           same layout
placed cells                118,590            same layout        94,673             same layout
synthesized cells           98,810             same layout        77,538             same layout
wire length                 7.24 m             same layout        5.86 m             same layout
die                         4,828,028 µm²      same layout        4,288,603 µm²      same layout
placed utilization          70.7%              same layout        70.1%              same layout
coverage, lines/branches    99.1% / 98.4%      same RTL           99.5% / 99.0%      same RTL
mutants, all / control      27/30, 18/20       same RTL           26/30, 17/20       same RTL
planted faults              3 of 3             3 of 3             3 of 3             3 of 3
==========================  =================  =================  =================  =================

Power at the workload fell by 7.05 mW (15.4%) at 7.0 ns: the third role's queues and reads are gone,
with 3,480 registers fewer. The worst setup path at 7.0 ns is now an input, prior_tvalid to
``u_loader.prior_tready`` (+0.464 ns), and no longer a bank read; the flow gave +0.464 ns on the
same layout. The worst hold is a lane's amplitude register at the fast corner. The shift mode's
worst setup is a ring register into a clock gate's enable in the register file.

SRAM clock offset
-----------------

The tree stage set each offset on the placement estimate, and the routed ECO stage moved six of the
nine in its first round and one back in its second (``FLW-0046`` lines of the eco log). The own
check on the final layout (run own-a1), per macro, in func (shift gives the same):

==========  ============  ========  ========  ========================================
macro       slow          typical   fast      cells
==========  ============  ========  ========  ========================================
bank 0      1.147 ns      0.705     0.453     sg13g2_buf_4
bank 1      1.140 ns      0.701     0.450     sg13g2_buf_4
bank 2      1.157 ns      0.717     0.467     sg13g2_buf_1
bank 3      1.159 ns      0.717     0.467     sg13g2_buf_1
bank 4      1.111 ns      0.690     0.451     sg13g2_buf_8
bank 5      1.150 ns      0.713     0.470     sg13g2_dlygate4sd2_1 + sg13g2_buf_1
bank 6      1.148 ns      0.699     0.454     sg13g2_dlygate4sd2_1 + sg13g2_buf_1
bank 7      1.171 ns      0.713     0.462     sg13g2_dlygate4sd2_1 + sg13g2_buf_1
reciprocal  1.119 ns      0.721     0.488     sg13g2_dlygate4sd3_1
==========  ============  ========  ========  ========================================

All nine lie in the window (0.9 to 1.2 ns slow, at least 0.42 ns fast). The sine/cosine table is not
offset (0.074 ns slow). The check counts 94 hold cells at the SRAM inputs: 71 at the sine/cosine
table, 22 at bank 5 and 1 at bank 6 (release 1.3: 65, all at the sine/cosine table). After the tree,
on the placement estimate, four offsets read 1.203 to 1.239 ns at the slow corner (``make
sram-offset-cts`` fails, as on release 1.3), since the tree aims high for the routing that follows.

Own checks and equivalence
--------------------------

``make own-checks`` on the same final layout (run own-a1): 10 passed, 0 failed, among them::

  check-scan: PASS 13884 of 13884 scan flops on 8 chains, 154 spare flip-flops left out, longest 1968 cycles
  check-bench-four-state: PASS rtl: 12 of 12 runs passed; netlist: 12 of 12 runs passed at 7.0 ns
  check-clock-slew: PASS SRAM clock pins worst 0.122 ns (at most 0.2) at u_recip.u_sram.u_macro/A_CLK func slow
  check-port-clocks: PASS worst clk func slow skew 0.129 ns of 0.500, 199 registers, insertion 2.789 ns
  check-latency: PASS latency 14 cycles, constant, at most 16
  check-side-sign: PASS 8 of 8 banks see c change sign both ways, fewest changes 16

``make equiv`` proved the final netlist equal to the RTL in 37 s (run equiv-a1), with the layout's
12 register copies folded first. The sign-off's rtl check leaves 557 of 44,381 compare points to
random simulation, so that comparison is not a full proof, as on release 1.3 (535 of 54,745).

Left open
---------

The kit's extra DRC rules and its density deck are run on the released GDS in runs of their own
(release-1.4). The drop was run at the 100 µm feed only; wider pitches were not run on this layout.
