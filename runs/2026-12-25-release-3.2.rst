..
   ==========================================================================
   2026-12-25-release-3.2.rst : clean build and release runs of release 3.2
   ==========================================================================

=====================================================
Release 3.2: the memory self-test derivative
=====================================================

Release 3.2 is commit ``330253a``, tagged ``v3.2``. It adds the memory
self-test top, ``trg_top_bist``, on the released ``trg_part_lp``. The plan
is section 23 of the specification with review findings M1 to M5, the
bench run and fault check are in ``runs/2026-12-25-bist-run.rst`` and the
layout attempts are in ``runs/2026-12-25-bist-layout.rst``.

1 Clean build
=============

``make signoff`` ran on a clean checkout of ``330253a`` with an empty
build folder and the thread counts that each stage sets. It took 123 minutes and exited with 2, since the self-test top's flat
timing check and its views' budget table fail on one port group (section
5). The log holds no other failing line. The verdicts follow::

    SIGNOFF PASS trg_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF OPEN trg_top (not signed off): 30 passed; open: mutants; not applicable: frozen, rebuilt, faults
    SIGNOFF OPEN trg_top_21 (not signed off): 31 passed; open: mutants; not applicable: rebuilt, faults
    SIGNOFF PASS trg_part_160: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF OPEN trg_top_160 (not signed off): 30 passed; open: mutants; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS trg_part_lp: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS trg_top_lp: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS trg_top_folded: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF OPEN trg_top_sp (not signed off): 30 passed; open: mutants; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS trg_top_bist: 31 passed; not applicable: frozen, rebuilt, faults

The four tops that end in OPEN are open only on their ``tool:`` mutant
rows. ``trg_top_bist`` passes every check, its record check against the
working build's figures included, with 26 of 30 mutants caught over all
modules and 19 of 20 in control.

All ten final DEFs equal their release digests. The nine released levels
equal those of their releases, and the self-test top equals the digest
of the working build's attempt A6, so the layout rebuilds exactly::

    PASS build/trg_part/6_final.def
    PASS build/trg_top/6_final.def
    PASS build/trg_top_21/7_final.def
    PASS build/trg_part_160/6_final.def
    PASS build/trg_top_160/6_final.def
    PASS build/trg_part_lp/6_final.def
    PASS build/trg_top_lp/6_final.def
    PASS build/trg_top_folded/6_final.def
    PASS build/trg_top_sp/6_final.def
    PASS build/trg_top_bist/6_final.def

Every own check of ``make checks``, ``make eco-checks`` and ``make
checks`` with ``GRADE=_160``, ``GRADE=_lp``, ``GRADE=_folded`` and
``GRADE=_sp`` passed. With ``GRADE=_bist`` the reset check, the
floorplan check, the scan shift, flat clock, reset timing, Liberty check,
equivalence, output paths, the targets, the floorplan check's bad cases,
the memory fault check with its refusals and the BIST power check with
its bad input passed, and the flat timing check failed on ``u_part3``'s
``cfg_wdata``::

    FAIL func slow: u_part3 cfg_wdata* input   sees   1.12 to   2.04 ns (cfg_wdata[5], cfg_wdata[30]), budget -0.25 to 2.00 ns

``make GRADE=_bist views`` stopped on the same figures in the budget
table of the hand-off views, after the other view files were written.

2 Release runs
==============

``signoff run --release`` ran in the clean checkout for every level that
passed, each into its own folder. All six pass::

    SIGNOFF PASS trg_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS trg_part_160: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS trg_part_lp: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS trg_top_lp: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS trg_top_folded: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS trg_top_bist: 31 passed; not applicable: frozen, rebuilt, faults

The partitions' release runs started once their levels had passed in the
clean build, beside the rest of it.

The four open tops were not given release runs, since an open item fails
the release bars.

3 The kit's extra DRC rules
===========================

The kit's extra DRC rules ran on the self-test top with ``make GRADE=_bist
top-drc-extra`` in the working build, whose final DEF equals the clean
build's. It runs sign-off's DRC alone with ``extra_rules = true`` and
found no marker among 862 rules::

    PASS  drc          3 of 3 items passed, 1136 s

