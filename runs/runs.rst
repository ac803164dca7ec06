Runs
====

One row per run that decided something. Timing is at the slow corner (1.08 V, 125 C) with 5% OCV
and 0.24 ns setup uncertainty, hold at the fast corner; before the clock tree, clocks are ideal.
Rows marked "flow" are the flow's own figures (with its nominal extraction up to vfb-3, and with
the sign-off's parasitics from closure-1 on); "sign-off" rows are the sign-off command's, on its
own extraction at maximum RC.

============  ========  ===================  ==========  ======  ==========  ==========  ======  ==========================
run           commit    stage reached        WNS ns      TNS ns  hold ns     overflow    DRC     area
============  ========  ===================  ==========  ======  ==========  ==========  ======  ==========================
trial-synth   260021f   synthesis            not timed   n/a     n/a         n/a         n/a     1.590 mm² cells, 100,921
place-1       47259e1   placement            −0.148      −0.473  −0.690      n/a         n/a     1.916 mm² placed, 69.0%
place-2       1e42955   placement            +0.493      0       not read    n/a         n/a     103,064 cells
route-1       47259e1   routed (flow)        +0.563      0       +0.100      adjusted    0       1.976 mm², 70.1%
                                                                             only
full-1        47259e1   sign-off             +0.492      0       +0.026      none        0       SIGNOFF FAIL, bench did
                                                                                                 not build
vfb-1         9d24b56   sign-off             +0.152      0       +0.053      none        0       2.049 mm², 70.2%; FAIL:
                                                                                                 slew, clock slew
vfb-2         2265ebb   sign-off (stopped)   −0.221      −0.256  +0.047      none        0       FAIL: setup on two queue
                                                                                                 entries
vfb-3         c550bc0   sign-off             +0.353      0       +0.047      none        0       2.125 mm², 71.8%;
                                                                                                 SIGNOFF PASS
drc-extra     c550bc0   DRC, extra rules     n/a         n/a     n/a         n/a         0       69 min, clean
corr0         c550bc0   slack, electrical    +0.353      0       +0.047      none        n/a     baseline of the flow's
                                                                                                 correlation (flow +0.505)
corr1         before    slack, electrical    +0.462      0       +0.067      none        n/a     FAIL: one buffer at 305 fF
              b0f7cda                                                                            of 300 at slow
corr2         before    slack, electrical    +0.321      0       +0.060      none        n/a     flow +0.321, +0.060
              b0f7cda
rec1          b0f7cda   sign-off, --record   +0.575      0       +0.091      none        0       2.031 mm², SIGNOFF PASS;
                                                                                                 wrote signoff.csv
corr3         b0f7cda   slack, electrical    +0.575      0       +0.091      none        n/a     flow +0.574, +0.091
closure-1     fbd1c40   clean clone,         +0.575      0       +0.091      none        0       2.031 mm², 69.8%;
                        make signoff                                                             SIGNOFF PASS, own 7/7
ir200         1d12385   drop, 200 um feed    n/a         n/a     n/a         n/a         n/a     VDD 0.098%, VSS 0.081%
ir400         1d12385   drop, 400 um feed    n/a         n/a     n/a         n/a         n/a     VDD 0.124%, VSS 0.122%
release-      b0f7cda   sign-off, --release  +0.575      0       +0.091      none        0       SIGNOFF PASS, 30 checks
probe         layout
release-1.0   0bbea8c   clean clone,         +0.575      0       +0.091      none        0       SIGNOFF PASS, own 7/7
                        make release
drc-extra-2   0bbea8c   DRC, extra rules     n/a         n/a     n/a         n/a         0       60 min, 862 rules, clean
              layout
density-1     0bbea8c   DRC, density rules   n/a         n/a     n/a         n/a         12      minimums fail without fill
              layout                                                                     rules   as expected; no maximum
release-      6fd8067   clean clone,         +0.575      0       +0.091      none        0       SIGNOFF PASS, own 8/8
1.0.1                   make release
power-1       6fd8067   power alone          n/a         n/a     n/a         n/a         n/a     63.47 mW; breakdown by
              layout                                                                             class, unit and group
power-g2      698f2a1   power alone          n/a         n/a     n/a         n/a         n/a     41.85 mW on a first gated
              draft                                                                              layout
g4            162b76b   sign-off             +0.549      0       +0.110      none        0       41.94 mW; FAIL: one SRAM
                                                                                                 antenna (ratio 220 of 200)
ant-g5        069b063   antenna alone        n/a         n/a     n/a         n/a         n/a     passes with SRAM input
                                                                                                 diodes
