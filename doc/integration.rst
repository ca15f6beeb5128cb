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
spare lists          ``trg_top.spares.txt``,        the spare report of each
                     ``trg_part.spares.txt``        routed level
==================== ============================== ==========================

2 Outline and pins
==================

The die is 4,502.88 x 1,118.88 um (run views). Signal pins stand on the
west and east edges on Metal3 and on the south edge on Metal2, as listed
below with their span along the edge, counted from the die's south-west
corner (run views).

=============== ====== ===== ====== ===== =====================
Group           Dir    Edge  Layer  Pins  Position (um)
=============== ====== ===== ====== ===== =====================
``pix_busy``    out    west  Metal3 1     y = 556.08
``pix_data``    in     west  Metal3 32    y = 558.18 to 623.28
``pix_first``   in     west  Metal3 1     y = 625.38
``pix_last``    in     west  Metal3 1     y = 627.48
``pix_valid``   in     west  Metal3 1     y = 629.58
``scan_in``     in     west  Metal3 8     y = 633.36 to 656.88
``cand_data``   out    east  Metal3 64    y = 28.98 to 161.28
``cand_first``  out    east  Metal3 1     y = 163.38
``cand_last``   out    east  Metal3 1     y = 165.48
``cand_valid``  out    east  Metal3 1     y = 167.58
``scan_out``    out    east  Metal3 8     y = 171.36 to 194.88
``test_mode``   in     south Metal2 1     x = 2,178.24
``rst_n``       in     south Metal2 1     x = 2,183.04
``clk``         in     south Metal2 1     x = 2,251.68
``scan_en``     in     south Metal2 1     x = 2,329.44
=============== ====== ===== ====== ===== =====================

On the west and east edges the data pins stand 2.1 um apart and the scan
pins 3.36 um apart, and every pin shape is 0.2 um wide and 0.72 um deep.
The scan bits stand in numeric order from south to north. The bits of
``pix_data`` and ``cand_data`` are not in numeric order, so each bit's
position is taken from the abstract.

3 Supply
========

3.1 Pins
--------

``VDD`` and ``VSS`` are one pin each, made of the ends of the block's
straps at the die edges, 10 um deep. The strap ends are listed below
(run views). The abstract gives every end a second, shallower shape
inside the 10 um one, so a count of its shapes reads twice the ends.

===== ======= ========= ===== ============ ==========================
Net   Edge    Layer     Ends  Width (um)   Position (um)
===== ======= ========= ===== ============ ==========================
VDD   west,   TopMetal2 10    6.0          y = 13.56 to 1,057.56,
      east              each               every 116
VSS   west,   TopMetal2 10    6.0          y = 25.56 to 1,069.56,
      east              each               every 116
VDD   south   TopMetal1 60    5.0          x = 17.68 to 4,478.08,
                                           every 75.6
VDD   north   TopMetal1 18    5.0          over the two regions
VSS   south   TopMetal1 60    5.0          x = 27.68 to 4,488.08,
                                           every 75.6
VSS   north   TopMetal1 20    5.0          over the two regions and
                                           the channel between
                                           ``u_part1`` and ``u_part2``
===== ======= ========= ===== ============ ==========================

The TopMetal2 straps run the full length of the die, over the
partitions, and carry the block's current. The TopMetal1 ends on the
north and south edges belong to the straps of the regions, the channels
and the spine.

3.2 Feed and drop
-----------------

The chip's grid must feed every TopMetal2 strap end on both the west and
the east edge, for instance by abutting TopMetal2 straps of the same
width and pitch. The block's drop was analyzed with each net fed at
exactly these 20 ends, so a feed at fewer ends or from the north and
south alone gives a larger drop inside the block than the figures below.
The TopMetal1 ends may be joined as well.

The static IR-drop limit is 3% per rail from the chip's supply to every
cell, and it is shared out between the levels, since their drops add.
The static drops that sign-off measured are listed below.

======================================= ======== ======== ===========
Drop                                    VDD      VSS      Run
======================================= ======== ======== ===========
partition, from its pins to its cells   0.0145%  0.0146%  so-part
top, from its pins to all that it feeds 0.9543%  0.9323%  so-top-3.4
block                                   0.9688%  0.9469%
left to the chip, to the block's pins   2.0312%  2.0531%
======================================= ======== ======== ===========

The chip may therefore drop at most 2.0312% of 1.2 V, 24.37 mV, from its
supply to the block's VDD pins, and 2.0531%, 24.64 mV, to its VSS pins.
The specification allots each level of the block 1.5%, which would leave
the chip nothing if both levels used their whole share, so the chip's
share holds only with the block's measured drops and is taken again with
each new build of the block.

4 Clock
=======

4.1 Entry and insertion delay
-----------------------------

``clk`` enters on the south edge at x = 2,251.68 um on Metal2 and drives
one buffer, the root of the block's H-tree, which stands above the pin.
The tree reaches the four partitions' ``clk`` pins and five tap points of
the top's own trees, each through three buffers. The tap arrivals from
the pin are listed below, without derates (run taps).

========== ======= ======= =======
Tap        Slow    Typical Fast
           (ns)    (ns)    (ns)
========== ======= ======= =======
earliest   0.591   0.374   0.247
latest     0.656   0.413   0.270
spread     0.064   0.039   0.023
========== ======= ======= =======

The insertion delay from the pin to every flop and memory clock pin of
both levels, and the skew between them, were measured on the flat routed
block at the slow corner with 5% derates (run checks). The latest arrival
is 2.017 ns, against a limit of 5.1 ns, and the skew is 0.283 ns, against
0.6 ns. The timing views give the nominal clock tree path of the rising
edge from the pin to the registers as 1.55 to 1.87 ns at slow and 0.65 to
0.79 ns at fast, for a sharp edge at the pin (run views).

4.2 What the chip's clock must meet
-----------------------------------

The clock at ``clk`` must meet the figures below.

=============================== =============== ========================
Figure                          Value           Source
=============================== =============== ========================
period, functional mode         7.0 ns          specification
period, shift mode              40.0 ns or more specification
high time, slow corner          0.71 ns or more Liberty, run views
low time, slow corner           0.44 ns or more Liberty, run views
jitter                          within 0.20 ns  uncertainty the block
                                setup, 0.05 ns  was closed with
                                hold
=============================== =============== ========================

