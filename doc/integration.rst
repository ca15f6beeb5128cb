..
   ==========================================================================
   integration.rst : datasheet of the block for chip integration
   ==========================================================================

=========================================================
Staurolite-TRG integration notes
=========================================================

1 Design
========

``trg_top`` is a hard block in IHP SG13G2 that scores one 256-center
camera sector against 96 ellipse templates and reports the four best
centers above a threshold. It takes a pixel stream on its west edge and
sends candidate records on its east edge, runs from one clock, ``clk``, at
7.0 ns, and has one supply pair, ``VDD`` and ``VSS``, at 1.2 V. Inside it,
four copies of the hardened partition ``trg_part`` stand in a row between
the input region and the output region. The ports and their protocols are
those of the interface description, and the budgets and clocking those of
the specification.

The block is handed over as the views below, which ``make views`` writes
to ``build/views/``.

==================== ============================== ==========================
View                 File                           Made from
==================== ============================== ==========================
layout               ``trg_top.gds``                the routed top, with the
                                                    partitions' and memories'
                                                    layouts merged in
abstract             ``trg_top.lef``                the routed top
timing, per corner   ``trg_top_slow.lib``,          the routed top with the
                     ``trg_top_typ.lib``,           corner's extraction, one
                     ``trg_top_fast.lib``           corner a session
constraints by mode  ``trg_top.func.sdc``,          the committed constraints,
                     ``trg_top.shift.sdc``          budgets resolved
netlists             ``trg_top.v``, ``trg_part.v``  each level's routed
                                                    database, fill left out
parasitics           ``trg_top_<corner>.spef``,     sign-off's extraction of
                     ``trg_part_<corner>.spef``     each level and corner
partition views      ``trg_part.lef``,              the routed partition
                     ``trg_part_<corner>.lib``
partition budgets    ``trg_part.budgets.rpt``       flat timing of both
                                                    routed levels
clock taps           ``taps.rpt``                   the H-tree's tap report
==================== ============================== ==========================

The outline is being reshaped to about 4:1, so the positions and timing
figures below belong to the build named with each of them (section 13)
and will be taken again from the next one.

2 Outline and pins
==================

The die is 4,075.68 x 1,232.28 um (run views). Signal pins stand on the
west and east edges on Metal3 and on the south edge on Metal2, as listed
below with their span along the edge, counted from the die's south-west
corner (run views).

=============== ====== ===== ====== ===== =====================
Group           Dir    Edge  Layer  Pins  Position (um)
=============== ====== ===== ====== ===== =====================
``pix_busy``    out    west  Metal3 1     y = 566.58
``pix_data``    in     west  Metal3 32    y = 568.68 to 633.78
``pix_first``   in     west  Metal3 1     y = 635.88
``pix_last``    in     west  Metal3 1     y = 637.98
``pix_valid``   in     west  Metal3 1     y = 640.08
``scan_in``     in     west  Metal3 8     y = 642.18 to 656.88
``cand_data``   out    east  Metal3 64    y = 28.98 to 161.28
``cand_first``  out    east  Metal3 1     y = 163.38
``cand_last``   out    east  Metal3 1     y = 165.48
``cand_valid``  out    east  Metal3 1     y = 167.58
``scan_out``    out    east  Metal3 8     y = 465.78 to 480.48
``test_mode``   in     south Metal2 1     x = 1,959.84
``rst_n``       in     south Metal2 1     x = 1,962.24
``clk``         in     south Metal2 1     x = 2,038.08
``scan_en``     in     south Metal2 1     x = 2,115.84
=============== ====== ===== ====== ===== =====================

Pins on the west and east edges stand 2.1 um apart, and every pin shape
is 0.2 um wide and 0.72 um deep. Within a group the bits are not in
numeric order, so each bit's position is taken from the abstract.

3 Supply
========

3.1 Pins
--------

``VDD`` and ``VSS`` are one pin each, made of the ends of the block's
straps at the die edges, 10 um deep. The strap ends are listed below
(run views).