rec2          069b063   sign-off, --record   +0.563      0       +0.096      none        0       42.09 mW; SIGNOFF PASS;
                                                                                                 wrote signoff.csv
corr-rec2     069b063   flow against rec2    +0.558      0       +0.096      none        n/a     within 5 ps
gate-faults   3a6b294   planted gate faults  n/a         n/a     n/a         n/a         n/a     42 of 45 caught
release-1.1   bd7a071   clean clone,         +0.563      0       +0.096      none        0       42.09 mW; SIGNOFF PASS
                        make release                                                             with lock, own 8/8
drc-extra-3   bd7a071   DRC, extra rules     n/a         n/a     n/a         n/a         0       60 min, 862 rules, clean
              layout
density-2     bd7a071   DRC, density rules   n/a         n/a     n/a         n/a         11      minimums fail without fill;
              layout                                                                     rules   Activ passes; no maximum
ir200-rec2    bd7a071   drop, 200 um feed    n/a         n/a     n/a         n/a         n/a     VDD 0.069%, VSS 0.078%
              layout
ir400-rec2    bd7a071   drop, 400 um feed    n/a         n/a     n/a         n/a         n/a     VDD 0.081%, VSS 0.078%
              layout
spares-1      1b18272   routed (flow)        +0.623      0       +0.073      none        0       166 spare groups; five port
                                                                                                 ties merged by repair
base-q1       1b18272   structure alone      n/a         n/a     n/a         n/a         n/a     ERROR: tie cell and net of
              draft                                                                              one name
base-q2       1b18272   slack, electrical,   +0.624      0       +0.099      none        n/a     5 checks passed
                        clocks
rec3          c38f601   sign-off, --record   +0.624      0       +0.099      none        0       41.94 mW, 2,988 spares;
                                                                                                 SIGNOFF PASS; wrote
                                                                                                 signoff.csv
spare-probes  299dfc2   own checks on probe  n/a         n/a     n/a         n/a         n/a     both chain checks fail on
                        layouts                                                                  an unstitched flop, pass
                                                                                                 on spares
digest-probe  3fd78cc   base digest, one     n/a         n/a     n/a         n/a         n/a     stops: instances and
                        cell moved                                                               placements differ
release-1.2   0d8f47e   clean clone,         +0.624      0       +0.099      none        0       41.94 mW; SIGNOFF PASS
                        make release                                                             with lock, own 8/8
eco1-route    e93c4c1   change in metal      +0.623      0       +0.085      none        0       26 nets routed again, 0
              (flow)                                                                             antenna rounds
eco-equiv     2c86fa5   change against the   n/a         n/a     n/a         n/a         n/a     EQUIVALENT, 38 s; a NAND2
                        patched RTL                                                              made NOR2: exit 2, 699 s
eco-faults    0d8f47e   planted flag faults  n/a         n/a     n/a         n/a         n/a     3 of 3 caught
eco1-first    cd6a5e2   change sign-off      n/a         n/a     n/a         none        n/a     stopped: extra DRC rules
              draft     (stopped)                                                                not turned off
eco1-rec      cd6a5e2   change sign-off,     +0.624      0       +0.099      none        0       41.95 mW; SIGNOFF PASS;
                        --record                                                                 frozen 0 changes, 26 nets
release-      8ae3782   clean clone,         +0.624      0       +0.099      none        0       both SIGNOFF PASS with
1.2.1                   make release                                                             lock, own 8/8 on each
grade-trial   421d2b4   placement at 7.0 ns  +0.054      0       not read    n/a         n/a     98,820 cells, +0.02% area;
                        (ideal clocks)                                                           0 failing, 13 within 5%
grade-flow    421d2b4   routed at 7.0 ns     +0.628      0       +0.082      none        0       offsets 1.108 to 1.184 /
              (flow)                                                                             0.455 to 0.506 ns
grade-timing  421d2b4   --only timing, both  +0.650      0       +0.082      none        n/a     all 8 timing checks pass
                        configurations       (+1.650                                             at 7.0 and at 8.0 ns
                                             at 8.0)
offset-probe  ddc361d   offset check on      n/a         n/a     n/a         n/a         n/a     fails: 0.016 to 0.131 ns
              (check)   release 1.2's base                                                       slow, 1,647 hold cells
rec4          ddc361d   sign-off, vfb_143,   +0.650      0       +0.082      none        0       45.91 mW; SIGNOFF PASS
                        --record (7.0 ns)                                                        with lock, faults 3/3
