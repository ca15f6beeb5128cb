..
   ==========================================================================
   2026-12-25-sp-3.3.rst : write budget and new layout of the single-port top
   ==========================================================================

===============================================
Single-port derivative: layout of release 3.3
===============================================

Release 3.1's single-port top missed the specification's latency and
frame interval when frames cut by the next header arrived while a frame
was scored, and every top's channels between partitions were 30.24 um
against 30 um. Release 3.3 adds a write budget to the derivative's RTL
and lays its top out anew with 62-site channels. The runs below were
made in the working build folder from the committed scripts, on the
views of the released ``trg_part_lp``, whose rebuilt final DEF equals
its 2.3 digest.

1 Write budget
==============

Every group write of the frame store holds one column read of the frame
being scored, and 3.1's ``fs_ctrl`` raises the wait for every completed
group of the frame being received. A cut frame frees its slot, so the
slot rule admits any number of them during one scoring, and at the full
input rate they take about two column cycles in seven. After one frame
that found the engine idle, seven cut frames of a header and 241 pixel
words held 414 of its columns.

The release 3.3 patch counts in ``col_gen`` the columns held since the
engine started the frame being scored. Once 210 are held, ``in_rx``
keeps ``pix_busy`` high until that frame's last column read, inside a
packet too. Committed frames alone reach at most 143 before the store
is full, so no input without cut frames changes by a cycle. The twelve
bench runs of 3.1 gave the same records on the mended RTL, and a probe
on the budget signal saw it rise in none of them.

The bench was given two plusargs, the latency and interval limits, and
the writer run a case with the input above, then four frames back to
back and fourteen cut frames. The run was simulated on the 3.1 RTL and
on the 3.3 RTL::

    3.1: check failed at edge 23624: record 22 (frame d000): 1499 cycles from the last input word, over the limit of 1470
    3.1: check failed at edge 27913: record 26 (frame d102): 1465 cycles from the frame record ahead, over the limit of 1450
    3.1: check failed at edge 29382: record 27 (frame d103): 1469 cycles from the frame record ahead, over the limit of 1450
    3.3: latency limit 1470: 10 records held, worst 1297 cycles
    3.3: interval limit 1450: 10 records held, worst 1268 cycles

The figures of the new case are listed below.

============================================== ======= ======= ==========
Record of the writer run's new case            3.1     3.3     Limit
============================================== ======= ======= ==========
frame that finds the engine idle, then seven   1,499   1,297   1,470
cut frames (latency)
first of four frames back to back (latency)    1,228   1,228   1,470
second frame (interval)                        1,126   1,126   1,450
third frame, cut frames behind (interval)      1,465   1,268   1,450
fourth frame, cut frames behind (interval)     1,469   1,268   1,450
============================================== ======= ======= ==========

The fault ``budget_ignored``, which drops the budget from ``pix_busy``,
fails the writer run with the 3.1 figures, and the ten earlier faults
of the single-port check still fail their run
(``make GRADE=_sp check-sp-assertions``).

2 Layout
========

The floorplan takes the channel as the largest whole number of sites
within 30 um, 62 sites or 29.76 um. The write budget added about 2,800
um2 to the input fence's synthesized cells, which widened the input
region by ten sites::

    floorplan: fence_input cells 196078 um2 grown by 1.55, macros 246378 um2, need 850877 um2 at 52%
    floorplan: input region 674.40 um (need 674.35, memory columns and lanes 503.01)
    floorplan: die 4076.64 x 1118.88 um = 2 x 7.68 + 674.40 + 4 x 763.20 + 3 x 29.76 + 244.80, 4561271 um2

The flow ran once from synthesis to GDS, attempt B1, with the scripts
of 3.1 unchanged but for the channel. Its stages read as below, setup at
the slow corner and hold at the fast corner on the flow's own
extraction.

============== ============== =================================================
Stage          Setup / hold   Note
               (ns)
============== ============== =================================================
placement      +0.17 / -0.51  before the clock tree
clock tree     +0.26 / +0.07  after repair, five taps of 1.196 to 1.219 ns
global route   +0.22 / +0.10  after repair, no edge short of tracks
final          +0.55 / +0.10  no routing violation, no antenna violation
============== ============== =================================================

Sign-off of the routed top read SIGNOFF OPEN, open on the mutant check
alone, which the pending list holds as the command's fault::

    OPEN  mutants      1 of 2 items passed, 446 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
    figures: bench_frame_cycles=1106 bench_latency_cycles=1088 synth_cells=8815 die_area_um2=4.5613e+06 ...
             power_mw=105.91 period_ns=7 setup_slack_ns=0.54025 hold_slack_ns=0.10623 ...
    SIGNOFF OPEN trg_top_sp (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults, record

The draw on the 3.3 RTL has the same five survivors as 3.1's (0, 5, 6,
21 and 30), and the control draw caught 18 of 20. The writer run gave
1,297 and 1,268 cycles on the RTL, on the synthesized netlist and on
the final netlist with every seed. The own checks, ``make GRADE=_sp
views checks``, all passed, the channel width cases included.

The figures before and after are listed below, 3.1 from its release
build.

=============================== ===================== =====================
Figure                          3.1, A2               3.3, B1
=============================== ===================== =====================
die                             4,073.28 x 1,118.88   4,076.64 x 1,118.88
channels                        30.24 um              29.76 um
setup / hold, sign-off          +0.599 / +0.096 ns    +0.540 / +0.106 ns
flat setup / hold               +0.576 / +0.073 ns    +0.502 / +0.091 ns
tap spread, skew, insertion     55 ps, 0.348, 2.112   39 ps, 0.286, 2.105
hold buffers                    2.70%                 2.77%
fences, input and output        50.5%, 44.8%          50.3%, 45.2%
IR drop, VDD                    0.640%                0.644%
workload power, typical         105.98 mW             105.91 mW
latency, every input            1,499 cycles          1,297 cycles
interval, every input           1,469 cycles          1,268 cycles
=============================== ===================== =====================

The layout picture is ``runs/trg_top_3.3.png``.

3 Not run
=========

The kit's extra DRC rules were run on B1 in the working build, and their
result is given in the release record. The released levels other than
the single-port top were not laid out anew, so their 30.24 um channels
stand as listed misses. No input sequence was searched for one that
takes a scoring past 213 held columns. The bound rests on the count's
RTL and on the writer's six-word pipeline, and the bench's worst was 212.
