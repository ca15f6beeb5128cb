..
   ==========================================================================
   2026-12-24-budgets-3.0.rst : partition port budgets of release 3.0
   ==========================================================================

=====================================================================
Release 3.0: the partition's port budgets for the fold
=====================================================================

The folded top turns the column stream from ``u_part1`` to ``u_part2``
in a channel of about 490 um, with a repeater by each output pin, about
0.35 ns at the slow corner. The released set of ``trg_part_lp`` adds to
7.40 ns on a hop and leaves 0.10 ns of wire after the period, the tap
spread (0.10 ns) and the derate on the unshared tree (0.20 ns), so no
floorplan could meet it at the turn. The set was derived again from the
released layout's own figures, one set for the four placements of
``trg_top_lp`` and the four of ``trg_top_folded``. The layouts did not
change.

1 Measured figures
==================

``scripts/budget_arrivals.tcl`` (``make GRADE=_lp budget-arrivals``) reads the routed ``trg_part_lp`` with
sign-off's slow extraction and the level's constraints, sets every
budgeted port's delay to zero, and prints per port group the largest
delay that the partition leaves its outside (the worst port's setup
slack) and the least delay that still holds. It was run through the
layout macro with four threads in both modes at slow and in functional
mode at fast. Its view ``top`` reads the routed ``trg_top_lp`` with its
sign-off extraction and the partition's sign-off views, and prints each
hop's wire from pin to pin. On the 30 um channels of the 4:1 top every
hop measured 0.0001 ns::

    hop  u_part1  u_part2  col_out_*    wire 0.0001 ns, worst u_part1/col_out_data[34], 61 pins
    hop  u_part1  u_part2  chain_out_*  wire 0.0001 ns, worst u_part1/chain_out_score[10], 29 pins
    hop  u_part1  u_part2  scan_out*    wire 0.0001 ns, worst u_part1/scan_out[5], 8 pins

The script takes the output ports' reference arrival from its own
session, and its output figures are 0.10 ns below sign-off's for the
same ports (``col_out_data[48]`` 0.521 ns against sign-off's 0.626 ns at
4.9 ns). The derivation uses the script's figures, and sign-off's slack
is given beside them.

2 Derivation
============

A hop's output and input budgets must add to at least the period plus
0.30 ns plus the wire. The column and chain hops take the turn, and so
does each scan chain. The binding figures are the column output
(5.421 ns) and the chain input (3.200 ns). Between them and the rule
there are 1.32 ns, of which the turn takes 0.35 ns. The rest was split
about evenly between the turn's margin and the two sides of the
partition, which gives 5.10 ns out and 2.85 ns in. The scan segment got
the same sum. Configuration, reset and test entries face the spine in
both tops, as they do at 4:1, and the folded spine is no longer, so those
groups did not change. Every minimum stays as released, because the turn
only adds delay on the hold side.

The following table gives each group at slow. "Room" is the largest
delay that the layout leaves the outside, and the slack columns are
sign-off's.

=================== ====== ======== ======== ======== ============ ============
Ports               Mode   Room     Before   After    Slack before Slack after
=================== ====== ======== ======== ======== ============ ============
``col_in_*``        func   4.285    2.50     2.85     1.785        1.435
``chain_in_*``      func   3.200    2.50     2.85     0.700        0.350
``col_out_*``       func   5.421    4.90     5.10     0.626        0.426
``chain_out_*``     func   5.510    4.90     5.10     0.714        0.514
``cfg_*`` inputs    func   4.479    2.00     2.00     2.479        2.479
``cfg_rdata*``      func   5.282    2.00     2.00     3.386        3.386
``cfg_rvalid``      func   6.153    2.50     2.50     3.757        3.757
``rst_n``           func   4.125    3.50     3.50     0.626        0.626
``scan_in*``        func   6.179    5.40     5.65     0.779        0.529
``scan_out*``       func   2.732    2.00     2.30     0.839        0.539
``scan_in*``        shift  39.179   30.50    30.95    8.679        8.229
``scan_out*``       shift  19.232   10.00    10.00    9.339        9.339
=================== ====== ======== ======== ======== ============ ============

