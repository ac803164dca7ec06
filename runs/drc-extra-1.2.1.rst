drc-extra-1.2.1: the kit's extra DRC rules on release 1.2.1's GDS
=================================================================

The GDS of release 1.2.1 (the change in metal on release 1.2's base, rebuilt from commit 8ae3782 by
run release-1.2.1, SHA-256 695cd58a...87022e4f) was judged with the kit's main and extra rules
through the sign-off command's drc check, in the release's clean clone: ``signoff run --only drc``
with a configuration that differs from that commit's ``signoff/vfb_eco1.toml`` only in
``decks.extra_rules = true``. It was written in the clone for this run and is not in the
repository.

The first run was held to one core. After 151 minutes, with a whole sign-off of release 1.3 on the
same machine, the kernel's out-of-memory killer stopped its largest extra deck (12.2 GB), and the
check ended as an error (``klayout exited with -9: no output``), not as a pass. The second run, at
the command's own threading and niced, passed in 64 minutes::

  PASS  drc          3 of 3 items passed, 3849 s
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

Release 1.2.1's GDS is therefore clean under the kit's main and extra rules, as release 1.1's was
(run drc-extra-3). The SRAM macros are the kit's and are checked at their edges only.
