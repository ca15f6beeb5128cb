..
   ==========================================================================
   release_history.rst : targets and results of every release
   ==========================================================================

==============================
Staurolite-TRG release history
==============================

Every release of the trigger block is a tagged commit of this
repository, named ``v`` and the release number (``v2.5`` for release
2.5).

1 Releases
==========

The block has had thirteen releases. Each rebuilds from its own commit,
and the commits after each change only run records and documents, but
for a make rule of the early sign-off run after 3.0, the scratch files
of the source copies after 3.1 and the reason of one pending row after
3.2. The current release is described in the README.

======= ========= ============================================================
Release Commit    Content
======= ========= ============================================================
3.4     62ff5bc   one TopMetal2 supply line of the tops of 2.0, 2.1, the
                  grade, the derivative and the self-test moved 3 um from
                  a line of the other net, to the kit's 5 um beside a wide
                  line (TM2.bR), with their placement and signal routing
                  kept, and a check of that rule on every top's GDS
3.3     b8aefaf   the single-port derivative ``trg_top_sp`` with a write
                  budget that bounds its frame interval at 1,269 cycles and
                  its latency at 1,299 for every input, cut frames included,
                  laid out anew with channels of 29.76 um, and every top's
                  floorplan check holding the channels between partitions
                  to 30 um, with the other tops' released 30.24 um as
                  listed misses
3.2     330253a   a memory self-test derivative, ``trg_top_bist``: March C-
                  with two backgrounds on all 13 memories, started through a
                  reset with ``bist_start`` high, in 2.3's outline on the
                  released ``trg_part_lp``, and every released layout as
                  before
3.1     e6c1144   a smaller derivative, ``trg_top_sp``: the 2.3 words at every
                  port with the frame store on seven single-port banks, in
                  an outline sized from the top's needs (4,073.28 x
                  1,118.88 um, 9.5% smaller), on the released
                  ``trg_part_lp``, and every released layout as before
3.0     7a9648d   a folded derivative, ``trg_top_folded``: the 2.3 function on
                  the released ``trg_part_lp`` in a near-square outline with
                  every signal pin on the west edge, the partition signed off
                  against one budget set for eight placements, and every
                  released layout as before
2.5     7b221c7   a bench release: the derivative's partition tested at its
                  own ports by a bench of its own, with its input rules in
                  the interface, and every layout and view as released in
                  2.1 to 2.3
2.4     87680ff   a bench release: resets in test mode, template numbers
                  from every lane and the case of review finding R3, with
                  every layout and view as released in 2.1 to 2.3
2.3     1d91a26   a power-recovered derivative of the 7.0 ns block, 105.1 mW
                  against 129.2 mW, both levels laid out anew in the 2.0
                  outline and pins with the 2.1 function, beside the
                  levels of 2.1 and 2.2, which rebuild as released
2.2     5c9074f   a 160 MHz grade of the 2.1 function, both levels laid out
                  anew at 6.25 ns in the 2.0 outline and pins, beside the
                  7.0 ns levels, which rebuild as in 2.1
2.1     29529ed   ``REVISION`` (0x0201) and the frame record's sequence
                  number, as a change on the routed 2.0 top in Via1, Metal2,
                  Via2 and Metal3 alone, on 25 of its spare cells
2.0     694524b   the count in the RTL, a new layout of both levels with every
                  top unit in its fence, spare cells, room on the clock
                  leaves and repair margins taken from sign-off's extraction
1.1     bfa1c5f   the count of centers above ``THRESHOLD`` in the frame
                  record, as a change on the routed 1.0 top
1.0     df9d327   the first layout of both levels
======= ========= ============================================================

2 Closed and open items
=======================

What is closed and open at each release is given below. At every release
the partition's sign-off run ends in SIGNOFF PASS, and the top's in
SIGNOFF OPEN, open only on its mutant check (24 of 30 mutants caught
before release 2.4 and 25 of 30 since, against 26 required). At the
release bars, where nothing may be open, the partition passes and the
top fails on that check alone. The derivative is the exception: up to
release 2.4 its partition ended in SIGNOFF OPEN too, on its own mutant
check, and in release 2.4 its top passed the mutant check and was open on
the level check, which read the partition's OPEN. Since release 2.5 both
levels of the derivative end in SIGNOFF PASS. Every own check passes at
each release but 3.2, 3.3 and 3.4. At 3.2 the self-test top's flat
timing check reads one port group of ``u_part3`` 0.04 ns over its
budget. At 3.3 and 3.4 that miss stands, and the floorplan check reads
the channels between partitions of the six tops other than the
single-port one at 30.24 um against 30 um, which the pending list holds
as misses.

======================== ============================ =========================
Item                     Closed                       Open
======================== ============================ =========================
3.4, wide-line space     all that 3.3 closed, TM2.bR  the older tops' mutants
                         on the five tops that broke  and the single-port top's
                         it (the wide-line space      (the command's fault);
                         check passes on every top)   the self-test top's flat
                                                      check of ``u_part3``'s
                                                      ``cfg_wdata``; the
                                                      30.24 um channels of the
                                                      six other tops; F3; F4
3.3, write budget        all that 3.2 closed, the     the older tops' mutants
                         single-port top's latency    and the single-port top's
                         and interval for every input (the command's fault);
                         (its writer run holds every  the self-test top's flat
                         whole frame to both limits), check of ``u_part3``'s
                         its channels of 29.76 um     ``cfg_wdata``; the
                                                      30.24 um channels of the
                                                      six other tops; F3; F4
3.2, memory self-test    all that 3.1 closed, every   the older tops' mutants
                         item of the self-test top's  (the command's fault);
                         sign-off (SIGNOFF PASS), its the flat check of
                         memory fault check, BIST     ``u_part3``'s
                         power and IR drop, test time ``cfg_wdata`` at 2.04 ns
                                                      against 2.00; F3; F4
3.1, single-port         all that 3.0 closed, every   the tops' mutants (five
derivative               item of the single-port top  survivors each, the
                         but its mutants, the         command's fault), the
                         partition's run of the       single-port top's among
                         single-port workload, stage  them; F3; F4
                         thread counts, the kit's
                         extra DRC rules on every top
                         in the clean checkout
3.0, folded derivative   all that 2.5 closed, every   the tops' mutants (five
                         item of the folded top, the  survivors, the command's
                         partition's new budget set   fault); F3; F4
                         (its sign-off and the flat
                         check of both tops)
2.5, bench               all that 2.4 closed, both    the tops' mutants (five
                         levels of the derivative     survivors, the command's
                         (its partition's mutants 27  fault); F3; F4
                         of 30 on its own bench, its
                         top's level check), the
                         partition's input rules
                         stated and checked
2.4, bench               all that 2.3 closed, the     the partition's mutants
                         derivative top's mutants     of the derivative (25 of
                         (26 of 30), the bench case   30, five survivors that
                         of R3, the reset in test     only its own ports show);
                         mode stated and tested, the  the tops' mutants (five
                         derivative's DEFs held to    survivors, the command's
                         the 2.3 build                fault); F3; F4
