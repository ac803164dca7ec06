drc-extra-1.3: the kit's extra DRC rules on release 1.3's GDS
=============================================================

Release 1.3's GDS (SHA-256 ea610381...a38b749f, the one that run release-1.3 rebuilt byte for byte
from commit 0d18870) was judged with the kit's main and extra rules through the sign-off command's
drc check: ``signoff run signoff/vfb_drc_extra.toml --only drc`` with ``decks.extra_rules = true``
and its own output folder. The whole runs of rec4 and release-1.3 leave these rules out above
10,000 cells and ran the main rules only, clean.

A first run was held to one core. After 147 minutes it was still in the largest extra deck, and it
was stopped so that the record could be made before the release landed. The second run, at the
command's own threading and niced, passed in 64 minutes::

  PASS  drc          3 of 3 items passed, 3862 s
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
are checked at their edges only. The offset cells beside the SRAM clock pins (buffers and delay
cells of the kit's library) needed no change for these rules.
