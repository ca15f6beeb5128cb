..
   ==========================================================================
   2026-12-23-release-1.1-clean.rst : release 1.1 closed and rebuilt clean
   ==========================================================================

=====================================================
Release 1.1: flat timing, equivalence, clean rebuild
=====================================================

The first 1.1 layout (record "Release 1.1 as a change on the routed 1.0
top") left three items open besides the mutant rows: flat timing of the
changed layout missed setup by 0.026 ns, the project's top-level
equivalence job of the changed netlist ended NOT-EQUIVALENT, and no clean
checkout had been built through ``make signoff`` with the change. This
record gives the cause and the change for each, and the runs of both
releases from a clean checkout.

1 Flat timing of the changed layout
===================================

The path was ``u_cand_sort.incoming[2]`` to ``pending_enter``. The patch
took the score bit from the net at a pin of an unchanged register
(``net11731``), which a 1.0 inverter (``rebuffer11763``, ``inv_1``)
drives. The patch hung two new gates on it, so the inverter drove six
loads with a slew of 0.43 ns, and the next 1.0 gate took 0.615 ns.

The change's repair stage timed the routed change on the flow's own
extraction at nominal RC. Sign-off extracts with the kit's pattern rules
and takes the slow corner's capacitance as 1.12 times the nominal (its
note), so the flow read this path 0.18 ns better than sign-off's wires
did and saw no miss. Sign-off itself read +0.153 ns, since it also takes
the cells' Liberty from the open flow's platform (revision 0.1.3), while
flat timing and the layout flow read the kit's (revision 0.1.4), which
is slower on this path.

Two changes, both in the change's stages:

- ``make`` now runs sign-off's extraction of the routed change
  (``signoff run signoff/trg_top_eco.toml --only parasitics -D
  stage=7_2_route``, 43 s), and the repair stage reads its slow and fast
  SPEF by corner, at a setup margin of 0.1 ns.
- Before timing repair, each 1.0 net on which the patch hung new loads,
  and whose driver misses that margin, gives the new loads a buffer of
  their own beside the driver (``insert_buffer -load_pins``). Timing
  repair alone made no change: the worst path through the net runs
  through an old load, so buffering the new ones was priced as not
  worth its area. One net qualified, ``net11731`` (driver slack
  -0.031 ns); clock nets and the patch's own nets are left out.

A first attempt that judged the nets before slew repair buffered 14 nets,
one of them a clock leaf, on slacks of -0.8 to -3.0 ns that only the
unrepaired long wires caused; the step now follows slew repair.

============================================ ============ ============
Changed layout, slow corner                  First layout Second
============================================ ============ ============
flat timing, setup                           -0.026 ns    +0.099 ns
sign-off, setup (worst path)                 +0.153 ns    +0.254 ns
sign-off, hold at fast                       +0.089 ns    +0.089 ns
worst path through the new cells, setup,     +0.969 ns    +0.840 ns
flow's extraction
cells added (bound 213)                      190          200
cells removed, resized, moved                64, 0, 0     64, 0, 0
nets rerouted                                653          685
============================================ ============ ============

The second column is the working build of commit ``bfa1c5f`` (sign-off
run ``so-eco``, SIGNOFF OPEN on mutants alone). Sign-off's worst setup
path is now ``incoming[1]`` to ``pending_enter``.

The bound on rerouted nets stays twice the nets whose pins change: the
patch changes 250 and the repair now 105 (it was 92), so the bound moved
from 684 to 710. A run at the old bound failed the goal at 685.

2 Equivalence of the changed netlist
====================================

``make eco-equiv`` compares the changed netlist with the patched RTL,
the partitions as boxes at their pins. It ended NOT-EQUIVALENT at
``u_part0``'s ``scan_in`` pins: in the RTL they are the block's
``scan_in`` port, and in the layout the input region's lockup latches
drive them. The witness also had ``test_mode`` at 1, where the reset
bypass acts, and the diagnosis listed ``pix_busy`` among the points that
differ. With the scan inputs open but ``test_mode`` free, the job ended
INCONCLUSIVE (exit 2) on a control hazard at
``u_col_gen.load_count[4]``, a register whose preset comes through the
bypass.

