..
   ==========================================================================
   2026-12-26-release-3.4.rst : wide-line space of TopMetal2 and release 3.4
   ==========================================================================

=========================================================
Release 3.4: the wide-line space of TopMetal2
=========================================================

The tops of 2.0, 2.1, the 160 MHz grade, the derivative and the
self-test broke the kit's rule TM2.bR once each, at (514.08, 1102.00):
at least 5 um between TopMetal2 lines where one of them is wider than 5
um and the two run side by side for more than 50 um. Sign-off's DRC,
the kit's extra rules included, passed those layouts. Release 3.4 moves
one line of the pair in a change stage on the routed database and adds
a check of the rule on every top's GDS.

1 The released layout
=====================

The 4:1 top of release 3.3 was rebuilt with ``make top-gds`` from a
clean checkout of ``v3.3``, beside the partition of this record's build,
whose final DEF equals its release digest. The top's final DEF equals
the release 2.1 digest of ``trg_top/6_final.def`` (``986d55b4``), so it
is the released layout. Its GDS holds two supply lines that the grid
builder adds where the memories cut the TopMetal1 straps short of the
northmost TopMetal2 pair: ``VDD`` at x = 15.18 to 1,002.98 um and
y = 1,095 to 1,101 um, and ``VSS`` at x = 25.18 to 1,012.98 um and
y = 1,103 to 1,109 um, both 6.0 um wide, 2 um apart. The technology LEF
gives TopMetal2 only its 2 um minimum space.

The project's new wide-line space check (``scripts/wide_space.py``) on
that GDS::

    wide_space: trg_top layer 134/0: 129 shapes, 22 wider than 5.0 um
    FAIL wide_space: 2.00 um at (514.08, 1102.00), edges 982.38 and 982.38 um long
    FAIL wide_space: 1 places closer than 5.0 um beside a line wider than 5.0 um over more than 50.0 um

The kit's TopMetal2 table, run alone on the same GDS with its recommended
rules (``run_drc.py --table=topmetal2``), executed TM2.bR and found no
marker. Its separation check runs between all TopMetal2 and the wide
part of it, and counts a facing edge of the same line as shielding, so
two lines that are both wide go unflagged. The wide-line space check
counts nothing as shielding. Its own cases (``tests/cases/wide_space``)
give three places on three bad pairs and pass three good ones, in CI.

2 A move at the grid stage, taken out
=====================================

