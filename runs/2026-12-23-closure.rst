..
   ==========================================================================
   2026-12-23-closure.rst : both levels at 4:1 with the partition's mesh
   ==========================================================================

==============================================
Outline at 4:1 and closure of both levels
==============================================

Both levels were built from commit ``67a3f5b`` to GDS at eight threads and
run through the whole sign-off command, the partition first. The layouts
have the outline of the specification (Sizes and margins, Outline), the
partition's Metal5 and TopMetal1 mesh, scan chains ordered from their
pins and the top's antenna stage of commit ``2030207``. The figures below
are those runs' and the project's own checks on the same layouts.

1 Outline
=========

The die of the first routed pass was 3.3:1. The partition now has 266
rows in place of 296, and the top's regions are sized at 52% over the
height beside the partitions. The partition's side pins stand four Metal3
tracks apart under the template memory, and the input region's memory
columns are centered beside the partitions. The following table gives the
outline before and after.

======================== ======================= =======================
Item                     First pass              This run
======================== ======================= =======================
die (um)                 4,075.68 x 1,232.28     4,502.88 x 1,118.88
aspect ratio             3.3:1                   4.02:1
die area (um2)           5,022,379               5,038,182
partition (um)           686.40 x 1,126.44       763.20 x 1,013.04
partition area (um2)     773,188                 773,152
partition utilization    53.8%                   53.8%
input region             52.5%                   51.4%
output region            44.3%                   51.8%
side pin pitch           6 tracks                4 tracks
======================== ======================= =======================

The goals check of both runs passed on the die area::

    die_area_um2: 7.7315e+05 (at most 7.77e+05)
    die_area_um2: 5.0382e+06 (at most 5.05e+06)

The output region now reaches its target. Its width is set by the result
store on end with its pin lanes, so at the lower height its area shrank
toward what its cells need, and the cells that the placer spreads into the
spine are taken off its share (specification, section 16.2). Both utilization rows were removed from the
pending list.

2 Partition grid
================

The first pass built the partition's grid from Metal1 rails and TopMetal1
straps only, because the grid generator stopped with PDN-0179 when Metal5
straps were added. Each such strap lay over a rail and blocked the rail's
via stack from Metal1 to TopMetal1. The Metal5 straps (2.10 um wide at a
pitch of 75.6 um, 20 rows) now stand midway between two rails, and the
TopMetal1 straps (3.20 um at 18.24 um) join them. The grid check passed,
and the drop stayed far below the partition's 1.5% share::

    drop/VDD: 0.0135 % (at most 1.5), 0.162 mV at _16071_ (371.785, 521.305)
    drop/VSS: 0.01425 % (at most 1.5), 0.171 mV at clkbuf_3_9_0_clk (608.117, 533.282)

3 Scan order and timing margin
==============================

The first pass closed the partition at +0.008 ns of setup and +0.023 ns of
hold, on paths from the ``scan_in`` pins to chain heads up to 560 um away.
Every segment is now ordered by placement after the timing-driven
placement, from the free flop nearest its ``scan_in`` pin to the one
nearest its ``scan_out`` pin, and the top's segments are stitched by
region. The floorplan check gives, for example::

    PASS chains: scan_in[0] segment 0 starts 19 um from its pin, the nearest flop 19 um
    PASS chains: scan_in[0] segment 0 ends 124 um from its pin, the nearest flop 74 um

The worst paths of the partition by class after the change are listed
below, from the sign-off run.

===================== ====================================================== ==========
Class                 Worst path, mode func                                  Slack (ns)
===================== ====================================================== ==========
reset recovery, slow  ``rst_n`` to ``u_cfg.access_wdata[19]``                +0.185
merge, slow           ``chain_in_tnum[0]`` to ``u_merge.chain_out_score[5]`` +0.625
column output, slow   ``u_hop.col_out_data[26]`` to ``col_out_data[26]``     +0.654
scan input, fast      ``scan_in[6]`` to ``u_weights.g_shadow[2]``            +1.180
hold, fast            ``cfg_wdata[4]`` to ``u_cfg.access_wdata[4]``          +0.090
===================== ====================================================== ==========

The scan inputs dropped out of the worst paths, because their budget now
lets them arrive after the lockup latch's falling edge (specification,
Port budgets). The worst setup is the recovery of the partition's reset
pin, which sits at its budget. The top's worst setup path is
``u_cand_sort.incoming[1]`` to ``u_cand_sort.pending_enter`` at +0.411 ns.

4 Internal reset
================