The port budgets of section 7 count from the mean clock arrival at the
block's registers, 1.751 ns after the edge at ``clk`` at slow and
0.729 ns at fast (run views). The pixel link receiver and the readout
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
at the shift clock. Each chain holds 1,633 to 1,639 flops, 162 or 163 in
the top ahead of the partitions, 351 or 352 in each partition and 67 or
68 in the top after them (run checks), so a full load takes 1,639 shift
cycles, 65.6 us at 25 MHz. Each segment ends in a lockup latch that
passes its last bit at the falling edge. After the test, ``test_mode``
and ``scan_en`` are taken low and the block is reset as above before
functional use, because the chains leave every register in an arbitrary
state.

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
the maximum with the mean arrival at slow (1.751 ns) and the minimum with
that at fast (0.729 ns), both from run views.

============================ ===== ===== =============== ============= ==================
Ports                        Edge  Mode  Budget (ns)     Drive, load   From ``clk`` (ns)
============================ ===== ===== =============== ============= ==================
``pix_*`` in, ``scan_in``    west  func  in 0.0 to 2.8   sg13g2_buf_4  0.729 to 4.551
``pix_busy``                 west  func  out 0.0 to 2.8  10 fF         -0.729 to 1.049
``cand_*``                   east  func  out 0.0 to 3.5  50 fF         -0.729 to 1.749
``scan_out``                 east  func  out 0.0 to 3.5  10 fF         -0.729 to 1.749
``scan_in``                  west  shift in 0.0 to 10.0  sg13g2_buf_4  0.729 to 11.751
``scan_out``                 east  shift out 0.0 to 10.0 10 fF         -0.729 to 8.249
``pix_*`` in                 west  shift in 0.0 to 10.0  sg13g2_buf_4  0.729 to 11.751
``pix_busy``, ``cand_*``     both  shift out 0.0 to 10.0 10 fF, 50 fF  -0.729 to 8.249
============================ ===== ===== =============== ============= ==================

An input budget is the latest time after the mean arrival at which a
value may arrive, an output budget the part of the next cycle that the
outside takes. ``rst_n`` is bounded to one period with no hold check,
and ``scan_en`` and ``test_mode`` are constant in each mode.

Timed with the hand-off constraints, every port that sign-off's
constraints time is timed. Its setup slack at slow lies from 0.048 ns
below to 0.237 ns above sign-off's, and its hold slack at fast from
0.004 to 0.082 ns above (run views). Sign-off counts the budgets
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
``col_in_*``    in     -0.25 to 2.50  0.07 to 0.83   0.15 to 1.32   0.17 to 1.37   0.19 to 1.43
``chain_in_*``  in     -0.25 to 2.50  0.07 to 0.66   0.15 to 1.04   0.17 to 1.09   0.20 to 1.15
``col_out_*``   out    0.00 to 4.90   0.45 to 2.11   0.49 to 2.13   0.50 to 2.21   untimed
``chain_out_*`` out    0.00 to 4.90   0.47 to 3.49   0.51 to 3.51   0.52 to 3.59   0.07 to 2.30
``cfg_sel``     in     -0.25 to 2.00  0.40 to 1.34   0.24 to 1.03   0.27 to 1.05   0.45 to 1.48
``cfg_write``   in     -0.25 to 2.00  0.47 to 1.52   0.27 to 1.08   0.34 to 1.19   0.50 to 1.58
``cfg_addr*``   in     -0.25 to 2.00  0.44 to 1.73   0.21 to 1.19   0.28 to 1.23   0.46 to 1.65
``cfg_wdata*``  in     -0.25 to 2.00  0.34 to 1.54   0.17 to 1.15   0.30 to 1.45   0.43 to 1.71
``cfg_rdata*``  out    0.00 to 2.00   0.25 to 1.41   0.13 to 1.09   0.18 to 1.32   0.25 to 1.49
``cfg_rvalid``  out    0.00 to 2.50   0.36 to 1.86   0.26 to 1.60   0.27 to 1.59   0.43 to 2.02
``rst_n``       in     -0.25 to 3.50  1.00 to 3.05   0.59 to 1.97   0.63 to 2.11   0.76 to 2.39
``scan_in*``    in     3.00 to 5.40   3.53 to 3.93   3.57 to 4.12   3.59 to 4.17   3.61 to 4.23
``scan_out*``   out    -3.25 to 2.00  0.05 to 0.53   0.08 to 0.55   0.09 to 0.63   0.04 to 0.41
=============== ====== ============== ============== ============== ============== ==============

In shift mode the same figures hold for the column, chain and spine
ports, ``scan_in`` takes 19.25 to 30.50 ns and sees 20.03 to 20.73 ns,
and ``scan_out`` takes -19.50 to 10.00 ns and sees the functional figures
(run views). The column outputs of ``u_part3`` reach no register and
are untimed.

8 Antenna protection at the pins
================================

Inside the block, every input of the partition but ``clk`` has an
``sg13g2_antennanp`` diode beside the cell nearest the pin, joined on
Metal1, so the top's wires to the partitions are protected within the
block. The block's own input pins have no diode inside the block. The
abstract gives, for each input, the gate area that it reaches and the
metal behind the pin on each layer, so the chip's router counts the
block's share of every net. The largest cumulative area ratio behind an
input is 145 on ``scan_in`` (bit 1), then 136 on ``pix_data`` and 44 on
``rst_n`` (run views). The chip must protect each input net on its own
side where its wire adds to that ratio, for instance with an
``sg13g2_antennanp`` diode beside the pin. Every output is driven by a
cell inside the block, whose diffusion the abstract gives, and needs no
diode.

9 Power
=======

At the sustained workload of the testbench, one frame per 1,056 cycles
at 7.0 ns, the block takes 129.2 mW at the typical corner, 108 mA from
1.2 V (run so-top). Of this, each partition takes 25.29 mW (run
so-part), the top's nine memories 12.8 mW and the top's cells 15.3 mW
(run so-top). Leakage is about 0.02 mW.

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
section 22, made from a clean checkout, no port differed by more than
3 ps at slow or 1 ps at fast (run checks).

The partition's views are written the same way before the top is built,
because the top's flow needs them. Each reads sign-off's extraction of
the routed partition at its own corner, which a parasitics-only sign-off
run makes first, and the top's layout flow reads these same views.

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
``make top-targets``            the tap report, hold buffers,
                                utilization, clock room and spare report
                                of the top
``make check-liberty``          the Liberty check
``make signoff``                both levels through sign-off, then the views
                                and the project's checks
=============================== ==============================================

