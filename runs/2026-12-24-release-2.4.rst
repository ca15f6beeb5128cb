..
   ==========================================================================
   2026-12-24-release-2.4.rst : release 2.4 from a clean checkout
   ==========================================================================

===================================
Release 2.4 from a clean checkout
===================================

Release 2.4 is commit ``87680ff``, a bench release: only the testbench,
its cases, their generator, the bench and case hunks of the 2.1 patch,
the pending rows and the text of the specification and interface
changed. A clean checkout of it, with an empty build folder, ran ``make
signoff`` with 8 threads: both 7.0 ns levels of 2.0 and the 2.1 change,
both levels of the 160 MHz grade and both levels of the derivative, each
from its sources to GDS with its whole sign-off run, then the hand-off
views of the four earlier releases and the project's checks on the four
tops. It took 82 minutes (4,950 s), with the release runs and continuous
integration below sharing the machine, and exited 0. The cases and the
survivors' analysis are in the record "Bench release 2.4: mutant
survivors and cases".

1 Layouts
=========

All seven final DEFs equal the digests of their release builds, those
of 2.1 and 2.2 for the five earlier levels and those of 2.3 for the
derivative (``make check-def-digests`` in this build)::

    9a0147f8c8d97904  trg_part/6_final.def
    986d55b402b37d8a  trg_top/6_final.def
    da0f3a418f14677b  trg_top_21/7_final.def
    ac7f5b35165d7899  trg_part_160/6_final.def
    6846f837e68f25e2  trg_top_160/6_final.def
    d63034dfe1614ada  trg_part_lp/6_final.def
    50cd44ee2236d1b0  trg_top_lp/6_final.def

The layouts, their sign-off figures and the hand-off views are those of
releases 2.1 to 2.3. Every level's timing, power and area figure in the
sign-off runs below equals its 2.3 release build's.

2 Sign-off
==========

The verdict lines of the seven sign-off runs follow::

    SIGNOFF PASS trg_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF OPEN trg_top (not signed off): 30 passed; open: mutants; not applicable: frozen, rebuilt, faults
    SIGNOFF OPEN trg_top_21 (not signed off): 31 passed; open: mutants; not applicable: rebuilt, faults
    SIGNOFF PASS trg_part_160: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF OPEN trg_top_160 (not signed off): 30 passed; open: mutants; not applicable: frozen, rebuilt, faults
    SIGNOFF OPEN trg_part_lp (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF OPEN trg_top_lp (not signed off): 30 passed; open: levels; not applicable: frozen, rebuilt, faults

The mutants caught by each level's bench, from the sign-off runs of the
clean 2.3 build (``1d91a26``) and of this build, follow. The draws follow
the RTL, which did not change, so each level draws the same mutants in
both.

================ ========== ========== ========== ========== ============
Level            All, 2.3   All, 2.4   Control,   Survivors  Branches,
                                       2.4        2.4        2.4
================ ========== ========== ========== ========== ============
``trg_part``     26 of 30   26 of 30   17 of 20   4          39 of 39
``trg_part_160`` 26 of 30   26 of 30   17 of 20   4          39 of 39
``trg_part_lp``  24 of 30   25 of 30   18 of 20   5          51 of 51
``trg_top``      24 of 30   25 of 30   18 of 20   5          274 of 276
``trg_top_21``   24 of 30   25 of 30   18 of 20   5          277 of 279
``trg_top_160``  24 of 30   25 of 30   18 of 20   5          277 of 279
``trg_top_lp``   25 of 30   26 of 30   18 of 20   4          289 of 291
================ ========== ========== ========== ========== ============

Lines are covered at 100% on every level, and the bench and gate-level
runs pass on every level with the cycle goals met (1,056 cycles a frame,
1,085 cycles of latency). The figures equal those of the working build's
function runs in the record of the bench.

The three tops of 2.0, 2.1 and the grade are open only on their mutant
check, the command's fault that ``signoff/pending`` lists for each with
a reason that starts with ``tool:``: five survivors (5, 6, 15, 26 and
28), none of which the command's analysis decides, tried again in this
build with the same result. The derivative's top passes its mutant check
at 26 of 30, one of its draw proved equivalent by the command, and is
open only on its level check, which reads the derivative partition's
OPEN. That partition is open on its own mutant check, 25 of 30 against
26: five survivors that differ only at its own ports, a listed miss in
``signoff/pending`` without a ``tool:`` reason.

The release runs (``signoff run --release``) of the two levels whose
whole run passes ran in this checkout, each into a folder of its own::

    SIGNOFF PASS trg_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS trg_part_160: 30 passed; not applicable: frozen, rebuilt, levels, faults

3 Own checks
============

Every own check passed: ``make checks``, ``make eco-checks``, ``make
checks GRADE=_160`` and ``make checks GRADE=_lp``, among them the flat
timing of the derivative at 7.0 ns (setup +0.602 ns, hold +0.084 ns),
its flat clock (skew 0.504 ns, insertion delay 2.255 ns), the pin
comparison, the comparison of the seven final DEFs with their release
digests, and the assertion check on the new cases: the 11 clean bench
runs fire no assertion, and each of the 7 faults fires its own.

4 Continuous integration
========================

``.ci/run`` from a fresh clone of commit ``87680ff`` with an empty
``HOME`` passed in 1,029 seconds while this build shared the machine
(2.3: 1,068 s). It runs the bench, coverage and mutants of all seven
levels and the assertion check.

5 Not run
=========

The release runs of the five other levels were not made: each has an
open item, which fails at the release bars, as the release records of
2.1 to 2.3 show for the same layouts. The kit's extra DRC rules were not
run again, since no layout changed. No survivor was removed by a change
of the design, of the draw, by ``mutants.keep``, by an extra bench or by
a coverage exclusion.
