Trial synthesis and first placement
===================================

Run ``place-1``: ``make place report`` on commit 47259e1 (RTL of 260021f), LANES = 8, 8 threads.

Size
----

Synthesis gave 100,921 cells, of which 82,269 are logic cells (buffers, inverters and ties left
out) and 16,649 are registers, with 1.590 mm² of standard cells beside 1.330 mm² of macros. The
floorplan sized the core from that area at 62%: 2,658.7 x 1,772.8 µm. Scan, repair and ties
raised the placed design to 114,767 cells and 69.0% utilization.

The requirements plan about 95,000 placed cells at LANES = 8. A lane count below eight makes a
cell take two cycles, which the throughput goal of 1,000 cells per thousand cycles forbids, so
LANES stays 8 and the planned size in the specification becomes about 101,000 synthesized and
115,000 placed cells. The locked limits plan 190,000 cells, twice the requirements' figure; the
size check is therefore looser than the requirements, and the gap is listed in signoff/pending.

Timing
------

=======  ==========  =========  =========  =========
mode     setup WNS   setup TNS  hold WNS   hold TNS
=======  ==========  =========  =========  =========
func     −0.148      −0.473     −0.690     −234.5
shift    +2.129      0          −0.690     −234.6
=======  ==========  =========  =========  =========

The worst setup paths start at the prior loader's write strobe, which reaches all eight banks
across the die before the address logic of each bank::

  -0.148  u_loader.wr_valid/Q  ->  g_hyp[5].u_bank.sram_addr[2]/D
  -0.061  g_hyp[7].u_bank.role_sweep[0]/Q  ->  g_hyp[7].u_bank.limit[8]/D
  -0.007  g_hyp[7].u_bank.fetch_zero[3]/Q  ->  g_hyp[7].u_bank.entry[613]/D

The first is mended in the RTL by a registered copy of the write strobe next to each bank. All
614 hold misses are SRAM input pins, whose hold requirement reaches 1.38 ns at the slow corner
with large slews; hold repair follows the clock tree.

Not run: clock tree, routing, IR drop and sign-off; placed timing uses ideal clocks.

The placed layout is ``placed.png`` beside this file (made by ``make picture``).
