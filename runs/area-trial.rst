area-trial: synthesis, floorplan and placement of the two-role bank at 7.0 ns
=============================================================================

The RTL with two read roles per bank (commit 2f28724, then d2c3517 with the gather gate's own flag)
was synthesized and placed at the 143 MHz grade's period with the constraints that the flow reads:
clk at 7.0 ns, setup uncertainty 0.24 ns, 5% OCV, the -1.05 ns latency on the nine offset SRAM
clock pins while the clocks are ideal, scan swapped in and stitched, the RTL's clock gates. The runs
were ``make gds``, ``make report`` and ``make classes`` in the work tree, on the scripts of commit
543f0c0. Placed timing is the slow corner on the placement estimate (``flow/path_classes.tcl``).

Synthesis
---------

The area was read before anything was placed (``make area-breakdown`` on the synthesized netlist).

==========================  ==============  ==============  ==========
figure                      release 1.3     two roles       change
==========================  ==============  ==============  ==========
cells                       98,820          77,548          −21.5%
standard cell area (µm²)    1,614,527       1,280,073       −20.7%
registers                   17,352          13,872          −3,480
clock gates                 109             101             −8
==========================  ==============  ==============  ==========

The area is 128,927 µm² under the 1,409,000 µm² that a die of 4,500,000 µm² allows (specification,
Floorplan). The synthesis log has no relaxed clock::

  Note: [FLOW-040] 77548 cells, 13872 of them registers, area 2610101.1; the clock of 7.00 ns is
        met with 0.31 ns to spare, by an estimate of the layout

The breakdown of area-1 again, on the same script:

=================  =========  ===========  =========  ===========  ==========
group              registers  µm² (1.3)    registers  µm² (two     change µm²
                   (1.3)                                roles)
=================  =========  ===========  =========  ===========  ==========
queue registers    9,216      451,480.8    6,144      300,987.2    −150,493.6
entry selects                 382,312.6               253,683.3    −128,629.3
sample registers   384        18,811.7     256        12,541.1     −6,270.6
sample selects                30,300.8                20,142.9     −10,157.9
lane pipelines     1,824      276,455.3    1,824      276,934.7    +479.4
the rest           5,928      455,165.9    5,648      415,784.3    −39,381.6
total              17,352     1,614,527.0  13,872     1,280,073.5  −334,453.5
=================  =========  ===========  =========  ===========  ==========

The queue, entry and sample groups lose a third each, 295,551 µm² against 294,302 µm² expected in
area-1. The rest loses another 39,382 µm²: the third role's state, its fetch and limit compares and
its release compare, 288 registers less, and the eight gather flags add 8. Every register is still a
plain sg13g2_dfrbpq_1 except 40 sg13g2_dfrbpq_2 (20 in the lanes). The banks hold 811,849 µm²
(63.4%) against 1,147,448 µm².

Floorplan
---------

The floorplan script derives the outline from the synthesized area at 62% and 3:2 as before.

======================  ========================  ========================
figure                  release 1.3               two roles
======================  ========================  ========================
core (µm)               2,669.76 × 1,780.38       2,513.28 × 1,678.32
die (µm)                2,688.96 × 1,795.50       2,532.48 × 1,693.44
die area (µm²)          4,828,028                 4,288,603
utilization, floorplan  62.0%                     61.9%
strip between pairs     150.0 µm                  150.0 µm
east margin (bank 7)    179.7 µm                  23.2 µm
spare groups            166 on 18 × 12            154 on 17 × 12
utilization, placed     70.7%                     68.9%
======================  ========================  ========================

The bank row is unchanged (2,490.72 µm from the core's west edge, the pair pitch 552.68 µm, so the
TopMetal1 strap pitch that divides it is unchanged). The east margin beyond bank 7 shrinks to
23.2 µm, less than the 60 µm that was expected, because the area fell more than expected. The
reducer's last stages and the stream-control registers that stood there are placed north of the
bank row by the placer: on the final layout the lowest of the reducer's 345 registers stands at
y = 903 µm, above the bank row's top at 794 µm.
The pins keep their order: 184 on the north edge and 40 on the west edge, the floorplan check
passes all 83 items.

Placed timing by class
----------------------

Three placements were read. The first (RTL of 2f28724) failed six endpoints in the bank queues::

  bank queues                     6       33    -0.241  g_hyp[2].u_bank.wr_valid -> g_hyp[2].u_bank.role_reach[23]

All six start at wr_valid of banks 0 to 2. wr_valid drove the write decision north of the bank row
and the gather gate beside the macro, about 950 µm south, through an unbuffered net of 0.210 pF with
1.32 ns of slew. The gate now takes its own copy of the flag (gather_valid, commit d2c3517), so
wr_valid keeps a short net. Release 1.3 had the same net at +0.054 ns.

The second placement failed five endpoints in two classes::

  bank queues                     4       11    -0.122  u_sequencer.param_load -> g_hyp[4].u_bank.pop[0]
  loader                          1        1    -0.394  u_loader.position[3] -> u_loader.prior_tready

Both start at registers that the clone stage had copied: the copies joined the scan chain behind
their register, so the register's own output carried a chain link to the far copy
(u_loader.position[3] drove 0.171 pF, its copy stood 640 µm away). A copy now joins its register's
chain behind the flop of that chain nearest to it (commit 543f0c0, at most 498.6 µm away, on the
output of a flop that no critical path needs). The same change keeps a copy on the chain where the
chain leaves its register through an inverter pair to a scan output, which the first run had left
off the chain (``u_reducer.last_stage[2]``, 13,874 of 13,875 scan flops on a chain).

The third placement, which the layout keeps (8 registers cloned into 12 copies):

=========================  =======  =========  ==========  ==============================================
class                      failing  < 0.35 ns  worst (ns)  worst path
=========================  =======  =========  ==========  ==============================================
SRAM read                  0        0          +0.486      bank 0 A_DOUT[6] to capture[6]
SRAM input                 0        0          over 2.8    none within 2.8 ns
lane multiply stages       0        1          +0.333      lane 2 tag[7] to average[8]
reducer compare tree       0        0          +1.542      max_s11[2] to max_s12[5]
bank queues                0        0          +0.586      train_start to bank 4 pop[0]
ports                      0        0          +0.622      u_loader.prior_restart to prior_restart
geometry                   0        0          +0.536      operand_a[3] to product_a[28]
loader                     0        0          +0.399      position[3] to prior_tready
other (top level)          0        0          +0.769      pair_limit[24] to limit[11]
other (reciprocal reader)  0        0          +0.815      next_entry[0] to queue[46]
other (sequencer)          0        0          +0.730      position[1] to video_tready
=========================  =======  =========  ==========  ==============================================

Nothing fails and one endpoint keeps less than 5% of the period, so placed timing is within 5% of
7.0 ns. The bank queues, which release 1.3 left at +0.054 ns with 11 endpoints within 5%, now keep
+0.586 ns. The sample selects did not get shorter (the lane still picks its pair by la), and none of
their endpoints is within 2.8 ns of failing. Of 2,572 connected SRAM A-port inputs, 695 come from a
register and 1,877 are tied, none through logic.

Left open
---------

The classes were read at placement only, on the estimate. The routed layout and both sign-off
configurations are in rec5.
