..
   ==========================================================================
   2026-12-25-release-3.1.rst : clean build and release runs of release 3.1
   ==========================================================================

=====================================================
Release 3.1: the single-port derivative
=====================================================

Release 3.1 is commit ``e6c1144``, tagged ``v3.1``. It adds the
single-port derivative's top, ``trg_top_sp``, on the released
``trg_part_lp``, whose bench gains the run ``workload_sp``. The plan is
section 22 of the specification with review findings S1 to S4, the
writer's runs are in ``runs/2026-12-25-sp-writer.rst`` and the layout
attempts are in ``runs/2026-12-25-sp-layout.rst``.

1 Clean build
=============

``make signoff`` ran on a clean checkout of ``e6c1144`` with an empty
build folder and the thread counts that each stage sets. It took 104
minutes and exited with 0, and its log holds no failing line. The
verdicts follow::

    SIGNOFF PASS trg_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF OPEN trg_top (not signed off): 30 passed; open: mutants; not applicable: frozen, rebuilt, faults
    SIGNOFF OPEN trg_top_21 (not signed off): 31 passed; open: mutants; not applicable: rebuilt, faults
    SIGNOFF PASS trg_part_160: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF OPEN trg_top_160 (not signed off): 30 passed; open: mutants; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS trg_part_lp: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS trg_top_lp: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS trg_top_folded: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF OPEN trg_top_sp (not signed off): 30 passed; open: mutants; not applicable: frozen, rebuilt, faults

The four tops that end in OPEN are open only on their ``tool:`` mutant
rows. ``trg_top_sp`` catches 25 of 30 over all modules and 17 of 20 in
control, and its five survivors are listed in the pending list and in
the writer's record. ``trg_part_lp`` passes with its seventh bench run,
``workload_sp``, and its figures as before.

``make check-def-digests`` passed for all nine final DEFs. The eight
released levels equal their release digests, and the single-port top
equals the digest of the working build's attempt A2, so the layout
rebuilds exactly::

    PASS build/trg_part_lp/6_final.def
    PASS build/trg_top_lp/6_final.def
    PASS build/trg_top_folded/6_final.def
    PASS build/trg_top_sp/6_final.def

Every stage now names its own thread count, six for the top from
synthesis to the change stage and eight for its final stage and for
every partition and 2.1 change stage, the counts with which the
released layouts were built. The equal digests show that no stage took
another count.

Every own check passed: ``make checks``, ``make eco-checks`` and ``make
checks`` with ``GRADE=_160``, ``GRADE=_lp``, ``GRADE=_folded`` and
``GRADE=_sp``. The single-port level's list is the reset check, the
floorplan check of both levels, the scan shift, flat timing, flat clock,
reset timing, Liberty check, equivalence, output paths, the targets, the
single-port floorplan check's bad cases, and the writer's assertions
with their ten faults. The derivative's list now also compares the
partition bench's ``workload_sp`` files with the generator's, from a
recording of the single-port workload run.

2 Release runs
==============

``signoff run --release`` ran in the clean checkout for every level that
passed, each into its own folder. All five pass::

    SIGNOFF PASS trg_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS trg_part_160: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS trg_part_lp: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS trg_top_lp: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS trg_top_folded: 31 passed; not applicable: frozen, rebuilt, faults

The four open tops were not given release runs, since an open item fails
the release bars.

3 The kit's extra DRC rules
===========================

The kit's extra DRC rules ran in the clean checkout on every top, each
with ``make top-drc-extra`` or ``make eco-drc-extra`` in a folder of its
own, which runs sign-off's DRC alone with ``extra_rules = true`` and
``patience = 4``. Each ran 862 rules::

    PASS  drc          3 of 3 items passed, 841 s      (trg_top)
    PASS  drc          3 of 3 items passed, 894 s      (trg_top_21)
    PASS  drc          3 of 3 items passed, 917 s      (trg_top_160)
    PASS  drc          3 of 3 items passed, 854 s      (trg_top_lp)
    PASS  drc          3 of 3 items passed, 774 s      (trg_top_folded)
    PASS  drc          3 of 3 items passed, 565 s      (trg_top_sp)

Every run found no marker, no shape of the database missing from the GDS
and no cell that differs between them. The partitions' own sign-off runs
already run all 862 rules.

Two of these runs, started at the same moment as another make run in the
same checkout, first failed before they reached the DRC: both make runs
wrote the source digest through one scratch file, and one removed the
other's. Each digest and each patched copy is now written through a
scratch file or folder of its own process (commit ``6eef21d``, after the
tag), and the two runs passed when started again.

4 Targets of the single-port top
================================

The single-port top's targets and the clean build's results are listed
below. ``so`` is its whole sign-off run and ``own`` the project's own
check of that name (``make checks GRADE=_sp``).

=============================== =================== ========================== =====================
Target                          Limit               Result                     Run
=============================== =================== ========================== =====================
setup at slow, every mode       0 ns                +0.599 ns                  so
hold at fast, every mode        0 ns                +0.096 ns                  so
flat setup and hold             0 ns                +0.576 / +0.073 ns         own flat timing
partition budgets, four         the 3.0 set         held                       own flat timing
placements
tap spread at slow              100 ps              55 ps                      own taps
skew over flops and memories    0.6 ns              0.348 ns                   own flat clock
insertion delay                 5.1 ns              2.112 ns                   own flat clock
hold buffers                    10% of cell area    2.70%                      own hold buffers
IR drop at the top              1.5%                0.640%                     so
die area                        4,600,000 um2       4,557,512 um2              so
utilization, top fences         52%, one point      50.5% and 44.8%            own utilization
                                above at most
pins                            2.0's sides, order  held                       own floorplan
power, workload at typical      116 mW              105.98 mW                  so
frame interval, latency         1,450, 1,470        1,106 and 1,088 cycles     so
DRC, LVS                        clean               clean                      so
the kit's extra DRC rules       clean               862 rules, no marker       drc-extra
scan                            8 chains shift      8 chains of 1,653 to       own scan
                                                    1,658 flops
reset                           no unknown output   none in 400 cycles         own reset
mutants                         26 of 30, 14 of 20  25 of 30, 17 of 20         so (open, tool:)
verdict                         SIGNOFF PASS        SIGNOFF OPEN, mutants only so
=============================== =================== ========================== =====================

Coverage is 98.8% of lines and 97.9% of branches. The block's power
stands 0.84 mW above the 4:1 derivative's 105.14 mW.

5 Not done or not met
=====================

The single-port top is not signed off: its mutant check stays open on
five survivors that no port shows, as the pending list explains, and
the design was not changed to remove them. The H-tree's branches are
matched in buffers, not in length: the root reaches its three branch
buffers over 213, 1,336 and 1,655 um, and the spread of 55 ps comes
from the top metals' small wire delay. The abort and reset cases of the
writer run catch only general faults of the writer, since no fault
specific to them could be found that a port or an assertion shows. The
bank-6 gather register of the writer is loaded but never written to a
bank, and the wrapper holds each bank's read enable high while it is
idle, at about 0.30 pJ a cycle. These were found after the RTL was
frozen and stand as they are.
