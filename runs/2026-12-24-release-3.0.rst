..
   ==========================================================================
   2026-12-24-release-3.0.rst : clean build and release runs of release 3.0
   ==========================================================================

=====================================================
Release 3.0: the folded derivative
=====================================================

Release 3.0 is commit ``7a9648d``, tagged ``v3.0``. It adds the folded
derivative's top, ``trg_top_folded``, on the released ``trg_part_lp``,
whose sign-off now holds one budget set for eight placements. The plan is
section 21 of the specification with review findings O1 to O4, the
budget derivation is in ``runs/2026-12-24-budgets-3.0.rst`` and the
layout attempts are in ``runs/2026-12-24-folded-layout.rst``.

1 Clean build
=============

``make signoff`` ran on a clean checkout of ``7a9648d`` with an empty
build folder and the default of eight threads. It took 97 minutes and
exited with 0, and its log holds no failing line. The verdicts follow::

    SIGNOFF PASS trg_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF OPEN trg_top (not signed off): 30 passed; open: mutants; not applicable: frozen, rebuilt, faults
    SIGNOFF OPEN trg_top_21 (not signed off): 31 passed; open: mutants; not applicable: rebuilt, faults
    SIGNOFF PASS trg_part_160: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF OPEN trg_top_160 (not signed off): 30 passed; open: mutants; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS trg_part_lp: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS trg_top_lp: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS trg_top_folded: 31 passed; not applicable: frozen, rebuilt, faults

The three tops that end in OPEN are open only on their ``tool:`` mutant
rows, with the same five survivors as in release 2.5. ``trg_part_lp``
passes its record check against the renewed setup slack of 0.350 ns,
and ``trg_top_folded`` against the row of its first passing run.

``make check-def-digests`` passed for all eight final DEFs: the seven
released levels equal their release digests, and the folded top equals
the digest of the working build's attempt A7, so the layout rebuilds
exactly::

    PASS build/trg_part_lp/6_final.def
    PASS build/trg_top_lp/6_final.def
    PASS build/trg_top_folded/6_final.def

Every own check passed: ``make checks``, ``make eco-checks`` and ``make
checks`` with ``GRADE=_160``, ``GRADE=_lp`` and ``GRADE=_folded``. The
folded level's list is the reset check, the floorplan check of both
levels, the scan shift, flat timing, flat clock, reset timing, Liberty
check, equivalence, output paths, the targets, the folded floorplan
check's bad cases and the hop estimate's bad case.

2 Release runs
==============

``signoff run --release`` ran in the clean checkout for every level that
passed, each into its own folder. All five pass::

    SIGNOFF PASS trg_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS trg_part_160: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS trg_part_lp: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS trg_top_lp: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS trg_top_folded: 31 passed; not applicable: frozen, rebuilt, faults

The release runs of the three open tops were not repeated, since their
layouts equal release 2.1's and 2.2's.

3 Targets of the folded top
===========================

The folded top's targets and the clean build's results are listed below.
``so`` is its whole sign-off run and ``own`` the project's own check of
that name (``make checks GRADE=_folded``).

=============================== =================== ========================== =====================
Target                          Limit               Result                     Run
=============================== =================== ========================== =====================
setup at slow, every mode       0 ns                +0.559 ns                  so
hold at fast, every mode        0 ns                +0.111 ns                  so
flat setup, hold                0 ns                +0.533, +0.082 ns          own check-flat-timing
partition budgets               one set, eight      every group of the four    own check-flat-timing,
                                placements          copies in both modes, and  so of ``trg_part_lp``
                                                    the partition's own run
hop estimate before placement   budget's wire       turn 0.341 against 0.650   ``hops.txt``
tap spread at slow              100 ps              32 ps                      own taps
skew, insertion delay           0.6, 5.1 ns         0.265, 2.333 ns            own check-flat-clock
hold buffers                    10%                 3.50%                      own hold buffers
IR drop                         1.5%                0.22%                      so
die area, aspect                5,000,000 um2,      4,977,436 um2, 1.095       so, own check-floorplan
                                0.9 to 1.1
utilization                     52% each top fence  51.2% input, 46.5% output  own utilization
pins                            west edge, order,   every pin, in order and    own check-floorplan
                                bands               bands
power, workload at typical      116 mW              105.38 mW (4:1: 105.14)    so
frame interval, latency         1,056, 1,085        1,056, 1,085 cycles        so
DRC, LVS                        clean               clean                      so
extra DRC rules                 clean               862 rules, no marker       A7 in the working
                                                                               build
scan                            eight chains shift  1,637 to 1,643 flops a     own check-scan
                                                    chain
reset                           no control unknown  known in every cycle       own check-reset
verdict                         SIGNOFF PASS        SIGNOFF PASS               so
=============================== =================== ========================== =====================

4 Noticed and not run
=====================

The extra DRC rules ran on the working build's A7, whose final DEF
equals the clean build's, and were not run again in the clean checkout.
The utilization check reports the input and output fences, and the
configuration fence, which lies in the spine and the turn channel, is
only reported by the floorplan check. The folded top's congestion was
read from the router's report, and no picture of the map was made. One
make rule, the early sign-off run's shift constraints, was corrected
after the tag, because it named ``constraints/trg_top_folded.shift.sdc``;
``make signoff`` does not use it, and continuous integration does.