2.3, derivative          every item of both levels    mutants of both levels
                         but the mutants, the power   (the partition's draw 24
                         goals, exact cycle goals,    of 30 with two new
                         flat timing, the pin and     survivors beyond the
                         DEF comparisons, the         locked bench; the top's
                         assertions and their         five of 2.1's six); F3;
                         faults, F9, the grade's      F4 (Metal5 at 86.7% of
                         top row renewed and its      the middle cut); the
                         extra DRC rules              bench case of R3; the
                                                      top's clock saving
2.2, 160 MHz grade       every item of both levels at mutants (2.1's draw); F4
                         6.25 ns but the top's        (the middle cut at 70%
                         mutants, flat timing, the    of Metal3 and 84% of
                         pin and DEF comparisons,     Metal5); the bench case
                         F3 (busy register by the     of R3
                         pins), F9 (no net past 8
                         loads with its diodes)
2.1                      all that 2.0 closed, the     mutants; F3, F4 (checked
                         change's frozen check and    at the middle cut, no
                         goals, four masks, the       overflow added), F9; the
                         equivalence of the changed   review's R1 (a spare
                         netlist, spare report with   group 1,017 um from its
                         tie and tree loads (F6),     flops) and the bench case
                         extra DRC rules on 2.0 and   of R3
                         2.1, the Liberty comparison
2.0                      all that 1.0 closed, fences, mutants; the findings
                         scan pin bands, spares,      left open in the design
                         clock leaf room, margins     review (F3, F4, F6, F9)
                         no smaller than 1.0's
1.1                      all that 1.0 closed, the     mutants; the change's
                         change's frozen check and    flops far from the sort;
                         goals, flat timing +0.099    no spares
                         ns, equivalence of the
                         changed netlist
1.0                      setup and hold in both modes mutants (the command's
                         at every corner, port        fault); the output units
                         budgets, crossings,          in the spine; no spares;
                         equivalence, bench, coverage ``scan_out[0]`` apart;
                         antennas, grid, IR drop,     flat hold +0.039 ns
                         DRC, LVS, die area,
                         utilization
======================== ============================ =========================

3 Release 3.3
=============

Release 3.3 gives the single-port derivative, ``trg_top_sp``, a write
budget that bounds its frame interval and latency for every input,
frames cut by the next header included: the input is held once one
scoring has lost 210 columns to frame store writes (section 22 of the
specification with review finding S5, ``runs/2026-12-25-release-3.3.rst``).
Its RTL is the patch ``eco/release-3.3.patch`` over the patches of 2.1,
2.3 and 3.1, and its top is laid out anew, 4,076.64 x 1,118.88 um, with
channels of 29.76 um between its partitions.

.. image:: ../runs/trg_top_3.3.png
   :width: 600

The routed single-port top, ``trg_top_sp``, from the working build of
release 3.3, whose final DEF the clean build repeated: the input region
in the west with the correction table and the seven single-port banks on
end in three columns, the partitions ``u_part0`` to ``u_part3`` in a row
above the spine, 29.76 um apart, and the output region with the result
store in the east.

The specification's targets and the results of every level of
release 3.3 are given in the following table. Every figure
comes from ``make signoff`` on a clean checkout of commit ``b8aefaf``
with an empty build folder (``runs/2026-12-25-release-3.3.rst``). Setup,
hold, IR drop, mutants and the verdict are those of each level's sign-off
run, with setup at the slow corner and hold at the fast corner. The flat
timing across both levels, the tap spread of the H-tree, the skew and
insertion delay over all flops and memory clock pins, the hold buffers
and the channels between partitions come from the project's own checks.
A partition's flat and clock figures are measured with its top and
stand in the top's row. The first row gives the limits, which are least
values for the slacks and the caught mutants and greatest values for the
rest. The IR drop limit of 1.5% a level keeps the sum of both levels
within the specification's 3%.

================== ===== ====== ====== ====== ====== ====== ===== ========= ======= ===== ======= ======== =======
Level              Clock Setup  Hold   Flat   Flat   Tap    Skew  Insertion Hold    IR    Channel Mutants  Verdict
                   (ns)  (ns)   (ns)   setup  hold   spread (ns)  delay     buffers drop  (um)
                                       (ns)   (ns)   (ps)         (ns)      (%)     (%)
================== ===== ====== ====== ====== ====== ====== ===== ========= ======= ===== ======= ======== =======
limit                    0      0      0      0      100    0.6   5.1       10      1.5   30      26 of 30 PASS
``trg_part``       7.0   +0.633 +0.109 \-     \-     \-     \-    \-        2.05    0.015 \-      26 of 30 PASS
``trg_top``        7.0   +0.582 +0.112 +0.554 +0.088 64     0.283 2.017     3.27    0.95  30.24   25 of 30 OPEN
``trg_top_21``     7.0   +0.363 +0.112 +0.255 +0.088 64     0.283 2.017     3.27    0.95  30.24   25 of 30 OPEN
``trg_part_160``   6.25  +0.134 +0.108 \-     \-     \-     \-    \-        1.91    0.017 \-      26 of 30 PASS
``trg_top_160``    6.25  +0.132 +0.098 +0.110 +0.074 43     0.462 2.023     3.17    1.07  30.24   25 of 30 OPEN
``trg_part_lp``    7.0   +0.350 +0.114 \-     \-     \-     \-    \-        2.18    0.015 \-      27 of 30 PASS
``trg_top_lp``     7.0   +0.641 +0.103 +0.602 +0.084 59     0.504 2.255     3.34    0.75  30.24   26 of 30 PASS
``trg_top_folded`` 7.0   +0.559 +0.111 +0.533 +0.082 32     0.265 2.333     3.50    0.22  30.24   26 of 30 PASS
``trg_top_sp``     7.0   +0.540 +0.106 +0.502 +0.091 39     0.286 2.105     2.77    0.64  29.76   25 of 30 OPEN
``trg_top_bist``   7.0   +0.571 +0.101 +0.458 +0.082 82     0.344 2.192     3.81    0.75  30.24   26 of 30 PASS
================== ===== ====== ====== ====== ====== ====== ===== ========= ======= ===== ======= ======== =======

The bench of every top but the single-port one gave a frame interval
of 1,056 cycles and a latency of 1,085 cycles, against the
specification's 1,450 and 1,470. The single-port top gave 1,106 cycles
on the workload and 1,088 for a frame with no input behind it, 1,126
for frames sent back to back at the full input rate, and its writer run
read 1,268 and 1,297 with frames cut by the next header; its bounds for
any input are 1,269 cycles between records while the next frame is
queued and 1,299 after the last word of a frame that finds the engine
idle (the 1,298 given at the release was one cycle short). DRC, LVS and
antennas passed at every level by sign-off, and the port budgets held
in all four placements of every top but the self-test top. The
single-port top took 105.91 mW, its die was 4,076.64 x 1,118.88 um
(4,561,271 um2) against the goal of 4,600,000 um2, and its fences stood
at 50.3% and 45.2%. The channels between partitions were 30.24 um in
every top but the single-port one, against the specification's 30 um,
which the pending list held as misses. The kit's extra DRC rules passed
on every top (862 rules, no marker). The tops of 2.0, 2.1, the grade,
the derivative and the self-test nonetheless broke the kit's rule
TM2.bR once each, at (514.08, 1102.00): two TopMetal2 supply lines 6 um
wide and 2 um apart over 988 um, which neither sign-off's DRC nor the
extra rules flag. Release 3.4 moves one of them.

