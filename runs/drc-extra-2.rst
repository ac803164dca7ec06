drc-extra-2: the kit's extra DRC rules on the released layout
=============================================================

The released GDS (commit 0bbea8c, the layout of release-1.0, byte-identical in its DEF to
release-1.0.1's) was judged with the kit's main and extra rules through the sign-off command's
drc check: ``signoff run signoff/vfb_drc_extra.toml --only drc`` with
``decks.extra_rules = true``, its own output folder, 60 minutes at the command's own threading
(the largest extra deck runs flat on one core for 57 of them). The release bars leave these
rules out above 10,000 cells; run drc-extra had run them only on vfb-3's layout.

::

  PASS  drc          3 of 3 items passed, 3581 s
        note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist,
              RM_IHPSG13_1P_512x32_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
        note: density was not checked
  items: gds/wires 0 shapes of the database are missing from the GDS; gds/cells 0 cells
         differ between the GDS and the database; deck ran 862 KLayout rules

Rules that ran, with their markers (from the report databases of each part of the deck):

==================================  =====  =======================================  =======
part                                rules  rule groups                              markers
==================================  =====  =======================================  =======
main, front end                     41     PWB, Act, AFil, Gat, GFil, Cnt, CntB,    0
                                           pSD, TGO, npn13G2, Sdiod, LU
main, back end                      540    Metal1 to Metal5, vias, TopMetal1 and 2, 0
                                           fill, Pad, Seal, MIM, LBE, Slt, Pin,
                                           off-grid and angle checks of every layer
wells                               9      NW, NBL                                  0
extra, front end and devices        179    Seal, pSD, CntB, NW, npnG2, Pad,         0
                                           resistors (Rsil, Rhi, Rppd), MIM, Gat,
                                           TGO, Sal, GFil, AFil, LBE and others
extra, latch-up                     5      LU.a, LU.c, LU.c1, LU.d, LU.d1           0
extra, metal and slits              88     Slt (44), Metal1 to Metal5 (c, c1, d),   0
                                           MnFil and TMnFil, V1 to V4
total                               862                                             0
==================================  =====  =======================================  =======

No marker was found, so nothing was fixed in the flow and no second run was needed. The SRAM
macros are the kit's and are checked at their edges only, as in every DRC run of this block.