Sign-off's extraction is taken where it was made from the current
layout, else the flow's own at nominal RC for every corner, and the
manifest says which. The hand-off constraints are timed against the
committed ones at slow and fast in each build. In the release run of
section 22, ``make signoff`` took 48 minutes from the clean
checkout to the last check, and the manifest gives sign-off's extraction
for all six SPEF files.

12 Spare cells and room on the clock tree
=========================================

Both levels hold spare groups for metal-only changes, 12 at the top and
16 in each partition, 76 in the block. A group holds a two-input NAND
and NOR, an inverter, a buffer, a 2-to-1 mux, an XOR, an AND-OR
(``sg13g2_a21o_1``) and two scan flops with reset (``sg13g2_sdfrbpq_1``),
214.1 um2 in all, with every input on the group's tie-low cell and the
flops' ``RESET_B`` on its tie-high cell. Outputs are open. The spare
lists (``trg_top.spares.txt``, ``trg_part.spares.txt``) give every spare
cell's group, instance, master, place and orientation.

The spares of each level are listed below (run targets). The share is
that of the level's standard-cell area, and the reach is the Manhattan
distance from the farthest row point to its nearest group. At the top
that point lies in the input region.

============== ====== ====== =========== ====== ============
Level          Groups Cells  Area (um2)  Share  Reach (um)
============== ====== ====== =========== ====== ============
top            12     132    2,569.2     0.91%  554.0
partition      16     176    3,425.6     0.94%  221.6
============== ====== ====== =========== ====== ============

The spare flops hang on the clock tree as sinks of their nearest leaf.
Every leaf drives at most six sinks, so each keeps room for two more flops
within the fan-out limit of 8 and the clock slew limit of 150 ps at every
corner. The least room is two flops at the slow, typical and fast corners
alike, on 146 of the top's 433 leaves and on 201 of the partition's 822
(run targets). A change that uses a spare flop joins it to a scan
chain of its own, by taking the ``SCD`` net of a chain flop within 150 um
and feeding that flop from the spare's ``Q``, so the chain grows by one
flop and a full load grows only where the longest chain does. Its
``SCE`` and ``RESET_B`` move from the ties to nets of the ``scan_en`` and
reset trees that drive fewer than eight pins.

13 Release 2.1
==============

Release 2.1 is a change in metal on the 2.0 top. Parts whose base layers
follow 2.0 take it with new masks for Via1, Metal2, Via2 and Metal3
(run checks-21). Every other layer, every cell with its place, the pins,
the clock tree and the partition are those of 2.0 (run so-21). Two things
change at the ports and registers, as the interface description gives.

========================= ====================================== ==========
Item                      Release 2.1                            2.0
========================= ====================================== ==========
space 0, address 3        ``REVISION``, reads 0x0201, writes are 0
                          ignored
frame record word 0,      sequence number of the frame record,   0
bits 28-25                modulo 16, 0 after reset
========================= ====================================== ==========

Software reads address 3 of space 0 once after reset: 0x0201 names a 2.1
part and 0 an earlier one. Parts of 1.1 and 2.0 behave alike at every
port. The readout can check the sequence number of each frame record
against its own count, which it restarts at every reset, and take a gap
between resets as a lost record. A readout that requires bits 28-25 of
word 0 to be 0, as the 2.0 text allowed, rejects 2.1 records from the
second one after reset on.

The change uses 25 spare cells in five of the top's twelve groups, four
of them spare flops, which joined scan chains 3, 4, 5 and 6 one flop
each. The chains now hold 1,633 to 1,639 flops, so a full load still
takes 1,639 shift cycles (run checks-21), but every bit behind the four
insertion points moves by one, and the test patterns of 2.1 must be
generated from the 2.1 netlist. The spare list of the 2.1
views marks the 25 used cells and lists the other 107 for the next
change. ``make eco-views`` writes the 2.1 views to ``build/views_2.1/``,
with the partition's 2.0 views beside them. The abstract's pins equal
2.0's, and the pin report is compared in that target.

14 Release 2.2, the 160 MHz grade
=================================

Release 2.2 adds a second grade of the block, closed at 6.25 ns (160
MHz), beside the 7.0 ns grade of release 2.1. Both grades have the
function of release 2.1, the same die, pins, power grid and clock entry,
and drop into the same place in the chip. Neither is a change of the
other: the grade's two levels were laid out anew from the same sources
(run layout-160). ``make views`` with ``GRADE=_160`` writes its hand-off
views to ``build/views_2.2/``, with the same files and names as those of
section 1.

The following table compares the grades at the block's edges, each at
its own clock (runs so-21, so-top-160 and checks-160).

============================== ================ ================
Item                           7.0 ns grade     160 MHz grade
============================== ================ ================
clock period                   7.0 ns           6.25 ns
worst setup at slow, top       +0.363 ns        +0.132 ns
worst hold at fast, top        +0.112 ns        +0.098 ns
flat timing, setup and hold    +0.255, +0.088   +0.110, +0.074
                               ns               ns
clock skew, flat               0.283 ns         0.462 ns
insertion delay, flat          2.017 ns         2.023 ns
mean clock arrival, slow, fast 1.751, 0.729 ns  1.753, 0.740 ns
power, workload at typical     129.2 mW         144.6 mW
frame interval                 1,056 cycles,    1,056 cycles,
                               7.39 us          6.60 us
latency, engine idle           1,085 cycles,    1,085 cycles,
                               7.60 us          6.78 us
============================== ================ ================

The port budgets of section 7.1 hold at the grade in nanoseconds, so the
receiver and the readout see the same windows. Counted from the edge at
``clk``, the functional inputs may change from 0.740 to 4.553 ns, and
the outputs ``pix_busy`` and ``cand_*`` carry output delays of -0.740 to
1.047 ns and -0.740 to 1.747 ns. Timed with the hand-off constraints,
every port that sign-off's constraints time is timed, with setup slack
at slow from 0.020 ns below to 0.204 ns above sign-off's and hold slack
at fast from 0.004 to 0.055 ns above (run views-160). The partition's
budgets of the grade are those of specification section 17.2, and each
copy's flat figures lie within them (``trg_part.budgets.rpt``).

