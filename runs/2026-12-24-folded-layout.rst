..
   ==========================================================================
   2026-12-24-folded-layout.rst : layouts of the folded derivative's top
   ==========================================================================

=====================================================
Folded derivative: layouts of the top
=====================================================

The folded top was laid out at 7.0 ns in the working build folder from
the committed scripts, on the views of the released ``trg_part_lp``,
with ``make GRADE=_folded top-gds top-targets``. The plan is section 21
of the specification with review findings O1 to O4, and the partition's
budget set is that of the record "Release 3.0: the partition's port
budgets for the fold". Each attempt that decided something is below. The
flow reports setup at the slow corner and hold at the fast corner on its
own extraction, and sign-off's figures stand beside the last attempt.

1 Attempts
==========

The attempts are listed below in order. A1 is the first whole flow on
the floorplan of section 21, and each later one adds the fix of the one
before it.

======= ============================================== ============ ============== ===========
Attempt Change                                         Stage        Setup / hold   Result
                                                                    (ns)
======= ============================================== ============ ============== ===========
A1      first floorplan, released budget set           clock tree   -0.65 / +0.09  turn misses
A2      new budget set                                 global route -0.345 / +0.09 stopped
A3      hops between partitions left to flat timing    route        +0.56 / +0.10  chains
A4      chains split by fence, edge repeaters          final        +0.50 / +0.09  spare reach
A5      rows only where the channels need them         final        +0.39 / +0.10  TM2.bR
A6      4 um keep-off beside TopMetal2 straps, strap   final        +0.52 / +0.10  TM2.bR
        pins no longer than their wire
A7      narrow grid stripe taken out, keep-off at 3 um final        +0.57 / +0.10  released
======= ============================================== ============ ============== ===========

2 The turn and the repair's limits
==================================

A1 placed with +0.64 ns of setup and failed at the clock stage on the
turn alone, with every other path met. The repair holds the top's side of
a path into a partition to what the budget set leaves it, and the
released set leaves 0.10 ns of wire::

    u_part1/clk (trg_part)                    0.000
    u_part1/col_out_data[36] (trg_part)       2.551
    u_part2/col_in_data[36] (trg_part)        2.841   data arrival
                                              2.192   data required (max_delay 2.857, setup 0.666)
                                             -0.650   slack (VIOLATED)

The floorplan's estimate of the turn, taken before placement by
``scripts/hop_estimate.tcl`` from the wires between the placed
partitions, is 0.341 ns against the released set's 0.10 ns. That is the
cause that review finding O4 gives, and the budget set was derived again
(record "Release 3.0: the partition's port budgets for the fold"). The
estimate now gates placement, and the released set is its bad input::

    PASS hops: u_part1 to u_part2 worst 0.341 ns at u_part2/col_in_valid, allowance 0.650 ns
    FAIL hops: u_part1 to u_part2 worst 0.341 ns at u_part2/col_in_valid, allowance 0.100 ns   (2.3 set)

A2, on the new set, still missed by 0.345 ns at global route on the same
endpoints, with the turn's wire and repeaters at 0.28 ns. The repair's
limit counts from the launching partition's clock pin and ignores the
top's clock latency, but the partition's clock-to-output arc holds its
own tree of about 1.2 ns, which the limit then charged to the wire. On
the 4:1 top no such path had a top cell, so the limit never applied to a
hop between two partitions. ``flow/common/port_budgets.tcl`` now leaves
a pin whose net reaches only other partitions, through repeaters alone,
to the flat timing check, which judges every hop against the budgets. No
released top has such a net (a search of the four released final DEFs
found none), so their repair is unchanged. A3 then closed with +0.42 ns
at global route and +0.56 ns after detailed routing.

3 Chains, repeaters and spares
==============================

The floorplan check of A3 failed its chain-end rule on all eight chains:
each output-side segment ended 552 to 603 um from its ``scan_out`` pin,
where the eighth-nearest flop stood 402 to 425 um away. The flow had put
a flop on the output side by its place after global placement, and the
``cand_data`` registers of ``out_fmt`` at the north strip's lower edge
had stood just outside the fence's box there, so the output side ended
at the result store's read registers. The side is now taken from the
flop's fence.

A3 also left the drivers of the turn and of ``u_part3``'s outputs on
long wires: 63 of ``u_part1``'s 83 loaded outputs and 19 of
``u_part3``'s 35 had their first top cell more than 40 um from the pin,
up to 174 um. A4 puts a held repeater of size 8 four microns outside
each loaded side-band output of both, 98 of ``u_part1`` and 35 of
``u_part3`` (O3). Its first version also buffered
the configuration read data on the spine edge and stacked 263 repeaters
at one corner, and was cut to the column, chain and scan ports.