The block was not signed off at release 3.3. Release 3.3 is commit
``b8aefaf`` (tag ``v3.3``). From a clean checkout of it with an empty
build folder, ``make signoff`` built all ten levels to GDS and through
sign-off in 120 minutes. All ten final DEFs equaled those of their
release builds (``make check-def-digests``), the nine released levels
as before and the single-port top as in the working build of 3.3. The
7.0 ns partition, the grade's partition, both levels of the derivative,
the folded top and the self-test top ended in SIGNOFF PASS and passed
their release runs. The three tops of 2.0, 2.1 and the grade and the
single-port top ended in SIGNOFF OPEN, open only on the mutant check,
which the pending list held as a fault of the sign-off command, once
for each top (section 2). Every own check passed but the self-test
top's flat timing check, which read ``u_part3``'s ``cfg_wdata`` at 2.04
ns against the partition's budget of 2.00 ns, and the floorplan check's
channel widths on the six tops, which the pending list named.

4 Release 3.2
=============

Release 3.2 adds the memory self-test derivative, ``trg_top_bist``, on
the released ``trg_part_lp``: March C- with two backgrounds on all 13
memories of the power-recovered block in its 4:1 slot, started through a
reset with ``bist_start`` high and reported on ``bist_done`` and
``bist_fail`` (section 23 of the specification with review findings M1
to M5, ``runs/2026-12-25-release-3.2.rst``). Its RTL is the patch
``eco/release-3.2.patch`` over ``eco/release-2.1.patch`` and
``eco/release-2.3.patch``.

.. image:: ../runs/trg_top_3.2.png
   :width: 600

The routed self-test top, ``trg_top_bist``, from the clean build of
release 3.2: the input region in the west with its eight memories on end
and ``bist_in`` among them, the partitions ``u_part0`` to ``u_part3`` in
a row above the spine, whose configuration fence holds ``cfg_ctrl`` and
``bist_cfg``, and the output region with the result store and
``bist_out`` in the east.

The specification's targets and the results of every level of
release 3.2 are given in the following table. Every figure
comes from ``make signoff`` on a clean checkout of commit ``330253a``
with an empty build folder (``runs/2026-12-25-release-3.2.rst``). Setup,
hold, IR drop, mutants and the verdict are those of each level's sign-off
run, with setup at the slow corner and hold at the fast corner. The flat
timing across both levels, the tap spread of the H-tree, the skew and
insertion delay over all flops and memory clock pins, and the hold
buffers come from the project's own checks. A partition's flat and clock
figures are measured with its top and stand in the top's row. The first
row gives the limits, which are least values for the slacks and the
caught mutants and greatest values for the rest. The IR drop limit of
1.5% a level keeps the sum of both levels within the specification's 3%.

================== ===== ====== ====== ====== ====== ====== ===== ========= ======= ===== ======== =======
Level              Clock Setup  Hold   Flat   Flat   Tap    Skew  Insertion Hold    IR    Mutants  Verdict
                   (ns)  (ns)   (ns)   setup  hold   spread (ns)  delay     buffers drop
                                       (ns)   (ns)   (ps)         (ns)      (%)     (%)
================== ===== ====== ====== ====== ====== ====== ===== ========= ======= ===== ======== =======
limit                    0      0      0      0      100    0.6   5.1       10      1.5   26 of 30 PASS
``trg_part``       7.0   +0.633 +0.109 \-     \-     \-     \-    \-        2.05    0.015 26 of 30 PASS
``trg_top``        7.0   +0.582 +0.112 +0.554 +0.088 64     0.283 2.017     3.27    0.95  25 of 30 OPEN
``trg_top_21``     7.0   +0.363 +0.112 +0.255 +0.088 64     0.283 2.017     3.27    0.95  25 of 30 OPEN
``trg_part_160``   6.25  +0.134 +0.108 \-     \-     \-     \-    \-        1.91    0.017 26 of 30 PASS
``trg_top_160``    6.25  +0.132 +0.098 +0.110 +0.074 43     0.462 2.023     3.17    1.07  25 of 30 OPEN
``trg_part_lp``    7.0   +0.350 +0.114 \-     \-     \-     \-    \-        2.18    0.015 27 of 30 PASS
``trg_top_lp``     7.0   +0.641 +0.103 +0.602 +0.084 59     0.504 2.255     3.34    0.75  26 of 30 PASS
``trg_top_folded`` 7.0   +0.559 +0.111 +0.533 +0.082 32     0.265 2.333     3.50    0.22  26 of 30 PASS
``trg_top_sp``     7.0   +0.599 +0.096 +0.576 +0.073 55     0.348 2.112     2.70    0.64  25 of 30 OPEN
``trg_top_bist``   7.0   +0.571 +0.101 +0.458 +0.082 82     0.344 2.192     3.81    0.75  26 of 30 PASS
================== ===== ====== ====== ====== ====== ====== ===== ========= ======= ===== ======== =======

The bench of every top but the single-port one gave a frame interval of
1,056 cycles and a latency of 1,085 cycles, against the specification's
1,450 and 1,470. The derivative's goals, and the folded top's, are these
two figures exactly. The single-port top gave 1,106 and 1,088 cycles,
and 1,126 for frames sent back to back at the full input rate, since
each frame's 70 writes of the frame store held a column each. DRC, LVS
and antennas passed at every level, and the port budgets held in all
four placements of every top but the self-test top. The derivative's
partition was signed off against one budget set for its four placements
in ``trg_top_lp`` and its four in ``trg_top_folded``, which leaves the
fold's turn 0.65 ns of wire, so its setup slack read 0.350 ns where the
released set gave 0.626 ns, and its bench has replayed the single-port
top's workload at its ports since 3.1. The folded top took 105.38 mW on
the bench's workload at the typical corner, against its goal of 116 mW
and the 4:1 derivative's 105.14 mW. Its die was 2,334.72 x 2,131.92 um
(4,977,436 um2, aspect 1.095) against 5,000,000 um2 and 0.9 to 1.1, and
its fences stood at 51.2% and 46.5% against 52%. The single-port top
took 105.98 mW, its die was 4,073.28 x 1,118.88 um (4,557,512 um2)
against the goal of 4,600,000 um2, 9.5% below the 4:1 top's, and its
fences stood at 50.5% and 44.8%. The kit's extra DRC rules passed on
every top (862 rules, no marker).