The job now holds ``test_mode`` at 0 with ``scan_en``, as the functional
constraints do, and leaves the partitions' ``scan_in`` pins open on both
sides. With scan_en at 0 the partition reads none of them, which its own
equivalence run proves (its RTL reads no scan input), and the scan shift
run proves the chains. The job then ends EQUIVALENT in about 10 s. A
copy of the netlist with the drivers of ``cand_data[3]`` and
``cand_data[4]`` swapped ends NOT-EQUIVALENT at ``cand_data[3]``.

3 Views and checks of 1.1
=========================

``make eco-views`` now writes hand-off constraints for each mode, timed
against the committed ones at slow and fast as for 1.0, and ``make
eco-checks`` runs the Liberty check on the 1.1 Liberty. A first run
failed because the rule named the views' folder before make had defined
it (commit ``bfa1c5f`` mends that). In the working build::

    PASS sdc slow: 120 ports timed alike, setup slack -0.043 (cand_last) to +0.147 ns (scan_in[4]) from sign-off's
    PASS sdc fast: 119 ports timed alike, hold slack +0.002 (pix_busy) to +0.062 ns (scan_in[6]) from sign-off's
    liberty_check slow: 122 ports, 0 failures
    liberty_check fast: 122 ports, 0 failures

The 1.1 Liberty of the block is characterized with the partition's views
at nominal RC, as 1.0's is, while the hand-off's partition Liberty rests
on sign-off's extraction; the check above compares it with flat timing of
both routed levels and passed.

4 Clean checkout
================

A clean clone of commit ``dbebbdb``, with an empty build folder, ran
``make signoff`` (default thread counts). While the top's change stage
ran, the clone was moved forward to commit ``bfa1c5f``, which changed
only the 1.1 check rule of section 3 and documents; every rule that had
run by then was unchanged, and every 1.1 rule ran from ``bfa1c5f``. The
whole target took 74 minutes and exited 0. Its sign-off runs::

    SIGNOFF PASS trg_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF OPEN trg_top (not signed off): 30 passed; open: mutants; not applicable: frozen, rebuilt, faults
    SIGNOFF OPEN trg_top_eco (not signed off): 31 passed; open: mutants; not applicable: rebuilt, faults

and its own checks::

    PASS check-reset          PASS eco-check-reset
    PASS check-floorplan      PASS eco-check-scan
    PASS check-scan           PASS eco-check-flat-timing
    PASS check-flat-timing    PASS eco-check-flat-clock
    PASS check-flat-clock     PASS eco-check-reset-timing
    PASS check-reset-timing   PASS eco-check-targets
    PASS check-liberty        PASS eco-check-liberty
    PASS checks-bad

The partition (+0.185 ns setup, +0.090 ns hold) and the 1.0 top (+0.411
ns, +0.088 ns) gave the figures of release 1.0 again. The 1.1 layout's
DEF equals that of the working build byte for byte, and its figures are
those of section 1: setup +0.254 ns and hold +0.089 ns in sign-off, flat
setup +0.099 ns and hold +0.040 ns, 8 chains of 1,633 to 1,639 flops,
flat skew 0.246 ns, taps 77 ps, hold buffers 4.16%, regions 51.4% and
51.8%, and the Liberty within tolerance on all 122 ports at slow and
fast. ``make eco-equiv`` in the same checkout ended EQUIVALENT. The
mutant items kept the same six survivors in both top runs, as they did
before these runs; they stay in ``signoff/pending`` as faults of the
command.

The run table's figures (``runs/signoff.csv``) were written from these
three runs.

5 Release runs
==============

In the same clean checkout, ``signoff run --release`` on each
configuration, each with its own ``--out``, gave::

    SIGNOFF PASS trg_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF FAIL trg_top (not signed off): 30 passed; failed: mutants; not applicable: frozen, rebuilt, faults
    SIGNOFF FAIL trg_top_eco (not signed off): 31 passed; failed: mutants; not applicable: rebuilt, faults

with these lines of the change's run::

    PASS  frozen       7 of 7 items passed, 372 s
            note: placement: frozen.except allows 64 changes
            note: clock_tree: frozen.except allows 10 changes
    FAIL  mutants      1 of 2 items passed, 945 s
            fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
    PASS  goals        8 of 8 items passed, 0 s

At a release nothing may be open, so both top runs fail on the mutant
item alone, with 24 of 30 caught and the same six survivors. Release 1.0
is commit ``df9d327`` and release 1.1 commit ``bfa1c5f``, and the tags
``v1.0`` and ``v1.1`` are set on them; ``v1.1`` stood on ``1dad6af``, the
first 1.1 layout, before.