rec4          ddc361d   sign-off, vfb,       +1.650      0       +0.082      none        0       41.85 mW; SIGNOFF PASS
                        --record (8.0 ns)                                                        with lock, faults 3/3
release-1.3   0d18870   clean clone,         +0.650      0       +0.082      none        0       both SIGNOFF PASS with
                        make release         (+1.650                                             lock, record; own 9/9
                                             at 8.0)
density-      8ae3782   DRC, density rules   n/a         n/a     n/a         n/a         11      minimums fail without fill;
1.2.1         layout    on one core                                                      rules   no maximum; 46 min
drc-extra-    8ae3782   DRC, extra rules     n/a         n/a     n/a         n/a         n/a     stopped by the kernel's
1.2.1 first   layout    on one core                                                              memory limit at 151 min
drc-extra-    8ae3782   DRC, extra rules     n/a         n/a     n/a         n/a         0       64 min, clean, 862 rules
1.2.1         layout
drc-extra-    0d18870   DRC, extra rules     n/a         n/a     n/a         n/a         0       64 min, clean, 862 rules
1.3           layout                                                                             (a first run on one core
                                                                                                 stopped at 147 min)
density-1.3   0d18870   DRC, density rules   n/a         n/a     n/a         n/a         11      minimums fail without fill;
              layout                                                                     rules   no maximum; 24 min
area-1        0d18870   synthesis, 1.3 RTL   not timed   n/a     n/a         n/a         n/a     1,614,527 µm² by unit and
                                                                                                 register group
area-place1   2f28724   placement at 7.0 ns  −0.241      −0.642  not read    n/a         n/a     77,440 cells; 6 failing
                        (ideal clocks)                                                           from wr_valid
area-place2   d2c3517   placement at 7.0 ns  −0.394      −0.629  not read    n/a         n/a     5 failing from the copies'
                        (ideal clocks)                                                           chain links
area-trial    543f0c0   placement at 7.0 ns  +0.333      0       not read    n/a         n/a     77,548 cells, −20.7% area;
                        (ideal clocks)                                                           0 failing, 1 within 5%
area-flow1    543f0c0   routed at 7.0 ns     +0.417      0       +0.092      none        0       offset check fails: bank 5
              before    (flow)                                                                   0.416 ns fast
              trim
area-flow     543f0c0   routed at 7.0 ns     +0.464      0       +0.091      none        0       offsets 1.111 to 1.171 /
                        (flow)                                                                   0.450 to 0.488 ns
gate-faults-  fdc61e2   planted faults       n/a         n/a     n/a         n/a         n/a     42 of 45 caught, the same 3
a2                                                                                               not caught as release 1.3
rec5 first    45b3d22   sign-off, vfb_143,   +0.464      0       +0.091      none        0       SIGNOFF FAIL: ir, feed
                        --record (7.0 ns)                                                        points off the new die
ir-a1         961e8c6   --only ir, vfb_143   n/a         n/a     n/a         n/a         n/a     0.061 / 0.055%, pass
rec5          961e8c6   sign-off, vfb_143,   +0.464      0       +0.091      none        0       38.86 mW; SIGNOFF PASS
                        --record (7.0 ns)                                                        with lock, faults 3/3
rec5          961e8c6   sign-off, vfb,       +1.464      0       +0.091      none        0       35.32 mW; SIGNOFF PASS
                        --record (8.0 ns)                                                        with lock, faults 3/3
own-a1        961e8c6   own checks           n/a         n/a     n/a         n/a         n/a     10 of 10 pass; make equiv
                                                                                                 EQUIVALENT in 37 s
release-1.4   61ae9ba   clean clone,         +0.464      0       +0.091      none        0       both SIGNOFF PASS with
                        make release         (+1.464                                             lock, goals, record; own
                                             at 8.0)                                             10/10; 55 min
density-1.4   61ae9ba   DRC, density rules   n/a         n/a     n/a         n/a         12      minimums fail without fill,
              layout                                                                     rules   Activ among them; no
                                                                                                 maximum; 20 min
drc-extra-    61ae9ba   DRC, extra rules     n/a         n/a     n/a         n/a         0       47 min, clean, 862 rules
1.4           layout
side-141      53681b4   own check-side-sign  n/a         n/a     n/a         n/a         n/a     PASS, 12 of 12 runs; flush
                        on the new bench                                                         after a side fetch 16/8;
                                                                                                 release check 0 firings
4s-141        53681b4   own check-bench-     n/a         n/a     n/a         n/a         n/a     PASS, 24 of 24 runs at 7.0
                        four-state                                                               ns; 0 registers unknown
