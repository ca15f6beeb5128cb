..
   ==========================================================================
   2026-12-24-release-2.5.rst : release 2.5, the derivative partition's bench
   ==========================================================================

=====================================================================
Release 2.5: the derivative's partition tested at its own ports
=====================================================================

Release 2.5 is commit ``7b221c7``, a bench release. The derivative's
partition ``trg_part_lp`` gets a testbench of its own, ``tb/part_tb.sv``,
with six runs whose cases ``model/make_part_cases.py`` writes into
``tests/cases/part``. Its design file and sign-off configuration name that
bench, drop the three memories of the top that only the block bench
needed, and drop the two exact cycle goals, which stay at ``trg_top_lp``.
The interface states the partition's input rules and its outputs in every
cycle (interface sections 3.4 and 3.5), and the specification describes
the bench (section 20). The RTL, both patches, the model's behaviour, the
block bench and its cases, the constraints, the flow, every layout and
the other six levels' configurations did not change.

1 Input rules
=============

The seven rules of interface section 3.4 were written before any case.
The bench checks each at every rising edge on its own drivers. ``make
check-part-rules`` (this build and CI) ran the six runs clean under the
simulator and the workload run seven times with one driver broken on
purpose::

    PASS clean workload: BENCH PASS, no input rule broken
    PASS clean lanes: BENCH PASS, no input rule broken
    PASS clean chain: BENCH PASS, no input rule broken
    PASS clean config: BENCH PASS, no input rule broken
    PASS clean reset: BENCH PASS, no input rule broken
    PASS clean reference: BENCH PASS, no input rule broken
    PASS break reset: rule reset failed 1 times (broken: reset)
    PASS break test_mode: rule test_mode failed 1 times (broken: test_mode)
    PASS break center: rule center failed 1 times (broken: center)
    PASS break chain: rule chain failed 1 times (broken: chain)
    PASS break access: rule access failed 1 times (broken: access)
    PASS break pass: rule pass failed 2 times (broken: pass)
    PASS break window: rule window failed 6 times (broken: pass window)

The first version of the access check missed an access in the same cycle
as the first column of a frame, and its broken driver ended with 2,166
failed output checks and no rule message. The check now also refuses an
access with a valid column in its own cycle, and fails as above.

The workload run replays ``u_part0``'s inputs of the block bench's
workload run, so the quiet rule checks there show that the block keeps
the rules in that run. The block bench's ten other runs were not
replayed through the rule checks; the interface's statement that the
block keeps the access rule in them rests on reading ``in_rx``, which
takes a configuration packet only while the engine is idle.

2 Cases
=======

=============== ======= ======= ================================================
Run             Cycles  Chain   Inputs
                        words
=============== ======= ======= ================================================
``workload``    9,950   6,144   ``u_part0``'s inputs in the block bench's
                                workload run, edge for edge
``lanes``       5,500   3,072   each lane in turn alone with weights, among
                                zero templates; pass 0's winner weighs every
                                term 3 (the template-number case of release
                                2.4); numbers 0x55, 0x33 and 0x0F, then each
                                with every bit inverted
``chain``       2,960   1,728   chain words that win and lose on score, tie on
                                score and win or lose on the number, or equal
                                the lane's key; lanes with equal weights
                                (562 local wins, 311 score ties)
``config``      1,016   432     all 64 words written and read back to back,
                                writes and reads of one word 0 to 2 cycles
                                apart, reads between frames (119 responses)
``reset``       4,146   2,489   16 frames cut at a column or just after a pass
                                start, by a functional reset of 3 to 6 cycles
                                (8) or a reset in test mode (8); six reads with
                                a reset 0 to 3 cycles after the access (4 cut,
                                2 answered first); 11 resets in test mode in
                                all
``reference``   5,548   3,840   the reference templates of each of the four
                                partitions, on shower and bright images
=============== ======= ======= ================================================

Every expected chain word and read word comes from the reference model
applied to the generator's inputs; the pass-through outputs, the reset
values and the read timing come from the interface's statements, which
the bench applies to its own inputs. No expected value was taken from a
simulation of the RTL. The scan outputs are not checked (design review,
finding B1). All six runs took 0.17 s of sign-off's RTL simulation time.

3 Mutants
=========