Software cannot tell the grades apart: both read ``REVISION`` as 0x0201,
and no register or record differs. A part is sorted into the 160 MHz
grade at test. Capture runs at the 25 MHz shift clock, which screens no
path at 6.25 ns, so a part of this grade is screened with capture pulses
at 6.25 ns while ``scan_en`` is low: the chains are loaded at 40 ns,
then two pulses of ``clk`` 6.25 ns apart launch and capture through the
functional paths, which the functional mode times, and the chains are
unloaded at 40 ns. The scan chains, their order and their lengths (1,633
to 1,639 flops) are the grade's own, so its test patterns must be
generated from the grade's netlist.

The grade's memories are clocked ahead of their read registers by the
leads of specification section 17.3, so a chip-level clock analysis
reads its memory clock pins up to 0.46 ns before the latest register,
within the 0.6 ns skew target. Its spare cells stand in the groups of
release 2.0, and the spare lists of ``build/views_2.2/`` give them for a
later change in metal on this grade.

15 Release 2.3, the power-recovered derivative
==============================================

Release 2.3 adds a derivative of the 7.0 ns block that does the same work
for less power. It has the function of release 2.1 cycle for cycle, the
same clock, constraints and port budgets, and the same die, pins, power
grid and clock entry, so it drops into the place of a 2.1 part. Its two
levels, ``trg_part_lp`` and ``trg_top_lp``, were laid out anew from the
2.1 sources with the release 2.3 patch, which clocks the partition's
scoring stages only for a center and its configuration write data only
for a write (run layout-lp). ``make views GRADE=_lp`` writes its hand-off
views to ``build/views_2.3/``, with the same files and names as those of
section 1 and the spare lists of both levels.

The following table compares the derivative with release 2.1 on the
bench's workload at the typical corner (1.20 V, 25 C), both from the same
build (runs so-21, so-part-lp, so-top-lp and checks-lp).

============================== ================ ================
Item                           Release 2.1      Release 2.3
============================== ================ ================
power, one partition           25.29 mW         19.15 mW
power, top cells               15.25 mW         15.73 mW
power, top memories            12.84 mW         12.82 mW
power, block                   129.24 mW        105.14 mW
clock group, partition         5.78 mW          4.22 mW
sequential group, partition    16.00 mW         11.95 mW
supply current, block, 1.20 V  107.7 mA         87.6 mA
static IR drop, partition      0.015%           0.015%
static IR drop, top            0.95%            0.75%
worst setup at slow, top       +0.363 ns        +0.641 ns
worst hold at fast, top        +0.112 ns        +0.103 ns
flat timing, setup and hold    +0.255, +0.088   +0.602, +0.084
                               ns               ns
clock skew, flat               0.283 ns         0.504 ns
insertion delay, flat          2.017 ns         2.255 ns
frame interval, latency        1,056, 1,085     1,056, 1,085
                               cycles           cycles
============================== ================ ================

The power is saved inside the partition, so it counts four times. The
stage gates stand in the partition's clock tree, whose insertion delay
grew by about 0.1 ns, and the flat skew stays within the 0.6 ns target.
The port budgets of section 7 hold in every copy, and the hand-off
constraints time every port that sign-off's constraints time (run
views-lp).

Software cannot tell a 2.3 part from a 2.1 part: both read ``REVISION``
as 0x0201, and no register, record or cycle count differs. The scan
chains and their lengths (1,637 to 1,643 flops) are the derivative's own,
so its test patterns must be generated from its netlist. Every clock gate
of the block is forced open by ``test_mode``, so scan capture does not
test the enables of the derivative's eight new gates. A stuck enable of a
scoring stage's gate leaves every scan pattern as on a good part while it
stops that stage in all eight lanes, so a functional test of the scores
must screen it.

16 Release 2.4, a bench release
===============================

Release 2.4 changes the testbench alone, so nothing changes for the chip.
The RTL, constraints, layouts and hand-off views of every level are those
of releases 2.1 to 2.3, and the final DEFs of all seven levels equal
their release builds. The bench gains resets in test mode between two
clock edges, template numbers from every lane, and a committed frame
cleared by reset after record 15. The specification now states what a
reset in test mode does (section 10 of the specification): with
``test_mode`` high a low pulse on ``rst_n`` resets the block at once, even
with no clock edge, and leaves it as a functional reset does. A tester or
chip controller that uses that reset may rely on it.

17 Release 2.5, the derivative partition's own bench
=====================================================

Release 2.5 gives the derivative's partition a testbench of its own and
changes nothing for the chip. The RTL, constraints, layouts and hand-off
views of every level are those of releases 2.1 to 2.3, and the final DEFs
of all seven levels equal their release builds. The derivative's
partition now signs off on that bench, with its power judged on the
block's workload replayed at its ports (19.148 mW, as in place).

The interface now states the partition's input rules (interface section
3.4) and the value of every functional output in every cycle (section
3.5). In the block, the top and the west neighbour keep every rule; a
design that places ``trg_part`` or ``trg_part_lp`` under another driver
must keep them too:

- ``col_in_valid``, ``chain_in_valid`` and ``cfg_sel`` low during a reset,
  and a functional reset of at least three edges;
- ``test_mode`` low at every rising edge;
- ``col_in_center`` only with ``col_in_valid``, and a center only after
  six valid columns since the last reset;
- a chain word exactly ``PART_DELAY`` (7) edges after a valid center
  column, with no reset between;
- a configuration access only while the partition is idle, between
  frames, and never with or within eight edges after a valid column;
- passes in the order 0, 1, 2, with pass 0 after every reset or access,
  each at least ``LOAD_WAIT`` (16) edges after the last reset, access or
  pass start.

The interface used to say that the partition takes an access in every
cycle; an access inside a frame restarts the weight load with pass 0 and
gives the next pass the wrong words. The block makes none: ``in_rx``
takes a configuration packet only while the engine is idle, which was
read in the RTL, and the replayed workload run keeps every rule.

18 Release 3.0, the folded derivative
=====================================

Release 3.0 adds a folded derivative of the power-recovered block for a
near-square slot with the pixel link receiver and the readout both to
its west. Its function is that of release 2.3, cycle for cycle, and it
reads the same REVISION (0x0201). Its partition is ``trg_part_lp`` as
released in 2.3, and only the top, ``trg_top_folded``, is laid out anew:
the four partitions stand in two rows of two around a spine, with the
top's memories and logic in a column along the west edge. ``make views
GRADE=_folded`` writes its hand-off views to ``build/views_3.0/``, with
the same files and names as those of section 1 and the spare lists of
both levels.

The figures of this section come from the final layout of the working
build, attempt A7 of the record "Folded derivative: layouts of the top",
and from its whole sign-off run (section 22). Its floorplan fixes the
pins, and its final DEF keeps them where the floorplan put them.