The self-test top ran its memory test in 5,130 cycles against the
specification's 5,300. It took 105.95 mW on the workload, and 47.57 mW
in BIST by the project's own power check, whose static drop read 0.887%
against 1.5%. The fault check found every one of its 24 memory faults
and passed the healthy memories.

The block was not signed off at release 3.2. Release 3.2 is commit
``330253a`` (tag ``v3.2``). From a clean checkout of it with an empty
build folder, ``make signoff`` built all ten levels to GDS and through
sign-off in 123 minutes. All ten final DEFs equaled those of their
release builds (``make check-def-digests``), the nine released levels as
before and the self-test top as in the working build. The 7.0 ns
partition, the grade's partition, both levels of the derivative, the
folded top and the self-test top ended in SIGNOFF PASS and passed their
release runs. The three tops of 2.0, 2.1 and the grade and the
single-port top ended in SIGNOFF OPEN, open only on the mutant check,
which the pending list held as a fault of the sign-off command, once for
each top (section 2). Every own check passed but the self-test top's
flat timing check, which read ``u_part3``'s ``cfg_wdata`` at 2.04 ns
against the partition's budget of 2.00 ns, so ``make signoff`` exited
with 2 on that check alone. The pending list gave the six layouts that
tried it.

5 Release 3.1
=============

Release 3.1 adds the single-port derivative, ``trg_top_sp``: the 2.3
words at every port with the frame store on seven single-port banks, in
an outline sized from the top's needs, on the released ``trg_part_lp``
(section 22 of the specification, ``runs/2026-12-25-release-3.1.rst``).

.. image:: ../runs/trg_top_3.1.png
   :width: 600

The routed single-port top, ``trg_top_sp``, from the clean build of
release 3.1: the input region in the west with its eight memories on end
in three columns, the partitions ``u_part0`` to ``u_part3`` in a row
above the spine, and the output region with the result store in the
east.

The specification's targets and the results of every level of
release 3.1 are given in the following table. Every figure
comes from ``make signoff`` on a clean checkout of commit ``e6c1144``
with an empty build folder (``runs/2026-12-25-release-3.1.rst``). Setup,
hold, IR drop, mutants and the verdict are those of each level's sign-off
run, with setup at the slow corner and hold at the fast corner. The flat
timing across both levels, the tap spread of the H-tree, the skew and
insertion delay over all flops and memory clock pins, and the hold
buffers come from the project's own checks. A partition's flat and clock
figures are measured with its top and stand in the top's row. The first
row gives the limits, which are least values for the slacks and the
caught mutants and greatest values for the rest. The IR drop limit of
1.5% a level keeps the sum of both levels within the specification's 3%.

================== ===== ====== ====== ====== ====== ====== ===== ========= ======= ===== ======== =======
Level              Clock Setup  Hold   Flat   Flat   Tap    Skew  Insertion Hold    IR    Mutants  Verdict
                   (ns)  (ns)   (ns)   setup  hold   spread (ns)  delay     buffers drop
                                       (ns)   (ns)   (ps)         (ns)      (%)     (%)
================== ===== ====== ====== ====== ====== ====== ===== ========= ======= ===== ======== =======
limit                    0      0      0      0      100    0.6   5.1       10      1.5   26 of 30 PASS
``trg_part``       7.0   +0.633 +0.109 \-     \-     \-     \-    \-        2.05    0.015 26 of 30 PASS
``trg_top``        7.0   +0.582 +0.112 +0.554 +0.088 64     0.283 2.017     3.27    0.95  25 of 30 OPEN
``trg_top_21``     7.0   +0.363 +0.112 +0.255 +0.088 64     0.283 2.017     3.27    0.95  25 of 30 OPEN
``trg_part_160``   6.25  +0.134 +0.108 \-     \-     \-     \-    \-        1.91    0.017 26 of 30 PASS
``trg_top_160``    6.25  +0.132 +0.098 +0.110 +0.074 43     0.462 2.023     3.17    1.07  25 of 30 OPEN
``trg_part_lp``    7.0   +0.350 +0.114 \-     \-     \-     \-    \-        2.18    0.015 27 of 30 PASS
``trg_top_lp``     7.0   +0.641 +0.103 +0.602 +0.084 59     0.504 2.255     3.34    0.75  26 of 30 PASS
``trg_top_folded`` 7.0   +0.559 +0.111 +0.533 +0.082 32     0.265 2.333     3.50    0.22  26 of 30 PASS
``trg_top_sp``     7.0   +0.599 +0.096 +0.576 +0.073 55     0.348 2.112     2.70    0.64  25 of 30 OPEN
================== ===== ====== ====== ====== ====== ====== ===== ========= ======= ===== ======== =======

The bench of every top but the single-port one gives a frame interval
of 1,056 cycles and a latency of 1,085 cycles, against the
specification's 1,450 and 1,470. The derivative's goals, and the folded
top's, are these two figures exactly. The single-port top gives 1,106
and 1,088 cycles, and 1,126 for frames sent back to back at the full
input rate, since each frame's 70 writes of the frame store hold a
column each. DRC, LVS and antennas pass at every level, and the port budgets
hold in all four placements of every top. The derivative's partition is
now signed off against one budget set for its four placements in
``trg_top_lp`` and its four in ``trg_top_folded``, which leaves the
fold's turn 0.65 ns of wire, so its setup slack reads 0.350 ns where the
released set gave 0.626 ns, and its bench has replayed the single-port
top's workload at its ports since 3.1. The folded top takes 105.38 mW
on the bench's workload at the typical corner, against its goal of 116
mW and the 4:1 derivative's 105.14 mW. Its die is 2,334.72 x 2,131.92
um (4,977,436 um2, aspect 1.095) against 5,000,000 um2 and 0.9 to 1.1,
and its fences stand at 51.2% and 46.5% against 52%. The single-port
top takes 105.98 mW, its die is 4,073.28 x 1,118.88 um (4,557,512 um2)
against the goal of 4,600,000 um2, 9.5% below the 4:1 top's, and its
fences stand at 50.5% and 44.8%. The kit's extra DRC rules pass on every
top (862 rules, no marker). The four tops that end in OPEN are open only
on the mutant check (section 2).

6 Release 3.0
=============

Release 3.0 adds the folded derivative, ``trg_top_folded``: the 2.3
function on the released ``trg_part_lp`` in a near-square outline with
every signal pin on the west edge, the partition signed off against one
budget set for eight placements (section 21 of the specification,
``runs/2026-12-24-release-3.0.rst``).

.. image:: ../runs/trg_top_3.0.png
   :width: 420

The routed folded top from the clean build of release 3.0: the west
column with the input region's eight memories on end in the south and
the result store in the north, the partitions ``u_part0`` and
``u_part1`` in the south row and ``u_part3`` and ``u_part2`` in the
north row, the spine between the rows and the turn channel along the
east edge.