The other tops' layouts are those of their releases, on which the same
rules passed in the clean checkout of release 3.1, and they were not run
again.

4 Targets of the self-test top
==============================

The self-test top's targets and the clean build's results are listed
below. ``so`` is its whole sign-off run and ``own`` the project's own
check of that name (``make checks GRADE=_bist``).

=============================== =================== ========================== =====================
Target                          Limit               Result                     Run
=============================== =================== ========================== =====================
setup at slow, every mode       0 ns                +0.571 ns                  so
hold at fast, every mode        0 ns                +0.101 ns                  so
flat setup and hold             0 ns                +0.458 / +0.082 ns         own flat timing
partition budgets, four         the 3.0 set         held but ``u_part3``'s     own flat timing
placements                                          ``cfg_wdata``, 2.04 ns
                                                    against 2.00 ns
tap spread at slow              100 ps              82 ps                      own taps
skew over flops and memories    0.6 ns              0.344 ns                   own flat clock
insertion delay                 5.1 ns              2.192 ns                   own flat clock
hold buffers                    10% of cell area    3.81%                      own hold buffers
IR drop at the top, workload    1.5%                0.751%                     so
BIST power at typical           measured            47.57 mW                   own BIST power
IR drop at the top, BIST        1.5%                0.887% (VDD), 0.632% (VSS) own BIST power
test time                       5,300 cycles        5,130 cycles               so (bench figure)
die area                        5,050,000 um2       5,038,182 um2              so
utilization, top fences         52%, one point      48.1%, 47.4% and 51.0%     own utilization
                                above at most
pins                            2.0's sides and     held                       own floorplan
                                order, three new
                                pins south
power, workload at typical      116 mW              105.95 mW                  so
frame interval, latency         1,450, 1,470        1,056 and 1,085 cycles     so
memory faults                   every case caught,  24 of 24 caught, clean     own fault check
                                none without one    case passes
DRC, LVS                        clean               clean                      so
the kit's extra DRC rules       clean               862 rules, no marker                   drc-extra
scan                            8 chains shift      8 chains of 1,649 to 1,655 flops                   own scan
reset                           no unknown output   none in 400 cycles                    own reset
mutants                         26 of 30, 14 of 20  26 of 30, 19 of 20         so
verdict                         SIGNOFF PASS        SIGNOFF PASS                      so
=============================== =================== ========================== =====================

Coverage is 100% of lines and 99.4% of branches. The workload power
stands 0.81 mW above the 4:1 derivative's 105.14 mW.

5 Not done or not met
=====================

The self-test top's flat timing check misses on one port group:
``u_part3``'s ``cfg_wdata`` reads up to 2.04 ns at slow against the 3.0
set's budget of 2.00 ns. Sign-off passes, and the miss stands in the
pending list with the six layouts that tried it
(``runs/2026-12-25-bist-layout.rst``). The gated clock of the spine
registers, which ends 0.32 ns after the tree's mean, is the next thing
to try.

The own BIST power check reads the two-port memories at about half of
the specification's estimate from the Liberty files (1.27 mW a bank
against 2.33 mW) and the block at 47.57 mW. On the workload of
``trg_top_lp`` the same script reads 87.9 mW where sign-off reads
105.14 mW, since the layout tool counts a flop's clock-pin power by its
state alone (``runs/2026-12-25-bist-run.rst``, section 5). The BIST
figure is therefore
the layout tool's, and its static drop is held to the limit with that
power.

The fault check writes one fault of each kind at one address and bit of
one memory of each kind. Port A's read path and the bit masks of the
two-port memories are not tested, as the specification states. Mutant
survivors 19 and 110 of ``bist_out`` show only with a failing memory; an
RTL copy of 19 is caught by five of the six result-store faults, and
the command's own mutants were not run against the fault bench. The
kit's extra DRC rules were run on the self-test top in the working
build, not in the clean checkout.
