..
   ==========================================================================
   2026-12-23-release-2.0-layout.rst : fences, spares and margins of 2.0
   ==========================================================================

==============================================
Release 2.0: fences, spares and repair margins
==============================================

Release 2.0 is a new layout of both levels with the count of centers
above ``THRESHOLD`` in the RTL. This record gives the runs that decided
its fences, spare cells, clock leaves and repair margins, in the working
build of 2026-12-23. The figures of the release itself come from the
clean checkout in "Release 2.0 from a clean checkout".

1 Synthesis with the units kept
===============================

Top synthesis now builds the eight top units in place as kept blocks and
writes the netlist flat with their instance paths. Every cell of a unit
carries its name (``u_cand_sort._0691_``), and 40 top-level cells (reset
synchronizer, clock gates and glue) carry none.

=================== ======= =========== ============ =======================
Netlist             Cells   Registers   Area (um2)   Worst slack, estimate
=================== ======= =========== ============ =======================
1.0, flat           7,965   1,828       693,763      -1.11 ns
2.0, units kept     7,977   1,838       693,991      -0.59 ns
=================== ======= =========== ============ =======================

The area includes the top's nine memories. The partition's netlist is
unchanged (17,762 cells, 2,814 registers).

2 Fences and the placer
=======================

The first top placement with the three fences stopped at the timing
step::

    [INFO GPL-9040] Regions that hold cells are closed to all others, whatever their type:
    cells of no region, buffers of ports and clock trees among them, need rows outside.
    [ERROR GPL-0303] Region top-level has no free row area for its instances.

The fences cover every row of the top, so a cell of no fence has no
place. This is also why the inclusive fence of release 1.0 failed
detailed placement (DPL-0036). The top's scripts now give every cell a
fence before each placement and legalization (``flow/trg_top/fences.tcl``):
a unit's cells and the cells that repair makes under its name go to the
unit's fence, other placed cells to the fence they stand in, and unplaced
ones to the fence of most of their neighbors. The timing-driven placement
keeps none of its trial repairs (``-keep_resize_below_overflow 0``),
because those buffers had no fence either.

3 Repair that moved unit cells
==============================

With the fences in place, the clock stage ended at -10.02 ns setup, and
after a first change to the fence script at -4.83 ns::

    u_out_fmt._189_/X (sg13g2_buf_2)        0.075  0.200   3.218
    u_cand_sort._0691_/Y (sg13g2_inv_1)     2.879  1.814   5.032   0.500 pF
    u_fs_ctrl._3149_/Y (sg13g2_inv_1)       3.714  5.358  10.390   0.500 pF
    u_out_fmt._264_/Y (sg13g2_a21oi_1)      0.778  2.375  12.765

Legalization after the repair moved cells by up to 2.8 mm. A session that
stopped at each command of the clock stage showed that the timing repair
alone moved 182 unit cells by more than 20 um, ``u_fs_ctrl._3149_`` by
2.9 mm: it rebuilds repeater chains from existing inverters and places
them along the route, whatever unit they belong to. Legalization then
pulled each one back into its own fence, across the die. Turning off the
repair's cell moves (``-skip_cell_moves``) changed nothing. Naming its
moves (``-sequence {size buffer swap clone}``) left no unit cell moved by
more than 20 um, a largest legalization move of 37.5 um, and the clock
stage at -0.04 ns setup and +0.10 ns hold, against -0.95 ns before the
repair.

======================================== =========== ========== ==========
Clock stage, flow's estimate             Setup (ns)  Hold (ns)  Largest
                                                                move (um)
======================================== =========== ========== ==========
fences, repair free                      -10.02      +0.09      4,017
fences joined anew, repair free          -4.83       +0.10      2,790
fences, repair moves named               -0.04       +0.10      37.5
======================================== =========== ========== ==========

4 Repair margins
================

The margins of the specification (section 16.5) come from sessions that
read the routed 1.0 layouts once with the flow's extraction at nominal RC
and once with sign-off's (``scripts/rc_difference.tcl``)::

    rc difference: max slow, 2237 endpoints in both, worst slack 0.1856 ns (flow) and 0.1618 ns (sign-off)
    rc difference: loss median 0.0505 ns, 99th percentile 0.1941 ns, largest 0.2545 ns
    rc difference: max slow, 2603 endpoints in both, worst slack 0.4070 ns (flow) and 0.2463 ns (sign-off)
    rc difference: loss median 0.0709 ns, 99th percentile 0.2816 ns, largest 0.4036 ns
    rc difference: min fast, 2194 endpoints in both, worst slack 0.0910 ns (flow) and 0.0665 ns (sign-off)
    rc difference: loss median 0.0049 ns, 99th percentile 0.0257 ns, largest 0.0416 ns