The specification's targets and the results of every level of the
release 3.0 are given in the following table. Every figure
comes from ``make signoff`` on a clean checkout of commit ``7a9648d``
with an empty build folder (``runs/2026-12-24-release-3.0.rst``). Setup,
hold, IR drop, mutants and the verdict are those of each level's sign-off
run, with setup at the slow corner and hold at the fast corner. The flat
timing across both levels, the tap spread of the H-tree, the skew and
insertion delay over all flops and memory clock pins, and the hold
buffers come from the project's own checks. A partition's flat and clock
figures are measured with its top and stand in the top's row. The first
row gives the limits, which are least values for the slacks and the
caught mutants and greatest values for the rest. The IR drop limit of
1.5% a level keeps the sum of both levels within the specification's 3%.

================== ===== ====== ====== ====== ====== ====== ===== ========= ======= ===== ======== =======
Level              Clock Setup  Hold   Flat   Flat   Tap    Skew  Insertion Hold    IR    Mutants  Verdict
                   (ns)  (ns)   (ns)   setup  hold   spread (ns)  delay     buffers drop
                                       (ns)   (ns)   (ps)         (ns)      (%)     (%)
================== ===== ====== ====== ====== ====== ====== ===== ========= ======= ===== ======== =======
limit                    0      0      0      0      100    0.6   5.1       10      1.5   26 of 30 PASS
``trg_part``       7.0   +0.633 +0.109 \-     \-     \-     \-    \-        2.05    0.015 26 of 30 PASS
``trg_top``        7.0   +0.582 +0.112 +0.554 +0.088 64     0.283 2.017     3.27    0.95  25 of 30 OPEN
``trg_top_21``     7.0   +0.363 +0.112 +0.255 +0.088 64     0.283 2.017     3.27    0.95  25 of 30 OPEN
``trg_part_160``   6.25  +0.134 +0.108 \-     \-     \-     \-    \-        1.91    0.017 26 of 30 PASS
``trg_top_160``    6.25  +0.132 +0.098 +0.110 +0.074 43     0.462 2.023     3.17    1.07  25 of 30 OPEN
``trg_part_lp``    7.0   +0.350 +0.114 \-     \-     \-     \-    \-        2.18    0.015 27 of 30 PASS
``trg_top_lp``     7.0   +0.641 +0.103 +0.602 +0.084 59     0.504 2.255     3.34    0.75  26 of 30 PASS
``trg_top_folded`` 7.0   +0.559 +0.111 +0.533 +0.082 32     0.265 2.333     3.50    0.22  26 of 30 PASS
================== ===== ====== ====== ====== ====== ====== ===== ========= ======= ===== ======== =======

The bench of every top gives a frame interval of 1,056 cycles and a
latency of 1,085 cycles, against the specification's 1,450 and 1,470.
The derivative's goals, and the folded top's, are these two figures
exactly. DRC, LVS and antennas pass at every level, and the port budgets
hold in all four placements of every top. The derivative's partition is
now signed off against one budget set for its four placements in
``trg_top_lp`` and its four in ``trg_top_folded``, which leaves the
fold's turn 0.65 ns of wire, so its setup slack reads 0.350 ns where the
released set gave 0.626 ns. The folded top takes 105.38 mW on the bench's
workload at the typical corner, against its goal of 116 mW and the 4:1
derivative's 105.14 mW. Its die is 2,334.72 x 2,131.92 um (4,977,436
um2, aspect 1.095) against 5,000,000 um2 and 0.9 to 1.1, its fences
stand at 51.2% and 46.5% against 52%, and the kit's extra DRC rules
pass on it (862 rules, no marker). The three tops that end in OPEN are
open only on the mutant check (section 2).

7 Release 2.5
=============

Release 2.5 is a bench release too. Its layouts and hand-off views are
those of releases 2.1 to 2.3, whose final DEFs it rebuilds exactly. The
derivative's partition, ``trg_part_lp``, is tested at its own ports by a
testbench of its own, ``tb/part_tb.sv``, with six runs whose cases come
from ``model/make_part_cases.py``, and the interface states the
partition's input rules (section 20 of the specification,
``runs/2026-12-24-release-2.5.rst``). Every figure below comes from
``make signoff`` on a clean checkout of the 2.5 commit ``7b221c7``; the
in-place figures are those of the 2.4 clean build.

================================== ================= ======================= ===================
Target, ``trg_part_lp``, 2.5       Limit             In place (2.4), own     Run
                                                     bench (2.5)
================================== ================= ======================= ===================
mutants, all modules               26 of 30          25, 27 of 30            so-part-lp
mutants, control logic             14 of 20          18, 20 of 20            so-part-lp
coverage of lines and branches     90%               100%, 100%              so-part-lp
bench runs, RTL time               12 runs, 40 s     11 / 4.9 s, 6 / 0.17 s  so-part-lp
gate level, both netlists          every run, 4      pass, pass              so-part-lp
                                   starts
power, workload at typical         21.5 mW           19.148 mW, 19.148 mW    so-part-lp
``trg_top_lp`` power               116 mW            105.14 mW, 105.14 mW    so-top-lp
``trg_top_lp`` frame, latency      1,056, 1,085      1,056, 1,085 cycles     so-top-lp
``trg_top_lp`` verdict             SIGNOFF PASS      OPEN (levels), PASS     so-top-lp
input rules, broken drivers        each fails        7 of 7 fail on their    own
                                                     rule                    check-part-rules
================================== ================= ======================= ===================

Since release 2.5 the derivative's partition has a testbench of its own,
``tb/part_tb.sv``, which checks every functional output in every cycle
against the reference model and the interface's statements, and its own
input rules on its own drivers (specification section 20). Its workload
run replays the block's workload at the partition's ports, so its power
stays 19.148 mW. It catches 27 of 30 mutants of the unchanged draw
(control 20 of 20), against 25 and 18 in place: the hop's column outputs
and the read tags kept through a reset now show. Three survivors remain,
each of which shows only under an input that the partition's rules
forbid: a chain word right after a short reset, a pass start within
three cycles of an access, and ``test_mode`` high at a clock edge. They
are listed in the specification and the release record.

The specification's targets and the results of every level of release
2.5 are given in the following table. Every figure
comes from ``make signoff`` on a clean checkout of commit ``7b221c7``
with an empty build folder (``runs/2026-12-24-release-2.5.rst``). Setup,
hold, IR drop, mutants and the verdict are those of each level's sign-off
run, with setup at the slow corner and hold at the fast corner. The flat
timing across both levels, the tap spread of the H-tree, the skew and
insertion delay over all flops and memory clock pins, and the hold
buffers come from the project's own checks. A partition's flat and clock
figures are measured with its top and stand in the top's row. The first
row gives the limits, which are least values for the slacks and the
caught mutants and greatest values for the rest. The IR drop limit of
1.5% a level keeps the sum of both levels within the specification's 3%.

================ ===== ====== ====== ====== ====== ====== ===== ========= ======= ===== ======== =======
Level            Clock Setup  Hold   Flat   Flat   Tap    Skew  Insertion Hold    IR    Mutants  Verdict
                 (ns)  (ns)   (ns)   setup  hold   spread (ns)  delay     buffers drop
                                     (ns)   (ns)   (ps)         (ns)      (%)     (%)
