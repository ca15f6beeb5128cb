..
   ==========================================================================
   2026-12-25-bist-layout.rst : layouts of the self-test top
   ==========================================================================

=====================================================
Memory self-test: layouts of the top
=====================================================

The self-test top was laid out at 7.0 ns in the working build folder from
the committed scripts, on the views of the released ``trg_part_lp``,
with ``make GRADE=_bist top-gds top-targets``. The plan is section 23 of
the specification with review findings M1 to M5: 2.3's outline,
memories, partitions, grid and H-tree, the three pins south beside
``test_mode`` and the controllers in the fences of their memories. The
flow reports setup at the slow corner and hold at the fast corner on its
own extraction, and sign-off's figures stand beside the attempts that
reached it.

1 Attempts
==========

The attempts that decided something are listed below.

======= ============================================== ============ ============== ====================
Attempt Change                                         Stage        Setup / hold   Result
                                                                    (ns)
======= ============================================== ============ ============== ====================
A1      2.3's floorplan, configuration fence 80 um     final        +0.59 / +0.10  fence 58.1%, clock
        wider each side                                                            room 1
A2      fence 160 um wider each side, the change       sign-off     +0.500 /       SIGNOFF PASS; flat
        stage's leaf resize                                         +0.091         check: five partition
                                                                                   inputs over budget
A3      partition inputs held with 0.75 ns in the      change stage -0.30 (limit)  no change made
        change stage
A4      the same from the clock tree on                global route -0.16          refused: read data
                                                                                   hop
A5      0.75 ns in the change stage, with its small    flat check   -              one input over:
        buffers on missing inputs sized up                                         2.09 ns
A6      fence 320 um wider to the east alone, as A5    sign-off     +0.571 /       SIGNOFF PASS; flat
                                                                    +0.101         check: one input over
                                                                                   by 0.04 ns (released)
A7      fence's west edge 120 um east, 440 um wider    flat check   -              three inputs over,
        to the east, as A5                                                         up to 2.11 ns
======= ============================================== ============ ============== ====================

2 Configuration fence
=====================

2.3's configuration fence is the spine between the center lines of
``u_part1`` and ``u_part2``, 793 um by 91 um, and it held ``cfg_ctrl`` at
53.1% once routed, with no target of its own. The self-test adds
``bist_cfg`` (300 cells) and a 75-bit select in front of the spine
registers, and the plan gives the fence the 52% target of the other
two. The first floorplan check of the placed top read 50.7% in 2.3's
box, which the clock tree and repair would have taken past 60%. With the
fence 80 um wider on each side (A1) the routed top read::

    FAIL utilization: fence_config 58.1% of 86482 um2, target 52.0% at most 1.0 points above

The cells in the fence's box, counted by their names, showed why
widening helps less than the area suggests: the spine's repeaters
(``load_slew*``), which join the fence in which they stand, grew from
11,697 um2 in 2.3's box to 15,852 um2 in the wider one, about 17 um2 for
each um of spine. The fence's own cells came to about 33,000 um2, so at
52% it needs about 1,100 um of spine. A2 takes 160 um of the input and
output fences' spine strips on each side, which are under 30% used, and
read 51.2%. A6 takes the same 320 um from the output fence's strip alone
(section 4) and read::

    PASS utilization: fence_input 48.1% of 1319853 um2, target 52.0% at most 1.0 points above
    PASS utilization: fence_output 47.4% of 347755 um2, target 52.0% at most 1.0 points above
    PASS utilization: fence_config 51.0% of 101026 um2, target 52.0% at most 1.0 points above

3 Congestion and clock
======================

The macros' BIST pins were tied off in 2.3. They now run from the
controllers' registers: ``bist_in``'s address, two pattern bits and
three enables fan out to the eight memories of the input region. The
picture of A6's placed top's estimated congestion (below) shows the
lanes between the memory columns mostly in blue and green, with one
narrow strip between the third and fourth columns and the spine under
the partitions as the fullest places. Global routing of A6 gave
12,265 overflowing edges in all, 11 and 6 at most, against 8,404, 9 and
4 on the 2.3 top, and detailed routing ended with no violation::

    Total          1253083        287837           22.97%            11 /  6 / 12265
    [INFO GRT-9011] Tightest area (2577.6, 72.0) (2606.4, 100.8) um: 121% of what detailed routing can fill; 2.8% of the die is above 100%.

