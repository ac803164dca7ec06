density-1.2.1: the kit's density rules on release 1.2.1's GDS
=============================================================

The GDS of release 1.2.1 (the change in metal on release 1.2's base, rebuilt from commit 8ae3782
by run release-1.2.1, SHA-256 695cd58a...87022e4f) was judged with the kit's density deck through
the sign-off command's drc check, in the release's clean clone: ``signoff run --only drc`` with a
configuration that differs from that commit's ``signoff/vfb_eco1.toml`` only in ``[decks]``
(``density = true``, ``extra_rules = false``). It was written in the clone for this run and is not
in the repository. The run was held to one core and took 2,786 s. The block carries no fill, so the
global and window minimums were expected to fail, and they did. No maximum failed, and the main
rules passed in the same run.

::

  FAIL  drc          3 of 14 items passed, 2786 s
        fail rule/M1.j: 1 of '5.16. M1.j: Min. global Metal1 density [%]: 35.00.'
        fail rule/M2.j: 1 of '5.17. M2.j: Min. global Metal2 density [%]: 35.00.'
        fail rule/M2Fil.h: 18 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio
                           for any 800.0 x 800.0 µm2 chip area [%]: 25.00'
        fail rule/M3.j: 1 of '5.17. M3.j: Min. global Metal3 density [%]: 35.00.'
        fail rule/M3Fil.h: 16 of '5.18. M3Fil.h: ... 25.00'
        fail rule/M4.j: 1 of '5.17. M4.j: Min. global Metal4 density [%]: 35.00.'
        fail rule/M4Fil.h: 13 of '5.18. M4Fil.h: ... 25.00'
        fail rule/M5.j: 1 of '5.17. M5.j: Min. global Metal5 density [%]: 35.00.'
        fail rule/M5Fil.h: 24 of '5.18. M5Fil.h: ... 25.00'
        fail rule/TM1.c: 1 of '5.22. TM1.c: Min. global TopMetal1 density [%]: 25.00.'
        fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.'

The layer figures of the same GDS from ``flow/density.py`` (drawn and filler shapes less slits,
over the die, 24 windows of 800 µm stepped by 400 µm), which counts as the deck does (run
density-1):

==========  ========  ===============  =============  ==============  ===============
layer       whole     global limits    lowest window  highest window  window limits
==========  ========  ===============  =============  ==============  ===============
Activ       35.10%    35% to 55%       32.98%         36.86%          25% to 65%
GatPoly     21.20%    at least 15%     19.88%         22.43%          none
Metal1      31.29%    35% to 60%       29.35%         34.12%          25% to 75%
Metal2      18.62%    35% to 60%       10.09%         31.73%          25% to 75%
Metal3      21.79%    35% to 60%       14.23%         33.46%          25% to 75%
Metal4      23.25%    35% to 60%       10.31%         41.22%          25% to 75%
Metal5      11.00%    35% to 60%       3.12%          17.07%          25% to 75%
TopMetal1   9.21%     25% to 70%       7.93%          10.50%          none
TopMetal2   0%        25% to 70%       0%             0%              none
==========  ========  ===============  =============  ==============  ===============

Activ meets its global minimum (35.10%) and every layer stays under its maximums. The chip's fill
must bring Metal1 to Metal5 and TopMetal1 to their minimums over the block, as the integration
notes say; TopMetal2 is the chip's own.