The lines are the partition's setup, the top's setup and the partition's
hold. The top's largest losses are on ``u_part3/cfg_wdata``, which
crosses the die. The setup repair now closes to 0.25 ns in the partition
and 0.40 ns at the top.

A first partition with these margins signed off its timing at +0.341 ns
setup but +0.047 ns hold, on ``chain_in_slot[1]`` to
``u_merge.chain_out_slot[1]``, an input port at its hold budget. A hold
margin of 0.15 ns everywhere gave +0.08 ns at the flow's final stage, but
1,101 hold cells against 510 and a utilization of 55.3%. The margin of
0.15 ns was then held to the memories' clock pins and the 170 registers
that capture a data input, with 0.10 ns elsewhere:

=============================================== =========== ========= ======
Partition, sign-off's timing run                Setup (ns)  Hold (ns) Hold
                                                                      cells
=============================================== =========== ========= ======
release 1.0                                     +0.185      +0.090    510
margins 0.25 and 0.10                           +0.341      +0.047    -
margins 0.25, 0.10, and 0.15 at port registers  +0.633      +0.109    550
=============================================== =========== ========= ======

5 Utilization with spares
=========================

The partition's routed utilization rose from 53.8% to 54.6%: 0.45 points
of spare cells, 0.12 points of input diodes, and the rest hold cells and
the smaller clock leaves. The floorplan check held it to at most 54.0%,
the utilization report to 54.0% within one point. Both now hold it to
within one point, and the spare cells count in, as the specification
says.

At the top, the regions above the spine read 53.4% (input) and 52.6%
(output) on the first 2.0 layout. The two regions share a width fixed by
the frozen outline, and together they read 53.3%, so no split of that
width holds both within one point of 52%. The units' cells that release
1.0 left in the spine are now fenced to their region and its share of
the spine, and the top has 18,000 um2 more cells: repair buffers on the
longer fenced wires (+10,700 um2), the smaller clock leaves (+4,000 um2)
and the spares (+2,600 um2). Utilization at the top is therefore measured
per fence, over the region and its share of the spine as the
specification defines it, and held to at most one point above 52%:
49.2% for the input fence, 49.7% for the output fence and 29.1% for the
configuration fence on this layout. Once the configuration fence moved to
the middle of the spine (section 6), it held the configuration unit with
most of the spine's buffers on 72,000 um2 and read 56.3%. The spine is
counted by no utilization target, so that fence is reported and only the
two regions' fences are held; they read 47.4% and 44.9% on the final
layout, and the regions above the spine alone 52.2% and 48.7%.

6 Place of the configuration unit
=================================

With the configuration fence over the spine between the center lines of
``u_part0`` and ``u_part3``, the top signed off its timing, but the
hand-off budget table and flat timing failed one partition budget::

    FAIL func slow: u_part3 cfg_wdata* input   sees   1.26 to   2.02 ns (cfg_wdata[15], cfg_wdata[30]), budget -0.25 to 2.00 ns

The placer had drawn the write data registers to the fence's west end,
next to ``in_rx`` (``u_cfg_ctrl.cfg_wdata[30]`` at x = 1,503 um), so the
bus ran 2.4 mm to ``u_part3``. The flow's repair read that path at
+0.091 ns against the budget less its 0.4 ns margin and could not buffer
it faster. Only the partitions' entries hold the unit to a budget shorter
than a cycle, so the fence now covers the middle of the spine, between
the center lines of ``u_part1`` and ``u_part2``:

====================================== ============ ============ ===========
Configuration fence                    Bus to       Flat setup,  Flat hold,
                                       ``u_part3``  slow (ns)    fast (ns)
====================================== ============ ============ ===========
``u_part0`` to ``u_part3`` centers     2.02 ns      -            -
``u_part1`` to ``u_part2`` centers     1.56 ns      +0.569       +0.088
====================================== ============ ============ ===========