================ ===== ====== ====== ====== ====== ====== ===== ========= ======= ===== ======== =======
limit                  0      0      0      0      100    0.6   5.1       10      1.5   26 of 30 PASS
``trg_part``     7.0   +0.633 +0.109 \-     \-     \-     \-    \-        2.05    0.015 26 of 30 PASS
``trg_top``      7.0   +0.582 +0.112 +0.554 +0.088 64     0.283 2.017     3.27    0.95  25 of 30 OPEN
``trg_top_21``   7.0   +0.363 +0.112 +0.255 +0.088 64     0.283 2.017     3.27    0.95  25 of 30 OPEN
``trg_part_160`` 6.25  +0.134 +0.108 \-     \-     \-     \-    \-        1.91    0.017 26 of 30 PASS
``trg_top_160``  6.25  +0.132 +0.098 +0.110 +0.074 43     0.462 2.023     3.17    1.07  25 of 30 OPEN
``trg_part_lp``  7.0   +0.626 +0.114 \-     \-     \-     \-    \-        2.18    0.015 27 of 30 PASS
``trg_top_lp``   7.0   +0.641 +0.103 +0.602 +0.084 59     0.504 2.255     3.34    0.75  26 of 30 PASS
================ ===== ====== ====== ====== ====== ====== ===== ========= ======= ===== ======== =======

The bench of every top gives a frame interval of 1,056 cycles and a
latency of 1,085 cycles, against the specification's 1,450 and 1,470.
The derivative's goals are these two figures exactly. DRC, LVS and
antennas pass at every level, and the port budgets hold in all four
placements of every top. The derivative takes 105.14 mW on the bench's
workload at the typical corner, against its goal of 116 mW, and its
partition 19.148 mW, against 21.5 mW. The 7.0 ns block of 2.0 and 2.1
takes 129.24 mW and the 160 MHz grade 144.59 mW, for which the
specification sets no goal. The three tops that end in OPEN are open
only on the mutant check (section 2).

8 Release 2.4
=============

Release 2.4 is a bench release. Its layouts and hand-off views are those
of releases 2.1 to 2.3, whose final DEFs it rebuilds exactly, and only
the testbench, its cases and their generator changed: resets in test mode
between two clock edges, template numbers from every lane, and the
sequence case of review finding R3 (section 19 of the specification,
``runs/2026-12-24-bench-2.4.rst``). The mutants caught by each level's
bench follow, from the clean builds of the 2.3 commit ``1d91a26`` and of
the 2.4 commit ``87680ff`` (``runs/2026-12-24-release-2.4.rst``). The
draws follow the RTL, so they are the same in both.

================ =========== =========== =========== =============================
Level            2.3, all    2.4, all    2.4,        2.4 verdict
                                         control
================ =========== =========== =========== =============================
``trg_part``     26 of 30    26 of 30    17 of 20    SIGNOFF PASS
``trg_part_160`` 26 of 30    26 of 30    17 of 20    SIGNOFF PASS
``trg_part_lp``  24 of 30    25 of 30    18 of 20    SIGNOFF OPEN, mutants (miss)
``trg_top``      24 of 30    25 of 30    18 of 20    SIGNOFF OPEN, mutants (tool)
``trg_top_21``   24 of 30    25 of 30    18 of 20    SIGNOFF OPEN, mutants (tool)
``trg_top_160``  24 of 30    25 of 30    18 of 20    SIGNOFF OPEN, mutants (tool)
``trg_top_lp``   25 of 30    26 of 30    18 of 20    SIGNOFF OPEN, levels
================ =========== =========== =========== =============================

9 Release 2.3
=============

Release 2.3 adds the power-recovered derivative, ``trg_part_lp`` and
``trg_top_lp``, laid out anew at 7.0 ns with the function of release 2.1
in the 2.0 outline and pins. Its targets and results are given in the
following table. Every figure comes from ``make signoff`` on a clean
checkout of the 2.3 commit ``1d91a26`` with an empty build folder
(``runs/2026-12-24-release-2.3.rst``). ``so-part-lp`` and ``so-top-lp``
are the derivative's whole sign-off runs and ``own-lp`` the project's own
check of that name on its layouts (``make checks GRADE=_lp``). The plan
is section 18 of the specification, the layout attempts are in
``runs/2026-12-24-release-2.3-layout.rst``, and the starting point, the
power of release 2.1 by kind and unit, in
``runs/2026-12-24-power-start.rst``.

.. image:: ../runs/trg_top_2.3.png
   :width: 600

The routed top of the power-recovered derivative of release 2.3, the
layout of attempt T4 in ``runs/2026-12-24-release-2.3-layout.rst`` from
the working build: the outline, partitions, memories and pins of 2.0
around partitions whose scoring stages are clocked only for a center.
West to east, the input region with its eight memories, the four
partitions and the output region with the result store stand over the
south spine.

================================== ================= ======================= ===================
Target, release 2.3 at 7.0 ns      Limit             Measured, derivative    Run
================================== ================= ======================= ===================
power, workload at typical         116 mW block,     105.14 mW block,        so-top-lp,
                                   21.5 mW a copy    19.15 mW a partition    so-part-lp
clock period, setup at slow        7.0 ns            +0.626 ns part,         so-part-lp,
                                                     +0.641 ns top           so-top-lp
hold at fast                       0 ns              +0.114 ns part,         so-part-lp,
                                                     +0.103 ns top           so-top-lp
flat timing across both levels     0 ns              setup +0.602 ns,        own-lp flat_timing
                                                     hold +0.084 ns
port budgets, four placements      one set           held in every copy      own-lp flat_timing
tap arrival spread, slow           100 ps            59 ps                   own-lp tap_report
skew, all flops and memory clocks  0.6 ns            0.504 ns                own-lp flat_clock
insertion delay                    5.1 ns            2.255 ns                own-lp flat_clock
room on every clock leaf           2 flops           2 at every corner,      own-lp clock_room
                                                     both levels
hold buffers                       10% of cell area  2.18% part, 3.34% top   own-lp hold_buffers
static IR drop                     1.5% per level    0.015% part, 0.75% top  so-part-lp,
                                                                             so-top-lp
sustained frame interval           1,056 cycles      1,056 cycles            bench test=workload
                                   exactly
latency, engine idle               1,085 cycles      1,085 cycles            bench test=latency
                                   exactly
utilization, partition             54%               54.5% with spares       own-lp utilization
utilization, top fences            52%               47.4% input,            own-lp utilization
                                                     44.9% output
partition cell area                351,108 to        362,789 um2             so-part-lp
                                   366,263 um2
scan chains                        differ by 1 flop  1,637 to 1,643 flops    own-lp scan_shift
outline, pins and blocks of 2.0    equal             0 differences at both   own-lp check-pins
                                                     levels
assertions of the patch            quiet, each fired 11 clean runs quiet,    own-lp
                                   by its fault      7 of 7 faults fire      check-assertions
