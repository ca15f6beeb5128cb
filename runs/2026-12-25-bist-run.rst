..
   ==========================================================================
   2026-12-25-bist-run.rst : self-test run and memory fault check
   ==========================================================================

=====================================================
Memory self-test: the bist run and the fault check
=====================================================

The release 3.2 patch was run on the block bench at ``trg_top_bist`` with
its eleven runs of 2.3 and the new twelfth run, ``bist``, and the
memory fault bench was run by the project's fault check. The runs below
were made in the working build: sign-off's bench, coverage and mutant
groups (``signoff run signoff/trg_top_bist.toml --only
lock,design,bench,coverage,mutants``), the whole sign-off runs of the
layout attempts, and ``make -j4 check-bist-faults`` with its refusals
(``make check-bist-faults-bad``). The plan is section 23 of the
specification with review findings M1 to M5.

1 Cycle figures
===============

The bench passed on the first RTL of the patch, on the RTL, the
synthesized netlist and the final netlist. Its figures stand against
the plan below.

=============================== ========= ============== ===========
Figure                          2.3       plan           measured
=============================== ========= ============== ===========
test time, ``bist_cycles``      -         about 5,130,   5,130
                                          at most 5,300
frame interval, workload run    1,056     1,056          1,056
latency, engine idle            1,085     1,085          1,085
=============================== ========= ============== ===========

The test time counts the rising edges from the first edge with ``rst_n``
high at the pin to the edge after which ``bist_done`` is high: two for
the synchronizer, 5,120 operations, seven from the last template read
to ``bist_cfg``'s done flag, and one for the output register. The bench
holds ``bist_done`` to exactly that edge in every BIST of the run.

2 The bist run
==============

The run takes 29,135 cycles, 0.44 s in the simulator, and the twelve
runs together 4.4 s, within sign-off's 40 s. In order, it reads a
register in function, runs a full BIST while a frame, correction writes,
a read and template writes are offered (none is taken, and ``pix_busy``
stays high and ``cand_valid`` low in every cycle), cuts a BIST by a reset
after 2,600 cycles and runs a second one, drops ``bist_start`` just
after the third edge of a reset and moves it during BIST (both BISTs
complete), and holds ``bist_start`` high through a reset in test mode,
which ends in function with ``bist_done`` low. A reset with
``bist_start`` low follows, then the read-back of all 256 correction
words and the 4 x 64 template words, each checked at ``cand_*`` against
the checkerboard's "0" word (finding M4), and the tables are loaded and
four frames scored against the model. The eleven runs of 2.3 give the
same output as on the 2.3 RTL, and the eleven released case files
regenerate byte for byte.

3 Fault check
=============

The fault bench runs one full BIST for each case, with the fault written
into the kit's memory model between clock edges from the first edge on.
Every case passed, 0.4 to 1.0 s each and 5.0 s for all 25 at four at a
time, and both refusals failed as they must::

    PASS none: bist_done at edge 5130, bist_fail 0 (at edge 0), 0.5 s
    PASS bank-stuck0: bist_done at edge 5130, bist_fail 1 (at edge 929), 0.9 s
    PASS bank-decoder: bist_done at edge 5130, bist_fail 1 (at edge 417), 0.8 s
    PASS correction-coupling: bist_done at edge 5130, bist_fail 1 (at edge 1067), 0.8 s
    PASS result-no_fall: bist_done at edge 5130, bist_fail 1 (at edge 1395), 0.5 s
    PASS template-stuck1: bist_done at edge 5130, bist_fail 1 (at edge 1429), 0.5 s
    FAIL clean_as_fault: bist_fail 0 at the end, 1 expected
    FAIL late_fault: bist_fail 0 at the end, 1 expected

The cases are listed below by memory, with the edge at which
``bist_fail`` rose.

============== ========= ======== ========= ========= ========= =========
Memory         stuck-at  stuck-at cannot    cannot    address   coupling
               0         1        rise      fall      decoder
============== ========= ======== ========= ========= ========= =========
bank 3         929       417      929       1,643     417       913
correction     1,083     571      1,083     1,489     571       1,067
result store   1,177     665      1,177     1,395     665       1,161
``u_part1``    1,557     1,429    1,557     1,663     1,445     1,445
template
============== ========= ======== ========= ========= ========= =========