gf-141        53681b4   make gate-faults     n/a         n/a     n/a         n/a         n/a     44 of 47 caught; stale
                        on the new bench                                                         side push and tag 1 flush
                                                                                                 caught at the ports
fn-141        53681b4   sign-off vfb_143,    n/a         n/a     n/a         n/a         n/a     bench 16/16, gatesim 24/24,
                        --only function                                                          99.5/99.0%, mutants 26/30,
                                                                                                 18/20 (99 caught)
m91-141       53681b4   mutant 91 alone,     n/a         n/a     n/a         n/a         n/a     12 of 12 runs pass from all
                        all runs                                                                 ones, 4 runs from 3 random
                                                                                                 starts: survives
release-      f5e0d04   clean clone,         +0.464      0       +0.091      none        0       stopped: vfb_143 failed
1.4.1 first             make release                                                             record only (the two prior
                                                                                                 lead figures not in
                                                                                                 signoff.csv), 30 passed
rec-141       f5e0d04   --only design,bench  n/a         n/a     n/a         n/a         n/a     both configurations: the
                        --record                                                                 two lead figures (2,052
                                                                                                 beats, 2.004 lines) added
release-      2df2bdd   clean clone,         +0.464      0       +0.091      none        0       both SIGNOFF PASS, 31
1.4.1                   make release         (+1.464                                             checks, record 19/19; own
                                             at 8.0)                                             10/10; layout byte-identical
                                                                                                 to rec5; 59 min
fl-15         c7c4660   make all (flow),     +0.486      0       +0.090      none        0       77,169 cells, 69.0% placed;
                        release 1.5's RTL                                                        die 4,273,354 µm²
cross-15      24c1195,  --only crossings     n/a         n/a     n/a         n/a         n/a     new entry: FAIL on the old
              c7c4660   on old and new                                                           ring's netlist, PASS on the
                        netlists                                                                 new
rec6          5ec34be   sign-off vfb_143     +0.487      0       +0.090      none        0       SIGNOFF PASS, 30 checks;
                                                                                                 38.91 mW; mutants 26/30,
                                                                                                 18/20
rec6          5ec34be   sign-off vfb         +1.487      0       +0.090      none        0       SIGNOFF PASS, 30 checks;
                                                                                                 35.40 mW at 8.0 ns
own-15        5ec34be   own checks           n/a         n/a     n/a         n/a         n/a     10 of 10 PASS; 24 of 24
                                                                                                 four-state runs at 7.0 ns
gf-15         5ec34be   make gate-faults     n/a         n/a     n/a         n/a         n/a     44 of 47 caught, same three
                                                                                                 not
equiv-15      5ec34be   make equiv           n/a         n/a     n/a         n/a         n/a     EQUIVALENT, 60 s
density-1.5   fl-15     DRC, density rules   n/a         n/a     n/a         n/a         12      minimums fail without fill,
              layout                                                                     rules   Activ 34.71%; no maximum;
                                                                                                 30 min
drc-extra-    fl-15     DRC, extra rules     n/a         n/a     n/a         n/a         0       87 min, clean, 862 rules
1.5           layout
release-1.5   dbb0344   clean clone,         +0.487      0       +0.090      none        0       both SIGNOFF PASS, 31
                        make release         (+1.487                                             checks, record 19/19; own
                                             at 8.0)                                             10/10; layout byte-identical
                                                                                                 to fl-15; 93 min
============  ========  ===================  ==========  ======  ==========  ==========  ======  ==========================

