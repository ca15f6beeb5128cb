..
   ==========================================================================
   2026-12-24-release-2.2.rst : release 2.2 from a clean checkout
   ==========================================================================

===================================
Release 2.2 from a clean checkout
===================================

Release 2.2 is commit ``5c9074f``. A clean checkout of it, with an empty
build folder, ran ``make signoff`` with 8 threads: both 7.0 ns levels of
2.0 from their sources to GDS with their whole sign-off runs, the 2.1
change on the routed 2.0 top and its run, both levels of the 160 MHz
grade and their runs, the hand-off views of the three releases and the
project's checks on the three tops. It took 62 minutes, with the release
runs below sharing the machine, and exited 0. The runs that decided the
grade are in the records "160 MHz grade: starting point" and "160 MHz
grade: layouts of both levels".

1 Layouts
=========

The final DEFs of the 7.0 ns levels equal the digests of the release 2.1
build (``make check-def-digests`` in this run), so the shared flow
scripts, which now take the level's name, rebuild 2.0 and 2.1 as before::

    9a0147f8c8d97904  trg_part/6_final.def
    986d55b402b37d8a  trg_top/6_final.def
    da0f3a418f14677b  trg_top_21/7_final.def

The grade's final DEFs equal those of the working build from which its
figures were first read (``ac7f5b35165d7899`` for the partition,
``6846f837e68f25e2`` for the top), and the pin comparison with 2.0
reads no difference at either level: 339 pins, the template memory and
266 rows in the partition, 129 pins, 13 blocks and 2,481 rows at the top.

2 Sign-off
==========

The verdict lines of the five sign-off runs follow::

    SIGNOFF PASS trg_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF OPEN trg_top (not signed off): 30 passed; open: mutants; not applicable: frozen, rebuilt, faults
    SIGNOFF OPEN trg_top_21 (not signed off): 31 passed; open: mutants; not applicable: rebuilt, faults
    SIGNOFF PASS trg_part_160: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF OPEN trg_top_160 (not signed off): 30 passed; open: mutants; not applicable: frozen, rebuilt, faults

The only open item of each top is its mutant check, the sign-off
command's fault that ``signoff/pending`` lists for each top with a reason
that starts with ``tool:``. The grade's top draws the mutants of the 2.1
RTL, 24 of 30 caught with the same six survivors. Its ``levels`` check
found the grade partition's run at PASS on the same GDS and RTL, and the
record checks of both grade levels compared every figure with the rows
that their first whole runs wrote. ``signoff/pending`` holds no row for a
7.0 ns level beyond the two ``tool:`` mutant rows, and one for the grade's
top.

The release runs (``signoff run --release``) of the five configurations
ran in the working build folder, one after the other, each into a folder
of its own, on layouts that equal this build's (the DEFs above; the
working build's 7.0 ns GDS files were streamed before the GDS writer left
out its time stamp)::

    SIGNOFF PASS trg_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF FAIL trg_top (not signed off): 30 passed; failed: mutants; not applicable: frozen, rebuilt, faults
    SIGNOFF FAIL trg_top_21 (not signed off): 31 passed; failed: mutants; not applicable: rebuilt, faults
    SIGNOFF PASS trg_part_160: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF FAIL trg_top_160 (not signed off): 30 passed; failed: mutants; not applicable: frozen, rebuilt, faults

Both partitions pass the release bar, and the three tops fail it on
their mutant check alone.

3 Figures of the grade
======================

The grade's figures from this build follow, in ns, beside those of the
7.0 ns grade from the same build.

============================== ============= ============= ==============
Figure                         2.0 at 7.0 ns 2.1 at 7.0 ns 2.2 at 6.25 ns
============================== ============= ============= ==============
setup at slow, partition       +0.633        +0.633        +0.134
setup at slow, top             +0.582        +0.363        +0.132
hold at fast, partition        +0.109        +0.109        +0.108
hold at fast, top              +0.112        +0.112        +0.098
flat setup at slow             +0.554        +0.255        +0.110
flat hold at fast              +0.088        +0.088        +0.074
flat clock skew                0.283         0.283         0.462
power, typical, block (mW)     129.2         129.2         144.6
============================== ============= ============= ==============

Flat timing reads the kit's cell Liberty, which is the stricter one
(specification section 16.6). Every own check passed on the grade
(``make checks GRADE=_160``): the reset from unknown, the floorplan with
its fences and pin bands, scan shift of 128 bits through each of the 8
chains of 1,633 to 1,639 flops, flat timing in both modes with the port
budgets held by every copy, flat clock, reset timing, the Liberty check,
the equivalence of the routed top (EQUIVALENT), the output paths, the
level targets (taps 43 ps, hold buffers 1.91% and 3.17%, clock room 2
flops, spares, utilization 54.6%, 47.5% and 44.1%) and the pin
comparison. The hand-off constraints of the grade time every port that
sign-off's time, with setup slack from 0.020 ns below to 0.204 ns above
sign-off's and hold slack from 0.004 to 0.055 ns above.

4 Continuous integration
========================

``.ci/run`` from a fresh clone of commit ``c4d0750``, whose build files
equal those of the release, with an empty ``HOME``, passed in 779 seconds
while the release's build shared the machine. It now runs the bench,
coverage and mutants of both grade levels too.

5 Not run
=========

The kit's extra DRC rules were not run on the grade's top. The grade's
partition and top read their column outputs and result store read at
+0.134 and +0.132 ns, under the flow's repair margins, and no further
attempt was made on them.
