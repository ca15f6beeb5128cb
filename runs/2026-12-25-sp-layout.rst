..
   ==========================================================================
   2026-12-25-sp-layout.rst : layouts of the single-port derivative's top
   ==========================================================================

=====================================================
Single-port derivative: layouts of the top
=====================================================

The single-port top was laid out at 7.0 ns in the working build folder
from the committed scripts, on the views of the released ``trg_part_lp``,
with ``make GRADE=_sp top-gds top-targets``. The plan is section 22 of
the specification with review findings S1 to S4. The flow reports setup
at the slow corner and hold at the fast corner on its own extraction,
and sign-off's figures stand beside the last attempt.

1 Attempts
==========

The attempts that decided something are listed below. F1 and F2 were
judged at placement, A1 and A2 on the routed layout.

======= ============================================== ============ ============== ====================
Attempt Change                                         Stage        Setup / hold   Result
                                                                    (ns)
======= ============================================== ============ ============== ====================
F1      input region from cells grown by 11%, as the   floorplan    -              fence over 53%
        2.0 script sizes it
F2      fence growth of the routed 2.3 top, memories   placement    +0.01 / -      two gaps rejected
        in three columns with two 120 um gaps
A1      one bank on the spine and two under the north  change stage +0.12 / +0.10  clock room 1
        edge in the east columns, one gap                           (margins in)
A2      clock leaf buffer resized by the change stage  final        +0.62 / +0.10  released
======= ============================================== ============ ============== ====================

2 Region width
==============

The 2.0 floorplan script grows the synthesized cells by 11% for the
tree and repair. Applied to the derivative's input fence, 193,265 um2
of cells with the flops at their scan twins' size and 246,378 um2 of
memories, it gives a region of about 574 um (F1). The routed 2.3 top,
however, grew the cells of each fence by much more: 55% in the input
fence, 85% in the output fence and 80% in the configuration fence,
counting the repair, clock, hold, port and spare cells. With 11% the
routed input fence would have read about 58%, which is finding S1 again.
The floorplan script therefore grows each fence by its measured 2.3
figure, and the region came out at 669.60 um::

    floorplan: fence_input cells 193265 um2 grown by 1.55, macros 246378 um2, need 845469 um2 at 52%
    floorplan: input region 669.60 um (need 669.41, memory columns and lanes 503.01)
    floorplan: die 4073.28 x 1118.88 um = 2 x 7.68 + 669.60 + 4 x 763.20 + 3 x 30.24 + 244.80, 4557512 um2

This is about 30 um wider than the plan's first cut of 640 um, because
the writer added about 12,800 um2 of synthesized cells (638 cells and
121 registers more than 2.3) where the first cut counted a few thousand.
The die stays 42,500 um2 under the goal of 4,600,000 um2.

3 Memory columns
================

F2 stood the seven banks in the two east columns with a 120 um gap in
each, as in the 4:1 top. It placed with +0.01 ns of setup, and the
placer's routability estimate peaked at 2.39 in the gaps. The chosen
arrangement (A1) stands the correction table and bank 0 in the first
column around the pixel bus's gap, and in each of the two back-to-back
east columns one bank on the spine with two under the north edge. The
band between them, 544.80 to 619.72 um, stays open from the west pins to
``u_part0``, and the pixel and column buses cross there. A1 placed with
+0.50 ns and a peak of 1.76. The picture of the placed top's estimated
congestion (``make GRADE=_sp top-congestion``) shows the lanes between
the columns and the spine west of ``u_part1`` as the fullest areas, with
the memories drawn full since they block the lower layers.

.. image:: trg_top_3.1_congestion.png

Global routing of A1 gave the figures below, close to those of the 2.3
top (8,404 in all, 9 and 4 at most), and detailed routing ended with no
violation::

    Metal3          166938         71145           42.62%             5 /  0 / 5079
    Total           992142        249400           25.14%             8 /  6 / 6988
    [INFO GRT-9011] Tightest area (1814.4, 43.2) (1843.2, 72.0) um: 110% of what detailed routing can fill; 0.8% of the die is above 100%.

4 Clock room
============

The tree of the 4:1 top (``flow/trg_top/clock.tcl``) serves the
narrower die unchanged, since it finds its taps from the partitions'
clock pins and the regions' edges, and takes the 2.3 top's leaf
clustering. On A1 one leaf of the input region's tap could take only one
more flop at slow::

    clknet_leaf_32_clock_tap_input  clkbuf_leaf_32_clock_tap_input  sg13g2_buf_2  6  0.120  0.080  0.054  1  2  2
    FAIL clock room: least room under 2 at slow; 725 leaves, least room 1 at slow

The other leaves on the smallest buffer read room for two at slews up to
0.111 ns. The change stage now gives a leaf buffer of size 2 whose slew
at slow is over 0.115 ns the next size, frees it to move and routes both
of its nets again (A2). The released tops' change stages do as before,
since the step is set for this level alone::

    eco: 1 clock leaves over 0.115 ns at slow on the smallest buffer
    eco: clkbuf_leaf_32_clock_tap_input to sg13g2_buf_4, 0.120 ns at slow
    PASS clock room: 725 leaves, least room 2 at slow (clknet_leaf_45_clock_tap_spine_u_part1)

5 Results of A2
===============

The whole sign-off run of A2 passed every check except mutants, which
stands as the command's fault in the pending list (section 7). The
figures are listed below beside those of the 4:1 top of 2.3.

=============================== ==================== ====================
Figure                          ``trg_top_lp`` (2.3) ``trg_top_sp`` (A2)
=============================== ==================== ====================
die (um)                        4,502.88 x 1,118.88  4,073.28 x 1,118.88
die area (um2)                  5,038,182            4,557,512
setup at slow, sign-off (ns)    +0.641               +0.599
hold at fast, sign-off (ns)     +0.103               +0.096
standard-cell area (um2)        284,585              291,451
synthesized cells               8,030                8,668
wire length (um)                1,787,970            1,706,520
workload power, typical (mW)    105.14               105.98
tap spread at slow (ns)         0.059                0.055
hold buffers                    -                    543, 2.70%
input fence utilization         47.4%                50.5%
output fence utilization        44.9%                44.8%
=============================== ==================== ====================

6 Area by item
==============

The area that the single-port banks saved is listed below by item,
against the 4:1 top of release 2.3. The banks' areas are those of the
kit's Liberty files, and the rest come from the two floorplans and the
utilization reports of the routed tops.

============================== ============== ============== ============
Item                           2.3            3.1 (A2)       Change
============================== ============== ============== ============
seven frame store banks (um2)  402,644        196,890        -205,754
memories of the input fence    452,132        246,378        -205,754
(um2)
input region width (um)        1,099.20       669.60         -429.60
input fence (um2)              1,319,853      845,677        -474,176
input fence utilization        47.4%          50.5%          +3.1 points
die width (um)                 4,502.88       4,073.28       -429.60
die area (um2)                 5,038,182      4,557,512      -480,670
============================== ============== ============== ============

The die is 9.5% smaller, against the plan's 10.2% at a 640 um region.

7 Not done or not met
=====================

The mutant check catches 25 of 30 over all modules, against 26, with
five survivors that no port can show. The reasons are in the pending
list. The configuration fence has no utilization target and is only
reported (53.1% with grown cells at the floorplan). The own checks'
figures of A2 (flat timing and clock, scan shift, reset) are in the
release record.