A clean clone of commit 8ee10ca ran the CI command ``bash .ci/run`` (``make ci``) in 13 minutes:
``ci: 10 passed, 0 failed`` (run ``ci-1``). A clean clone of commit f7a29a2, with an empty HOME,
ran it in 9 minutes: ``ci: 11 passed, 0 failed`` (run ``ci-2``), and one of commit 0bbea8c
the same in 9 minutes (run ``ci-3``). A clean clone of commit 6fd8067, with an empty HOME, gave
``ci: 12 passed, 0 failed`` in 9 minutes, with the bench in four-state mode as a new step (run
``ci-4``). A clean clone of commit 04db06b (release 1.1's RTL and flow), with an empty HOME, gave
``ci: 12 passed, 0 failed`` in 10 minutes (run ``ci-5``). A clean clone of commit 5ecbcad (release
1.2.1 with its records), with an empty HOME, gave ``ci: 16 passed, 0 failed`` in 11 minutes, with
the change's cases, model tests, bench and flow through routing as new steps and the base digest
matched in the clone (run ``ci-6``). A clean clone of commit 0d18870 (release 1.3), with an empty
HOME, gave ``ci: 13 passed, 0 failed`` in 11 minutes, with the SRAM clock offset check as a new step,
the bench in four states at 7.0 ns and the views' check of both grades' constraints (run ``ci-7``).
A clean clone of commit 6a72c4f (release 1.4's scripts and records), with an empty HOME, gave ``ci:
14 passed, 0 failed`` in 11 minutes, with the sign of c in every bank as a new step (run ``ci-8``). A clean clone of commit
acb27bf (release 1.4.1's bench, checks and records), with an empty HOME, gave ``ci: 14 passed, 0
failed`` in 10 minutes, with the bank checks and the netlist's register check inside the existing
steps (run ``ci-9``). A clean clone of commit dbb0344 (release 1.5), with an empty HOME, gave ``ci: 14
passed, 0 failed`` in 16 minutes, with release 1.5's bench and layout in the existing steps, on a
machine shared with the extra-rule run (run ``ci-10``).

Records: ``place-1.rst`` (trial synthesis and first placement), ``vfb-1.rst`` (routing and the first
whole sign-off), ``vfb-2.rst`` (setup lost to slow long nets), ``vfb-3.rst`` (the passing run, with
excerpts of its report), ``closure-1.rst`` (correlation with the sign-off, register copies, cell
growth and the clean-checkout sign-off), ``release-1.0.rst`` (the release run). ``signoff.csv``
holds the figures of rec1, written by the sign-off command's ``--record``; corr1 and corr2 ran on
layouts of the flow's working state before commit b0f7cda, which that commit then changed. ``power-1.rst`` splits release 1.0.1's power,
``release-1.1.rst`` the release run of release 1.1, ``decks-1.1.rst`` the kit's extra and
density rules on its layout, and the drop runs at wider feed pitches used
``signoff/feed_points.py`` with the pitch as its third argument and ``--only ir``,
and ``rec2.rst`` records the gated layout's sign-off, its power beside release 1.0.1's, the clock
branches and the correlation. ``rec3.rst`` records the sign-off of the base with spare cells and
``release-1.2.rst`` its release run. ``eco1-rec.rst`` records the change in metal and its
sign-off, ``release-1.2.1.rst`` the release run of both, and ``eco1-region.png``, drawn by ``eco/region_picture.py``, its region;
``signoff.csv`` now holds rec3's figures and the change's. ``grade-trial.rst`` records the
synthesis and placement at 7.0 ns, and ``rec4.rst`` the whole sign-off of release 1.3's layout by
both configurations, with the SRAM clock offset per macro and the attempts that led to it;
``signoff.csv`` holds rec4's rows for vfb_143 and vfb (rec3's vfb rows replaced).
``release-1.3.rst`` records the release run of both configurations from a clean clone, and
``density-1.2.1.rst`` and ``drc-extra-1.2.1.rst`` the kit's density deck and extra rules on
release 1.2.1's GDS, and ``drc-extra-1.3.rst`` and ``density-1.3.rst`` the same on release 1.3's.
``area-1.rst`` splits release 1.3's synthesized area by unit and register group, ``area-trial.rst``
records the synthesis, floorplan and placements of the two-role bank at 7.0 ns (area-place1,
area-place2 and area-trial), and ``rec5.rst`` the whole sign-off of release 1.4's layout by both
configurations, its first run's drop failure, the SRAM offsets per macro and the own checks;
``signoff.csv`` holds rec5's rows for vfb_143 and vfb. ``release-1.4.rst`` records the release run of
both configurations from a clean clone of 61ae9ba, and ``density-1.4.rst`` and ``drc-extra-1.4.rst``
the kit's density deck and extra rules on its GDS. ``release-1.4.1.rst`` records the release run of release
1.4.1 from a clean clone of 2df2bdd, with the new bench; ``signoff.csv`` gained the two prior lead
figures of both configurations (run rec-141). ``rec6.rst`` records release 1.5's layout (run fl-15),
its whole sign-off by both configurations, the crossing entry on the old and the new netlist
(cross-15), the own checks (own-15), the planted gate faults (gf-15) and ``make equiv``
(equiv-15); ``signoff.csv`` holds rec6's rows for vfb_143 and vfb, and ``base-1.5.digest`` its
base layers. ``release-1.5.rst`` records the release run of release 1.5 from a clean clone of
dbb0344, and ``density-1.5.rst`` and ``drc-extra-1.5.rst`` the kit's density deck and extra rules
on its GDS.
