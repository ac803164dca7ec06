drc-extra-1.4: the kit's extra DRC rules on release 1.4's GDS
=============================================================

Release 1.4's GDS (SHA-256 17940b06...165252e0, the one that run release-1.4 rebuilt byte for byte
from commit 61ae9ba) was judged with the kit's main and extra rules through the sign-off command's
drc check, in the release clone: ``signoff run signoff/vfb_drc_extra.toml --only drc`` with
``decks.extra_rules = true`` and its own output folder, at the command's own threading and niced,
beside the density run. The whole runs of rec5 and release-1.4 leave these rules out above 10,000
cells and ran the main rules only, clean. It passed in 47 minutes::

  PASS  drc          3 of 3 items passed, 2849 s
        note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist,
              RM_IHPSG13_1P_512x32_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
        note: density was not checked
  items: gds/wires 0 shapes of the database are missing from the GDS; gds/cells 0 cells
         differ between the GDS and the database; deck ran 862 KLayout rules

The report databases of the deck's parts hold no marker:

===============================  =====  =======
part                             rules  markers
===============================  =====  =======
main, front end                  41     0
main, back end                   540    0
wells                            9      0
extra, front end and devices     179    0
extra, latch-up and others       5      0
extra, metal and slits           88     0
total                            862    0
===============================  =====  =======

The released GDS is clean under the kit's main and extra rules. The SRAM macros are the kit's and
are checked at their edges only. The trim cells behind the SRAM offset cells, new in this release,
needed no change for these rules.
