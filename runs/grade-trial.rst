grade-trial: synthesis and placement at 7.0 ns
==============================================

The folded RTL (release 1.2.1's flag in the reducer) was synthesized and placed at the 143 MHz
grade's period, with the constraints that the flow reads: clk at 7.0 ns, setup uncertainty 0.24 ns,
5% OCV, scan swapped in and stitched, the RTL's clock gates, and a clock latency of -1.05 ns on the
nine offset SRAM clock pins (eight banks and the reciprocal table) while the clocks are ideal. The
run was ``make report`` in the work tree (commit 421d2b4 holds the same scripts), placed timing
from ``flow/report.tcl`` and ``flow/path_classes.tcl`` at the slow corner.

Synthesis
---------

The area was read before anything was placed. The growth limit comes from the die limit of
4,900,000 µm² at 62% and 3:2 (specification, Floorplan), which leaves about 2.5% over release 1.2.

==========================  ==============  ==============  ==========
figure                      release 1.2     7.0 ns          change
==========================  ==============  ==============  ==========
cells                       98,586          98,820          +0.24%
standard cell area (µm²)    1,614,186       1,614,527       +0.02%
registers                   17,351          17,352          +1 (flag)
core width (µm)             2,669.28        2,669.76        +0.48 µm
==========================  ==============  ==============  ==========

The synthesis log with the offset latency in place::

  Note: [FLOW-040] 98820 cells, 17352 of them registers, area 2944554.7; the clock of 7.00 ns is
        met with 0.18 ns to spare, by an estimate of the layout
  Note: [FLOW-046] the latest path runs from g_hyp[6].u_lane.prior[1]$_DFF_P_/Q to
        g_hyp[6].u_lane.average[9]$_DFF_P_/D

There is no relaxed-clock message. The same synthesis with the latency set to zero (a scratch copy of
the constraints, not committed) reports the clock missed by 0.02 ns, with the reciprocal table's read
as the latest path (``u_recip.u_sram.u_macro/A_DOUT[0]`` to ``u_recip.capture[0]``). That path
cannot gain anything from logic, which is why the latency is set before the tree.

Placed timing by class
----------------------

Every endpoint with less than 40% of the period to spare, by the class of its worst path. The SRAM
classes take a path first, then the ports, then the unit of the endpoint.

=========================  =======  =========  ==========  ==============================================
class                      failing  < 0.35 ns  worst (ns)  worst path
=========================  =======  =========  ==========  ==============================================
SRAM read                  0        0          +0.553      bank 4 A_DOUT[10] to capture[10]
SRAM input                 0        0          over 2.8    none within 2.8 ns
lane multiply stages       0        1          +0.308      lane 5 coefficient[11] to shift_product[29]
reducer compare tree       0        0          +1.847      max_s10[1] to max_s11[2]
bank queues                0        11         +0.054      bank 5 wr_valid to role_reach[23]
ports                      0        1          +0.125      prior_tvalid to u_loader.prior_tready
geometry                   0        0          +0.507      operand_b[11] to product_b[26]
loader                     0        0          +2.037      train_azimuth[1] to prior_restart_line[7]
other (top level)          0        0          +0.619      pair_release[1] to release_pos[4]
other (reciprocal reader)  0        0          +1.213      next_entry[0] to recip_value[0]
other (sequencer)          0        0          +1.435      accepted to sweep_started[1]
=========================  =======  =========  ==========  ==============================================

The worst endpoint keeps +0.054 ns, so placed timing is within 5% of the period with nothing failing,
and the flow went on to the tree without a change to the RTL. video_tready's input path (from
video_tvalid at the pin to ``u_sequencer.video_tready``) keeps +0.909 ns and its output +0.980 ns.
The bank 5 path runs through an unbuffered wr_valid net (0.199 pF, 1.25 ns slew) that the tree
stage's repair buffers.

Without the offset latency, on the same placement, all 544 read endpoints fail and nothing else
changes::

  SRAM read                     544      544    -0.497  g_hyp[4].u_bank.u_sram.u_macro/A_DOUT[10] -> g_hyp[4].u_bank.capture[10]$_DFF_P_/D

SRAM inputs
-----------

Each SRAM input pin was traced back through buffers and inverters to the cell that drives it. Of
2,572 connected A-port inputs, 695 come from a register and 1,877 are tied. None is driven through
logic, so every registered enable keeps the setup budget that the offset leaves it.

Left open
---------

The classes were read at placement only, on the estimate. No RTL retiming or sizing was tried,
since none was needed.
