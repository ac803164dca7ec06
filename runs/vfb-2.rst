Setup lost to weak buffers on long nets
=======================================

Run ``vfb-2``: the whole sign-off on commit 2265ebb, stopped after its timing, layout and deck
checks, once the cause of its one miss was found.

After vfb-1 the flow held slews to 1.4 ns and repaired with a 20% margin, and electrical and
clocks passed. Setup then failed by 0.221 ns on two endpoints::

  fail setup/func/slow_1p08V_125C: -0.22126 ns (at least 0),
    g_hyp[0].u_bank.pop[1]$_DFF_PP0_/Q to g_hyp[0].u_bank.entry[29]$_DFFE_PP_/D;
    2 of 35416 endpoints miss, by 0.2557 ns in all

The flow read the same endpoint at +0.276 ns. The path runs through the queue's pop decode and
its fanout tree, where small buffers drive long nets::

     6  120.9051    0.7649    0.6900    5.9493 ^ rebuffer12943/X (sg13g2_buf_1)
     6  376.3917    1.1936    1.1529    7.1022 ^ rebuffer22573/X (sg13g2_buf_2)
     1   60.0488    0.7963    1.1125    8.2147 v _125976_/Y (sg13g2_a22oi_1)
     1  166.0966    1.0488    0.8670    9.3403 ^ load_slew33665/X (sg13g2_buf_1)

The sign-off extracts the slow corner with the capacitance of the kit's nominal rules times 1.12,
and on these nets the slew and with it the next cell's delay grow far more than on short ones, so
the flow's margin of 0.05 ns did not cover them. We changed the cause, not the margin: the clock
tree and global-route stages now hold every slew to 0.8 ns and the routed ECO to 1.0 ns, which
buffers or sizes up exactly these drivers.

========================  ==========  ==========
figure (sign-off)         vfb-2       flowscan-t
========================  ==========  ==========
setup slack               −0.221 ns   +0.353 ns
hold slack                +0.047 ns   +0.047 ns
electrical, clocks        pass        pass
cell area                 2.05 mm²    2.13 mm²
========================  ==========  ==========

``flowscan-t`` is a partial run (``--only slack,electrical,clocks``) on the same layout that vfb-3
then signed off. The rest of vfb-2 (DRC, LVS, routing, IR, power) had passed before it was stopped;
its gate-level, mutant and record checks were not reached.
