rec6: release 1.5's layout signed off at 7.0 ns and at 8.0 ns
=============================================================

Release 1.5 mends four defects of the RTL (the sequencer's start against a prior framing error's
abort, the TLAST check of a restart's answer, the assertion of the ring's copy of the core reset,
and the angular clamp). The RTL change is small, so the block was laid out again with the
unchanged flow rather than changed on the routed database: ``make all`` from synthesis to the
views (run fl-15, 8 threads), on the RTL of commit c7c4660 and the scripts of 24c1195. Its
layout was then judged whole in the work tree on commit 5ec34be, which adds the bench, the
documents and the crossing entry: ``signoff run signoff/vfb_143.toml --record`` with the grade's
locked limits and clk at 7.0 ns, then ``signoff run signoff/vfb.toml --record`` with the
specification's limits and clk at 8.0 ns, each with ``-j 8``. Both carry release 1.4's goals (die
at most 4,500,000 µm², at most 45.91 mW at the workload at 7.0 ns).

Flow
----

::

  floorplan  cells 1273497 um2, macros 1330028 um2, core 2509.92 x 1674.54 um, utilization 61.9%
  place      Utilization: 69.0%; 154 spare groups placed
  final  setup slow    0.486  g_hyp[2].u_bank.capture[14]$_DFF_P_/D
  final  hold fast     0.090  u_regs.cfg_gain[0]$_DFF_PP0_/D
  final  setup TNS     0.000
  final  hold TNS      0.000

The synthesized netlist has 77,169 standard cells (1,273,029 µm², against release 1.4's 77,538
and 1,280,073 µm²); the outline follows from it at 62% and 3:2 and is 3.4 µm narrower and 3.8 µm
lower than release 1.4's. The feed points of ``signoff/vfb.power.toml``, written again from the
new DEF by ``make feed-points``, came out unchanged.

Sign-off
--------

::

  SIGNOFF PASS vfb_143: 30 passed; not applicable: frozen, rebuilt, levels, record
  figures: power_mw=38.914 period_ns=7 setup_slack_ns=0.48695 hold_slack_ns=0.090177
           die_area_um2=4.2734e+06 synth_cells=77169 wire_length_um=5.9405e+06

::

  SIGNOFF PASS vfb: 30 passed; not applicable: frozen, rebuilt, levels, record
  figures: power_mw=35.4 period_ns=8 setup_slack_ns=1.4869 hold_slack_ns=0.090177
           die_area_um2=4.2734e+06 synth_cells=77169 wire_length_um=5.9405e+06

Both wrote their figures to ``signoff.csv`` in place of rec5's. The goals passed every item::

  die_area_um2   4.2734e+06 (at most 4.5e+06)
  power_mw       38.914 (at most 45.91)

The worst setup path at 7.0 ns is now a window bank's read, ``g_hyp[2].u_bank.u_sram.u_macro/A_DOUT[14]``
to its capture register, +0.487 ns. The prior_tvalid to prior_tready path, release 1.4's worst,
is met with more at the slow corner and is the worst at the typical and fast corners (+1.730 and
+2.369 ns).

==========================  =================  =================  =================  =================
figure                      1.4 at 7.0 ns      1.4 at 8.0 ns      1.5 at 7.0 ns      1.5 at 8.0 ns
                            (rec5)             (rec5)             (vfb_143)          (vfb)
==========================  =================  =================  =================  =================
setup slack, slow           +0.464 ns          +1.464 ns          +0.487 ns          +1.487 ns
hold slack, fast            +0.091 ns          +0.091 ns          +0.090 ns          +0.090 ns
shift setup slack, slow     +3.956 ns          +4.956 ns          +3.737 ns          +4.737 ns
power at the workload       38.86 mW           35.32 mW           38.91 mW           35.40 mW
clock power                 9.42 mW            8.46 mW            9.72 mW            8.72 mW
IR drop VDD / VSS           0.061 / 0.055%     0.053 / 0.048%     0.077 / 0.075%     0.067 / 0.066%
port register skew, slow    0.140 ns           same layout        0.202 ns           same layout
die                         4,288,603 µm²      same layout        4,273,354 µm²      same layout
==========================  =================  =================  =================  =================

