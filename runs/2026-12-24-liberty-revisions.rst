..
   ==========================================================================
   2026-12-24-liberty-revisions.rst : the flow's cell Liberty against sign-off's
   ==========================================================================

==============================================
Cell Liberty of the flow and of sign-off
==============================================

The layout flow and the project's own timing scripts read the cell
Liberty of the kit, and the sign-off command reads the copy in the open
flow's platform, which is of an older revision. Both were compared on the
cells of the routed 2.0 layouts that ``make signoff`` rebuilt from a clean
checkout of commit ``9e8f51a`` on 2026-12-23, whose sources and layouts
are those of release 2.0, and both levels and the flat block were timed
with each (``make liberty-compare``). Sign-off's library reads the same or more
slack at every level's worst path, so the difference needs none of the
repair margins.

1 Libraries
===========

The revisions and paths below are taken from the file headers and from
the timing scripts that sign-off wrote for each level
(``build/signoff/trg_part/timing/func/*/sta.tcl`` and the same for
``trg_top``).

================================ ============================================ ======== ============
Reader                           Cell Liberty folder                          Revision Header date
================================ ============================================ ======== ============
layout flow, own scripts         ``$PDK_ROOT/ihp-sg13g2/libs.ref/``           0.1.4    4 Nov 2025
                                 ``sg13g2_stdcell/lib``
sign-off, both levels            ``$FLOW_HOME/platforms/ihp-sg13g2/lib``      0.1.3    13 Jun 2025
================================ ============================================ ======== ============

Both hold the same 84 cells. The memories need no comparison: sign-off
reads the kit's views of the top's three memories and its own copy of the
platform's view of the template memory, which differs from the kit's in
how one ``max_capacitance`` is written and in nothing else. Sign-off of
the top reads the partition as its Liberty views
(``build/trg_part/views/signoff/trg_part_<corner>.lib``), which the flow
characterizes with the kit's cells, so the top's sign-off figures mix the
two revisions.

2 Differences of the cells in use
=================================

The routed netlists of both levels use 61 cells of the library in
135,986 instances (the partition counted once). The counts below are
from ``make liberty-compare`` (``build/liberty_compare/arcs_<corner>.txt``),
as the platform's value less the kit's.

====== ============= ============= =========== ================= =================
Corner Delay tables  Largest       Constraint  Pin load for      Pin load for
       that differ   delay change  tables that setup (median,    hold (median,
                                   differ      largest)          largest)
====== ============= ============= =========== ================= =================
slow   68 of 364     +4.2 ps       0 of 52     -8.3%, -7.86 fF   +11.5%, +11.13 fF
typ    68 of 364     +3.9 ps       0 of 52     -9.3%, -9.65 fF   +12.6%, +11.33 fF
fast   68 of 364     +1.4 ps       0 of 52     -9.2%, -12.31 fF  +13.4%, +11.94 fF
====== ============= ============= =========== ================= =================

The summary of the slow corner reads in part::

    liberty_compare slow: 61 cells in 135986 instances, 215 arcs, 34 arcs differ, 0 arcs or pins in one library only; differences are other minus base
    slow delay         68 of   364 tables differ, largest 0.0042 ns, median of the largest 0.0007 ns (+0.0%)
    slow setup          0 of    18 tables differ, largest 0.0000 ns, median of the largest 0.0000 ns
    slow load max     270 of   272 tables differ, largest 7.8552 fF, median of the largest 0.2720 fF (-8.3%)
    slow load min     267 of   272 tables differ, largest 11.1316 fF, median of the largest 0.2785 fF (+11.5%)

The delay and transition tables differ only in six cells
(``build/liberty_compare/arcs_<corner>.tsv``):
``sg13g2_a21oi_1`` (1,105 instances), ``a21oi_2`` (6), ``a22oi_1``
(2,627), ``nand4_1`` (13), ``nor4_2`` (1) and ``o21ai_1`` (2,169). The
largest changes lie at the larger loads of the tables and are below 1%
of the value, for example ``a21oi_2`` B1 to Y rising at 0.33 ns and 0.36 pF,
1.8438 ns against 1.8480 ns at slow. The largest transition change is
-14.7 ps of 3.79 ns (``a21oi_1`` B1 to Y at slow). No setup, hold,
recovery, removal or pulse-width table differs.

The difference that matters is the pin capacitance. Revision 0.1.4 gives
each input a capacitance range, and 0.1.3 gives the nominal value as both
ends of the range. The timer takes the top of the range for late
analysis and its bottom for early analysis. The platform's loads are
therefore a median 8 to 9% lighter on setup paths and 12 to 13% heavier
on hold paths than the kit's. The largest change is on ``sg13g2_inv_16``
pin A at fast (57.97 fF against 45.66 fF, falling, late). Both changes
make the kit's library the stricter on both checks.

3 Slack with each library
=========================

Each level was timed in mode ``func`` on sign-off's extraction of the
routed layouts, with every cell from one library. The partition alone
and the top with the partition's views use ``scripts/level_timing.tcl``,
and the top's partition views were written again with each library. The
flat block uses ``scripts/flat_timing.tcl``. The figures come from
``make liberty-compare`` (``build/liberty_compare/timing/slack.txt``),
timed in the router's Tcl shell with 4 threads.

============================ ============ ============ ============
Level, check                 0.1.4 (ns)   0.1.3 (ns)   Change (ns)
============================ ============ ============ ============
``trg_part``, setup at slow  +0.539       +0.555       +0.016
``trg_part``, hold at fast   +0.088       +0.109       +0.021
``trg_top``, setup at slow   +0.554       +0.577       +0.023
``trg_top``, hold at fast    +0.089       +0.112       +0.023
flat, setup at slow          +0.554       +0.577       +0.023
flat, hold at fast           +0.088       +0.109       +0.021
============================ ============ ============ ============

The worst path of each session ends at the endpoint below.

============================ ======== ================================================
Level, check                 Revision Worst endpoint
============================ ======== ================================================
``trg_part``, setup at slow  0.1.4    ``col_out_data[46]``
``trg_part``, setup at slow  0.1.3    ``col_out_data[26]``
``trg_part``, hold at fast   0.1.4    ``g_lane[2].u_lane.active[6]$_DFF_P_/SCD``
``trg_part``, hold at fast   0.1.3    ``g_lane[2].u_lane.active[6]$_DFF_P_/SCD``
``trg_top``, setup at slow   0.1.4    ``u_in_corr.u_table.read_data[21]$_DFF_P_/D``
``trg_top``, setup at slow   0.1.3    ``u_in_corr.u_table.read_data[21]$_DFF_P_/D``
``trg_top``, hold at fast    0.1.4    ``u_fs_ctrl.g_bank[0].u_bank.read_data[6]$_DFF_P_/SCD``
``trg_top``, hold at fast    0.1.3    ``scan_lockup_4/D``
flat, setup at slow          0.1.4    ``u_in_corr.u_table.read_data[21]$_DFF_P_/D``
flat, setup at slow          0.1.3    ``u_in_corr.u_table.read_data[21]$_DFF_P_/D``
flat, hold at fast           0.1.4    ``u_part2/g_lane[2].u_lane.active[6]$_DFF_P_/SCD``
flat, hold at fast           0.1.3    ``u_part2/g_lane[2].u_lane.active[6]$_DFF_P_/SCD``
============================ ======== ================================================

The top as sign-off reads it, with 0.1.3 cells beside the flow's
partition views, gives +0.577 ns setup at slow and +0.112 ns hold at
fast, the same as with 0.1.3 throughout. The flat sessions with 0.1.4
wrote the same logs, apart from the lines that name files read, as
``make check-flat-timing`` of the same ``make signoff`` run, which used
the scripts without the switch (``build/checks/flat/timing_func_*.log``).
Every flat session met the port budgets in all four placements.

The worst path alone can hide a loss elsewhere, so every endpoint's slack
was compared as well (``build/liberty_compare/timing/shifts.txt``). The
shift is the slack with 0.1.3 less the slack with 0.1.4.

=================== ========= ================ ================ ======================
Level, check        Endpoints Least shift (ns) Most shift (ns)  Endpoints that lose
                                                                 more than 5 ps
=================== ========= ================ ================ ======================
``trg_part`` setup  6,136     -0.0073          +0.2763          68, all output ports
slow
``trg_part`` hold   6,136     +0.0012          +0.0527          0
fast
``trg_top`` setup   5,404     +0.0018          +0.3047          0
slow
``trg_top`` hold    5,402     +0.0009          +0.0526          0
fast
=================== ========= ================ ================ ======================

At the partition's slow corner the 68 setup losses and the 65 hold
losses, all at most 7.3 ps, are at output ports (``col_out_*``,
``chain_out_*``, ``cfg_rdata``). Their output delays count from the
register at the mean clock arrival, which the constraints pick in each
session. With 0.1.3 another register is picked, whose clock path shares
less with the launching register's. For ``col_out_data[41]`` the data
arrives 17 ps earlier, but the common-path credit falls from 0.082 ns to
0.042 ns. The least slack among them is +0.611 ns for setup and
+0.388 ns for hold. No register endpoint loses at either level.

4 Comparison with sign-off's figures
====================================

The sessions were checked against sign-off before their figures were
used. ``scripts/level_timing.tcl`` with the platform's library, run once
in OpenROAD (``CELL_LIBRARY_DIR=$FLOW_HOME/platforms/ihp-sg13g2``, output
in ``build/liberty_compare/crosscheck``), gives sign-off's figures from
``build/signoff/<level>/timing/func/<corner>/sta.tsv`` exactly. The
partition at slow was run as follows, the fast corner and the top alike
(the top with ``CHECK_DEF=build/trg_top/6_final.def``, its three memories,
``CHECK_LEFS=build/trg_part/views/trg_part.lef`` and the flow's partition
view in ``CHECK_LIBS``)::

    CELL_LIBRARY_DIR=$FLOW_HOME/platforms/ihp-sg13g2 CHECK_MACROS=RM_IHPSG13_1P_64x64_c2_bm_bist \
      CHECK_DEF=build/trg_part/6_final.def CHECK_SDC=constraints/trg_part.func.sdc CHECK_CORNER=slow \
      CHECK_SPEF=build/signoff/trg_part/parasitics/slow_1p08V_125C.spef \
      openroad -threads 4 -no_splash -exit scripts/level_timing.tcl

The router's shell gives the same hold figures, but it reads the
partition's output paths, whose delays count from a reference pin, 78 ps
worse, and the top's memory read path 5 ps worse. The figures of both
timers follow.

=========================== ============= ========== ================
Level, check                Sign-off (ns) OpenROAD   Router's shell
=========================== ============= ========== ================
``trg_part``, setup at slow +0.633        +0.633     +0.555
``trg_part``, hold at fast  +0.109        +0.109     +0.109
``trg_top``, setup at slow  +0.582        +0.582     +0.577
``trg_top``, hold at fast   +0.112        +0.112     +0.112
=========================== ============= ========== ================

With OpenROAD and the kit's library the same four figures are +0.622,
+0.088, +0.559 and +0.092 ns, so the library changes them by +0.011 to
+0.023 ns under either timer.

5 Conclusion
============

The difference lies within the repair margins, and in the safe direction.
With sign-off's 0.1.3 every level's worst setup slack at slow is 16 to
23 ps larger and every worst hold slack at fast 21 to 23 ps larger than
with the kit's 0.1.4. No register endpoint loses slack, and the ports
that do lose at most 7.3 ps, against setup margins of 0.25 ns (partition)
and 0.40 ns (top) and hold margins of 0.10 ns, and 0.15 ns at memory
clock pins and port registers. The flow and
the own checks therefore keep the kit's library. The cost of doing so is
repair that sign-off would not need, since the kit's library reads up to
0.30 ns less setup slack and 0.11 ns less hold slack on the long
arithmetic paths of the lanes and the input correction.

The switch ``CELL_LIBRARY_DIR`` names another folder laid out as the
kit's cell library, whose ``lib/`` holds one Liberty a corner under the
kit's names. ``scripts/flat_design.tcl`` and ``scripts/level_timing.tcl``
read it, and without it they read the kit's as before. With it unset the
flat logs equal those of the project's check, and the partition views
equal the flow's byte for byte. It was not put in
``flow/common/setup.tcl``, because every layout stage depends on that
file in make and the routed levels would then count as out of date.

6 Not checked
=============

- Mode ``shift``, and the typical corner's slack. The typical corner's
  arcs were compared.
- Per-endpoint shifts of the flat block, since ``scripts/flat_timing.tcl``
  reports only the worst paths.
- Slew, capacitance and fan-out limits with each library. No limit
  attribute differs between the two files.
- Power and leakage tables, ``sdf_cond`` and footprint strings, and the
  flops' and latches' function strings, which are written in another
  syntax. These also differ and do not enter the slack.
- The cause of the router's shell reading port paths and the memory read
  path differently from OpenROAD.
