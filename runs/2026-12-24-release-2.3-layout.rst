..
   ==========================================================================
   2026-12-24-release-2.3-layout.rst : layouts of the power-recovered derivative
   ==========================================================================

=====================================================
Power-recovered derivative: layouts of both levels
=====================================================

Both levels of the derivative were laid out at 7.0 ns in the working build
folder from the committed scripts, the partition first and the top on the
partition's views. Power was judged on the routed layout with sign-off's
``power`` check alone (``--only power``, about 90 s), whose figure is that
of the whole runs, and each attempt that decided something is below. The
starting point is the record "Release 2.3: power starting point" and the
plan is section 18 of the specification with the review's findings P1 to
P10.

1 Partition
===========

The first patch gave each lane three gates of its own for its tree stages.
Synthesis took 1,466 um2 more than 2.1's and rounded the floorplan's
estimate up by one step of width, which the frozen-outline check refused,
so the derivative now keeps the frozen outline and the floorplan check
holds its utilization. The attempts follow, with the power of one copy
and the routed cell area, whose window is 351,108 to 366,263 um2.

======= =============================================== ======== ========== =======
Attempt Change                                          Power    Cell area  Result
                                                        (mW)     (um2)
======= =============================================== ======== ========== =======
2.1     release 2.1                                     25.29    363,566    PASS
P1      a gate a lane and stage, leaf buffers of size   -        -          stopped
        4, repair bound to 55%
P2      the same, repair unbounded                      21.28    371,375    55.7%
P3      leaf buffers of size 2                          19.92    366,133    55.0%
P4      one gate a stage for all lanes                  18.62    362,793    OPEN
P5      assertions on the data, response on the free    19.15    362,789    OPEN
        clock (released)
======= =============================================== ======== ========== =======

P1 stopped at the clock stage when the hold repair reached the 55% bound
after 224 hold buffers (``RSZ-0050``). Without the bound, P2
saved 4.0 mW but failed the floorplan check at 55.7%. The gated nets had
split the tree: 1,205 clock buffers against 991, and mid-level buffers of
size 8 and 16 with spans of 330 and 640 um, because the placer spreads a
lane's registers over 400 by 480 um. The tree took 5,500 um2 and 0.9 mW
more than 2.1's. P3 drove the clusters from buffers of size 2, which
saved 1.35 mW and 5,200 um2. P4 moved the tree stage gates up to the
partition, one a stage for all eight lanes: the clock wire went from 141.9
to 123.7 mm, the area back under 2.1's, and the copy to 18.62 mW.

The review (P6) then found that the first assertions compared only the
center flags, and the top's gate-level runs from random starts fired them
before any reset had reached the partition, and found the read response,
whose gated clock stayed closed through a reset that starts low, never
cleared. P5 states each assertion on the data, judges it once a reset has
reached the partition, and keeps the response on the free clock, which
costs 0.4 mW. Its whole run ends in SIGNOFF OPEN on the mutant check
alone::

    OPEN  mutants      1 of 2 items passed, 104 s
            fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
    PASS  power        3 of 3 items passed, 120 s
    PASS  goals        6 of 6 items passed, 0 s
    figures: ... cell_area_um2=3.6279e+05 ... power_mw=19.148 period_ns=7
             setup_slack_ns=0.62555 hold_slack_ns=0.11397

Power by kind of cell of one copy, before and after, follows
(``scripts/power_breakdown.py`` on the whole runs).

======================== ================ ================ =======
Kind                     2.1 (mW)         2.3 (mW)         Change
======================== ================ ================ =======
flops and latches        15.80            11.75            -4.05
clock tree buffers       5.74             4.13             -1.61
other logic              2.49             2.04             -0.45
repair buffers           0.69             0.60             -0.09
memory                   0.21             0.21             0
spares                   0.20             0.20             0
hold buffers             0.11             0.13             +0.02
clock gates              0.04             0.08             +0.04
total                    25.29            19.15            -6.14
======================== ================ ================ =======

The gated registers run in 61.7% of cycles, and the lanes' registers fell
from 7.64 to 5.03 mW. The clock tree saved 1.61 mW although it grew from
991 to 1,145 buffers, since 843 of its 943 leaf buffers now stand behind a gate.

2 Top
=====

The top carries the 2.1 top units with the derivative's partition views.
Its first layout drove the clusters of every tree from buffers of size
2, as in the partition.

======= ================================================= ========= =======
Attempt Change                                            Block     Result
                                                          (mW)
======= ================================================= ========= =======
2.1     release 2.1                                       129.24    OPEN
T1      leaf buffers of size 2, on P4                     102.89    room 1
T2      clusters of at most 60 um                         -         gatesim
T3      P5's partition, the release layout                105.14    slew
T4      the change stage repairs the test inputs' nets    105.14    OPEN
======= ================================================= ========= =======

T1 left one spine leaf with room for one flop at slow (slew 0.123 ns,
7.1 ps a flop), so T2 bounded the clusters to 60 um as in the partition,
and the clock room passed. T2's whole run failed gate-level simulation on
the first assertions, which led to P5. T3's run failed one slew at
``u_out_fmt.u_data_gate.u_cell/SCE``, 2.56 ns against 2.507 ns at slow: a
buffer of size 1 from synthesis drove 1,723 um of ``test_mode``, which the
flow's repair never saw, because case analysis holds the net constant.
T4 repairs the test inputs' nets in the change stage with the case
analysis taken off (34 edges over 0.6 ns, none after), and its whole run
ends in SIGNOFF OPEN on the mutant check, with the level check open on
the partition's own::

    OPEN  mutants      1 of 2 items passed, 366 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
    PASS  electrical   19 of 19 items passed
    PASS  goals        8 of 8 items passed, 0 s
    OPEN  levels       0 of 1 items passed, 0 s
    figures: ... power_mw=105.14 period_ns=7 setup_slack_ns=0.64062 hold_slack_ns=0.1029

The block's power by part follows.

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

The top's leaf buffers of size 2 did not save power. The trees behind the
top's clock gates are built to the partition's insertion delay, and the
tree builder filled them with buffers of size 8 and 16 (432 gated leaves
of size 8 and 129 gated trunk buffers of size 16, against 157 and none in
2.1), so the top's clock took 0.33 mW more than 2.1's. That part of the
plan is a miss, and a later layout should give the top's trees 2.1's
settings again. The block still meets its 116 mW goal by 10.9 mW.

3 What was not checked
======================

Every power figure is the typical corner on the workload run with no
window, as for 2.1. The attempts between P1 and P4 and T1 ran the power
check alone, not the whole run. Glitch power is left out by the command.
The top's cut in the middle of the spine reads 86.7% of Metal5's free
tracks against the 85% limit of review finding F4 (``make GRADE=_lp
top-cut-usage``); detailed routing ended with no violation.
