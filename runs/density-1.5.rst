density-1.5: the kit's density rules on release 1.5's GDS
=========================================================

Release 1.5's GDS from run fl-15 (SHA-256 f530fa34...7ffea444) was judged with the kit's density
deck through the sign-off command's drc check, in the work tree: ``signoff run
signoff/vfb_density.toml --only drc`` with ``decks.density = true``, its own output folder, 1,809 s
at the command's own threading, niced, beside the whole runs of rec6. This is a record for the
chip's fill, not a pass: the block carries no fill, so the global and window minimums fail, as on
earlier releases. No maximum failed, and the main rules passed in the same run. The same failures
as on release 1.4's GDS, window by window in number::

  FAIL  drc          3 of 15 items passed, 1809 s
        fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.'
        fail rule/M1.j: 1 of '5.16. M1.j: Min. global Metal1 density [%]: 35.00.'
        fail rule/M2.j: 1 of '5.17. M2.j: Min. global Metal2 density [%]: 35.00.'
        fail rule/M2Fil.h: 18 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio
                           for any 800.0 x 800.0 µm2 chip area [%]: 25.00'
        fail rule/M3.j: 1 of '5.17. M3.j: Min. global Metal3 density [%]: 35.00.'
        fail rule/M3Fil.h: 17 of '5.18. M3Fil.h: ... 25.00'
        fail rule/M4.j: 1 of '5.17. M4.j: Min. global Metal4 density [%]: 35.00.'
        fail rule/M4Fil.h: 12 of '5.18. M4Fil.h: ... 25.00'
        fail rule/M5.j: 1 of '5.17. M5.j: Min. global Metal5 density [%]: 35.00.'
        fail rule/M5Fil.h: 24 of '5.18. M5Fil.h: ... 25.00'
        fail rule/TM1.c: 1 of '5.22. TM1.c: Min. global TopMetal1 density [%]: 25.00.'
        fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.'

The layer figures of the same GDS from ``make density-table`` (``flow/density.py``, drawn and
filler shapes less slits over the die of 4,273,353 µm², 24 windows of 800 µm stepped by 400 µm):

==========  ========  ===============  =============  ==============  ===============
layer       whole     global limits    lowest window  highest window  window limits
==========  ========  ===============  =============  ==============  ===============
Activ       34.71%    35% to 55%       32.79%         36.67%          25% to 65%
GatPoly     21.44%    at least 15%     19.91%         22.88%          none
Metal1      30.96%    35% to 60%       28.70%         33.85%          25% to 75%
Metal2      19.21%    35% to 60%       9.41%          31.63%          25% to 75%
Metal3      22.44%    35% to 60%       14.13%         33.16%          25% to 75%
Metal4      23.78%    35% to 60%       8.75%          41.09%          25% to 75%
Metal5      10.71%    35% to 60%       3.15%          17.80%          25% to 75%
TopMetal1   9.44%     25% to 70%       9.17%          10.50%          none
TopMetal2   0%        25% to 70%       0%             0%              none
==========  ========  ===============  =============  ==============  ===============

Activ stays just short of its global minimum (34.71% against 35%; release 1.4 34.68%), so the
chip's fill must add front-end fill over the block as well. The table stands in the integration
notes, Fill and density, for the chip's fill.