18.1 Outline
------------

The die is 2,334.72 x 2,131.92 um (4,977,436 um2, aspect ratio 1.095),
and the chip's slot must hold it. The partitions stand as listed below,
each by the south-west corner of its outline.

=========== ========= ========= ====== =====================================
Instance    x (um)    y (um)    Orient Column stream
=========== ========= ========= ====== =====================================
``u_part0`` 730.08    7.56      MX     enters west, leaves east
``u_part1`` 1,523.52  7.56      MX     enters west, leaves east
``u_part2`` 1,523.52  1,111.32  MY     enters east, leaves west
``u_part3`` 730.08    1,111.32  MY     enters east, leaves west
=========== ========= ========= ====== =====================================

Both flips turn each partition's own south edge, with its clock,
configuration, reset and test pins, to the spine between the rows
(1,020.60 to 1,111.32 um). The column west of the partitions, 722.40 um
wide, holds the top's nine memories and its input and output logic, and
a channel of 40.32 um along the east edge carries the stream from the
south row to the north row. A held repeater stands 4 um outside each
loaded side-band output of ``u_part1`` (98), whose outputs turn north,
and of ``u_part3`` (35), whose outputs run into the output region.

18.2 Pins
---------

Every signal pin is on the west edge, on Metal3, as listed below from
south to north, counted from the die's south-west corner.

=============== ====== ===== ====== ===== =========================
Group           Dir    Edge  Layer  Pins  Position (um)
=============== ====== ===== ====== ===== =========================
``pix_valid``   in     west  Metal3 1     y = 480.48
``pix_last``    in     west  Metal3 1     y = 482.58
``pix_first``   in     west  Metal3 1     y = 484.68
``pix_data``    in     west  Metal3 32    y = 486.78 to 551.88
``pix_busy``    out    west  Metal3 1     y = 553.98
``scan_in``     in     west  Metal3 8     y = 557.76 to 581.28
``clk``         in     west  Metal3 1     y = 1,065.96
``scan_en``     in     west  Metal3 1     y = 1,066.38
``rst_n``       in     west  Metal3 1     y = 1,099.98
``test_mode``   in     west  Metal3 1     y = 1,104.18
``cand_data``   out    west  Metal3 64    y = 1,902.18 to 2,034.48
``cand_first``  out    west  Metal3 1     y = 2,036.58
``cand_last``   out    west  Metal3 1     y = 2,038.68
``cand_valid``  out    west  Metal3 1     y = 2,040.78
``scan_out``    out    west  Metal3 8     y = 2,044.56 to 2,068.08
=============== ====== ===== ====== ===== =========================

The pins of a bus stand 2.1 um apart and the scan pins 3.36 um apart,
and every pin shape is 0.2 um wide and 0.72 um deep, as in section 2.
Each scan band stands just above its bus, and the scan bits stand in
numeric order from south to north. The bits of ``pix_data`` and
``cand_data`` are not in numeric order, so each bit's position is taken
from the abstract.

18.3 Supply
-----------

``VDD`` and ``VSS`` are made of the ends of the block's straps at the
die edges, 10 um deep, as in section 3.1, or as deep as the end where a
memory's keep-out cuts it shorter. One end is short: the ``VSS``
TopMetal1 end at x = 556.88 um on the south edge has a pin 8.19 um
deep. The TopMetal2 straps run the
die's full width, over the partitions. The TopMetal1 ends on the south
and north edges belong to the straps of the west column and the east
channel. The ends are listed below, by the center line of each strap.

===== ======= ========= ===== ============ ==============================
Net   Edge    Layer     Ends  Width (um)   Position (um)
===== ======= ========= ===== ============ ==============================
VDD   west,   TopMetal2 19    6.0          y = 13.56 to 2,101.56,
      east              each               every 116
VSS   west,   TopMetal2 19    6.0          y = 25.56 to 2,113.56,
      east              each               every 116
VDD   south   TopMetal1 10    5.0          x = 17.68 to 698.08,
                                           every 75.6
VDD   north   TopMetal1 10    5.0          x = 17.68 to 698.08,
                                           every 75.6
VSS   south   TopMetal1 5     5.0          x = 27.68, 178.88, 556.88,
                                           708.08 and 2,295.68
VSS   north   TopMetal1 11    5.0          x = 27.68 to 708.08, every
                                           75.6, and 2,295.68
===== ======= ========= ===== ============ ==============================

The chip's grid must feed every TopMetal2 end on both the west and the
east edge, as in section 3.2, and the block's drop is analyzed with that
feed.

18.4 What changes for the chip
------------------------------

The function, registers, records and cycle counts are those of releases
2.1 and 2.3, and the port budgets of section 7.1 hold in nanoseconds.
What changes is listed below.

========================= ============================== ==============================
Item                      Releases 2.1 to 2.3            Release 3.0
========================= ============================== ==============================
die and slot              4,502.88 x 1,118.88 um         2,334.72 x 2,131.92 um
``pix_*``, ``scan_in``    west edge                      west edge, south of the spine
``cand_*``, ``scan_out``  east edge                      west edge, north of the spine
``clk``                   south edge, x = 2,251.68 um,   west edge, y = 1,065.96 um,
                          Metal2                         Metal3
reset and test pins       south edge beside ``clk``,     west edge beside ``clk``,
                          Metal2                         Metal3
TopMetal2 supply ends     10 of each net on the west     19 of each net on the west
                          and east edges                 and east edges
========================= ============================== ==============================

The readout now connects on the west edge, beside the receiver, and
keeps the ``cand_*`` budget of 3.5 ns and the load of 50 fF. The clock
enters at the spine's middle and reaches the root of the H-tree at the
die's center along the spine, so the chip's clock is routed to the west
edge rather than the south edge. The north, east and south edges carry
no signal pin.

The whole sign-off run of A7 passes, with 30 checks passed and four not
applicable. The figures that the chip takes from the layout are listed
below with the value of A7 where this section's runs give one, and the
run or check that measures each. The flow gives setup at slow and hold
at fast on its own extraction.

=================================== ============================ ===========================================
Figure                              A7                           Measured by
=================================== ============================ ===========================================
mean clock arrival at slow and fast                              the hand-off constraints of the views
tap arrivals at slow                0.742 to 0.774 ns, spread    the tap report
                                    32 ps
