..
   ==========================================================================
   2026-12-25-release-3.3.rst : clean build and release runs of release 3.3
   ==========================================================================

=====================================================
Release 3.3: the single-port top's write budget
=====================================================

Release 3.3 is commit ``b8aefaf``, tagged ``v3.3``. It bounds the
single-port top's frame interval and latency for every input with a
write budget, lays that top out anew with channels of 29.76 um, and
holds every top's channels between partitions to the specification's
30 um. The write budget and the layout are in
``runs/2026-12-25-sp-3.3.rst``.

1 Clean build
=============

``make signoff`` ran on a clean checkout of ``b8aefaf`` with an empty
build folder and the thread counts that each stage sets. It took
120 minutes and exited with 2, since the self-test top's flat
timing check and its views' budget table fail on one port group, as in
release 3.2. The log holds no other failing line. The verdicts follow::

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
rows, which were run again in version 1.6d with the same draws and
survivors: 25 of 30 on ``trg_top``, ``trg_top_21``, ``trg_top_160`` and
``trg_top_sp``. ``trg_top_sp`` passes every other check, its record
check against the working build's figures included.

All ten final DEFs equal their release digests. The nine levels other
than the single-port top equal those of their releases, and the
single-port top equals the digest of the working build's attempt B1, so
the new layout rebuilds exactly::

    PASS build/trg_part/6_final.def
    PASS build/trg_top/6_final.def
    PASS build/trg_top_21/7_final.def
    PASS build/trg_part_160/6_final.def
    PASS build/trg_top_160/6_final.def
    PASS build/trg_part_lp/6_final.def
    PASS build/trg_top_lp/6_final.def
    PASS build/trg_top_folded/6_final.def
    PASS build/trg_top_bist/6_final.def
    PASS build/trg_top_sp/6_final.def

Every own check of ``make checks``, ``make eco-checks`` and ``make
checks`` with ``GRADE=_160``, ``GRADE=_lp``, ``GRADE=_folded``,
``GRADE=_sp`` and ``GRADE=_bist`` passed, the new channel width cases of
the 4:1, folded, single-port and self-test tops included, but the
self-test top's flat timing check, which failed on ``u_part3``'s
``cfg_wdata`` as in release 3.2::

    FAIL func slow: u_part3 cfg_wdata* input   sees   1.12 to   2.04 ns (cfg_wdata[5], cfg_wdata[30]), budget -0.25 to 2.00 ns

``make GRADE=_bist views`` stopped on the same figures in the budget
table of the hand-off views, after the other view files were written.
The single-port top's own figures equal those of the working build:
flat setup +0.502 ns and hold +0.091 ns, taps 39 ps, skew 0.286 ns,
insertion delay 2.105 ns and 2.77% of hold buffers.

2 Release runs
==============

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

3 The kit's extra DRC rules
===========================

The kit's extra DRC rules ran on the single-port top in the working
build, whose final DEF equals the clean build's. Sign-off's DRC alone
with ``extra_rules = true`` found no marker among 862 rules::

    PASS  drc          3 of 3 items passed, 1161 s

The other tops' layouts are those of their releases, on which the same
rules passed in the clean checkouts of releases 3.1 and 3.2, and they
were not run again.

4 Channels between partitions
=============================

The floorplan check's channel widths read as below on the final
layouts. The six tops other than the single-port one print the miss as
FAIL and count it as a listed miss, since the pending list names each of
them. The width cases of each top's check, written from its placed
layout, passed 62 sites and refused 63.

================== ============== ============================
Top                Channels (um)  Floorplan check
================== ============== ============================
``trg_top``        30.24, three   3 listed misses, 0 failures
``trg_top_21``     30.24, three   3 listed misses, 0 failures
``trg_top_160``    30.24, three   3 listed misses, 0 failures
``trg_top_lp``     30.24, three   3 listed misses, 0 failures
``trg_top_folded`` 30.24, two     2 listed misses, 0 failures
``trg_top_sp``     29.76, three   passed, 0 failures
``trg_top_bist``   30.24, three   3 listed misses, 0 failures
================== ============== ============================

5 Not done or not met
=====================

The self-test top's flat timing check still misses on ``u_part3``'s
``cfg_wdata``, 2.04 ns at slow against 2.00 ns, as in release 3.2, and
the pending list holds it. The channels of 30.24 um stand in the six
released tops that were not laid out anew. The mutant rows of the four
open tops stay the command's fault. No input sequence was searched for
one that takes a single-port scoring past the 213 held columns that the
RTL allows.