The hop sums that result are listed below, with the wire that each
leaves after the period, the tap spread and the derate.

============================ ========== ========= ========== =========
Hop                          Sum before Wire      Sum after  Wire
============================ ========== ========= ========== =========
column and chain             7.40       0.10      7.95       0.65
scan, functional mode        7.40       0.10      7.95       0.65
scan, shift mode             40.50      0.20      40.95      0.65
============================ ========== ========= ========== =========

The turn keeps 0.30 ns over its 0.35 ns estimate, and the partition
keeps at least 0.35 ns of setup slack on every changed group.

3 Sign-off of the released layout
=================================

``trg_part_lp``'s configuration holds the new set, and a second file of
each mode (``constraints/trg_part_lp.budgets.func.sdc`` and
``.shift.sdc``) states the changed latest delays over the level's own
constraints, which the layout was built with and which stay. The whole
sign-off ran on the unchanged layout into its own folder. Its worst
setup slack moved from 0.626 ns to 0.350 ns (``chain_in_score``) and
hold stayed at 0.359 ns.

The first run failed its record check alone, which compares the run's
figures with those in ``runs/signoff.csv``. Only the setup slack had
moved, and it moved by design::

    FAIL  record       13 of 14 items passed, 0 s
            fail setup_slack_ns: 0.35046, recorded as 0.62555 (within 0.14)
    SIGNOFF FAIL trg_part_lp (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

The run was repeated with ``--record`` into ``build/signoff/trg_part_lp``,
which renews the level's row of ``runs/signoff.csv`` (setup slack
0.350464 ns, every other figure as before)::

    SIGNOFF PASS trg_part_lp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

4 Flat check of the 4:1 placements
==================================

``make GRADE=_lp check-flat-timing`` judged the four placements of
``trg_top_lp`` against the new set, on sign-off's extraction of both
levels. Every group of every copy passed in both modes at both corners.
The changed groups sit far inside the new budgets, and the two unchanged
groups nearest their bounds are those of ``u_part0``::

    PASS func slow: u_part0 col_out_* output   sees   1.29 to   2.45 ns (col_out_data[11], col_out_data[54]), budget 0.00 to 5.10 ns
    PASS func slow: u_part0 chain_in_* input   sees   0.39 to   0.73 ns (chain_in_end, chain_in_first), budget -0.25 to 2.85 ns
    PASS func slow: u_part0 scan_in* input     sees   3.68 to   4.08 ns (scan_in[5], scan_in[6]), budget 3.00 to 5.65 ns
    PASS func slow: u_part0 cfg_wdata* input   sees   1.03 to   1.97 ns (cfg_wdata[59], cfg_wdata[1]), budget -0.25 to 2.00 ns
    PASS func slow: u_part0 rst_n input        sees   2.78 to   3.49 ns (rst_n, rst_n), budget -0.25 to 3.50 ns

A first session of the check read the partition's wires from the flow's
nominal extraction, because the partition's final DEF had been written
again, with the same digest, after sign-off's export. It failed
``u_part0``'s ``cfg_wdata`` at 2.03 ns and ``rst_n`` at 3.54 ns, both
unchanged groups. The check was repeated after the partition's sign-off
run above, which renews the export, and passed as shown.

5 Build dependencies
====================

The top's repair reads its partition budgets from the file that
``PART_BUDGETS`` names. For ``trg_top_lp`` that is
``flow/trg_top/part_budgets_2.3.toml``, the 2.3 set as its layout was
built, and for every other level the partition's configuration as
before. The partition's extraction no longer depends on its
configuration. A dry run of ``part-signoff`` plans no layout stage and
no extraction. ``make check-def-digests`` passed for all seven final
DEFs.

6 Not run
=========

The folded top's hops are judged in the record of its layout. The hold
side was not derived again. The typical corner and the shift mode at
fast were not measured by the script.