.. image:: trg_top_3.2_congestion.png

The tree builder put some of the BIST clock pins on leaves other than
their port's clock pin. A step after the tree moves each ``*_BIST_CLK``
pin onto the leaf of the same port's ``*_CLK`` (17 pins, one moved), so
the two pins of a port are one sink in effect. As on the single-port
top, one leaf of the input region's tap had room for only one more flop
at slow in A1, and the change stage's resize of such a leaf, set for
this level too, served in A2. A6 needed no resize::

    eco: clkbuf_leaf_22_clock_tap_input to sg13g2_buf_4, 0.118 ns at slow (A2)
    PASS clock room: 703 leaves, least room 2 at slow (clknet_leaf_27_u_cand_sort__0001_) (A6)

4 Partition budgets
===================

A2 passed sign-off, but the project's flat timing check of both levels,
which judges every partition port against the budget set of release 3.0
on sign-off's extraction, failed on five inputs::

    FAIL func slow: u_part0 cfg_addr* input    sees   1.34 to   2.02 ns (cfg_addr[4], cfg_addr[0]), budget -0.25 to 2.00 ns
    FAIL func slow: u_part0 cfg_wdata* input   sees   1.11 to   2.16 ns (cfg_wdata[34], cfg_wdata[32]), budget -0.25 to 2.00 ns
    FAIL func slow: u_part0 rst_n input        sees   2.87 to   3.54 ns (rst_n, rst_n), budget -0.25 to 3.50 ns
    FAIL func slow: u_part3 cfg_wdata* input   sees   1.36 to   2.13 ns (cfg_wdata[35], cfg_wdata[39]), budget -0.25 to 2.00 ns
    FAIL func slow: u_part3 cfg_write input    sees   1.57 to   2.01 ns (cfg_write, cfg_write), budget -0.25 to 2.00 ns

The flow holds each partition input to its budget less 0.4 ns, counted
from the launching register's clock pin. The path to ``u_part0``'s
``cfg_wdata[32]`` shows what the margin missed: the spine registers'
gated clock ends at 2.192 ns against the tree's mean of 1.876 ns, and
their data pass a size-1 and two size-2 buffers with slews of 0.26 to
0.28 ns::

    2.192 ^ u_cfg_ctrl.cfg_wdata[32]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
    2.966 ^ rebuffer26696/X (sg13g2_buf_1)
    3.358 ^ load_slew21973/X (sg13g2_buf_2)
    3.772 ^ u_part0/cfg_wdata[32] (trg_part)

The reset reaches ``u_part0`` from a synchronizer whose clock ends
0.30 ns after the mean, over 16 buffers, and sign-off's extraction reads
the long nets up to 0.4 ns slower than the flow's. A3 held the inputs
with 0.75 ns in the change stage alone. Its repair made no change, since
the paths read -0.30 ns there and the repair judged the sizes not worth
their area. A4 held them with 0.75 ns from the clock tree on. The repair
there sized the buffers up, but the far partition's ``cfg_wdata[22]``
still read -0.10 ns behind size-16 buffers, a limit of its span, and the
crowded fence left the partitions' read data to ``part_data[6]`` 0.16
ns short at global routing, which the flow refuses. A5 keeps 0.4 ns up
to routing and holds the inputs with 0.75 ns in the change stage, whose
repair holds placed cells and so sized nothing in A3. The stage now gives
every size-1 or size-2 buffer on a missing partition input size 4, frees
it to move and routes its nets again::

    eco: before, setup -0.301 ns, hold 0.054 ns (margins included), 26 edges over 0.6 ns
    eco: 104 small buffers on partition inputs that miss their limit
    eco: after, setup -0.178 ns, hold 0.054 ns (margins included), 0 edges over 0.6 ns

