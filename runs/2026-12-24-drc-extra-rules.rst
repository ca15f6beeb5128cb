..
   ==========================================================================
   2026-12-24-drc-extra-rules.rst : kit's extra DRC rules on the 2.0 and 2.1 tops
   ==========================================================================

===================================================
Kit's extra DRC rules on the 2.0 and 2.1 tops
===================================================

The top's sign-off runs leave out the kit's extra DRC rules, which the
command allows for a design of over 10,000 cells. They last ran on the
1.0 top. Here they ran on the routed 2.0 top that ``make signoff`` rebuilt
from a clean checkout of commit ``9e8f51a`` (release 2.0's sources), with
``make top-drc-extra``, and on the 2.1 top made from it, with ``make
eco-drc-extra``. Each target copies its level's configuration with
``extra_rules = true`` and ``patience = 4`` and runs the DRC check alone
into a folder of its own. Both runs passed::

    PASS  drc          3 of 3 items passed, 760 s      (2.0 top)
    PASS  drc          3 of 3 items passed, 779 s      (2.1 top)
            note: black boxes, not checked inside: trg_part (passed in .../signoff/trg_part/report.json)
            note: density was not checked

======== ==================== ====== ======= ======================================
Top      Run                  Rules  Markers GDS against the database
======== ==================== ====== ======= ======================================
2.0      sign-off             590    0       0 shapes missing, 0 cells differ
2.0      extra rules          862    0       0 shapes missing, 0 cells differ
2.1      sign-off             590    0       0 shapes missing, 0 cells differ
2.1      extra rules          862    0       0 shapes missing, 0 cells differ
======== ==================== ====== ======= ======================================

The partition's own sign-off run already runs all 862 rules. The command
checked no density at either level, and the memories' insides are the
kit's and were not checked. Both runs were made in the working build
folder. The 2.1 run is that of the final layout, the one of commit
``29529ed``; an earlier run on the layout before the review's fixes also
passed, in 820 s. The release record compares the working layout with
the clean build's.

Grade and derivative tops
=========================

The same rules ran later on the routed top of the 160 MHz grade, whose
DEF equals that of the 2.2 release build, with ``make GRADE=_160
top-drc-extra``, and on the routed top of the power-recovered derivative,
the layout of its release run (T4 of its layout record), with ``make
GRADE=_lp top-drc-extra``. The target now copies the configuration of
the grade's own level. Both runs passed in the working build folder::

    PASS  drc          3 of 3 items passed, 731 s      (160 MHz grade top)
    PASS  drc          3 of 3 items passed, 780 s      (2.3 top)

======== ==================== ====== ======= ======================================
Top      Run                  Rules  Markers GDS against the database
======== ==================== ====== ======= ======================================
2.2      extra rules          862    0       0 shapes missing, 0 cells differ
2.3      extra rules          862    0       0 shapes missing, 0 cells differ
======== ==================== ====== ======= ======================================
