..
   ==========================================================================
   2026-12-23-release.rst : release 1.0 from a clean checkout
   ==========================================================================

==================================
Release 1.0 from a clean checkout
==================================

Commit ``1ab3928`` was cloned into an empty folder with an empty build
folder, and ``make signoff`` was run at the pinned eight threads. It built
both levels to GDS, ran the whole sign-off command on the partition and
then on the top, built every hand-off view and ran every project check.
``signoff run --release`` then ran on each level into a folder of its
own. The whole run took 29 minutes. The commits after ``1ab3928`` up to
tag ``v1.0`` change only run records, the README and the integration
notes.

1 Verdicts
==========

``make signoff`` ended with exit status 0 and gave::

    SIGNOFF PASS trg_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF OPEN trg_top (not signed off): 30 passed; open: mutants; not applicable: frozen, rebuilt, faults
    PASS check-reset
    PASS check-floorplan
    PASS check-scan
    PASS check-flat-timing
    PASS check-flat-clock
    PASS check-reset-timing
    PASS check-liberty
    PASS checks-bad

The release runs gave::

    SIGNOFF PASS trg_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF FAIL trg_top (not signed off): 30 passed; failed: mutants; not applicable: frozen, rebuilt, faults

At a release nothing may be open, so the top's open mutant item fails
there. Its reason stands in the pending list as a fault of the command
(24 of 30 caught against 26, with six survivors that no port shows). The
block is therefore not signed off, and the release goes on from these
routed databases. Every other check of the top passed, ``record`` and
``levels`` included::

    PASS  antenna      1 of 1 items passed, 27 s
    PASS  slack        42 of 42 items passed, 40 s
    PASS  ir           2 of 2 items passed, 207 s
    FAIL  mutants      1 of 2 items passed, 274 s
    PASS  lvs          13 of 13 items passed, 335 s
    PASS  drc          3 of 3 items passed, 344 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s

2 Repeatability
===============

Every figure of both levels' reports equals that of the clean rebuild of
commit ``215db21`` except the RTL simulation time, so the layouts were
built again exactly. The figures of the README and the integration notes
therefore hold for this release.

3 Clock
=======

The H-tree tap report (``build/trg_top/reports/taps.rpt``) reads, in ns
from the ``clk`` port without derates::

    tap              point                            buffers     slow      typ     fast
    input            clock_tap_buffer_input/X               3    0.570    0.360    0.236
    output           clock_tap_buffer_output/X              3    0.547    0.346    0.229
    spine_input      clock_tap_buffer_spine_input/X         3    0.569    0.360    0.237
    spine_u_part1    clock_tap_buffer_spine_u_part1/X       3    0.631    0.400    0.263
    spine_u_part3    clock_tap_buffer_spine_u_part3/X       3    0.547    0.346    0.229
    u_part0          u_part0/clk                            3    0.581    0.369    0.243
    u_part1          u_part1/clk                            3    0.595    0.377    0.248
    u_part2          u_part2/clk                            3    0.595    0.377    0.248
    u_part3          u_part3/clk                            3    0.558    0.355    0.235
    spread                                                       0.084    0.053    0.034
    PASS taps: 9 taps behind 3 buffers, spread 0.084 ns at slow, at most 0.100 ns

The flat clock check on the same layout (slow, 5% derates) gave::

    PASS clock: 13105 sinks with a clock arrival, 0 without
    PASS clock: skew 0.253 ns from u_part3/u_template.u_macro/A_CLK to u_in_rx.request_space[3]$_DFFE_PP0P_/CLK, limit 0.6 ns
    PASS clock: insertion delay 1.933 ns at u_in_rx.request_space[3]$_DFFE_PP0P_/CLK, limit 5.1 ns

4 Views
=======

``build/views/manifest.txt`` lists 22 views, with every SPEF from sign-off's
extraction. The block's Liberty views now carry one supply pin a net, as
the abstract does. The Liberty check compared 122 ports at slow and at
fast, with no failure and largest differences of 3 ps at slow and
1 ps at fast::

    liberty_check slow: 122 ports, 0 failures
    liberty_check fast: 122 ports, 0 failures

5 Not checked
=============

The kit's extra DRC rules are not part of the top's sign-off run. They
passed once on the same GDS (``2026-12-23-drc-extra-rules.rst``). The
command checked no density at either level. The typical Liberty is not
compared with flat timing. Flat hold at fast is +0.039 ns, on the input
port ``pix_data[23]`` at its budget with 50 ps of uncertainty, where
sign-off reads +0.088 ns on the same path.