The draw is release 2.3's, unchanged: no seed, kept module, extra bench
or exclusion. The in-place figures are those of the clean 2.4 build; the
own-bench figures are those of the working build's whole run
(``build/signoff/trg_part_lp``), and the clean build below repeats them.

====== ============================================ =============== ===============
Mutant Change                                       In place (2.4)  Own bench (2.5)
====== ============================================ =============== ===============
5      ``u_hop.col_out_center`` never reset         survived        caught, reset
8      ``center_stage`` never reset                 survived        survived
12     ``u_hop.col_out_pass`` never reset           survived        caught, reset
16     ``read_valid[0]`` stuck at 1 in shadow gate  survived        survived
       1's enable
20     ``test_mode`` stuck at 0 at shadow gate 4's  survived        survived
       test pin
100    ``u_hop.col_out_pass_first`` never reset     survived        caught, reset
       (control)
111    ``u_cfg.read_pending`` never reset (control) survived        caught, reset
====== ============================================ =============== ===============

All modules: 25 of 30 in place, 27 of 30 on the own bench. Control: 18
of 20 in place, 20 of 20 on the own bench, with 93 and 109 set aside by
the command as before. Every mutant caught in place is caught on the own
bench.

How the four are caught: a reset, functional or in test mode, that comes
while a center or a pass other than 0 stands in the hop leaves
``col_out_center``, ``col_out_pass`` or ``col_out_pass_first`` at 1
through the reset, where interface section 3.5 gives 0. A reset in test
mode one or two cycles after a read access leaves ``read_pending`` set,
and ``cfg_rvalid`` rises after the reset for a read that the reset cut.

The three survivors show only under inputs that the rules forbid (design
review, finding B3), and no case uses one:

- 8: the mutant keeps up to two center flags through a reset of three or
  four cycles and loads the key stages in the first cycles after it. Only
  a chain word within those cycles would read the stale local key, and
  the chain rule allows a chain word only seven edges after a valid
  center with no reset between.
- 16: the mutant loads shadow 1 from the memory's output when an access
  meets the weight load at lane 1, and the restarted load loads it again
  three cycles later. Only a pass start within those cycles would take
  the wrong word, and the pass rule puts every pass start at least 16
  edges after an access.
- 20: the mutant differs only at a rising edge with ``test_mode`` high,
  which the test_mode rule forbids. A reset in test mode raises
  ``test_mode`` only while ``clk`` is low.

4 Coverage, gate level, power
=============================

Coverage of the partition's RTL on this bench alone: 100% of lines (167
of 167) and of branches (51 of 51), as in place. Gate level: all six
runs pass on the synthesized and the final netlist from three random
starts and from all ones (12 of 12 items).

=================================== ================= =================
Figure                              In place (2.4)    Own bench (2.5)
=================================== ================= =================
``trg_part_lp`` ``power_mw``        19.148 mW         19.148 mW
``trg_part_lp`` power goal          21.5 mW           21.5 mW
workload run                        69,650 ns         69,650 ns
``trg_top_lp`` ``power_mw``         105.14 mW         105.14 mW
``trg_top_lp`` power goal           116 mW            116 mW
=================================== ================= =================

The partition's figure differs from the in-place one by less than
0.00001 mW (19.148397 and 19.148402 mW): the workload run replays the
same inputs edge for edge and ends at the same time, so the activity is
the same, and only the time of each input change within its cycle moves
(after the falling edge instead of after the rising edge), which
sign-off's zero-delay activity does not see. The top's figure does not
change, since its bench, its workload and every layout are those of
release 2.3.

5 Working build
===============

Whole sign-off runs in the working build, the partition's first, on the
2.3 layouts::

    SIGNOFF PASS trg_part_lp: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS trg_top_lp: 31 passed; not applicable: frozen, rebuilt, faults

The partition's first whole run failed its record check, because
``runs/signoff.csv`` held the two cycle figures that the partition no
longer measures; their two rows were removed and the run repeated.

6 Clean build
=============

A clean checkout of ``7b221c7``, with an empty build folder, ran ``make
signoff`` with 8 threads: every level from its sources to GDS with its
whole sign-off run, then the hand-off views and the project's checks of
every level. It took 84 minutes (5,031 s), with continuous integration
and the release runs below sharing the machine, and exited 0.

