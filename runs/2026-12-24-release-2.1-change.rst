..
   ==========================================================================
   2026-12-24-release-2.1-change.rst : release 2.1 in metal on the 2.0 top
   ==========================================================================

=====================================================
Release 2.1 as a metal-only change on the 2.0 top
=====================================================

Release 2.1 adds the ``REVISION`` register at address 3 of space 0 and the
frame record's sequence number in bits 28-25 of word 0. The 2.0 sources
are not edited. The change is the patch ``eco/release-2.1.patch``, which
make applies to a copy in ``build/src_2.1``, and its layout is made on the
routed 2.0 top by the stages in ``flow/trg_top_21`` and signed off under
``signoff/trg_top_21.toml``. The runs below were made in the working build
folder at pinned thread counts, on the 2.0 layouts that ``make signoff``
rebuilt from a clean checkout of commit ``9e8f51a`` (release 2.0's
sources). The release record "Release 2.1 from a clean checkout" repeats
them from the release commit.

1 Patch
=======

The patched RTL was synthesized as 2.0 was, and ``cones.py`` compared
each register's data function with the 2.0 synthesis (``make eco-synth``,
``build/trg_top_21/synth/cones.txt``)::

    cones: 4 new and 6 changed registers, 111 gates, 47 leaves
    cones: changed u_out_fmt.cand_data[25]$_DFF_PN0_ D
    ...
    cones: new u_out_fmt.record_sequence[0]$_DFFE_PN0P_ CLK D RESET_B
    ...
    cones: function u_cfg_ctrl.response_data[0]$_DFFE_PN0P_ D
    cones: function u_cfg_ctrl.response_data[9]$_DFFE_PN0P_ D

The comparison of release 1.1 counted a register as changed only when
it read new leaves. Its first run here found the eight sequence and
``cand_data`` registers alone, because ``REVISION`` is a constant behind
the same address decode. The script now also simulates both netlists
with 256 sets of 64 random leaf values, which found the two response
register bits. The patch stage checks its own list of taken-over data
pins and new flops against this comparison and stops where they differ.

The logic was written by hand onto the spare kinds (specification,
section 14.9). The signals that it reads were found by their function in
the routed 2.0 netlist (``flow/trg_top_21/taps.txt``): the two out_fmt
states, the two request address bits, the register read path and the
response register's load. Each cell went to the nearest free spare of its
kind to the placed pins that it joins.

2 What failed on the way
========================

=== ======================================== ============================================
Run Result                                   Cause and fix
=== ======================================== ============================================
1   patch stage stopped, ODB-0370            The spare gates are held against repair
                                             (dont_touch). The hold is lifted for each
                                             connection and put back after it.
2   patch placed, 6 changed nets with wires  Two address taps (Metal4 and Metal5), two
    on Metal4 or Metal5                      reset tree nets (Metal4, Metal5), one
                                             ``RECORD_0`` tap and the data net of
                                             ``cand_data[28]`` (Metal4). A changed net
                                             is routed again whole, so those layers
                                             would change. Only nets with wires on
                                             Metal1 to Metal3 are now taken, the
                                             ``RECORD_0`` signal reaches the four
                                             word cells through a spare buffer, and
                                             bit 28 is patched at the input of the
                                             inverter that drives its flop, whose net
                                             keeps its wires.
3   scratch session stopped in write_def,    Patch shapes odd in both directions cannot
    ODB-0465                                 be special wires. They grow by one unit
                                             on the held side.
4   routed; floorplan check failed::         The two flops of a group went into one
                                             chain, and the check counted no spare flop
      segment 1 lengths 67 67 67 69 67 69    as a scan flop. Each used flop now joins a
      67 68 differ by 2 flops, at most 1     chain of its own within 150 um, shortest
      1838 scan flops, -4 in no chain        segment first, and the check counts a spare
                                             whose scan enable has left its tie.
5   every stage and own check passed; the    The review of the change (design review,
    review found the sequence cone in group  section 5, R1 and R2) found ``word_27`` in
    5, 1,017 um from its flops, and address  group 5 and address bit 0 tapped from its
    bit 0 driven 1,029 um by its register    register 856 um away. A spare buffer of
                                             group 8 now copies address bit 0 at its
                                             source. For R1, a cell that joins a
                                             changed flop's data was placed by that
                                             flop and the word cells mapped first.
