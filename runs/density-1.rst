density-1: the kit's density rules on the released layout
=========================================================

The released GDS (commit 0bbea8c, the layout of release-1.0) was judged with the kit's density
deck through the sign-off command's drc check:
``signoff run signoff/vfb_density.toml --only drc`` with ``decks.density = true``, its own output
folder, 21 minutes. The block carries no metal or front-end fill, so the global and window
minimums were expected to fail, and they did. No maximum failed. The main rules passed in the
same run.

::

  FAIL  drc          3 of 15 items passed, 1228 s
        fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.'
        fail rule/M1.j: 1 of '5.16. M1.j: Min. global Metal1 density [%]: 35.00.'
        fail rule/M2.j: 1 of '5.17. M2.j: Min. global Metal2 density [%]: 35.00.'
        fail rule/M2Fil.h: 18 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio
                           for any 800.0 x 800.0 µm2 chip area [%]: 25.00'
        fail rule/M3.j: 1 of '5.17. M3.j: Min. global Metal3 density [%]: 35.00.'
        fail rule/M3Fil.h: 16 of '5.18. M3Fil.h: Min. ... 25.00'
        fail rule/M4.j: 1 of '5.17. M4.j: Min. global Metal4 density [%]: 35.00.'
        fail rule/M4Fil.h: 12 of '5.18. M4Fil.h: Min. ... 25.00'
        fail rule/M5.j: 1 of '5.17. M5.j: Min. global Metal5 density [%]: 35.00.'
        fail rule/M5Fil.h: 24 of '5.18. M5Fil.h: Min. ... 25.00'
        fail rule/TM1.c: 1 of '5.22. TM1.c: Min. global TopMetal1 density [%]: 25.00.'
        fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.'
        note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist,
              RM_IHPSG13_1P_512x32_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
        note: the kit's extra rules were not run: decks.extra_rules is false in a design of
              over 10,000 cells

The deck's report holds a figure for each failing rule only. ``make density-table``
(``flow/density.py``) measures every layer that the deck checks, as the deck counts it (drawn
and filler shapes less slits, over the die outline, with the SRAMs' own layout), over the whole
block and in the same 24 windows of 800 µm. Every figure that the deck reported equals the
script's to the second decimal: the global Activ, Metal1 to Metal5 and TopMetal1 densities
(34.97, 31.02, 18.40, 22.59, 23.34, 11.64 and 9.15%) and the lowest failing window of Metal2 to
Metal5 (9.92, 15.84, 9.79 and 3.47%). The whole table is in the integration notes, Fill and
density.

=========  ======  =======  ===========  ===========  ======================
layer      whole   lowest   highest      minimum      over a maximum
                   window   window       (global,
                                         window)
=========  ======  =======  ===========  ===========  ======================
Activ      34.97%  32.78%   36.78%       35%, 25%     no (55%, 65%)
GatPoly    21.40%  20.16%   22.52%       15%, none    no maximum
Metal1     31.02%  29.36%   33.83%       35%, 25%     no (60%, 75%)
Metal2     18.40%  9.92%    32.01%       35%, 25%     no
Metal3     22.59%  15.84%   33.43%       35%, 25%     no
Metal4     23.34%  9.79%    41.59%       35%, 25%     no
Metal5     11.64%  3.47%    17.91%       35%, 25%     no
TopMetal1  9.15%   7.93%    10.50%       25%, none    no (70%)
TopMetal2  0%      0%       0%           25%, none    no (70%)
=========  ======  =======  ===========  ===========  ======================

No layer needs a change in the flow: fill can cure every failing minimum, and no layer is near a
maximum. The failures stay with the chip's fill, which the integration notes hand over.