All seven final DEFs equal the digests of their release builds (``make
check-def-digests`` in this build)::

    9a0147f8c8d97904  trg_part/6_final.def
    986d55b402b37d8a  trg_top/6_final.def
    da0f3a418f14677b  trg_top_21/7_final.def
    ac7f5b35165d7899  trg_part_160/6_final.def
    6846f837e68f25e2  trg_top_160/6_final.def
    d63034dfe1614ada  trg_part_lp/6_final.def
    50cd44ee2236d1b0  trg_top_lp/6_final.def

The verdict lines of the seven sign-off runs follow::

    SIGNOFF PASS trg_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF OPEN trg_top (not signed off): 30 passed; open: mutants; not applicable: frozen, rebuilt, faults
    SIGNOFF OPEN trg_top_21 (not signed off): 31 passed; open: mutants; not applicable: rebuilt, faults
    SIGNOFF PASS trg_part_160: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF OPEN trg_top_160 (not signed off): 30 passed; open: mutants; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS trg_part_lp: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS trg_top_lp: 31 passed; not applicable: frozen, rebuilt, faults

================ ========= ========= ======== =========== ==========
Level            Setup, ns Hold, ns  Power,   All         Control
                                     mW
================ ========= ========= ======== =========== ==========
``trg_part``     +0.633    +0.109    25.29    26 of 30    17 of 20
``trg_top``      +0.582    +0.112    129.24   25 of 30    18 of 20
``trg_top_21``   +0.363    +0.112    129.24   25 of 30    18 of 20
``trg_part_160`` +0.134    +0.108    28.15    26 of 30    17 of 20
``trg_top_160``  +0.132    +0.098    144.59   25 of 30    18 of 20
``trg_part_lp``  +0.626    +0.114    19.148   27 of 30    20 of 20
``trg_top_lp``   +0.641    +0.103    105.14   26 of 30    18 of 20
================ ========= ========= ======== =========== ==========

Every figure but ``trg_part_lp``'s mutants equals the 2.4 clean build's.
The three tops of 2.0, 2.1 and the grade stay open only on their mutant
rows, the command's fault that ``signoff/pending`` lists with a reason
that starts with ``tool:``; the bench of those levels did not change.
``trg_top_lp`` now passes its level check, which reads the partition's
PASS.

The release runs (``signoff run --release``) of the four levels whose
whole run passes ran in the clean checkout, each into a folder of its
own::

    SIGNOFF PASS trg_part_lp: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS trg_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS trg_part_160: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS trg_top_lp: 31 passed; not applicable: frozen, rebuilt, faults

7 Own checks and continuous integration
=======================================

Every own check of ``make checks``, ``make eco-checks``, ``make checks
GRADE=_160`` and ``make checks GRADE=_lp`` passed in the clean build,
among them the DEF comparison, the assertion check (11 clean block
bench runs, 7 faults), and the three new checks of the derivative:
``check-part-rules`` (section 1), ``check-part-cases`` (the 12 case files
equal the generator's output from a fresh simulation of the block's
workload run) and ``check-part-cases-bad`` (a case file with one changed
digit fails the comparison).

``.ci/run`` from a fresh clone of ``7b221c7`` with an empty ``HOME``
passed in 934 seconds while the clean build shared the machine (2.4:
1,029 s). It runs the bench, coverage and mutants of all seven levels,
the new partition bench among them, the assertion check and the three
new checks.

8 Not run, and weaknesses
=========================

- The release runs of the three tops of 2.0, 2.1 and the grade were not
  made: each has an open item, which fails at the release bars, as the
  earlier release records show for the same layouts.
- The kit's extra DRC rules were not run again, since no layout changed.
- The block bench's runs other than the workload were not replayed
  through the partition's rule checks (section 1).
- The reasons of survivors 8, 16 and 20 rest on reading the RTL and on
  the rules, not on a proof at the partition's ports under the rules.
- The bench's pass-through, reset and read-timing expectations and the
  generator's model are both written from the interface's statements, so
  a misreading shared by both would not show; the scores and words come
  from the reference model.
- The mutant table names, for each caught mutant, only the run that the
  command reports; which other runs also catch it was not recorded.
- The generator's summary line counts a read whose response falls on a
  reset's edge neither as answered nor as cut (it prints 3 cut for the
  reset run, where 4 reads are cut). The case files are not affected.
- No survivor was removed by a change of the design, of the draw, by
  ``mutants.keep``, by an extra bench or by a coverage exclusion.