insertion delay, skew               2.333 ns, 0.265 ns           the flat clock script
block drop and the chip's share     0.22% at the top             sign-off's IR check of both levels
power on the workload               105.38 mW                    sign-off, against the goal of 116 mW
setup slack                         +0.559 ns (flow +0.57 ns)    sign-off, and the hand-off constraints
                                                                 timed against sign-off's
hold slack                          +0.111 ns (flow +0.10 ns)    as setup
chain lengths                       1,637 to 1,643 flops         the scan shift check on the final netlists
antenna ratios behind each input                                 the abstract
spare cells                         132 at the top, all free     the spare lists of both levels
=================================== ============================ ===========================================

The mean clock arrival and the antenna ratios are read from the views
(``build/views_3.0/``), not from this section. The DRC of the top is
clean in sign-off and in a DRC run with the kit's extra rules, which
checks no density and treats the partition and the memories as black
boxes.

18.5 Software, test and spare cells
-----------------------------------

Software cannot tell a 3.0 part from a 2.1 or 2.3 part: all read
``REVISION`` as 0x0201, and no register, record or cycle count differs.
The scan chains keep their order through the partitions, ``u_part0`` to
``u_part3``, but the top's segments and their lengths are the folded
top's own, so its test patterns must be generated from its netlist. As
in release 2.3, scan capture does not test the enables of the
partition's stage gates, which ``test_mode`` forces open (section 15).
The top holds 12 spare groups, as before, eight in the west column and
four in the spine, and the partitions keep their released spares. Every
row of the top lies within 560 um of a group (490.29 um at most, in the
turn channel), and all 132 spare cells of the top are free.

19 Releases 3.1 and 3.3, the single-port derivative
===================================================

Release 3.1 adds a smaller derivative of the power-recovered block,
``trg_top_sp``, for a slot with less room, and release 3.3 bounds its
frame interval and latency for every input and lays it out anew with
channels of 29.76 um. Its frame store keeps seven banks and three slots
on single-port macros of half the two-port bank's area, and its outline
is sized from the top's needs. Every word at every port equals that of
release 2.3 for every input, and ``REVISION`` reads 0x0201. Only the
frame interval, the latency and the cycles of ``pix_busy`` change. Its
partition is ``trg_part_lp`` as released, and only the top is laid out
anew, with the input region narrowed and everything else in the order of
2.0. ``make views GRADE=_sp`` writes its hand-off views to
``build/views_3.3/``, with the same files and names as those of section
1.

The figures of this section come from the final layout of the working
build of release 3.3, attempt B1 of the record "Single-port derivative:
layout of release 3.3", and from its whole sign-off run (section 22).

19.1 Outline and slot
---------------------

The die is 4,076.64 x 1,118.88 um (4,561,271 um2), 426.24 um narrower
than that of releases 2.0 to 2.3 at the same height. The input region is
674.40 um wide, and the partitions stand in one row in orientation R0,
29.76 um apart, each by the south-west corner of its outline, as listed
below.

=========== ========= ======== ======
Instance    x (um)    y (um)   Orient
=========== ========= ======== ======
``u_part0`` 682.08    98.28    R0
``u_part1`` 1,475.04  98.28    R0
``u_part2`` 2,268.00  98.28    R0
``u_part3`` 3,060.96  98.28    R0
=========== ========= ======== ======

19.2 Pins
---------

The pins keep the sides, layers, shapes and order of section 2. The
west pins stand where 2.0 has them, the east pins stand on the new east
edge at the same heights, and the south pins move with the die's center
line by 213.12 um, as listed below.

=============== ====== ===== ====== ===== =====================
Group           Dir    Edge  Layer  Pins  Position (um)
=============== ====== ===== ====== ===== =====================
``pix_busy``    out    west  Metal3 1     y = 556.08
``pix_data``    in     west  Metal3 32    y = 558.18 to 623.28
``pix_first``   in     west  Metal3 1     y = 625.38
``pix_last``    in     west  Metal3 1     y = 627.48
``pix_valid``   in     west  Metal3 1     y = 629.58
``scan_in``     in     west  Metal3 8     y = 633.36 to 656.88
``cand_data``   out    east  Metal3 64    y = 28.98 to 161.28
``cand_first``  out    east  Metal3 1     y = 163.38
``cand_last``   out    east  Metal3 1     y = 165.48
``cand_valid``  out    east  Metal3 1     y = 167.58
``scan_out``    out    east  Metal3 8     y = 171.36 to 194.88
``test_mode``   in     south Metal2 1     x = 1,965.12
``rst_n``       in     south Metal2 1     x = 1,969.92
``clk``         in     south Metal2 1     x = 2,038.56
``scan_en``     in     south Metal2 1     x = 2,116.32
=============== ====== ===== ====== ===== =====================

19.3 Supply
-----------

``VDD`` and ``VSS`` are made of the ends of the block's straps at the
die edges, 10 um deep, as in section 3.1. The TopMetal2 ends on the west
and east edges are those of section 3.1, 10 of each net on each edge at
the same heights. The TopMetal1 ends stand every 75.6 um, 54 of each net
on the south edge (``VDD`` from x = 17.68 um, ``VSS`` from x = 27.68 um)
and 10 of ``VDD`` and 11 of ``VSS`` on the north edge, where no
partition covers the straps. The chip must feed every TopMetal2 end on
both edges, as in section 3.2. Sign-off read a static drop of 0.644% on
``VDD`` and 0.635% on ``VSS`` at the top, with each partition's drop of
section 3.2 on top of it.

19.4 What changes for the chip
------------------------------

The function, registers and records are those of release 2.3, and the
port budgets of section 7.1 hold in nanoseconds. What changes is listed
below.

========================= ============================== ==============================
Item                      Releases 2.1 to 2.3            Release 3.3
========================= ============================== ==============================
die and slot              4,502.88 x 1,118.88 um         4,076.64 x 1,118.88 um
east pins                 x = 4,502.88 um                x = 4,076.64 um, same heights
``clk``, reset and test   x = 2,178.24 to 2,329.44 um    x = 1,965.12 to 2,116.32 um
frame interval, workload  1,056 cycles                   1,106 cycles
frames back to back       1,056 cycles                   1,126 cycles
frame interval, queued    1,056 cycles                   at most 1,269 cycles
latency, engine idle      1,085 cycles                   1,088 cycles, no input behind
                                                         the frame
latency, any input        1,085 cycles                   at most 1,299 cycles
========================= ============================== ==============================