The reset report (``make check-reset-timing``) times the internal reset
from the synchronizer to every reset pin of each partition and region,
flat, at slow and fast. Sections 4 and 5 give the figures of the clean
rebuild of commit ``215db21``, whose layouts are these, with sign-off's
extraction of both levels. The report gives::

    PASS slow: u_part2          247 pins, recovery  0.774 ns (u_part2/u_cfg.access_wdata[19]$_DFF_PN0_/RESET_B), removal  3.542 ns (u_part2/u_hop.col_out_data[14]$_DFF_PN0_/RESET_B), 2575 tied
    PASS fast: input region     390 pins, recovery  4.789 ns (u_fs_ctrl.bank_write[6]$_DFF_PP0_/RESET_B), removal  0.275 ns (u_cfg_ctrl.cfg_write$_DFFE_PP0P_/RESET_B), 1004 tied

The least recovery is 0.774 ns at ``u_part2`` (slow), and the least
removal 0.275 ns in the input region (fast), next to the synchronizer.
Both margins are wide, so the distribution was not restructured. The
bench's reset runs passed on this RTL in both sign-off runs. The tied
counts are reset pins held high, which no reset path reaches.

5 Boundary hold per copy
========================

Flat timing of both routed levels (``make check-flat-timing``) gives the
worst hold across each partition boundary at fast::

    boundary func fast: hold 0.583 ns from u_col_gen.g_delay.delay_line[6][1]$_DFF_PP0_/Q to u_part0/u_merge.chain_out_slot[1]$_DFF_PN0_/D
    boundary func fast: hold 0.584 ns from u_part0/u_merge.chain_out_score[9]$_DFF_PN0_/Q to u_part1/u_merge.chain_out_score[9]$_DFF_PN0_/D
    boundary func fast: hold 0.600 ns from u_part1/u_merge.chain_out_score[9]$_DFF_PN0_/Q to u_part2/u_merge.chain_out_score[9]$_DFF_PN0_/D
    boundary func fast: hold 0.602 ns from u_part2/u_merge.chain_out_score[9]$_DFF_PN0_/Q to u_part3/u_merge.chain_out_score[9]$_DFF_PN0_/D

The chain between neighbors holds by more than half a nanosecond in every
copy, and the shift mode gives the same paths. Flat setup was +0.246 ns
at slow and flat hold +0.039 ns at fast. Before the top's sign-off
extraction existed, the same sessions on the flow's extraction of the top
read +0.407 ns and +0.063 ns.

6 Antenna at a partition pin
============================

The first top run on this layout failed one check::

    fail nets: 1 nets break an antenna rule: net12339 on Metal3 at u_part3/cfg_wdata[6] (ratio 207.03, at most 200.00)

The net had a diode beside its driver, and the router's own antenna check
read it at 165.6. Sign-off's check counts the net's Metal2 (45.73) into
the cumulative Metal3 ratio, which the router's check does not. The top's
change stage now repairs every net within 20% of the limit once after its
reroute, which gave 51 jumpers and one diode, and checks again after each
further round. The next top run passed ``antenna``, with the rest of the
layout unchanged.

7 Mutants
=========

The mutant check of the top was repeated with version 1.6d of the
command, and with ``patience = 4`` in a copy of the configuration. Both
gave 24 of 30, with the same six survivors. The proofs end at fixed
bounds (8 time frames, or 500 conflicts) within a second, and the
set-aside step stops at its 22 s CPU limit or finds a counterexample,
with and without patience. The pending row states each survivor's
mechanism.

8 Result
========

The figures of the two whole runs follow.

=================================== ============ ============
Figure                              trg_part     trg_top
=================================== ============ ============
verdict                             FAIL         FAIL
setup slack, slow (ns)              +0.185       +0.411
hold slack, fast (ns)               +0.090       +0.088
IR drop, worst rail                 0.014%       0.91%
power, workload, typical (mW)       24.61        125.38
hold buffers, share of cell area    1.75%        4.21%
tap spread, slow (ns)               -            0.084
cells, all levels                   17,418       77,157
=================================== ============ ============

The partition failed only ``record``, whose figures were those of the
first pass. The second top run failed ``record`` too, and ``levels``,
which reads the partition's verdict.
The top's mutants stay open. ``make record`` then wrote these figures to
the run table's file, and the release run repeats the builds from a clean
checkout. The project's own checks all passed on these layouts, and the
clean rebuild of commit ``215db21`` gave SIGNOFF PASS for the partition
and SIGNOFF OPEN for the top, on its mutants only.
