..
   ==========================================================================
   2026-12-23-drc-extra-rules.rst : kit's extra DRC rules on the routed top
   ==========================================================================

========================================
Kit's extra DRC rules on the routed top
========================================

The top's sign-off runs leave out the kit's extra DRC rules, which the
command allows for a design of over 10,000 cells. They were run once on
the closed top layout of commit ``2030207``, whose GDS is the same as the
clean rebuild's of commit ``215db21``, with ``make top-drc-extra``. That
target copies the top's configuration with ``extra_rules = true`` and
``patience = 4`` and runs the DRC check alone into its own folder.

The check passed in 786 s::

    PASS  drc          3 of 3 items passed, 786 s
            note: black boxes, not checked inside: trg_part (passed in .../signoff/trg_part/report.json)
            note: density was not checked

The deck ran 862 rules, against the 590 of the top's sign-off run, and
every marker database of the run is empty. The partition's own sign-off
run already runs all 862 rules, so no layout of the block has been checked
with fewer.

=================== ================= =================
Run                 Rules             Markers
=================== ================= =================
top, sign-off       590               0
top, extra rules    862               0
partition           862               0
=================== ================= =================

An earlier attempt, on the outline at 3.3:1, was stopped after over 50
minutes. In this run the command ran the extra rules in six parts. The
command checked no density at either level, and the memories' insides
are the kit's and were not checked.