A4's spare report failed on one point: the turn channel's rows at the
die's south and north ends lay 1,262 um from the nearest spare group,
against 560 um. A5 takes the rows out of the channel between the
partition columns outside the spine, which the blockages kept empty
anyway, and out of the turn channel beyond 240 um from the spine, where
no repeater stands (944 rows). The configuration fence's turn boxes
shrink to that band.

4 Sign-off of A5 and A6
=======================

The whole sign-off run of A5 failed on one DRC marker::

    FAIL  drc          3 of 4 items passed, 392 s
            fail rule/TM2.bR: 1 of '5.25. TM2.bR : Min. space of TopMetal2 lines if, at least one line is wider than 2.5 µm and the parallel run is more than 50.0 µm is 5.0 um' at (622.48, 2118.78)

The marker's edge pair was a line along y = 2,121 um from x = 544.38 to
700.58 um, 4.44 um north of the die's northmost ``VSS`` strap. A6 took
it for a signal wire and widened the routing obstruction beside wide
TopMetal2 straps from 3 to 4 um. A6 also gave a strap end's supply pin
no more depth than its wire: the router's own report had held one item,
a ``VSS`` pin on TopMetal1 at the south edge (x = 554.38 to 559.38 um)
that reached 10 um into a strap end that a memory's keep-out had cut to
8.19 um. The released tops' grids have no strap end shorter than the
pin.

A6's sign-off and its run with the kit's extra rules found the same
marker at the same place, so the line did not come from the router. The
final DEF held it as a ``VDD`` special wire, 2 um wide, that the grid
builder had added to close the result store's straps north of the
store::

    NEW TopMetal2 2000 + SHAPE STRIPE ( 544380 2122000 ) ( 700580 2122000 )

A7 takes out, after the grid is built, any narrow TopMetal2 stripe that
runs more than 50 um along a strap of the other net at less than 5 um,
and the grid check shows that every shape still reaches its straps. The
released tops' grids hold two narrow stripes each, which their sign-off
DRC passed, so none meets the rule and their grids do not change. The
obstruction went back to 3 um, since the wider one had no cause.

5 Congestion
============

Global routing of A7 ended with no overflow. The router's report by layer
follows. Its tightest area lies over the easternmost upper bank, which
the column words from ``col_gen`` cross on Metal5 to ``u_part0``'s input
band::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
    Metal2          104431         25129           24.06%             0 /  6 / 1685
    Metal3          197950         45424           22.95%             3 /  0 / 215
    Metal4          307355         54355           17.68%             0 /  2 / 359
    Metal5          448168         67552           15.07%             1 /  0 / 51
    TopMetal1        40756          5127           12.58%             0 /  0 /  0
    TopMetal2       128869           886            0.69%             0 /  0 /  0
    Tightest area (633.6, 936.0) (662.4, 964.8) um: 103% of what detailed routing can fill; 0.0% of the die is above 100%.

The memories on end leave Metal2 and Metal4 free in the lanes, and the
column's north-south traffic passes there and on Metal5 over the banks,
as O2 planned. Its total reads 2,310 on the router's scale, where the
4:1 derivative's read 8,404.
The congestion report (``5_1_congestion.rpt``) was read for its boxes,
which lie in the input region's lanes and the spine's west end. No
picture of the map was made.

6 Result
========

A7's figures follow, from the flow, its whole sign-off run with
``--record`` and the project's own checks (``make GRADE=_folded views
checks``) in the working build.

=========================== ==================== =====================
Figure                      A7                   Target
=========================== ==================== =====================
setup, flow / sign-off      +0.57 / +0.559 ns    0
hold, flow / sign-off       +0.10 / +0.111 ns    0
flat setup / hold           +0.533 / +0.082 ns   0
skew / insertion delay      0.265 / 2.333 ns     0.6 / 5.1 ns
tap spread at slow          32 ps                100 ps
hold buffers                3.50%                10%
fence_input utilization     51.2%                52%, one point above
fence_output utilization    46.5%                52%, one point above
IR drop                     0.22%                1.5%
power, workload             105.38 mW            116 mW
spare groups, reach         12, 0 faults         560 um
edge repeaters              133                  one a loaded
                                                 side-band output
=========================== ==================== =====================

The sign-off run ends as follows::

    PASS  drc          3 of 3 items passed, 418 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS trg_top_folded: 30 passed; not applicable: frozen, rebuilt, faults, record

A run of A7 with the kit's extra DRC rules (``make GRADE=_folded
top-drc-extra``) passed all 862 rules with no marker. It checks neither
density nor the inside of the partitions and memories. The clean build
of the release is in the release record.