===== ======= ========= ===== ============ ==========================
Net   Edge    Layer     Ends  Width (um)   Position (um)
===== ======= ========= ===== ============ ==========================
VDD   west,   TopMetal2 11    6.0          y = 13.56 to 1,173.56,
      east              each               every 116
VSS   west,   TopMetal2 11    6.0          y = 25.56 to 1,185.56,
      east              each               every 116
VDD   south   TopMetal1 54    5.0          x = 17.68 to 4,024.48
VDD   north   TopMetal1 16    5.0          over the two regions
VSS   south   TopMetal1 54    5.0          x = 27.68 to 4,034.48
VSS   north   TopMetal1 18    5.0          over the two regions
===== ======= ========= ===== ============ ==========================

The TopMetal2 straps run the full length of the die, over the
partitions, and carry the block's current. The TopMetal1 ends on the
north and south edges belong to the straps of the regions and the spine.

3.2 Feed and drop
-----------------

The chip's grid must feed every TopMetal2 strap end on both the west and
the east edge, for instance by abutting TopMetal2 straps of the same
width and pitch. The block's drop was analyzed with each net fed at
exactly these 22 ends, so a feed at fewer ends or from the north and
south alone gives a larger drop inside the block than the figures below.
The TopMetal1 ends may be joined as well.

The static IR-drop limit is 3% per rail from the chip's supply to every
cell, and it is shared out between the levels, since their drops add.
The static drops that sign-off measured are listed below.

======================================= ======== ======== ===========
Drop                                    VDD      VSS      Run
======================================= ======== ======== ===========
partition, from its pins to its cells   0.018%   0.016%   so-part
top, from its pins to all that it feeds 0.846%   0.833%   so-top
block                                   0.863%   0.849%
left to the chip, to the block's pins   2.13%    2.15%
======================================= ======== ======== ===========

The chip may therefore drop at most 2.13% of 1.2 V, 25.5 mV, from its
supply to the block's VDD pins, and 2.15% to its VSS pins. The
specification allots each level of the block 1.5%, which would leave the
chip nothing if both levels used their whole share, so the chip's share
holds only with the block's measured drops and is taken again with each
new build of the block.

4 Clock
=======

4.1 Entry and insertion delay
-----------------------------

``clk`` enters on the south edge at x = 2,038.08 um on Metal2 and drives
one buffer, the root of the block's H-tree, which stands above the pin.
The tree reaches the four partitions' ``clk`` pins and five tap points of
the top's own trees, each through three buffers. The tap arrivals from
the pin are listed below, without derates (run taps).

========== ======= ======= =======
Tap        Slow    Typical Fast
           (ns)    (ns)    (ns)
========== ======= ======= =======
earliest   0.564   0.357   0.236
latest     0.629   0.398   0.261
spread     0.066   0.041   0.025
========== ======= ======= =======

The insertion delay from the pin to every flop and memory clock pin of
both levels, and the skew between them, were measured on the flat routed
block at the slow corner with 5% derates (run checks). The latest arrival
is 1.919 ns, against a limit of 5.1 ns, and the skew is 0.224 ns, against
0.6 ns. The timing views give the nominal clock tree path of the rising
edge from the pin to the registers as 1.52 to 1.77 ns at slow and 0.62 to
0.77 ns at fast, for a sharp edge at the pin (run views).

4.2 What the chip's clock must meet
-----------------------------------

The clock at ``clk`` must meet the figures below.

=============================== =============== ========================
Figure                          Value           Source
=============================== =============== ========================
period, functional mode         7.0 ns          specification
period, shift mode              40.0 ns or more specification
high time, slow corner          0.68 ns or more Liberty, run views
low time, slow corner           0.47 ns or more Liberty, run views
jitter                          within 0.20 ns  uncertainty the block
                                setup, 0.05 ns  was closed with
                                hold
=============================== =============== ========================