The bank's faults are written through port A and read through port B,
as the design uses the macro. The refusal ``late_fault`` sets a stuck-at
1 in the template memory only after the test's last compare, and
``clean_as_fault`` judges the clean run as a fault case.

4 Mutants
=========

Sign-off's mutant check catches 26 of 30 over all modules, the bar, and
19 of 20 in the control logic, against 14. Coverage is 100% of lines
and 99.4% of branches. The survivors are listed below.

======== ================================================ ===============================
Survivor Mutant                                           Seen by
======== ================================================ ===============================
4        ``u_part2`` ``chain_out_first`` without reset    none; survivor 5 of
                                                          ``trg_top``, for its reason
5        ``u_part1`` template memory enable stuck on      none; survivor 6 of
         (``access | issue``)                             ``trg_top``, for its reason
19       ``bist_out`` ``next_active`` with                the fault check's result-store
         ``next_element[2]`` stuck at 1                   cases, on an RTL copy of the
                                                          mutant
20       result store's read-data gate held open in BIST  none: the compare reads the
         (``bist_read`` stuck at 1)                       register only after a read, so
                                                          the gate costs power alone
110      ``bist_out`` ``element != 3'd5`` stuck at 0 in   not shown; see below
         the logic of ``next_address`` (control draw)
======== ================================================ ===============================

Survivor 19 leaves elements M2 and M3 of ``bist_out`` without
operations, so the result store is tested by four elements of each
background. On healthy memories the remaining reads still find the
words that they expect, and ``bist_fail`` stays low. A copy of the RTL
with the mutant written in by hand was run against the six result-store
faults: five ended with ``bist_fail`` high, and the coupling fault was
missed. The command's own mutant was not run against the fault bench,
since its benches cannot be replaced. Survivor 110 changes only the
address at which ``bist_out`` starts an element. Two hand-written copies
of it in the RTL did not agree with the command's mutant (one failed
even on healthy memories, where the command's passed every run), so
they show nothing about it, and the survivor is listed as not shown.

5 BIST power
============

The project's BIST power check (``make GRADE=_bist bist-power``)
simulates the ``bist`` run on both levels' final netlists, records the
activity from the release of the reset that starts BIST to
``bist_done``, and reads it into the routed top at the typical corner
with sign-off's typical extraction. Each partition is measured in a
session of its own on its routed database, since its Liberty holds no
power, and its power is fed to the top's static drop analysis. The
figures of the clean build's layout follow::

    PASS power: 47.57 mW on the bist run at typ_1p20V_25C, memories 21.02 mW, clock 10.65 mW
    PASS ir VDD: 0.887% (at most 1.5%), 10.64 mV at clkbuf_0_clock_tap_spine_u_part1 (2381.04, 87.45)
    PASS ir VSS: 0.632% (at most 1.5%), 7.58 mV at u_in_rx.previous_data[12]$_DFF_P_ (2251.14, 15.42)

The top takes 30.41 mW and each partition 4.29 mW, with every pin
annotated. The same script on the workload run of the released
``trg_top_lp`` read 87.91 mW and a drop of 0.845%, where sign-off reads
105.14 mW and 0.750%. The activity agrees with sign-off's: the other
open tool, run on the script's activity, reads the top's cells and
memories at 28.5 mW against sign-off's 28.55 mW. The gap lies in the
flops' clock pins, whose Liberty has power groups by state and a default
group. The layout tool takes only the group of the state, about 3.0 uW a
flop at 142.9 MHz, and sign-off's tool adds both. The drop solver of the
layout tool reads about 35% more than sign-off's at the same power, so
the two gaps partly cancel. A dump of the partition bench's scope, which
names no pin of the top, makes the check fail on its annotation
(``make bist-power-bad``).

The specification estimated 31.2 mW for the ten memories at once from
the Liberty energies. The check reads 21.0 mW, with each frame store
bank at 1.27 mW against the estimate's 2.33 mW. The cause of that
difference was not traced.

6 Not done or not met
=====================

The fault check writes each fault at one address and one bit of one
memory of each kind (bank 3 word 77 bit 9, correction word 154 bit 27,
result store word 201 bit 14, template word 37 bit 50), and the
coupling and decoder faults pair it with the word whose address
differs in bit 3. Port A's read path
and the bit masks are not tested, as the specification states. The
command's survivors 19 and 110 were not run against the fault bench.
