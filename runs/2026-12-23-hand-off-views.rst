..
   ==========================================================================
   2026-12-23-hand-off-views.rst : hand-off views, taps and the Liberty check
   ==========================================================================

==========================================
Hand-off views of the routed block
==========================================

``make views`` and ``make checks`` were run on the routed layouts of
commit ``7e9f1fe``, the layouts of the top's and the partition's sign-off
runs of 2026-12-23, with the view scripts of commit ``1f35a42`` and the
Liberty check of commit ``fc7088f``. The integration notes take their
figures from this run.

1 Clock taps and flat clock
===========================

The H-tree's tap report of this layout, written by the top's targets in
``make signoff`` (``build/trg_top/reports/taps.rpt``), reads in part::

    tap              point                            buffers     slow      typ     fast
    input            clock_tap_buffer_input/X               3    0.629    0.398    0.261
    output           clock_tap_buffer_output/X              3    0.564    0.357    0.236
    spine_input      clock_tap_buffer_spine_input/X         3    0.587    0.371    0.244
    spine_u_part1    clock_tap_buffer_spine_u_part1/X       3    0.574    0.363    0.239
    spine_u_part3    clock_tap_buffer_spine_u_part3/X       3    0.564    0.357    0.236
    u_part0          u_part0/clk                            3    0.606    0.384    0.253
    u_part1          u_part1/clk                            3    0.595    0.378    0.249
    u_part2          u_part2/clk                            3    0.595    0.378    0.249
    u_part3          u_part3/clk                            3    0.585    0.372    0.246
    spread                                                       0.066    0.041    0.025
    PASS taps: 9 taps behind 3 buffers, spread 0.066 ns at slow, at most 0.100 ns

The flat clock check on the same layout (``check-flat-clock``, slow
corner, 5% derates) gave::

    PASS clock: 13105 sinks with a clock arrival, 0 without
    PASS clock: skew 0.224 ns from u_res_store.u_store.u_macro/A_CLK to u_part0/u_window.pair_triple[101]$_DFF_P_/CLK, limit 0.6 ns
    PASS clock: insertion delay 1.919 ns at u_cfg_ctrl.part_data[56]$_DFF_P_/CLK, limit 5.1 ns

2 Hand-off constraints
======================

The first resolution added the early or late clock arrival of
sign-off's own reference register to each budget. Port slacks then still
differed from sign-off's by up to 74 ps, by different amounts from port
to port, so no one number per budget gives sign-off's slacks. The
budgets are now resolved with the mean clock arrival at the block's
registers, which is what they count from, 1.721 ns at slow and 0.720 ns
at fast. Every port that sign-off's constraints time is timed by the
hand-off file, with the slack differences below.

===== ========= ============================ ============================
Mode  Ports     Setup slack at slow          Hold slack at fast
===== ========= ============================ ============================
func  120, 119  -0.016 to +0.145 ns          -0.032 to +0.073 ns
shift 119, 119  -0.016 to +0.145 ns          -0.032 to +0.073 ns
===== ========= ============================ ============================

3 Liberty check
===============

The slow and fast Liberty views of the block were compared with flat
timing of both routed levels, port by port, at a tolerance of 10 ps::

    PASS slow pix_busy early: Liberty 2.624 to 2.624 ns, flat 2.625 to 2.625 ns, 1 ports, largest difference -0.001 ns at pix_busy, at most 0.010
    PASS slow scan_out late: Liberty 2.325 to 2.792 ns, flat 2.324 to 2.791 ns, 8 ports, largest difference +0.001 ns at scan_out[6], at most 0.010
    liberty_check slow: 122 ports, 0 failures
    liberty_check fast: 122 ports, 0 failures

The first version of the check read the output tables at the load
outside the pin alone. On the clean rebuild of section 4 it then failed
at ``cand_first``, whose pin carries 14 fF of the block's own wire::

    FAIL slow cand_first late: Liberty 3.691 to 3.691 ns, flat 3.722 to 3.722 ns, 1 ports, largest difference -0.031 ns at cand_first, at most 0.010

The view was right. Its output pins carry that wire as their capacitance,
and a timer adds it to the load outside, as a parent session with the
view as a cell showed (3.723 ns at 64 fF). The check now reads the
tables at that sum. The largest differences before and after follow.

=============== ================ ============ ============
Layout          Tables read at   Slow (ps)    Fast (ps)
=============== ================ ============ ============
this run        outside load     -5           -2
this run        pin and outside  +1           +1
clean rebuild   outside load     -31          -12
clean rebuild   pin and outside  +2           +1
=============== ================ ============ ============

With the flat session's driving cells in place, the clock-to-output
delays read 20 to 25 ps above the view's, which is the clock port's
driver, so the check runs from the constraints that the view was written
from, without driving cells. A fast view holding slow delays
(``tests/cases/liberty_check/bad_fast.lib``) is refused::

    FAIL fast cand_valid late: Liberty 2.781 to 2.781 ns, flat 1.117 to 1.117 ns, 1 ports, largest difference +1.664 ns at cand_valid, at most 0.010

4 Clean build
=============

From a clean build folder, ``make views`` first stopped at the top's
clock tree (``key "slow" not known in dictionary``). The top's rules had
been read before the partition's views existed, so the top took the
partition's provisional abstract and had no timing view of it. The
partition's views are now built first and the rest in a second make.
From a clean clone of commit ``f934b0b``, with the partition reshaped to
266 rows, ``make views`` then ran through to the manifest in 11 minutes
at four threads. With no sign-off run there, every SPEF came from the
flow's extraction at nominal RC, and the manifest says so.

5 Not checked
=============

The typical Liberty is not compared with flat timing, which runs at slow
and fast only. In ``make checks`` the floorplan check failed on the input
region's utilization (52.5% against 52%), an item already open, and every
other check passed. The views of the reshaped partition of commit
``ca96f94`` were not built on this layout.
