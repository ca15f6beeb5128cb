..
   ==========================================================================
   2026-12-23-release-2.0.rst : release 2.0 from a clean checkout
   ==========================================================================

===================================
Release 2.0 from a clean checkout
===================================

Release 2.0 is commit ``694524b``. A clean checkout of it, with an empty
build folder, ran ``make signoff`` with 8 threads: both levels from
their sources to GDS, the whole sign-off run of each level, the hand-off
views and the project's checks. It took 48 minutes and exited
0. The partition's layout equals that of the working build byte for
byte (``6_final.def``). The runs that decided the layout are in the
record "Release 2.0: fences, spares and repair margins".

1 Sign-off
==========

The verdict lines of the two sign-off runs follow::

    SIGNOFF PASS trg_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF OPEN trg_top (not signed off): 30 passed; open: mutants; not applicable: frozen, rebuilt, faults

The only open item is the top's mutant check, a fault of the sign-off
command listed in ``signoff/pending``. Its draw of 30 mutants and its six
survivors are those of releases 1.0 and 1.1::

    fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent); see build/signoff/trg_top/mutants/mutants.csv
    note: survivor 5 (all): rtl/part_merge.sv:76: u_part2.u_merge.chain_out_first is never reset
    note: survivor 6 (all): rtl/part_weights.sv:76: u_part1.u_cfg.access stuck at 1 in 'access | issue', in the logic of u_part1.u_weights.mem_enable
    note: survivor 15 (all): rtl/part_hop.sv:24: u_part1.u_hop.col_out_valid is never reset
    note: survivor 24 (all): rtl/in_rx.sv:235: u_in_rx.request_valid is never reset
    note: survivor 26 (all): rtl/part_merge.sv:76: u_part2.u_merge.chain_out_score is never reset
    note: survivor 28 (all): rtl/res_store.sv:129: '~stage0.first' stuck at 1, in the logic of u_res_store.u_store.read_enable

The release runs (``signoff run --release``) of both levels, from the
same checkout, ended as follows::

    SIGNOFF PASS trg_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF FAIL trg_top (not signed off): 30 passed; failed: mutants; not applicable: frozen, rebuilt, faults

The top fails at the release bar on its mutant check alone, the item that
its whole run leaves open.

2 Margins against release 1.0
=============================

The margins of both releases are compared below, each from its release
build.

=================================== ============ ============
Figure                              1.0          2.0
=================================== ============ ============
sign-off setup, partition           +0.185 ns    +0.633 ns
sign-off setup, top                 +0.411 ns    +0.582 ns
sign-off hold, partition            +0.090 ns    +0.109 ns
sign-off hold, top                  +0.088 ns    +0.112 ns
flat setup, slow                    +0.246 ns    +0.554 ns
flat hold, fast                     +0.039 ns    +0.088 ns
flat clock skew                     0.253 ns     0.283 ns
=================================== ============ ============

No margin is smaller than at 1.0. The thinnest flat hold paths at 1.0
were the pixel inputs at their budget (``pix_data[23]``). At 2.0 they are
scan shift hops inside the partitions, from one chain flop's ``Q`` to the
next one's ``SCD``, such as ``u_part2`` shadow register
``g_shadow[2].shadow_word[6]`` to lane register ``active[6]``. Their
Liberty hold check is timed in both modes, since it does not depend on
``scan_en``. The partition's own repair holds them to its 0.10 ns margin
on the flow's extraction, and flat timing, with the partition on
sign-off's fast extraction and the kit's Liberty, reads 12 ps less.
Nothing was changed for them, since sign-off reads every level's hold at
+0.109 ns or more.

3 Output side
=============

The worst setup path of each output-side class of the top, at the slow
corner on sign-off's extraction of each release, is given below with its
wire (``scripts/output_paths.tcl``; 1.0 from the routed 1.0 top and its
sign-off extraction).

=================== ======= =========== =========== ============ ===========
Class               Release Slack (ns)  Wire (um)   Manhattan    Cells
                                                    (um)
=================== ======= =========== =========== ============ ===========
store to sort       1.0     3.711       2,353.9     1,908.7      7
store to sort       2.0     5.071       557.5       334.8        4
sort to formatter   1.0     2.674       1,614.3     1,381.9      10
sort to formatter   2.0     3.494       1,178.9     882.1        8
formatter to        1.0     0.692       2,080.8     1,901.1      6
``cand_*``
formatter to        2.0     1.657       777.9       740.4        3
``cand_*``
=================== ======= =========== =========== ============ ===========

The wire counts the whole of every net on the path. At 1.0 the sort and
the formatter stood under ``u_part2`` and ``u_part3``, up to 1.9 mm from
the result store and the east pins. At 2.0 they stand in the output
region and its share of the spine.

4 Own checks
============

``make checks`` ended as follows::

    PASS check-reset
    PASS check-floorplan
    PASS check-scan
    PASS check-flat-timing
    PASS check-flat-clock
    PASS check-reset-timing
    PASS check-liberty
    PASS top-equiv
    PASS check-output-paths
    PASS checks-bad

5 What was not run
==================

The kit's extra DRC rules were not run on the 2.0 top. The top's clock
room report reads the flow's own extraction, the partition's reads
sign-off's. No check counts a spare tie cell's fan-out or the room on the
reset and scan enable trees, which a change that uses a spare needs.