released DEFs, 2.1 and 2.2         equal             equal, five levels      own
                                                                             check-def-digests
DRC and LVS                        clean             clean at both levels    so-part-lp,
                                                                             so-top-lp
kit's extra DRC rules, 862         no marker         0 markers on the 2.3    top-drc-extra
                                                     and 2.2 tops
================================== ================= ======================= ===================

The power by part of the block, before and after, follows. Both columns
come from the same build, on the bench's workload at the typical corner
with the same power settings (so-21 and so-top-lp).

============================= =========== =========== =======
Part                          2.1 (mW)    2.3 (mW)    Change
============================= =========== =========== =======
partitions (4 copies)         101.15      76.59       -24.56
top memories (9)              12.84       12.82       -0.02
top clock tree and gates      6.44        6.77        +0.33
top flops                     6.25        6.26        +0.01
top logic, repair, hold,      2.56        2.70        +0.14
spares
block                         129.24      105.14      -24.10
============================= =========== =========== =======

In each partition the flops take 11.75 mW against 15.80 mW and the clock
tree 4.13 mW against 5.74 mW, since the pair terms, the adder tree stages
and the key stages are clocked in the 61.7% of cycles that carry a
center. The top's smaller leaf buffers did not save power, because the
trees behind its gates were filled with larger buffers to reach the
partition's insertion delay, so the top's clock took 0.33 mW more.

10 Release 2.2
==============

Release 2.2 adds the 160 MHz grade, ``trg_part_160`` and ``trg_top_160``,
laid out anew at 6.25 ns with the function of release 2.1 in the 2.0
outline and pins. Its targets and results are given in the following
table. Every figure comes from ``make signoff`` on a clean checkout of the
2.2 commit with an empty build folder (``runs/2026-12-24-release-2.2.rst``).
``so-part-160`` and ``so-top-160`` are the grade's whole sign-off runs and
``own-160`` the project's own check of that name on the grade's layouts
(``make checks GRADE=_160``). The plan of the grade is section 17 of the
specification, its layout attempts are in
``runs/2026-12-24-grade-160-layout.rst``, and its starting point, the 2.0
layouts timed at 6.25 ns, in ``runs/2026-12-24-grade-160-start.rst``.

================================== ================= ======================= ===================
Target, release 2.2 at 6.25 ns     Limit             Measured, 160 MHz grade Run
================================== ================= ======================= ===================
clock period, setup at slow        6.25 ns           +0.134 ns part,         so-part-160,
                                                     +0.132 ns top           so-top-160
hold at fast                       0 ns              +0.108 ns part,         so-part-160,
                                                     +0.098 ns top           so-top-160
flat timing across both levels     0 ns              setup +0.110 ns,        own-160 flat_timing
                                                     hold +0.074 ns
port budgets, four placements      one set           held in every copy      own-160 flat_timing
tap arrival spread, slow           100 ps            43 ps                   own-160 tap_report
skew, all flops and memory clocks  0.6 ns            0.462 ns                own-160 flat_clock
insertion delay                    5.1 ns            2.023 ns                own-160 flat_clock
room on every clock leaf           2 flops           2 at every corner,      own-160 clock_room
                                                     both levels
hold buffers                       10% of cell area  1.91% part, 3.17% top   own-160
                                                                             hold_buffers
static IR drop                     1.5% per level    0.017% part, 1.07% top  so-part-160,
                                                                             so-top-160
power, workload at typical         -                 144.6 mW block,         so-top-160,
                                                     28.15 mW a partition    so-part-160
sustained frame interval           1,450 cycles      1,056 cycles (6.60 us)  bench test=workload
latency, engine idle               1,470 cycles      1,085 cycles (6.78 us)  bench test=latency
utilization, partition             54%               54.6% with spares       own-160 utilization
utilization, top fences            52%               47.5% input,            own-160 utilization
                                                     44.1% output
spare cells                        about 1%          0.95% part, 0.93% top   own-160
                                                                             spare_report
scan chains                        differ by 1 flop  1,633 to 1,639 flops    own-160 scan_shift
outline, pins and blocks of 2.0    equal             0 differences at both   own-160 check-pins
                                                     levels
7.0 ns DEFs against release 2.1    equal             equal, three levels     own
                                                                             check-def-digests
DRC and LVS                        clean             clean at both levels    so-part-160,
                                                                             so-top-160
================================== ================= ======================= ===================

The grade's thinnest setup paths are the result store's read at the top
(+0.132 ns), whose memory clock found no net within its lead window and
the skew bound, and the partition's column outputs (+0.134 ns). The
memory clock pins lead their read registers by 0.24 to 0.34 ns, the
correction table's by 0.31 ns. The power is that of the workload at the
typical corner and 6.25 ns, against 129.2 mW for 2.0 at 7.0 ns.

.. image:: ../runs/trg_top_2.2.png
   :width: 600

The routed top of the 160 MHz grade of release 2.2 from the working
build of the run recorded in ``runs/2026-12-24-grade-160-layout.rst``,
whose DEF the clean build of the 2.2 commit repeated: the same outline,
partitions, memories and pins as 2.0, with the busy register of
``in_rx`` boxed by the pixel pins at the west edge.

11 Release 2.1
==============