The first change moved the ``VDD`` line 3 um down in the grid script.
The grid then passed the check and the kit's TopMetal1, TopVia2 and
TopMetal2 tables, but the global placement that followed differed from
the released one (16,880 lines of ``diff`` output on its DEF, 57,572 on
the detailed placement's), so every later stage and figure of the five
tops would have changed for one TopMetal2 line. The change was reverted,
and its build was stopped in the timing change stage.

3 The change stage
==================

``flow/trg_top/straps.tcl`` (stage ``5_4_straps``) reads the routed
database after the timing change stage and moves one line of each
supply pair of TopMetal2 that breaks the rule, with its TopVia2 arrays,
by what the space lacks; the final stage reads its database. A move must
keep each via inside a TopMetal1 strap of its net, 5 um to every other
supply line and signal shape that runs more than 50 um beside it and
2 um to all others, and the die; where neither line of a pair can move
the stage stops and names what blocks each. Asked for 30 um in a
scratch run on the released routed top, it stopped::

    strap spacing: TopMetal2 lines at y 1101.00 and 1103.00 um are 2.00 um apart and neither can move
    (VDD: via at x 922.38 um off its TopMetal1 strap; VSS: die edge)

In the build below it moved the ``VDD`` line of five tops and none of
the folded or single-port top::

    strap spacing: VDD TopMetal2 line x 15.18 to 1002.98 um, y 1095.00 to 1101.00 um, moved by -3.00 um

On the released routed 4:1 top no signal shape on TopMetal2 lies north
of y = 1,060 um and west of x = 1,100 um, so none stands near the line.
On the 4:1 top the placed, routed and changed DEFs (``3_3_place``,
``5_2_route``, ``5_3_eco``) equal those of the released build but for
their comment lines, and the final DEF differs from the released one in
58 lines of ``diff`` output: the ``VDD`` line and its 17 via arrays,
3 um lower. The pictures below show TopMetal1, TopVia2 and TopMetal2 of
the routed 4:1 top over x = 440 to 600 um and y = 1,075 to 1,115 um,
released (first) and with the line moved (second), drawn by ``make
top-straps-picture``.

.. image:: trg_top_3.3_straps.png
   :width: 600

.. image:: trg_top_3.4_straps.png
   :width: 600

4 Working build
===============

The build ran in an empty build folder on commit ``48aab63``: ``make
part-signoff``, then the steps of ``make signoff`` in its order, with
the stage thread counts of the make files. The verdicts::

    SIGNOFF PASS trg_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF OPEN trg_top (not signed off): 30 passed; open: mutants; not applicable: frozen, rebuilt, faults
    SIGNOFF OPEN trg_top_21 (not signed off): 31 passed; open: mutants; not applicable: rebuilt, faults
    SIGNOFF PASS trg_part_160: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF OPEN trg_top_160 (not signed off): 30 passed; open: mutants; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS trg_part_lp: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS trg_top_lp: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS trg_top_folded: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF OPEN trg_top_sp (not signed off): 30 passed; open: mutants; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS trg_top_bist: 31 passed; not applicable: frozen, rebuilt, faults

The four tops that end in OPEN are open only on their ``tool:`` mutant
rows. Each level's setup, hold and IR drop equal the release 3.3
figures of the README. Of the 146 figures of the run table
(``runs/signoff.csv``), 143 equal this build's; the other three are
``trg_top_160``'s cell area, wire length and power, which the table
holds from an earlier run and which the record check accepts within its
2%. The static drop of the 4:1 top reads 0.95433% on ``VDD`` and
0.93225% on ``VSS``, against 0.9545% and 0.9323% in the release run of
2.1.

The partitions', the folded top's and the single-port top's final DEFs
equal their release digests. The five changed tops' DEFs are the
digests of release 3.4 (``tests/cases/def_compare/release-3.4.sha256``).

The wide-line space check passed on all seven tops' GDS::

    PASS wide_space: no TopMetal2 closer than 5.0 um beside a line wider than 5.0 um over more than 50.0 um

Sign-off's DRC alone with the kit's extra rules (``make top-drc-extra``
with each grade, ``make eco-drc-extra``) found no marker among 862 rules
on each of the five changed tops:

================== ============ ========
Top                Run (s)      Markers
================== ============ ========
``trg_top``        834          0
``trg_top_21``     749          0
``trg_top_160``    671          0
``trg_top_lp``     756          0
``trg_top_bist``   1062         0
================== ============ ========

``make checks`` with every grade and ``make eco-checks`` ran on the
layouts. Every check passed but the self-test top's flat timing check,
which read ``u_part3``'s ``cfg_wdata`` at 2.04 ns against 2.00 ns as in
release 3.3, and ``make GRADE=_bist views`` stopped on the same figures
in its budget table. ``make checks`` without a grade failed at first on
``check-def-digests`` and on the refusals that read it, because the 3.4
digest file was not yet written, and passed in full once it was. The flat timing, tap spread,
skew, insertion delay and hold buffer figures of the five changed tops
equal those of release 3.3 in the README, and the self-test top's BIST
power check read 47.57 mW and a static drop of 0.887%, as released.

5 Clean build and release runs
==============================

``make signoff`` ran on a clean checkout of the release commit
``62ff5bc`` (tag ``v3.4``) with an empty build folder and the thread
counts that each stage sets. It took 98 minutes and exited with 2, on
the self-test top's flat timing check and its views' budget table
alone, as in release 3.3. Its ten verdicts equal those of the working
build above. All ten final DEFs equal their release digests, the five
changed tops' those of the working build::

    PASS build/trg_part/6_final.def
    PASS build/trg_part_160/6_final.def
    PASS build/trg_part_lp/6_final.def
    PASS build/trg_top_folded/6_final.def
    PASS build/trg_top_sp/6_final.def
    PASS build/trg_top/6_final.def
    PASS build/trg_top_21/7_final.def
    PASS build/trg_top_160/6_final.def
    PASS build/trg_top_lp/6_final.def
    PASS build/trg_top_bist/6_final.def

Every own check of ``make checks`` with every grade and of ``make
eco-checks`` passed but that flat timing check, the wide-line space
check on all seven tops included. The mutant draws of the four open
tops caught 25 of 30 as in 3.3, with the control draw at 18 of 20, and
the 4:1 top's static drop read 0.95433% on ``VDD`` and 0.93225% on
``VSS``, as in the working build.

``signoff run --release`` ran in the clean checkout for every level that
passed, each into its own folder. All six pass::

    SIGNOFF PASS trg_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS trg_part_160: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS trg_part_lp: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS trg_top_lp: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS trg_top_folded: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS trg_top_bist: 31 passed; not applicable: frozen, rebuilt, faults

The four open tops were not given release runs, since an open item fails
the release bars.

6 Not done or not met
=====================

The check and the stage hold TM2.bR alone. The kit's deck checks the
wide-line spaces of Metal1 to Metal5 (M1.e, M1.f, Mn.e, Mn.f) in the
same form, so two wide lines of those layers that face each other would
go unflagged as well. Those rules stand in the technology LEF's spacing
tables, which the router keeps on signal wires, but no own check holds
them on the grid's shapes, and no layout was searched for such a pair.
Only the 4:1 top's final DEF was compared with its released build line
by line; for the grade, the derivative and the
self-test the stages before the new one run on unchanged scripts, and
their setup, hold, area and power read as released. The self-test
top's flat timing miss, the channels of 30.24 um and the mutant rows of
the four open tops stand as in release 3.3.
