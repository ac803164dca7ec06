density-1.3: the kit's density rules on release 1.3's GDS
=========================================================

Release 1.3's GDS (SHA-256 ea610381...a38b749f, rebuilt byte for byte by run release-1.3) was judged
with the kit's density deck through the sign-off command's drc check:
``signoff run signoff/vfb_density.toml --only drc`` with ``decks.density = true``, its own output
folder, 1,458 s at the command's own threading, niced. This is a record for the chip's fill, not a
pass: the block carries no fill, so the global and window minimums fail, as on earlier releases. No
maximum failed, and the main rules passed in the same run.

::

  FAIL  drc          3 of 14 items passed, 1458 s
        fail rule/M1.j: 1 of '5.16. M1.j: Min. global Metal1 density [%]: 35.00.'
        fail rule/M2.j: 1 of '5.17. M2.j: Min. global Metal2 density [%]: 35.00.'
        fail rule/M2Fil.h: 18 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio
                           for any 800.0 x 800.0 µm2 chip area [%]: 25.00'
        fail rule/M3.j: 1 of '5.17. M3.j: Min. global Metal3 density [%]: 35.00.'
        fail rule/M3Fil.h: 18 of '5.18. M3Fil.h: ... 25.00'
        fail rule/M4.j: 1 of '5.17. M4.j: Min. global Metal4 density [%]: 35.00.'
        fail rule/M4Fil.h: 13 of '5.18. M4Fil.h: ... 25.00'
        fail rule/M5.j: 1 of '5.17. M5.j: Min. global Metal5 density [%]: 35.00.'
        fail rule/M5Fil.h: 24 of '5.18. M5Fil.h: ... 25.00'
        fail rule/TM1.c: 1 of '5.22. TM1.c: Min. global TopMetal1 density [%]: 25.00.'
        fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.'

The layer figures of the same GDS from ``make density-table`` (``flow/density.py``, drawn and
filler shapes less slits over the die, 24 windows of 800 µm stepped by 400 µm):

==========  ========  ===============  =============  ==============  ===============
layer       whole     global limits    lowest window  highest window  window limits
==========  ========  ===============  =============  ==============  ===============
Activ       35.09%    35% to 55%       32.90%         36.93%          25% to 65%
GatPoly     21.23%    at least 15%     20.00%         22.41%          none
Metal1      31.22%    35% to 60%       29.43%         33.95%          25% to 75%
Metal2      18.61%    35% to 60%       10.23%         32.10%          25% to 75%
Metal3      21.46%    35% to 60%       14.07%         33.24%          25% to 75%
Metal4      22.93%    35% to 60%       10.40%         41.17%          25% to 75%
Metal5      11.22%    35% to 60%       3.17%          18.08%          25% to 75%
TopMetal1   9.21%     25% to 70%       7.93%          10.50%          none
TopMetal2   0%        25% to 70%       0%             0%              none
==========  ========  ===============  =============  ==============  ===============

Activ meets its global minimum (35.09%) with almost no margin, and Metal3 fails in 18 windows where
release 1.1 and 1.2.1 had 16. The table stands in the integration notes, Fill and density, for the
chip's fill.