The port budgets of section 7 count from the mean clock arrival at the
block's registers, 1.721 ns after the edge at ``clk`` at slow and
0.720 ns at fast (run views). The pixel link receiver and the readout
meet their budgets when their own registers are clocked at about that
time. Where the chip clocks them earlier or later, the difference comes
off the budgets, and the hand-off constraints, which count from the edge
at ``clk``, show by how much.

5 Reset, scan and test controls
===============================

The controls enter on the south edge and reach both levels through
buffer trees with no register, so every level switches in the same
cycle. Their use is listed below.

============= ============= ============= =========================================
Pin           Functional    Scan shift    Rule
============= ============= ============= =========================================
``rst_n``     free          held high     low for at least 3 cycles of a running
                                          ``clk``, asynchronous at the pin and
                                          synchronized inside
``test_mode`` low           high          constant within a mode
``scan_en``   low           high          low for each capture cycle
``scan_in``   driven,       chain inputs  8 chains
              value unused
``scan_out``  last flop of  chain outputs 8 chains
              its chain
============= ============= ============= =========================================

Functional operation begins with ``test_mode`` and ``scan_en`` low and
``rst_n`` low for at least three cycles with the clock running. The
block then raises ``pix_busy`` until it can take a header and holds
``cand_valid`` low.

A scan test runs in the following order. ``test_mode`` is raised first,
which forces every clock gate on and makes the internal reset follow
``rst_n`` directly. ``rst_n`` is then held high, since a low level would
clear the chains. With ``scan_en`` high the chains are shifted at a
period of 40 ns or more, and with ``scan_en`` low one capture cycle runs
at the shift clock. Each chain holds 1,632 to 1,637 flops, 173 or 174 in
the top ahead of the partitions, 351 or 352 in each partition and 55 in
the top after them (run checks), so a full load takes 1,637 shift cycles, 65.5 us at
25 MHz. Each segment ends in a lockup latch that passes its last bit at
the falling edge. After the test, ``test_mode`` and ``scan_en`` are taken
low and the block is reset as above before functional use, because the
chains leave every register in an arbitrary state.

6 Routing over the block
========================

The block uses every routing layer of the kit, Metal1 to TopMetal2. Its
signals and trees use Metal1 to TopMetal2, and its grid covers the whole
die on TopMetal1 and TopMetal2. The abstract therefore blocks Metal1,
Metal2, Metal3, Metal4, Metal5, TopMetal1 and TopMetal2 over the whole
outline (run views), and the chip may route over the block on none of
them. Signals reach the pins at the edges, and supplies abut the strap
ends.

7 Port budgets
==============

7.1 Block edges
---------------

The block's budgets are the specification's, listed below by mode as
delays from the mean clock arrival at the block's registers. The hand-off
constraints give the same budgets as delays from the edge at ``clk``,
the maximum with the mean arrival at slow (1.721 ns) and the minimum with
that at fast (0.720 ns), both from run views.

============================ ===== ===== =============== ============= ==================
Ports                        Edge  Mode  Budget (ns)     Drive, load   From ``clk`` (ns)
============================ ===== ===== =============== ============= ==================
``pix_*`` in, ``scan_in``    west  func  in 0.0 to 2.8   sg13g2_buf_4  0.720 to 4.521
``pix_busy``                 west  func  out 0.0 to 2.8  10 fF         -0.720 to 1.079
``cand_*``                   east  func  out 0.0 to 3.5  50 fF         -0.720 to 1.779
``scan_out``                 east  func  out 0.0 to 3.5  10 fF         -0.720 to 1.779
``scan_in``                  west  shift in 0.0 to 10.0  sg13g2_buf_4  0.720 to 11.721
``scan_out``                 east  shift out 0.0 to 10.0 10 fF         -0.720 to 8.279
``pix_*`` in                 west  shift in 0.0 to 10.0  sg13g2_buf_4  0.720 to 11.721
``pix_busy``, ``cand_*``     both  shift out 0.0 to 10.0 10 fF, 50 fF  -0.720 to 8.279
============================ ===== ===== =============== ============= ==================

