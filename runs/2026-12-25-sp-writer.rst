..
   ==========================================================================
   2026-12-25-sp-writer.rst : frame store writer of the single-port top
   ==========================================================================

=====================================================
Single-port derivative: the frame store writer
=====================================================

The release 3.1 patch was run on the block bench at ``trg_top_sp``, first
with the eleven locked runs and then with the new twelfth run,
``writer``. The runs below were made in the working build: sign-off's
bench, coverage and mutant groups (``signoff run signoff/trg_top_sp.toml
--only lock,design,bench,coverage,mutants``), the assertion check
(``make GRADE=_sp check-sp-assertions``) and the partition bench's
``workload_sp`` run in the sign-off run of ``trg_part_lp``.

1 Cycle figures
===============

The locked bench passed on the first RTL of the patch, on the RTL, the
synthesized netlist and the final netlist. Its figures stand against the
plan of the specification's section 22.4 below.

=============================== ========= ============== ===========
Figure                          2.3       plan           measured
=============================== ========= ============== ===========
frame interval, workload run    1,056     about 1,106    1,106
latency, engine idle            1,085     about 1,092    1,088
sustained interval              1,056     at most 1,126  1,126
=============================== ========= ============== ===========

The sustained figure is the spacing of the frames that the writer run
sends back to back at the full input rate. One frame of that run took
1,161 cycles, since it absorbed the 105 group writes of two arriving
frames, and the mean stays at 1,126. The latency is three cycles over
2.3's, one for each write of the frame's last groups that falls after
the engine starts, where the plan allowed seven.

2 The writer run
================

The run takes 21,919 cycles, 1.2 s in the simulator, and the twelve
runs together about 21 s, within sign-off's 40 s. Its frames are placed
by the generator from the writer's cycle timing, and a probe of the RTL
(not committed) confirmed each place: a group write on the first column
of each pass, on a frame's last column (the queued frame starts in the
next cycle and the slot is freed once), resets in test mode with the
last groups at the writer's input, in its stage A, at the bank pins and
with the tail write at the bank pins, and cut frames with a completing
group in stage A. Every released case file stays byte for byte as it
was.

3 Faults
========

Each fault below is a patch in ``tests/cases/sp_faults/`` that the
check applies to a copy of the derivative's sources before it runs the
writer run. All ten were caught::

    PASS fault bank_one_access: BENCH PASS in the writer run (fired: bank_one_access; first: none)
    PASS fault group_one_slot: BENCH FAIL: 58 checks failed in the writer run (fired: ... group_one_slot ...)
    PASS fault group_written_once: BENCH PASS in the writer run (fired: group_one_slot group_written_once; first: none)
    PASS fault word_written_before_read: BENCH PASS in the writer run (fired: word_written_before_read; first: none)
    PASS fault marks_unqualified: BENCH FAIL: 36 checks failed in the writer run
    PASS fault sequencer_unqualified: BENCH FAIL: 44 checks failed in the writer run
    PASS fault last_column_unqualified: BENCH FAIL: 14 checks failed in the writer run
    PASS fault slot_freed_twice: BENCH FAIL: 4 checks failed in the writer run
    PASS fault tail_without_wait: BENCH FAIL: 4 checks failed in the writer run (fired: bank_one_access)
    PASS fault commit_after_tail: BENCH FAIL: 13 checks failed in the writer run

Each section of the writer run was also run alone against the faults.
The first-column cases catch ``tail_without_wait`` (only they do, since
their scored frame is dark), the last-column and back-to-back cases
catch the last-column, slot and commit faults, and the cut-frame cases
catch the sequencer and commit faults. The reset cases catch only
``sequencer_unqualified``, a general fault.

Five faults were tried and left out, because no port and no assertion
shows them: a reset that does not clear the pending write (a stale write
lands in the cut frame's own slot, which the next frame there rewrites
before any read), a tail write that takes bank 0 from the word (pixel
483 is in no neighborhood), a write without priority (a read and a write
never meet while the wait is intact), first-column marks not held (the
duplicated column leaves the window before the first center), and a
gather that does not restart after an abort (the RTL has no restart
state, since every frame starts at pixel 0). The abort and reset cases
therefore guard only against general faults.

4 Partition run
===============

``workload_sp`` replays ``u_part0``'s inputs from the derivative's
workload run, write gaps included, 10,443 cycles and 6,144 chain words,
in 0.3 s, with no input rule broken. It joined ``trg_part_lp``'s
configuration, whose whole sign-off run then passed with the layout and
final DEF unchanged and every figure as before (setup +0.350 ns, hold
+0.114 ns, 19.15 mW).

5 Mutants
=========

The draw at ``trg_top_sp`` catches 25 of 30 over all modules, against
26, with and without the writer run, and 17 of 20 in control::

    fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
    note: survivor 0 (all): mem_bank_sp.sv:23: u_fs_ctrl.g_bank[4].u_bank.write stuck at 0 in '~write'
    note: survivor 21 (all): bit 2 of a constant inverted in 'memwr_v2', in the logic of u_fs_ctrl.gather_address

Survivors 5, 6 and 30 are those of ``trg_top``. Survivor 0 holds a
bank's read enable high in its write cycles, and survivor 21 writes the
bank-6 address into bank 2's gather register (the mutated netlist names
the write port of index 6). Neither shows at any port, for the reasons
given in the pending list, where the item stands as the command's fault.