Release 2.1 is the 2.0 block with a change in metal on its top level
(``REVISION`` and the frame record's sequence number), made with the 2.0
spare cells. Its targets and results are given in the following table.
Every figure comes from ``make signoff`` on a clean checkout of the 2.1
commit ``29529ed`` with an empty build folder on 2026-12-24
(``runs/2026-12-24-release-2.1.rst``). ``so-21`` is the whole sign-off
run of the 2.1 top and ``own-21`` the project's own check of that name on
the 2.1 layout (``make eco-checks``). The partition and its figures are
those of 2.0, rebuilt in the same run.

================================== ================= ======================= ===================
Target, release 2.1                Limit             Measured, 2.1           Run
================================== ================= ======================= ===================
clock period, setup at slow        7.0 ns            +0.363 ns top           so-21
hold at fast                       0 ns              +0.112 ns top           so-21
flat timing across both levels     0 ns              setup +0.255 ns,        own-21 flat_timing
                                                     hold +0.088 ns
layers changed from 2.0            metal and vias    Via1, Metal2, Via2,     own-21 mask_diff,
                                                     Metal3; Via3 and up     so-21 frozen
                                                     held
cells added, removed, moved,       0                 0                       so-21 goals
resized
nets rerouted                      those whose       54 of 54                so-21 goals
                                   connections
                                   change
spare cells used                   spares alone      25 in 5 groups, 107     own-21 spare_report
                                                     left
tie fan-out, tree nets of used     20 pins, 8 loads  20, 5 to 8              own-21 spare_report
flops
skew, all flops and memory clocks  0.6 ns            0.283 ns                own-21 flat_clock
room on every clock leaf           2 flops           2 at every corner       own-21 clock_room
scan chains                        differ by 1 flop  1,633 to 1,639 flops,   own-21 scan_shift
                                   a segment         each segment 67 or 68
static IR drop                     1.5% per level    0.95% top               so-21
sustained frame interval           1,450 cycles      1,056 cycles            bench test=workload
latency, engine idle               1,470 cycles      1,085 cycles            bench test=latency
DRC and LVS                        clean             clean                   so-21
kit's extra DRC rules, 862         no marker         0 markers on 2.0 and    top-drc-extra,
                                                     2.1 tops                eco-drc-extra
================================== ================= ======================= ===================

The 2.1 top's thinnest setup path is new, through the REVISION decode to
bit 9 of the response register, and the next runs to spare group 5 for
``cand_data[27]``. Both meet timing by more than 0.36 ns, less than the
2.0 top's +0.582 ns. The change's own run record is
``runs/2026-12-24-release-2.1-change.rst``, the extra DRC rules'
``runs/2026-12-24-drc-extra-rules.rst``, and the comparison of the cell
Liberty that sign-off reads with the kit's, which the flow reads,
``runs/2026-12-24-liberty-revisions.rst``: the kit's revision is the
stricter on both checks, by 16 to 23 ps at each level's worst path, so
the flow keeps it.

.. image:: ../runs/trg_top_2.1_change.png
   :width: 600

The part of the 2.1 top from spare group 8, west of the configuration
unit, to the output region, with only the 54 changed nets' wires drawn
(Metal2 red, Metal3 green) over the spine and the output region, from
the clean build of the 2.1 commit (``make eco-gds``).

12 Release 2.0
==============

The specification's targets and the measured results of release 2.0 are
given in the following table. Every figure comes from the layouts that
``make signoff`` built from commit ``694524b`` in a clean checkout with
an empty build folder on 2026-12-23 (``runs/2026-12-23-release-2.0.rst``).
The run column names the run that gave each figure: ``so-part`` and
``so-top`` are that build's whole sign-off runs, ``own`` is the project's
own check of that name in the same ``make signoff``, and ``bench`` is a
run of the testbench.

================================== ================= ======================= ===================
Target                             Limit             Measured, 2.0           Run
================================== ================= ======================= ===================
clock period, setup at slow        7.0 ns            +0.633 ns part,         so-part, so-top
                                                     +0.582 ns top
hold at fast                       0 ns              +0.109 ns part,         so-part, so-top
                                                     +0.112 ns top
flat timing across both levels     0 ns              setup +0.554 ns,        own flat_timing
                                                     hold +0.088 ns
tap arrival spread, slow           100 ps            64 ps                   own tap_report
skew, all flops and memory clocks  0.6 ns            0.283 ns                own flat_clock
insertion delay                    5.1 ns            2.017 ns                own flat_clock
room on every clock leaf           2 flops           2 at every corner,      own clock_room
                                                     both levels
hold buffers                       10% of cell area  2.05% part, 3.27% top   own hold_buffers
static IR drop                     1.5% per level    0.015% part, 0.95% top  so-part, so-top
power, workload at typical         -                 129.2 mW block,         so-top, so-part
                                                     25.29 mW a partition
sustained frame interval           1,450 cycles      1,056 cycles            bench test=workload
latency, engine idle               1,470 cycles      1,085 cycles            bench test=latency
port budgets, four placements      one set           held in every copy      own flat_timing
utilization, partition             54%               54.6% with spares       own utilization
utilization, top fences            52%               47.4% input,            own utilization
                                                     44.9% output
units inside their fences          all cells         0 cells outside         own check_floorplan
scan pin bands                     40 um             23.52 um each           own check_floorplan
spare cells                        about 1%          0.94% part, 0.91% top   own spare_report
die area, partition                777,000 um2       773,152 um2             so-part
die area, top                      5,050,000 um2     5,038,182 um2           so-top
aspect ratio                       about 4:1         4.02:1                  so-top
DRC and LVS                        clean             clean at both levels    so-part, so-top
================================== ================= ======================= ===================

The top's DRC in its sign-off run leaves out the kit's extra rules, as
the command does for a design of over 10,000 cells. They ran on the 1.0
layout with no marker (``runs/2026-12-23-drc-extra-rules.rst``), and on
the 2.0 and 2.1 tops with none (``runs/2026-12-24-drc-extra-rules.rst``). The static IR drop is fed at each level's own supply
pins and adds up to 0.97% of the 3% limit across the levels. The power is
that of the testbench's workload run at the typical corner.

The spare cells, 16 groups of 11 cells (3,426 um2) in each partition and
12 groups (2,569 um2) at the top, are counted apart from the design's
cells. The design's cells alone, 21,123 a partition and 15,099 at the
top as routed, are compared with the size estimates, and utilization
includes the spares. The margins of 2.0 are no smaller than 1.0's at
sign-off and in flat timing. The clock skew grew from 0.253 to 0.283 ns
with the smaller clock leaves, within its 0.6 ns target. The thinnest flat
hold paths are now scan shift hops inside the partitions (+0.088 ns at
fast, ``u_part2`` shadow register to lane register), where 1.0's were the
pixel inputs at their budget (+0.039 ns); the record of the release run
gives the cause.

.. image:: ../runs/trg_top.png
   :width: 600

The routed block of release 2.0 from the clean build of commit
``694524b``, west to east: the input region with its eight memories,
the four partitions and the output region with the result store, over
the south spine, which holds the configuration unit in its middle.
Release 2.1 changes only Via1, Metal2, Via2 and Metal3 of that layout.

.. image:: ../runs/trg_part.png
   :width: 300

The routed partition of release 2.0, with its template memory on end
along the east edge and its pins on the west, east and south edges. Its
sixteen spare groups stand on a 4 x 4 grid, too small to see here.

13 Releases 1.0 and 1.1
=======================

The release 1.0 and 1.1 figures stand in their records
(``runs/2026-12-23-release.rst``, ``runs/2026-12-23-release-1.1-clean.rst``),
with the 1.0 targets in the following table. Its output-region row was
given twice in earlier copies of this table.

================================== ================= ======================= ===================
Target, release 1.0                Limit             Measured, 1.0           Run
================================== ================= ======================= ===================
clock period, setup at slow        7.0 ns            +0.185 ns part,         so-part, so-top
                                                     +0.411 ns top
hold at fast                       0 ns              +0.090 ns part,         so-part, so-top
                                                     +0.088 ns top
flat timing across both levels     0 ns              setup +0.246 ns,        own flat_timing
                                                     hold +0.039 ns
tap arrival spread, slow           100 ps            84 ps                   own tap_report
skew, all flops and memory clocks  0.6 ns            0.253 ns                own flat_clock
hold buffers                       10% of cell area  1.75% part, 4.21% top   own hold_buffers
static IR drop                     1.5% per level    0.014% part, 0.91% top  so-part, so-top
utilization, partition             54%               53.8%                   own utilization
utilization, top regions           52%               51.4% input,            own utilization
                                                     51.8% output
================================== ================= ======================= ===================