An input budget is the latest time after the mean arrival at which a
value may arrive, an output budget the part of the next cycle that the
outside takes. ``rst_n`` is bounded to one period with no hold check,
and ``scan_en`` and ``test_mode`` are constant in each mode.

Timed with the hand-off constraints, every port that sign-off's
constraints time is timed. Its setup slack at slow lies from 0.016 ns
below to 0.145 ns above sign-off's, and its hold slack at fast from
0.032 ns below to 0.073 ns above (run views). Sign-off counts the budgets
from one reference register, with the 5% derate and the pessimism
removal on that register's clock path, which the numbers leave to the
chip's own analysis.

7.2 Partition
-------------

The partition has one budget set, which holds in all four placements.
The following table gives it for the functional mode, with the least and
most delay that each copy sees at its ports in flat timing of both
routed levels, over the slow and fast corners (run views). All delays
count from the mean clock arrival at the partition's registers.

=============== ====== ============== ============== ============== ============== ==============
Group           Dir    Budget (ns)    ``u_part0``    ``u_part1``    ``u_part2``    ``u_part3``
=============== ====== ============== ============== ============== ============== ==============
``col_in_*``    in     -0.25 to 2.50  0.10 to 0.91   0.15 to 1.89   0.15 to 1.87   0.14 to 1.88
``chain_in_*``  in     -0.25 to 2.50  0.11 to 0.89   0.18 to 1.26   0.17 to 1.24   0.17 to 1.25
``col_out_*``   out    0.00 to 4.90   0.45 to 1.94   0.45 to 1.90   0.44 to 1.93   untimed
``chain_out_*`` out    0.00 to 4.90   0.44 to 4.14   0.44 to 4.10   0.43 to 4.13   0.10 to 2.77
``cfg_sel``     in     -0.25 to 2.00  0.14 to 0.74   0.24 to 1.10   0.32 to 1.26   0.37 to 1.39
``cfg_write``   in     -0.25 to 2.00  0.23 to 1.04   0.20 to 0.93   0.35 to 1.28   0.37 to 1.33
``cfg_addr*``   in     -0.25 to 2.00  0.16 to 1.05   0.20 to 0.95   0.33 to 1.33   0.36 to 1.39
``cfg_wdata*``  in     -0.25 to 2.00  0.13 to 1.11   0.16 to 1.24   0.28 to 1.52   0.33 to 1.81
``cfg_rdata*``  out    0.00 to 2.00   0.20 to 1.64   0.10 to 1.42   0.08 to 1.45   0.18 to 1.68
``cfg_rvalid``  out    0.00 to 2.00   0.27 to 1.81   0.16 to 1.42   0.27 to 1.68   0.39 to 1.97
``rst_n``       in     -0.25 to 3.50  0.68 to 2.34   0.69 to 2.33   0.83 to 2.68   0.65 to 2.21
``scan_in*``    in     -0.25 to 5.40  3.54 to 4.42   3.61 to 4.13   3.60 to 4.11   3.60 to 4.12
``scan_out*``   out    0.00 to 2.00   0.34 to 1.39   0.34 to 1.35   0.33 to 1.38   0.10 to 1.67
=============== ====== ============== ============== ============== ============== ==============

In shift mode the same figures hold for the column, chain and spine
ports, ``scan_in`` takes -0.25 to 30.5 ns and sees 20.04 to 20.92 ns,
and ``scan_out`` takes 0.0 to 10.0 ns and sees the functional figures
(run views). The column outputs of ``u_part3`` reach no register and
are untimed.

8 Antenna protection at the pins
================================

No input pin has a diode inside the block. The abstract gives, for each
input, the gate area that it reaches and the metal behind the pin on
each layer, so the chip's router counts the block's share of every net.
The largest cumulative area ratio behind an input is 189 on ``pix_data``,
then 112 on ``pix_valid`` and 95 on ``scan_in`` (run views). The chip
must protect each input net on its own side where its wire adds to that
ratio, for instance with an ``sg13g2_antennanp`` diode beside the pin.
Every output is driven by a cell inside the block, whose diffusion the
abstract gives, and needs no diode.

