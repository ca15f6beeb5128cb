..
   ==========================================================================
   2026-12-24-release-2.1.rst : release 2.1 from a clean checkout
   ==========================================================================

===================================
Release 2.1 from a clean checkout
===================================

Release 2.1 is commit ``29529ed``. A clean checkout of it, with an empty
build folder, ran ``make signoff`` with 8 threads: both levels of 2.0 from
their sources to GDS, the whole sign-off run of each, the 2.1 change on
the routed 2.0 top and its whole sign-off run, the hand-off views of both
releases and the project's checks on both tops. It took 32 minutes and
exited 0. The partition's, the 2.0 top's and the 2.1 top's final DEF,
and the change's list of used spares, equal those of the working build
byte for byte. The runs that decided the change are in the record
"Release 2.1 as a metal-only change on the 2.0 top".

1 Sign-off
==========

The verdict lines of the three sign-off runs follow::

    SIGNOFF PASS trg_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF OPEN trg_top (not signed off): 30 passed; open: mutants; not applicable: frozen, rebuilt, faults
    SIGNOFF OPEN trg_top_21 (not signed off): 31 passed; open: mutants; not applicable: rebuilt, faults

The only open item of each top is its mutant check, a fault of the
sign-off command listed in ``signoff/pending``. The draw on the patched
RTL of 2.1 is that of 2.0, 24 of 30 caught, with the same six survivors
(5, 6, 15, 24, 26 and 28). The 2.1 run's frozen check and goals read::

    frozen: ports, pins, pin_order, outline, placement, base_layers, clock_tree 0 changes;
            layer/Via3, Metal4, Via4, Metal5, TopVia1, TopMetal1, TopVia2, TopMetal2 0 changes
    goals:  cells_added 0, cells_removed 0, cells_moved 0, cells_resized 0 (at most 0);
            nets_rerouted 54 (at most 54)

and its record check compared every figure with the row that the working
run wrote (17 of 17 within its tolerance).

The release runs (``signoff run --release``) of the three
configurations, from the same checkout, each into a folder of its own,
ended as follows (4 to 5 minutes each)::

    SIGNOFF PASS trg_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF FAIL trg_top (not signed off): 30 passed; failed: mutants; not applicable: frozen, rebuilt, faults
    PASS  frozen       15 of 15 items passed, 64 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF FAIL trg_top_21 (not signed off): 31 passed; failed: mutants; not applicable: rebuilt, faults

Both tops fail at the release bar on their mutant check alone, the item
that their whole runs leave open.

2 Figures of both tops
======================

The two tops of this build are compared below. The 2.0 figures equal the
release run of 2.0 (commit ``694524b``).

=================================== ============ ============ ==================
Figure                              2.0 top      2.1 top      Run
=================================== ============ ============ ==================
sign-off setup at slow              +0.582 ns    +0.363 ns    so-top, so-21
sign-off hold at fast               +0.112 ns    +0.112 ns    so-top, so-21
flat setup at slow                  +0.554 ns    +0.255 ns    checks, checks-21
flat hold at fast                   +0.088 ns    +0.088 ns    checks, checks-21
flat clock skew                     0.283 ns     0.283 ns     checks, checks-21
insertion delay                     2.017 ns     2.017 ns     checks, checks-21
static IR drop, VDD                 0.95%        0.95%        so-top, so-21
power, workload at typical          129.2 mW     129.2 mW     so-top, so-21
hold buffers                        3.27%        3.27%        targets
spares used                         0 of 132     25 of 132    spare report
longest scan chain                  1,639 flops  1,639 flops  scan shift
=================================== ============ ============ ==================

The 2.1 top's thinnest setup path is new: from ``u_in_rx.request_valid``
through the response load, the patch in spare group 9 and the
multiplexer of response bit 9. The next is ``cand_data[27]``, whose old
data runs to spare group 5 and back (+0.373 ns). The flat figure is read
with the kit's cell Liberty, which is the stricter of the two revisions
(record "Cell Liberty of the flow and of sign-off").

3 Own checks
============

``make checks`` on the 2.0 layouts and ``make eco-checks`` on the 2.1 top
ended as follows::

    PASS check-reset           PASS eco-check-reset
    PASS check-floorplan       PASS eco-check-floorplan
    PASS check-scan            PASS eco-check-scan
    PASS check-flat-timing     PASS eco-check-flat-timing
    PASS check-flat-clock      PASS eco-check-flat-clock
    PASS check-reset-timing    PASS eco-check-reset-timing
    PASS check-liberty         PASS eco-check-targets
    PASS top-equiv             PASS eco-check-cut
    PASS check-output-paths    PASS eco-check-masks
    PASS checks-bad            PASS eco-check-liberty
                               PASS eco-equiv

Among them, the mask comparison of the 2.1 GDS with 2.0's::

    mask_diff: 4 layers changed: Via1 Metal2 Via2 Metal3
    PASS mask_diff: 0 faults

the scan shift run (8 chains of 1,633 to 1,639 flops, chains 3 to 6 one
flop longer than at 2.0), the spare report (25 used, 107 free, the worst
tie at 20 pins) and the equivalence job of the changed netlist, which
ended EQUIVALENT. The 2.1 views in ``build/views_2.1`` hold 25 files; the
abstract's pin report equals 2.0's.

4 Not run here
==============

- The kit's extra DRC rules ran in the working build on the same layouts
  (record "Kit's extra DRC rules on the 2.0 and 2.1 tops").
- CI from a fresh clone of the release commit with an empty HOME passed in
  8.6 minutes, with the bench, coverage and mutants of the patched RTL.