Each write of the frame store holds one column read of the frame being
scored, and a frame costs 70 writes, so frames sent back to back at the
full input rate leave the block 1,126 cycles apart. Frames cut by the
next header write too but free their slot, so once the writes have held
210 column reads of one frame, ``pix_busy`` holds the input until that
frame's last column read, inside a packet too (interface section 2.2).
A record therefore leaves at most 1,269 cycles after the record ahead
when its frame was queued, that is, committed before the last column
read of the frame ahead (interface section 1). It leaves at most 1,299
cycles after its frame's last word when the frame finds the engine idle
or is committed at that read or later. Both are within the
specification's 1,450 and 1,470. Without cut frames the budget is
never reached, and ``pix_busy`` keeps the slot rule of release 2.3 but
may stay high longer, because each frame is scored later. No word at any
port and no register differs, so software cannot tell the derivative
from a 2.3 part by anything but timing. The scan chains keep their
order, but the top's segments are its own, so its test patterns must be
generated from its netlist.

The figures that the chip takes from the layout are listed below with
the value of B1 and the run or check that measures each.

=================================== ============================ ===========================================
Figure                              B1                           Measured by
=================================== ============================ ===========================================
tap spread at slow                  0.039 ns, every tap behind   the tap report
                                    three buffers
skew over all flops and memory      0.286 ns                     the flat clock check
clock pins, slow
insertion delay, slow               2.105 ns                     the flat clock check
setup at slow, hold at fast         +0.540 / +0.106 ns           sign-off
flat setup at slow, hold at fast    +0.502 / +0.091 ns           the flat timing check
workload power, typical             105.91 mW                    sign-off
hold buffers                        559, 2.77% of cell area      the hold buffer report
=================================== ============================ ===========================================

20 Release 3.2, the memory self-test derivative
===============================================

Release 3.2 adds a go/no-go memory test for production to the
power-recovered block, as ``trg_top_bist``. It runs March C- with a solid
and a checkerboard background on all 13 memories at 142.9 MHz when the
block leaves a reset with ``bist_start`` high, and reports on
``bist_done`` and ``bist_fail`` (interface section 2.5, specification
section 23). With ``bist_start`` low every other port, every register
and ``REVISION`` (0x0201) equal those of release 2.3, cycle for cycle,
and the frame interval and latency stay at 1,056 and 1,085 cycles. Its
partition is ``trg_part_lp`` as released, and the top keeps 2.3's
outline, memories, partitions, grid and H-tree. ``make views
GRADE=_bist`` writes its hand-off views to ``build/views_3.2/``, with the
same files and names as those of section 1.

The figures of this section come from the final layout of the working
build, attempt A6 of the record "Memory self-test: layouts of the top",
and from its whole sign-off run (section 22).

20.1 Pins
---------

The three new pins stand on the south edge on Metal2, west of
``test_mode`` at the pitch of the south pins, as listed below. Every
other pin keeps the side, layer, shape and place of release 2.3.

============== ====== ===== ====== ===== =============== ================
Pin            Dir    Edge  Layer  Width x (um)          Budget, func
============== ====== ===== ====== ===== =============== ================
``bist_fail``  out    south Metal2 1     2,163.84        3.5 ns
``bist_done``  out    south Metal2 1     2,168.64        3.5 ns
``bist_start`` in     south Metal2 1     2,173.44        3.5 ns
``test_mode``  in     south Metal2 1     2,178.24        constant
============== ====== ===== ====== ===== =============== ================

The budgets count from the mean clock arrival, as those of section 7.1,
and in shift mode the three pins take the tester's 10.0 ns. A chip that
does not use the test ties ``bist_start`` low and may leave the two
outputs open.

20.2 Test sequence
------------------

The tester runs the test in the steps below.

1. Hold ``bist_start`` high and reset the block with ``rst_n`` low for at
   least three cycles of a running ``clk``, with ``test_mode`` low.
2. Keep ``bist_start`` high until the third rising edge after ``rst_n``
   rises. It may then take any value.
3. Wait for ``bist_done``, which rises after the 5,130th rising edge
   counted from the first edge with ``rst_n`` high (the specification's
   test time is 5,300 cycles). ``bist_fail`` may be read at any time and
   rises within a few cycles of the first failing compare.
4. Read ``bist_fail``: low at ``bist_done`` means every memory passed.
5. Reset the block with ``bist_start`` low, and load the correction table
   and the templates by configuration before the first frame, as after
   power-up. The memories hold the checkerboard background after the
   test.

During the test ``pix_busy`` is high and ``cand_valid`` low, and words
sent at the pixel port are lost, as during a reset. A reset in test mode
alone always ends in function, whatever ``bist_start`` is. A functional
reset that continues after it selects the mode at its own last edge.

20.3 What changes for the chip
------------------------------

The items that differ from release 2.3 are listed below.

========================= ============================== ==============================
Item                      Release 2.3                    Release 3.2
========================= ============================== ==============================
south pins                ``test_mode`` to ``scan_en``   three more west of
                                                         ``test_mode``
memory test               none                           March C-, 5,130 cycles
workload power, typical   105.14 mW                      105.95 mW
power in BIST, typical    -                              47.57 mW (own check)
========================= ============================== ==============================

The scan chains keep their count and ports, but the top's segments hold
the controllers' flops, so the test patterns must be generated from the
release's netlist. The controllers' clock gates open in test mode, so
scan capture reaches their logic.

The partition budgets of release 3.0 hold in all four placements but
one port group: the flat timing check reads ``u_part3``'s ``cfg_wdata``
at up to 2.04 ns at slow against its budget of 2.00 ns, a miss that the
pending list holds. Sign-off passes on both levels, so the partition's
own run and the top's timing with the partition's views meet every path.

The figures that the chip takes from the layout are listed below with
the value of A6 and the run or check that measures each.

=================================== ============================ ===========================================
Figure                              A6                           Measured by
=================================== ============================ ===========================================
tap spread at slow                  0.082 ns, every tap behind   the tap report
                                    three buffers
skew over all flops and memory      0.344 ns                     the flat clock check
clock pins, slow
insertion delay, slow               2.192 ns                     the flat clock check
setup at slow, hold at fast         +0.571 / +0.101 ns           sign-off
flat setup at slow, hold at fast    +0.458 / +0.082 ns           the flat timing check
workload power, typical             105.95 mW                    sign-off
BIST power, typical                 47.57 mW, static drop        the BIST power check
                                    0.887%