9 Power
=======

At the sustained workload of the testbench, one frame per 1,056 cycles
at 7.0 ns, the block takes 125.3 mW at the typical corner, 104 mA from
1.2 V (run so-top). Of this, each partition takes 24.66 mW (run
so-part), the top's nine memories 12.8 mW and the top's cells 13.8 mW.
Leakage is about 0.02 mW.

10 Timing views
===============

Each corner's Liberty of the block is written in a session of its own,
because with several corners loaded the fast view takes the slow delays.
It is written from the functional constraints without their driving
cell, which would otherwise be counted into every arc, and from sign-off's
extraction of that corner. Its setup and hold values carry the 5%
derate, and its clock-to-output delays are nominal, since the chip's
analysis derates them as it does any cell's.

The project's Liberty check compares the slow and fast views with flat
timing of both routed levels, port by port. Each input's setup and hold
and each output's early and late clock-to-output delay must agree within
10 ps. An output pin's capacitance in the view holds the block's own wire
behind the pin, and a timer adds it to the load outside, so the check
reads the tables at that sum as a timer does. The partitions stand in the
Liberty's session as their own views rather than as netlists with wires,
which can move the tree by a few ps, and the tolerance covers that. A
driving cell counted into the arcs (20 to 25 ps at slow) or a view of the
wrong corner fails it. The reset is not compared, because its bound
leaves the clock latency out and a Liberty arc cannot. On the build of
section 13 no port differed by more than 1 ps at slow or at fast (run
checks), and on a clean rebuild with the reshaped partition by no more
than 2 ps (run rebuild).

The partition's views are written the same way before the top is built,
from the partition's own extraction at nominal RC, because the top's
flow needs them.

11 Rebuilding the views
=======================

Every view is rebuilt from the checkout by the targets below. ``make
signoff`` runs them all after the sign-off command.

=============================== ==============================================
Target                          Result
=============================== ==============================================
``make views``                  every view of section 1 and
                                ``build/views/manifest.txt``, which lists
                                each file and the extraction of each SPEF
``make part-views``             the partition's abstract and Liberty views
``make top-gds``                the merged GDS of the block
``make top-targets``            the tap report, hold buffers and
                                utilization of the top
``make check-liberty``          the Liberty check
``make signoff``                both levels through sign-off, then the views
                                and the project's checks
=============================== ==============================================

Sign-off's extraction is taken where it was made from the current
layout, else the flow's own at nominal RC for every corner, and the
manifest says which. The hand-off constraints are timed against the
committed ones at slow and fast in each build.

12 Known limits
===============

The typical Liberty is not compared with flat timing, because flat timing
is run at the slow and fast corners only. The partition's Liberty rests
on nominal RC at every corner. The hand-off constraints take the slow
corner's mean clock arrival for the maximum delays and the fast corner's
for the minimum, so at the typical corner they are approximate.

13 Runs
=======

The figures above come from the runs listed below. All but the last ran
on the routed layouts built from commit ``7e9f1fe``, whose flow is
unchanged up to commit ``3d8e1a6``.

=========== ======================================================================
Run         What was run
=========== ======================================================================
so-part     the partition's whole sign-off run of 2026-12-23, SIGNOFF PASS
so-top      the top's whole sign-off run of 2026-12-23, SIGNOFF OPEN on its
            mutants, with the partition's views and extraction
taps        the H-tree tap report of the same run of the top flow
views       ``make views`` on these layouts, with the scripts of commit
            ``1f35a42``
checks      ``make checks`` on these layouts, with the scripts of commit
            ``2647309``, and the Liberty check again with its script of
            commit ``fc7088f``
rebuild     ``make views`` from a clean build folder at commit ``f934b0b``,
            with the partition reshaped to 266 rows, and the Liberty check
            of commit ``fc7088f`` on its views
=========== ======================================================================
