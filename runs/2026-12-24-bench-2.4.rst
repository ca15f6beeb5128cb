..
   ==========================================================================
   2026-12-24-bench-2.4.rst : mutant survivors and the bench of release 2.4
   ==========================================================================

==============================================
Bench release 2.4: mutant survivors and cases
==============================================

Release 2.3 left the derivative's partition open on its own mutant check
(24 of 30 against 26) and the four tops open on the command's fault over
five or six survivors. Each survivor of the seven draws was simulated
against the unmutated design on every bench run, with every port of the
top printed at each falling edge, so that a difference in any cycle,
valid or not and through reset, would show. The mutated RTL, the
mutant's number and the bench runs were taken from the sign-off runs'
``mutants`` folders, and only the bench file was replaced. No survivor
changed a port in any cycle of the 2.3 bench's runs.

1 Cases
=======

Three kinds of input were missing from the bench, and each is now a case
(section 19 of the specification).

A reset in test mode. With ``test_mode`` high the internal reset follows
``rst_n`` (section 10 of the specification), so a pulse on ``rst_n``
while ``clk`` is low resets every register with no clock edge in reset.
A register without its reset then keeps its value past the reset, where
a functional reset, which lasts at least three edges, loads it from
reset logic first. On scratch copies of the bench with such pulses at
random cycles of every run (about 50 a run), ``in_rx``'s
``request_valid`` without reset was the only survivor that reached a
port: a request accepted in the cycle before the pulse leaves a read
response of register 0 after it. The first case put the pulses straight
behind requests, and the next pulse cut that response in its first cycle,
before any rising edge sampled it. Each pulse is now followed by 16 idle
cycles, and the reset run catches the mutant at every top.

Template numbers from each lane. Lane 0 holds words 0, 8 and 16 of its
partition's memory, and the reference templates put numbers with bit 2
clear there, so bit 2 of lane 0's template number stuck at 0 changed no
record. The partitions run now writes one template of threes among zeros
at one word of each lane, with a number and its inverse, and catches the
mutant.

Review finding R3. The sequence run of the 2.1 patch's bench now lets
records 0 to 15 leave, commits a frame, resets the block 200 cycles into
that frame, and sends a frame whose record carries 0, and does the same
once with the number at 6. A scratch fault that left the number out of
the reset failed the part at 6 and the earlier reset in traffic, and
passed the part after 15, since that loss shows no gap. That is the
behaviour that R3 describes.

2 Figures
=========

The caught figures of the working build's function runs before and after
follow (``signoff run --only lock,design,bench,coverage,mutants,gatesim``
on each level, the draws unchanged).

================ ============ ============ ========== ====================
Level            2.3 bench    2.4 bench    Control    Branches, 2.4
================ ============ ============ ========== ====================
``trg_part``     26 of 30     26 of 30     17 of 20   39 of 39
``trg_part_160`` 26 of 30     26 of 30     17 of 20   39 of 39
``trg_part_lp``  24 of 30     25 of 30     18 of 20   51 of 51
``trg_top``      24 of 30     25 of 30     18 of 20   274 of 276
``trg_top_21``   24 of 30     25 of 30     18 of 20   277 of 279
``trg_top_160``  24 of 30     25 of 30     18 of 20   277 of 279
``trg_top_lp``   25 of 30     26 of 30     18 of 20   289 of 291
================ ============ ============ ========== ====================

Lines stay at 100% on every level. The bench runs together take 7.0 s of
simulation at the derivative's top, against the command's 40 s, and the
workload and latency runs are unchanged (1,056 and 1,085 cycles).
``make check-assertions`` passes on the new cases: 11 clean runs quiet
and 7 of 7 faults fire.

3 Survivors that no port shows
==============================

The survivors that stay are listed below with the cycle in which each
differs from the design and why that difference reaches no port. None
changed a port in the 2.4 bench's runs, in the scratch runs with resets
in test mode at random cycles, or in scratch runs with resets of three
cycles at random cycles.

================================= ================== ======================================
Survivor                          Differs            Why no port shows it
================================= ================== ======================================
hop ``col_out_center``,           from a reset to    ``col_out_valid`` has its reset, so the
``col_out_pass``,                 the next edge      next partition takes them with valid
``col_out_pass_first`` without                       low: no window shift, no weight swap
reset (partition draws)
hop ``col_out_center`` inverted   every cycle        the 2.0 partition reads the flag only
(2.0 partition, control)                             to pass it on, and the last copy's
                                                     column outputs are open
``center_stage`` without reset    up to two cycles   no chain word is valid before the next
(derivative's partition)          after a reset of   frame, whose centers load every key
                                  three or four      stage again first
                                  cycles
``read_valid`` stuck at 1 in      two cycles after   the restarted load reloads the word
shadow gate 1's enable            an access that     three cycles later, and no frame starts
(partition draws)                 meets lane 1       within ``LOAD_WAIT`` (at least 16)
                                                     cycles of a template access
``test_mode`` stuck at 0 at       a rising edge      the bench raises ``test_mode`` only
shadow gate 4's test pin          with ``test_mode`` while ``clk`` is low; the block has no
(partition draws)                 high               specified function with it high at an
                                                     edge
``read_pending`` without reset    after a reset      ``cfg_ctrl`` takes ``cfg_rvalid`` only
(partition draws, control)                           while it waits for a template read
``u_part2`` ``chain_out_first``,  from a reset to    ``u_part3`` takes them with valid low,
``chain_out_score`` without       the next edge      and the result store loads only a valid
reset (top draws)                                    chain word
``u_part1`` ``col_out_valid``     from a reset to    one zero column without center or pass
without reset (top draws)         the next edge      start, replaced before a center is
                                                     scored
template memory enable of         every idle cycle   reads whose data no shadow register or
``u_part1`` stuck on (top draws)                     response takes
result store read on pass 0       pass 0             reads whose data the merge ignores,
(top draws)                                          since a pass-0 word always wins
bank 4 ``read_done`` stuck at 1   every cycle        the read data register reloads the
(top draws, control)                                 memory's held output
``in_rx`` ``header`` stuck at 1   after a frame      ``word_slot`` follows the write slot,
for ``word_slot`` (top draws,     ends               which changes only after the commit
control)                                             that reads it
================================= ================== ======================================

The derivative's partition therefore stays at 25 of 30, against 26. Its
five survivors differ at the partition's own ports, which its proof
leaves free in every cycle, while the block's ports never show them. It
is a listed miss in ``signoff/pending``, without a ``tool:`` reason. The
tops' five survivors are left undecided by the command's analysis and
stay on their ``tool:`` rows. ``trg_top_lp`` passes its mutant check at
26 of 30.

4 Not done
==========

No survivor was removed by a change of the design, of the draw, by
``mutants.keep``, by an extra bench or by a coverage exclusion. The
probe benches and the scratch fault of R3 are not kept in the project.
The survivors' reasons rest on the scratch runs and on reading the RTL,
not on a proof at the block's ports.
