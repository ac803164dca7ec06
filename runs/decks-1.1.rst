drc-extra-3 and density-2: the kit's extra and density rules on release 1.1's layout
===================================================================================

The gated layout of release 1.1 (commit bd7a071, byte-identical to rec2's) was judged with the
kit's extra rules and with its density rules, each in a sign-off drc run of its own
(``signoff/vfb_drc_extra.toml`` and ``signoff/vfb_density.toml`` with ``--only drc`` and their
own output folders), side by side.

drc-extra-3, 60 minutes, the main and extra rules:

::

  PASS  drc          3 of 3 items passed, 3578 s
        note: density was not checked
  items: gds/wires 0 shapes of the database are missing from the GDS; gds/cells 0 cells
         differ between the GDS and the database; deck ran 862 KLayout rules

The deck ran the same 862 rules as drc-extra-2 on release 1.0.1's layout and found no marker, so
the 695 SRAM input diodes and the new placement need no change.

density-2, 21 minutes, the main and density rules:

::

  FAIL  drc          3 of 14 items passed, 1230 s
        fail rule/M1.j, M2.j, M3.j, M4.j, M5.j: Min. global Metal1 to Metal5 density 35%
        fail rule/M2Fil.h: 18 windows, M3Fil.h: 16, M4Fil.h: 13, M5Fil.h: 24 (min. 25% per
             800 x 800 µm)
        fail rule/TM1.c, TM2.c: Min. global TopMetal1 and TopMetal2 density 25%

As on release 1.0.1's layout, the minimums of the layers that the chip's fill serves fail without
fill and no maximum does. Activ's global minimum (AFil.g) now passes at 35.00%, where release
1.0.1 had 34.97%, and Metal4 fails in 13 windows instead of 12. The integration notes give the
measured table (``make density-table``) for the chip's fill.
