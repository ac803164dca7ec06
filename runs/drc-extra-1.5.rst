drc-extra-1.5: the kit's extra DRC rules on release 1.5's GDS
=============================================================

Release 1.5's GDS from run fl-15 (SHA-256 f530fa34...7ffea444, the one that run release-1.5 rebuilt
byte for byte from commit dbb0344) was judged with the kit's main and extra rules through the
sign-off command's drc check, in the work tree: ``signoff run signoff/vfb_drc_extra.toml --only
drc`` with ``decks.extra_rules = true`` and its own output folder, at the command's own threading,
niced and first in line for the kernel's out-of-memory killer, beside the release run and the
density run. The whole runs of rec6 and release-1.5 leave these rules out above 10,000 cells and
ran the main rules only, clean. It passed in 87 minutes (release 1.4's took 47 on a quieter
machine)::

  PASS  drc          3 of 3 items passed, 5204 s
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