6   a spare buffer copy of address bit 1 in  Its output had no access point between the
    group 9 stopped routing, DRT-0073        held wires. Bit 1 needs no copy, since its
                                             tap lies beside group 9, and it was
                                             dropped.
7   routed; sign-off's electrical check      With ``word_27`` in group 10, count bit 2
    failed: 390.9 fF on                      ran 1,960 um and the ``RECORD_0`` copy
    ``spare_4_flop0/Q`` and 311 fF on        1,452 um, against a limit of 300 fF. The
    ``spare_11_buf/X`` at slow               R1 placement was taken back, and
                                             ``word_27`` stays in group 5.
8   every stage and own check passed         -
=== ======================================== ============================================

Cells were first placed by their distance to the cone's anchor (the mean
of the changed flops). That spread the sequence count over four groups
(4, 5, 10 and 11) with its carry chain 1,000 um between groups. Placed
by the pins that each cell joins, as in run 8, it uses groups 4, 5 and
11, with ``word_27`` in group 5.

3 Spares used
=============

The patch uses 25 spares in five groups, counted below from
``build/trg_top_21/reports/patch_cells.txt``. Groups 8, 9 and 11 stand in
the spine (group 9 beside the configuration unit, group 11 under the
output region's west edge), and groups 4 and 5 in the output region.

===== ========================================================= =========
Group Cells and their role                                       Cells
===== ========================================================= =========
8     buffer: copy of request address bit 0 at its source       1
9     NAND, NOR and AND-OR: address 3, register read and path;   5
      XOR: response bit 0; multiplexer: response bit 9
11    two flops: count bits 0 and 1; buffer: copy of            10
      ``RECORD_0``; AND-OR: ``cand_data[25]``; NAND and
      inverter: ``cand_data[28]``; XOR and multiplexer: count
      bit 0 and carry 1
4     two flops: count bits 2 and 3; AND-OR: ``cand_data[26]``; 7
      NAND: bit 28's term; XOR, multiplexer, inverter: count
      bit 1, carry 2, bit 3 inverted
5     AND-OR: ``cand_data[27]``; XOR, NAND, multiplexer: count   4
      bits 2 and 3
===== ========================================================= =========

The four flops took the reset tree nets ``net18843``, ``net18837`` and
``net18845`` and the ``scan_en`` tree nets ``net15385`` and ``net15361``,
each with room under the fan-out limit of 8. They joined chains 3, 4, 5
and 6 (from ``u_part3``'s ``scan_out[3]`` to ``scan_out[6]``), each
segment from 67 to 68 flops, three of them ahead of a flop on the same
clock leaf and one, ``spare_4_flop1``, ahead of
``u_cand_sort.incoming[17]`` on another leaf 80.5 um away. Every used
flop is clocked from the port through buffers alone, with no clock gate.

4 Routing
=========

54 nets change their connections: 25 new and 29 of the 2.0 layout. Their
wires were removed, and a scratch session read the patched DEF, turned
the wires of the other 15,897 routed nets into special wiring, which the
router takes as fixed, and routed the 54 on Metal2 and Metal3 with their
pin access on Metal1. Its second pass ended with no violation. The
router's closing check, which reads the whole layout, then reported
1,103 markers, all on held copies (off-grid ends of patches grown by one
unit, and a few spacing and width markers where a copy lost its wire
ends), and none on a changed net, which the stage checks. The held copies
stay in the scratch session, and ``splice.py`` copied only the 54 nets'
wires into the patched DEF, whose other wires are 2.0's. Read back, every
changed net has wires on Metal1 to Metal3, Via1 and Via2 alone, and none
breaks an antenna rule. The longest new wires are the old data net of
``cand_data[27]`` (1,167 um, to group 5), the ``RECORD_0`` copy
(1,121 um) and the ``cand_data[27]`` term back (1,113 um).

The GDS of the change against 2.0's, layer by layer
(``make eco-check-masks``, merged shapes)::

    Metal1       10978594   10978640        0.000  same
    Via1          3485931    3485977        2.463  changed
    Metal2        5501934    5503109     1709.064  changed
    Via2          2323838    2324566       18.928  changed
    Metal3        2658601    2659655     1424.198  changed
    Via3          1340421    1340421        0.000  same
    mask_diff: 4 layers changed: Via1 Metal2 Via2 Metal3

So the change needs four masks. Metal1 gains shapes, the Via1 landings,
but each lies within a cell's pin, and the merged Metal1 is unchanged.
Sign-off's frozen check cannot hold Metal1: with Metal1 added to its held
layers (a run with ``--only frozen`` on a copy of the configuration, on
the layout of run 7) it failed with "40 changes: eco_address_0 (Via1_XY new at 1895.06 52.08)
...", since it counts each new Via1 as a change on Metal1. Its held layers
therefore start at Via3, and the project's mask check holds Metal1.

The middle cut of the spine (finding F4) gains one net at the die's
center line, the copy of address bit 0 on Metal3 (150 to 151 of 233
tracks), and two Metal3 tracks at x = 2650 um beside the configuration
fence (141 to 143), with Metal5 unchanged (``make eco-check-cut``).

5 Sign-off and own checks
=========================

The first whole sign-off run of the change (run 5's layout) failed on the
mutant check, whose row was not yet in the pending list, and on the record
check, since the run table had no row for ``trg_top_21``. The run of run
7's layout failed on the electrical check (section 2). The run of the
final layout, with ``--record``, wrote its figures to
``runs/signoff.csv``::

    PASS  frozen       15 of 15 items passed, 90 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF OPEN trg_top_21 (not signed off): 30 passed; open: mutants; not applicable: rebuilt, faults, record

The frozen check found 0 changes in ports, pins, pin order, outline,
placement, base layers, clock tree and each held layer from Via3 to
TopMetal2, and the goals read 0 cells added, removed, moved and resized
and 54 nets rerouted, at most 54. The mutant draw is 2.0's, with the same
six survivors, and its row in ``signoff/pending`` gives the reasons.

========================== ============= ============= ===============================
Figure                     2.0 top       2.1 top       Path of the 2.1 figure
========================== ============= ============= ===============================
setup at slow              +0.582 ns     +0.363 ns     ``u_in_rx.request_valid`` to
                                                       ``u_cfg_ctrl.response_data[9]``
hold at fast               +0.112 ns     +0.112 ns     ``u_in_corr.position_read[6]``
                                                       to ``scan_lockup_4``
flat setup at slow         +0.554 ns     +0.255 ns     own flat timing, kit Liberty
flat hold at fast          +0.088 ns     +0.088 ns     own flat timing
rerouted nets              -             54            -
DRC, LVS, antenna          clean         clean         -
========================== ============= ============= ===============================

The setup figure is a new path: the request's valid flag through the
response load tap, the patch in group 9 and the multiplexer of bit 9,
with about 200 um of new wire each way. It meets timing by 0.363 ns, less
than the top's setup repair margin of 0.40 ns (specification section
16.5), to which the layout flow repairs. No repair was made: sign-off
passes, and a repair could use spare cells alone. The next path is
``cand_data[27]``, whose old data runs to group 5 and back (+0.373 ns).

The own checks on the changed layout passed (``make eco-checks``): the
four-state reset run on the patched RTL, fences and pin bands, scan shift
through every chain (8 chains of 1,633 to 1,639 flops), flat timing and
flat clock across both levels (skew 0.283 ns, insertion 2.017 ns), reset
timing, taps (64 ps), hold buffers (3.27%), utilization, clock room (2
flops at least on every leaf), the spare report (25 used, 107 free, worst
tie 20 pins, reset and ``scan_en`` nets of the used flops at 5 to 8
loads), the middle cut, the masks, the Liberty check of the 2.1 views
(122 ports, 0 failures at slow and fast) and the project's equivalence
job, which ended EQUIVALENT against the patched RTL.

6 Not checked
=============

- The kit's extra DRC rules are recorded with the release run.
- No mapping was tried with fewer groups for the sequence count. Its
  four OR terms need an a21o each or two NAND cells each, so three groups
  are the fewest.
