..
   ==========================================================================
   2026-12-24-release-2.3.rst : release 2.3 from a clean checkout
   ==========================================================================

===================================
Release 2.3 from a clean checkout
===================================

Release 2.3 is commit ``1d91a26``. A clean checkout of it, with an empty
build folder, ran ``make signoff`` with 8 threads: both 7.0 ns levels of
2.0 and the 2.1 change, both levels of the 160 MHz grade, both levels of
the power-recovered derivative, each from its sources to GDS with its
whole sign-off run, then the hand-off views of the four releases and the
project's checks on the four tops. It took 80 minutes (4,771 s), with
the release runs and continuous integration below sharing the machine,
and exited 0. The runs that decided the derivative are in the records
"Release 2.3: power starting point" and "Power-recovered derivative:
layouts of both levels".

1 Layouts
=========

The final DEFs of the five released levels equal their release builds'
digests (``make check-def-digests`` in this run)::

    PASS build/trg_part/6_final.def
    PASS build/trg_top/6_final.def
    PASS build/trg_top_21/7_final.def
    PASS build/trg_part_160/6_final.def
    PASS build/trg_top_160/6_final.def

The derivative's final DEFs equal those of the working build from which
its figures were first read (``d63034dfe1614ada`` for the partition,
``50cd44ee2236d1b0`` for the top), and the pin comparison with 2.0 reads
no difference: 339 pins, the template memory and 266 rows in the
partition, 129 pins, 13 blocks and 2,481 rows at the top.

2 Sign-off
==========

The verdict lines of the seven sign-off runs follow::

    SIGNOFF PASS trg_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF OPEN trg_top (not signed off): 30 passed; open: mutants; not applicable: frozen, rebuilt, faults
    SIGNOFF OPEN trg_top_21 (not signed off): 31 passed; open: mutants; not applicable: rebuilt, faults
    SIGNOFF PASS trg_part_160: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF OPEN trg_top_160 (not signed off): 30 passed; open: mutants; not applicable: frozen, rebuilt, faults
    SIGNOFF OPEN trg_part_lp (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF OPEN trg_top_lp (not signed off): 29 passed; open: mutants, levels; not applicable: frozen, rebuilt, faults

The derivative's partition is open on its own mutant check, 24 of 30
caught against 26, with two survivors in the patch's hunks that the
locked bench cannot show; ``signoff/pending`` lists it as a miss, with no
``tool:`` reason. The derivative's top is open on the command's mutant
fault, whose five survivors are five of 2.1's six, and on its level
check, which reads the partition's OPEN. Both derivative levels meet
their power goals and the exact cycle goals, and their record checks
compared every figure with the rows that the working build's runs wrote.
The derivative's main figures follow.

=============================== ============== ==============
Figure                          trg_part_lp    trg_top_lp
=============================== ============== ==============
power, workload at typical      19.15 mW       105.14 mW
goal                            21.5 mW        116 mW
setup at slow                   +0.626 ns      +0.641 ns
hold at fast                    +0.114 ns      +0.103 ns
static IR drop                  0.015%         0.75%
frame interval, latency         1,056, 1,085   1,056, 1,085
cell area                       362,789 um2    284,585 um2
=============================== ============== ==============

The release runs (``signoff run --release``) of the two derivative
configurations ran in the working build folder, whose derivative DEFs
equal this build's, each into a folder of its own::

    SIGNOFF FAIL trg_part_lp (not signed off): 29 passed; failed: mutants; ...
    SIGNOFF FAIL trg_top_lp (not signed off): 29 passed; failed: mutants, levels; ...

At the release bars nothing may be open, so each fails on its mutant
check, and the top also on its level check. The release runs of the five
earlier configurations were not repeated for this release: their DEFs
equal those of the 2.2 release build, whose release runs are recorded
in "Release 2.2 from a clean checkout".

3 Own checks and views
======================

Every own check passed: ``make checks``, ``make eco-checks``, ``make
checks GRADE=_160`` and ``make checks GRADE=_lp``, among them on the
derivative the flat timing at 7.0 ns (setup +0.602 ns, hold +0.084 ns),
the flat clock (skew 0.504 ns, insertion delay 2.255 ns), the scan shift
through 8 chains of 1,637 to 1,643 flops, the Liberty check, the
equivalence of the routed top, the pin comparison and the assertion
check (11 clean bench runs quiet, each of the 7 faults firing its own
assertion). The views' manifests of 2.2 and 2.3 named their SPEF files
the flow's extraction although they are sign-off's, through a fault in
the manifest rule, which commit ``5d01dc2`` mends; rewritten in this
build, they read sign-off extraction for all six files.

Continuous integration ran ``.ci/run`` from a fresh clone of commit
``e7053cf`` with an empty HOME and passed in 1,068 s, the bench,
coverage and mutants of all seven levels and the assertion check
included.

4 Not run
=========

The kit's extra DRC rules ran on the derivative's top in the working
build, not in this one. Power and IR drop are the typical corner's
alone. The partition's two new survivors have no test, since the bench
stays locked in this release.