hold buffers                        796, 3.81% of cell area      the hold buffer report
=================================== ============================ ===========================================

21 Known limits
===============

The typical Liberty is not compared with flat timing, because flat timing
is run at the slow and fast corners only. The partition's Liberty rests
on sign-off's extraction of each corner, which scales one extracted
capacitance by corner rather than extracting each corner anew. The
hand-off constraints take the slow corner's mean clock arrival for the
maximum delays and the fast corner's for the minimum, so at the typical
corner they are approximate. The block's Liberty is characterized with
the partition's views on sign-off's extraction, which the top's layout
flow reads too. The room on the top's clock leaves is measured on the
flow's own extraction of the routed top, and that on the partition's on
sign-off's extraction of each corner.

The plain channels between neighbouring partitions are 30.24 um, 63
sites, in every top but the single-port one, against the
specification's 30 um. Their layouts keep them, and the pending list
holds the miss for each top. The single-port top's channels are 29.76
um.

The kit's DRC deck does not flag two TopMetal2 lines that are both wider
than 5 um and closer than 5 um over more than 50 um (TM2.bR), since its
separation check counts a facing edge of the same line as shielding. The
project's wide-line space check holds every top's GDS to that rule. A
chip-level run of the kit's deck has the same blind spot where the
chip's TopMetal2 meets the block's strap ends.

22 Runs
=======

The figures of sections 2 to 13 come from one run, the release run of 2.1, in which
``make signoff`` rebuilt both levels of 2.0 and the 2.1 change from a
clean checkout of the 2.1 commit ``29529ed``, took them through
sign-off, wrote the views of both releases and ran the project's checks
on both tops. Its record is "Release 2.1 from a clean checkout" in the
run table. The 2.0 figures of sections 2 to 12 are those of that run's
2.0 layouts, which equal the release run of 2.0 (commit ``694524b``). The
short names used above stand for its parts, as listed below. The
exceptions are the driving cell's share of the arcs in section 10, which
was measured in the earlier run recorded as "Hand-off views of the
routed block" and was not measured again, and the top's drop in section
3.2, which comes from the 2.0 top's whole sign-off run in the release
run of 3.4 (so-top-3.4). The layouts of 3.4 differ from those of 2.1
in one ``VDD`` line of TopMetal2 and its vias, at y = 1,092 to 1,098 um
over the input region, and their sign-off slacks, cell area and power
read as in 2.1.

=========== ======================================================================
Run         Part of the release run
=========== ======================================================================
so-part     the partition's whole sign-off run, SIGNOFF PASS
so-top      the 2.0 top's whole sign-off run, with the partition's views and
            extraction, SIGNOFF OPEN on its mutant check
so-21       the 2.1 top's whole sign-off run, with its frozen check and goals,
            SIGNOFF OPEN on its mutant check
so-top-3.4  the 2.0 top's whole sign-off run in the release run of 3.4,
            SIGNOFF OPEN on its mutant check
taps        the H-tree tap report of the top's flow
targets     the spare and clock room reports of both levels' flows
views       ``make views`` and ``make eco-views`` on the routed layouts
checks      ``make checks`` on the 2.0 layouts, the Liberty check included
checks-21   ``make eco-checks`` on the 2.1 top, the mask comparison included
=========== ======================================================================

The figures of section 14 come from the release run of 2.2, in which
``make signoff`` also built both levels of the 160 MHz grade from a clean
checkout of the 2.2 commit, took them through sign-off and wrote their
views and checks. Its record is "Release 2.2 from a clean checkout" in the
run table, and the grade's layout attempts are in "160 MHz grade: layouts
of both levels". Its parts are named as listed below.

============ =====================================================================
Run          Part of the release run of 2.2
============ =====================================================================
so-part-160  the grade partition's whole sign-off run, SIGNOFF PASS
so-top-160   the grade top's whole sign-off run, with the partition's views
             and extraction, SIGNOFF OPEN on its mutant check
layout-160   the grade's flow from synthesis to GDS in the same run
views-160    ``make views GRADE=_160`` on the grade's routed levels
checks-160   ``make checks GRADE=_160``, the flat timing, flat clock and pin
             comparison included
============ =====================================================================

The figures of section 15 come from the release run of 2.3, in which
``make signoff`` also built both levels of the derivative from a clean
checkout of the 2.3 commit, took them through sign-off and wrote their
views and checks. Its record is "Release 2.3 from a clean checkout" in the
run table, and the derivative's layout attempts are in "Power-recovered
derivative: layouts of both levels". The 2.1 figures of that table come
from the same run. Its parts are named as listed below.

============ =====================================================================
Run          Part of the release run of 2.3
============ =====================================================================
so-part-lp   the derivative partition's whole sign-off run, SIGNOFF OPEN on its
             mutant check
so-top-lp    the derivative top's whole sign-off run, with the partition's views
             and extraction, SIGNOFF OPEN on its mutant check
layout-lp    the derivative's flow from synthesis to GDS in the same run
views-lp     ``make views GRADE=_lp`` on the derivative's routed levels
checks-lp    ``make checks GRADE=_lp``, the flat timing, flat clock, pin
             comparison and assertion check included
============ =====================================================================

The figures of section 18 come from the final layout of the folded top
in the working build of release 3.0, attempt A7 of the record "Folded
derivative: layouts of the top" in the run table. They are read from its
floorplan and grid runs, its final DEF, the flow's own reports, the
project's checks (``make checks GRADE=_folded``) and its whole sign-off
run in the working build, with the top's DRC run with the kit's extra
rules beside it. Attempts A1 to A6 of the same record are not final, and
A6 failed sign-off on one DRC marker.

The figures of section 19 come from the final layout of the single-port
top in the working build of release 3.3, attempt B1 of the record
"Single-port derivative: layout of release 3.3" in the run table. They
are read from its floorplan, its final DEF, its views (``make views
GRADE=_sp``), the project's checks (``make checks GRADE=_sp``) and its
whole sign-off run in the working build, SIGNOFF OPEN on its mutant
check alone, which the pending list holds as the command's fault. Its
cycle figures come from the block bench's runs in that sign-off run.

The figures of section 20 come from the final layout of the self-test
top in the working build of release 3.2, attempt A6 of the record
"Memory self-test: layouts of the top" in the run table. They are read
from its whole sign-off run (SIGNOFF PASS), its views (``make views
GRADE=_bist``) and the project's checks (``make checks GRADE=_bist``) in
the working build.