Function: bench 16 of 16, gatesim 24 of 24, coverage 824 of 828 lines and 308 of 311 branches,
mutants 26 of 30 and 18 of 20 (survivors 10, 14, 20, 21, 91 and 110, examined in the verification
notes), the saturation flag's three planted faults caught by golden,edges,clamp_edges. The rtl
check left 559 of 44,357 compare points to random runs; equiv proved the final netlist against
the synthesized one.

Crossings (run cross-15)
------------------------

The new entry takes rst_n into the ring's copy of the core reset as a two-stage synchroniser,
ahead of the reset entry. ``signoff run --only crossings`` with a configuration written for the
trial, on the netlist of the new RTL (the clock tree's DEF of fl-15) and on a floorplan DEF of the
old RTL (commit 24c1195, synthesized and floorplanned in a copy), gave these rst_n crossings in
the func mode::

  old  rst_n  u_ring.u_core_reset_ring.stage[0]  clk_ring  reset/rst_n
  old  rst_n  u_ring.u_core_reset_ring.stage[1]  clk_ring  reset/rst_n
       fail synchroniser/rst_n: rst_n, u_ring.u_core_reset_ring.*: matches no crossing that an
            earlier entry has not taken
  new  rst_n  u_ring.u_core_reset_ring.stage[0]  clk_ring  synchroniser/rst_n
       pass synchroniser/rst_n: 1 crossings

On the old netlist rst_n reached the clear pins of both stages, and the stage output, asserted
at once, fed the take of a write. The old copy's shift mode failed as unlisted too, because a
floorplan DEF has no scan chains yet. That part says nothing of the design. The whole runs above
passed the crossing check with the entry (6 of 6 items).

Own checks (run own-15)
-----------------------

::

  check-scan: PASS 13876 of 13876 scan flops on 8 chains, 154 spare flip-flops left out, longest 1963 cycles
  check-xprop: PASS rtl: XPROP PASS: 16 control outputs known; netlist: XPROP PASS: 16 control outputs known
  check-bench-four-state: PASS rtl: 12 of 12 runs passed; netlist: 12 of 12 runs passed; checked 2714 bits
    from the reset end (2613 registers and 101 clock-gate enables) and 11263 from their first load, 0 registers
    unknown in the netlist runs at 7.0 ns
  check-clock-slew: PASS SRAM clock pins worst 0.121 ns (at most 0.2), clock tree worst 0.322 ns (func slow)
  check-port-clocks: PASS worst clk func slow skew 0.174 ns of 0.500, 199 registers, insertion 2.091 ns
  check-topmetal2: PASS 0 TopMetal2 shapes and 18824 TopMetal1 shapes, 0 TM2.bR violations
  check-latency: PASS latency 14 cycles, constant, at most 16
  check-floorplan-final: PASS 83 passed, 0 failed
  check-sram-offset: PASS 9 macros in 2 modes, offset slow 1.024 to 1.166 ns (0.9 to 1.2); fast 0.457 to
    0.497 ns (at least 0.42), 64 hold cells at SRAM inputs
  check-side-sign: PASS 8 of 8 banks see c change sign both ways, fewest changes 25; 8 of 8 banks see a
    flush 1 and 2 cycles after a side fetch (16 and 16 in all); 12 of 12 runs passed

The 64 hold cells are all at the sine/cosine table, none at the nine offset macros (release 1.4:
94, 71 and 23). ``make sram-offset-cts`` still fails after the tree, as in release 1.4: four
offsets read up to 1.206 ns at the slow corner on the placement estimate, and all nine lie in the
window on the final layout. ``make gate-faults`` (run gf-15) caught 44 of 47 planted faults with
the new bench, the same three as before not. ``make equiv`` found the final netlist equivalent to
the RTL in 60 s (run equiv-15). ``make base-digest`` wrote ``runs/base-1.5.digest`` from this
layout (225,368 instances, 11 base layers).

Not run on this layout: the kit's extra DRC rules and its density deck (runs drc-extra-1.4 and
density-1.4 are on release 1.4's GDS), and the drop at wider feed pitches.