That brought ``u_part0``'s inputs and the reset within budget, and left
``u_part3``'s ``cfg_wdata`` at 2.09 ns behind size-16 buffers. The
registers stood 120 um further west than in 2.3 (median x of 2,228 um
against 2,349 um), drawn to the fence's new west edge by the requests
from the west. A6 leaves the west edge where 2.3 has it and widens the
fence by 320 um to the east alone. The registers then stood at a median
x of 2,412 um, and the flat check read::

    PASS func slow: u_part0 cfg_wdata* input   sees   0.95 to   1.74 ns (cfg_wdata[46], cfg_wdata[48]), budget -0.25 to 2.00 ns
    PASS func slow: u_part0 rst_n input        sees   2.55 to   3.18 ns (rst_n, rst_n), budget -0.25 to 3.50 ns
    PASS func slow: u_part3 cfg_write input    sees   1.23 to   1.62 ns (cfg_write, cfg_write), budget -0.25 to 2.00 ns
    FAIL func slow: u_part3 cfg_wdata* input   sees   1.12 to   2.04 ns (cfg_wdata[5], cfg_wdata[30]), budget -0.25 to 2.00 ns

The path to ``u_part3``'s ``cfg_wdata[30]`` takes 1.375 ns from the
register's clock pin over five size-16 buffers and one of size 8, so a
limit of its span stays. Moving the registers further east would shorten
it and lengthen ``u_part0``'s, which has 0.26 ns in hand. A6 is
released with this miss, which stands in the pending list with its
figure. A7 was run beside the release's clean build, in a scratch copy of
the checkout, with the fence's west edge 120 um east of 2.3's and its
east edge 440 um further east. The registers stood 72 um further east
(median x of 2,484 um), but the flat check read worse on both ends::

    FAIL func slow: u_part0 cfg_wdata* input   sees   1.19 to   2.02 ns (cfg_wdata[31], cfg_wdata[46]), budget -0.25 to 2.00 ns
    FAIL func slow: u_part3 cfg_addr* input    sees   1.37 to   2.07 ns (cfg_addr[0], cfg_addr[5]), budget -0.25 to 2.00 ns
    FAIL func slow: u_part3 cfg_wdata* input   sees   1.34 to   2.11 ns (cfg_wdata[53], cfg_wdata[1]), budget -0.25 to 2.00 ns

The register place alone does not decide these paths. The 0.32 ns by
which the spine registers' gated clock ends after the tree's mean is the
larger term, and a tree that balances that gate's leaves with the others
is the next thing to try. A7's scripts were not kept.

5 Results
=========

A6's whole sign-off run passed every check. Its figures are listed
below beside those of the 4:1 top of 2.3 and of A2.

=============================== ==================== ==================== ====================
Figure                          ``trg_top_lp`` (2.3) A2                   A6
=============================== ==================== ==================== ====================
die (um)                        4,502.88 x 1,118.88  the same             the same
die area (um2)                  5,038,182            5,038,182            5,038,182
setup at slow, sign-off (ns)    +0.641               +0.500               +0.571
hold at fast, sign-off (ns)     +0.103               +0.091               +0.101
standard-cell area (um2)        284,585              302,221              303,302
synthesized cells               8,030                9,062                9,062
wire length (um)                1,787,970            1,952,976            1,952,396
workload power, typical (mW)    105.14               105.51               105.95
IR drop, workload (%)           0.750                0.749                0.751
tap spread at slow (ns)         0.059                0.079                0.082
hold buffers                    -                    872, 4.11%           796, 3.81%
fences: input, output, config   47.4%, 44.9%, -      48.4%, 46.3%, 51.2%  48.1%, 47.4%, 51.0%
=============================== ==================== ==================== ====================

The workload power rises by 0.81 mW over 2.3. The three controllers'
gates stay shut in function, but the wrappers' new inputs, the wider
spine select and the clock tree to the new flops and gates add load on
nets that toggle. The goal is 116 mW.


6 Not done or not met
=====================

The flat timing check of both levels fails on one port group,
``u_part3``'s ``cfg_wdata`` at 2.04 ns against 2.00 ns (section 4).
Sign-off, which judges the partition through its own run and its views,
passes. The own checks' other figures of A6 are in the release record.
Attempts A3 to A5 were judged at the change stage, global routing or the
flat check, and none of them went through sign-off.

