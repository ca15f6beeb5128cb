..
   ==========================================================================
   plan.rst : specification, floorplan and clocking of the trigger block
   ==========================================================================

=========================================================
Staurolite-TRG image-template correlation trigger
=========================================================

1 Design
========

The block scores one 256-center sector of a Cherenkov camera image
against 96 ellipse templates and reports the four best centers above a
threshold to the level-two accept. It runs from one clock, ``clk``, at
142.9 MHz (7.0 ns) in IHP SG13G2, and is built from one top level
(``trg_top``) and one hardened partition (``trg_part``) placed four times
(``u_part0`` to ``u_part3``, west to east).

Pixel words enter on the west edge, are corrected and written to a frame
store of three frame slots. The scoring engine reads one seven-pixel
column a cycle and streams it east through the four partitions. Each
partition scores every center against ``LANES`` templates per pass and
merges its best result into a running-maximum word that travels beside
the column. The output region keeps the best result of every center over
all passes, sorts the candidates and sends one record per frame east.

Release 1.1 added the count of centers above ``THRESHOLD`` to the frame
record (sections 5.5 and 6.1), and the count has been part of the design
since then. Parts of release 1.0 send 0 in bits 24-16 of word 0.
Release 2.1 adds the ``REVISION`` register (section 8) and a sequence
number in bits 28-25 of word 0 of every frame record (section 6.1). It is
a change in metal and via masks on the 2.0 top level, made with the 2.0
spare cells (section 14.9). The partition is that of release 2.0.

The levels are listed in the following table.

=========== ============ ============================================
Level       Module       Content
=========== ============ ============================================
top         ``trg_top``  input region, output region, south spine,
                         clock tree
partition   ``trg_part`` ``LANES`` template lanes, one template memory
=========== ============ ============================================

1.1 Sizing parameter
--------------------

``LANES`` is set in ``rtl/trg_pkg.sv`` and is 8. It is never overridden
by a parameter of ``trg_part``. The number of passes per frame is
``PASSES = 96 / (4 x LANES)``, which is 3. The first synthesis of
``trg_part`` gave 13,884 cells with six lanes and 17,792 with eight, and
eight lanes lie nearer the planned 16,000 cells.

2 Frame geometry
================

A frame is a 22 x 22 rhombus of hexagonal pixels in axial coordinates
(q, r), both from 0 to 21, which is 484 pixels. The 256 centers are the
pixels with q and r from 3 to 18. Center (q, r) has the index
``16 x (r - 3) + (q - 3)``, from 0 to 255.

A neighborhood is the radius-3 hexagon around a center, the 37 offsets
(dq, dr) with abs(dq) <= 3, abs(dr) <= 3 and abs(dq + dr) <= 3.

A column is seven pixels of one q, rows r0 to r0 + 6, packed as 56 bits.
The pixel of row r0 + j occupies bits ``8j + 7`` to ``8j``.

2.1 Pair terms
--------------

Every template is point-symmetric, so the weight at offset d equals the
weight at -d. A score is therefore computed from 19 terms. Term 0 is the
center pixel, and terms 1 to 18 are the pair sums s(d) = p(d) + p(-d) of
the 18 offsets below, in this order.

====== ============================================================
Terms  Offsets (dq, dr)
====== ============================================================
1-3    (0, 1) (0, 2) (0, 3)
4-9    (1, -3) (1, -2) (1, -1) (1, 0) (1, 1) (1, 2)
10-14  (2, -3) (2, -2) (2, -1) (2, 0) (2, 1)
15-18  (3, -3) (3, -2) (3, -1) (3, 0)
====== ============================================================

The score of a center against a template with 2-bit weights w0 to w18 is

    score = w0 x p(0) + sum over k = 1 to 18 of w_k x s(d_k)

with 8-bit pixels. It is at most 37 x 3 x 255 = 28,305, so 16 bits hold
it. The pair sums and their multiples 2s and 3s are computed once in each
partition and shared by every lane.

3 Input stream and packets
==========================

3.1 Transfer rule
-----------------

A word transfers on a rising edge of ``clk`` at which ``pix_valid`` is
high and ``pix_busy`` is low. While ``pix_busy`` is high the receiver must
hold the word and its marks unchanged. ``pix_busy`` may rise or fall at any
word, inside a packet too. A word presented with ``pix_valid`` low is
ignored, so gaps are allowed anywhere.

3.2 Packets
-----------

A packet starts with a header word marked by ``pix_first`` and ends with
the word marked by ``pix_last``. A one-word packet has both marks. The
header's bits 31 to 28 give the kind.

====== ============== ======= =================================================
Kind   Packet         Words   Header fields
====== ============== ======= =================================================
1      frame          243     bits 15-0: frame number
2      write          2 or 3  bits 27-24: space, bits 15-0: word address
3      read           1       bits 27-24: space, bits 15-0: word address
====== ============== ======= =================================================

Header bits that the table does not name are ignored.

A frame packet carries 242 pixel words after its header, in raster order.
Word i (from 0) holds the pixels (2k, r) in bits 15-0 and (2k + 1, r) in
bits 31-16, with r = i / 11 and k = i mod 11. Pixels are unsigned 16-bit
ADC counts.

A write packet carries one data word for spaces 0 and 1, and two for the
template spaces, low 32 bits first. The spaces follow. Address bits above
a space's size are ignored.

====== ======================================= =========
Space  Content                                 Words
====== ======================================= =========
0      registers (section 8)                   4
1      correction table                        256
2-5    template memory of ``u_part0`` to       64
       ``u_part3``
====== ======================================= =========

3.3 Malformed packets
---------------------

A packet is aborted on any of the following, and the error counter
(register ``ERRORS``) then counts one.

- A ``pix_first`` before the packet's last word. The word is then taken as
  the header of a new packet.
- A ``pix_last`` before the packet's expected last word.
- The expected last word without ``pix_last``. A read header without
  ``pix_last`` and a write header with it are cases of these two.
- A header of an unknown kind, or a write or read to a space above 5.

A word that aborts an open packet with ``pix_first`` and is itself a bad
header counts two errors. After any abort other than the first, words are dropped up to the next
``pix_first``. Words that arrive outside a packet without ``pix_first``
are dropped and not counted. An aborted frame frees its frame slot and
leaves no record, and the next frame header takes its slot. An aborted
write changes nothing. A frame is committed
for scoring only when ``pix_last`` falls on its 243rd word.

4 Correction and frame store
============================

4.1 Correction
--------------

Entry i of the correction table (256 x 32) serves pixel word i of every
frame. Entries 242 to 255 are stored but unused.

======== ==================================
Bits     Field
======== ==================================
7-0      pedestal of the pixel in bits 15-0
15-8     gain of the pixel in bits 15-0
23-16    pedestal of the pixel in bits 31-16
31-24    gain of the pixel in bits 31-16
======== ==================================

The corrected pixel is ``min(65535, (max(raw - pedestal, 0) x gain) >> 6)``,
so a gain of 64 is unity. The corrected 16-bit pixels are written to the
frame store.

4.2 Frame store
---------------

Seven two-port banks of 256 x 16 hold three frame slots. Pixel (q, r) is
stored in bank ``(q + r) mod 7``. Its word in the bank is
``70 x slot + 3q + r / 7`` for r below 21 and ``70 x slot + 66 + q / 7``
for r = 21 (integer division). A column of seven consecutive rows then
reads one word from each bank in one cycle, and three slots use words 0 to
209.

A slot is allocated when a frame header is accepted, in the order 0, 1, 2,
0 and so on, skipping none. Frames are scored in commit order. A slot is
free again once its last pass has read its last column. The two pixels of
one input word lie in different banks, so both are written in one cycle.
Writes go only to the receiving slot and reads only to the scoring slot,
so no bank ever reads and writes one word in the same cycle. The
derivative of release 3.1 keeps this map and these slots on single-port
banks (section 22.1).

``pix_busy`` is high at a header boundary when no slot is free, and is
never raised inside a frame packet for lack of space.

5 Scoring engine
================

5.1 Passes and columns
----------------------

A frame is scored in ``PASSES`` passes. Each pass streams the 16 center
rows r = 3 to 18 in order, and each row streams the 22 columns q = 0 to 21
of rows r - 3 to r + 3, one column a cycle. A pass is therefore 352
cycles, with no gap inside it and none between passes of one frame.

``col_gen`` scales each 16-bit pixel to 8 bits as
``min(255, pixel >> SCALE)`` (``SCALE`` above 8 counts as 8) before the
column leaves the top.

A column is marked ``center`` when it completes a valid center's window,
that is for q = 6 to 21. The center is then (q - 3, r).

5.2 Column and chain words
--------------------------

The 90-bit boundary between neighbors carries a column group and a chain
group, in the following order on both edges of a partition.

================== ===== ===============================================
Signal             Bits  Meaning
================== ===== ===============================================
``col_data``       56    seven 8-bit pixels (section 2)
``col_valid``      1     the column word is valid
``col_center``     1     the column completes a valid center's window
``col_pass_first`` 1     first column of a pass
``col_pass``       2     pass number, 0 to ``PASSES`` - 1
``chain_score``    16    running-maximum score of one center
``chain_tnum``     7     template number of that score
``chain_valid``    1     the chain word is valid
``chain_first``    1     the word belongs to pass 0
``chain_last``     1     the word belongs to the frame's last pass
``chain_end``      1     last center of the frame's last pass
``chain_slot``     2     frame slot of the word
================== ===== ===============================================

Each partition registers the column once (``col_out_*`` one cycle after
``col_in_*``), and the chain once, in its merge register. The best of a
partition's lanes for the center completed by a column reaches the merge
register's input exactly ``PART_DELAY`` cycles after that column is at
``col_in``. ``col_gen`` launches the chain start word ``PART_DELAY``
cycles behind the column marked ``center``, with score 0, template
number 127 and the chain marks of that center, so the word meets its own
center in every partition. ``PART_DELAY`` is set in ``rtl/trg_pkg.sv``.

5.3 Result order
----------------

Results are ordered by one rule in every unit and in the model. For one
center, a higher score wins, and between equal scores the lower template
number wins. This is the larger of the 23-bit keys
``{score, 127 - tnum}``. Between centers, a higher score ranks first, and
between equal scores the lower center index.

5.4 Partition
-------------

Each lane holds one template in its active weight register and scores the
window's center on every column. The best lane by the rule of section 5.3
is compared with ``chain_in`` and the larger key leaves as ``chain_out``.
A chain word with ``chain_valid`` low passes unchanged.

A partition's template memory (64 x 64) holds its templates at word
``pass x LANES + lane``. Words above ``PASSES x LANES - 1`` are stored and
read back but never scored.

======== ================================================
Bits     Field
======== ================================================
1-0      w0, weight of the center pixel
2k+1-2k  w_k, weight of pair term k, for k = 1 to 18
44-38    template number
63-45    stored and read back, not used
======== ================================================

The shadow weight registers always hold the templates of the next pass.
When the column marked ``col_pass_first`` with pass number k reaches the
lanes' select stage, every lane copies its shadow into its active
register, and the shadow is then loaded with pass ``(k + 1) mod PASSES``
from the template memory, one word a cycle. After reset, and after every
access to the template memory from configuration, the shadow is loaded
with pass 0 again. The load takes at most ``LANES + 4`` cycles, and a
configuration access in the middle of it restarts it.

5.5 Result store and sort
-------------------------

The result store (two-port 256 x 32) holds, per center index, the 23-bit
best of the passes so far (bits 15-0 score, bits 22-16 template number).
On pass 0 the chain word is written. On later passes the stored word is
read, merged with the chain word by the rule of section 5.3 and written
back. Consecutive chain words belong to different centers, so a read and
a write of one address never meet in one cycle.

On the last pass the merged word goes to the sort instead. The sort keeps
the four best centers whose score is above ``THRESHOLD`` (strictly), in
the order of section 5.3. Centers arrive in index order, so a new center
is placed behind every kept center of equal score. The sort also counts
every center above ``THRESHOLD``, comparing in the cycle after the center
arrives and counting in the next, so the count is final two cycles after
the last center and well before the record is sent.

6 Output records
================

``cand_*`` carries records of consecutive words, with ``cand_first`` on
the first word and ``cand_last`` on the last. ``cand_valid`` is high only
for record words. The readout cannot hold the block back.

6.1 Frame record
----------------

Every committed frame gives one record of three words, in commit order.

====== ============ =====================================================
Word   Bits         Field
====== ============ =====================================================
0      63-60        kind, 1
0      58-56        number of candidates, 0 to 4
0      28-25        sequence number, modulo 16
0      24-16        centers above ``THRESHOLD``, 0 to 256
0      15-0         frame number from the frame header
1      31-0, 63-32  candidates 0 and 1
2      31-0, 63-32  candidates 2 and 3
====== ============ =====================================================

Bits 24-16 of word 0 count the sector's 256 centers whose final best
score is above ``THRESHOLD`` (strictly, as in section 5.5) in that frame,
so the number of candidates is the lesser of that count and 4. A frame
that lights many centers can so be rejected at level two. The count
belongs to one committed frame and is cleared when its record has left.
A reset clears it, and an aborted frame leaves no record and no count.
Bits 59 and 55-29 of word 0 are 0.

Bits 28-25 of word 0 number the frame records sent since reset, modulo
16. The first frame record after reset carries 0 and each later one
carries one more, with 15 followed by 0. A read response does not advance
the number, and an aborted frame takes none. Between two resets the
readout sees a lost record as a gap. The number starts again at 0 after
every reset, so a record cut by reset shows no gap when the number stood
at 15. Parts of releases 1.1 and 2.0 send 0 in bits 28-25.

A candidate is 32 bits, all zero when absent.

====== ==================================
Bits   Field
====== ==================================
31     present
30-23  center index
22-16  template number
15-0   score
====== ==================================

6.2 Read response
-----------------

A read packet gives one record of two words: word 0 holds kind 2 in bits
63-60, the space in bits 59-56 and the word address in bits 15-0, and
word 1 holds the read data, zero-extended to 64 bits.

7 Configuration and order of events
===================================

A write or read packet takes effect only while the engine is idle, which
means that every committed frame has been scored and the last word of its
record has left. After a write or read header that does not abort its
packet is accepted, ``pix_busy`` stays high until the engine is idle, so
the packet takes effect between frames in stream order. A read's
response leaves after the record of every frame ahead of it.

Every access to a template memory, read or write, restarts that
partition's weight load (section 5.4). The engine starts no frame until ``LOAD_WAIT`` cycles
(``rtl/trg_pkg.sv``, at least ``LANES + 8``) after the last access to any
template memory.

8 Registers
===========

Space 0 holds the registers below. Reset clears every register but
``REVISION``, which is a constant.

======== ============= ====== ===========================================
Address  Name          Access Function
======== ============= ====== ===========================================
0        ``THRESHOLD`` rw     bits 15-0: a center's score must exceed it
                              for the center to be listed or counted
1        ``SCALE``     rw     bits 3-0: right shift from 16 to 8 bits
2        ``ERRORS``    ro     bits 15-0: aborted packets, saturating
3        ``REVISION``  ro     bits 15-0: 0x0201, the release number with
                              the major number in bits 15-8 and the
                              minor number in bits 7-0
======== ============= ====== ===========================================

A write to a read-only register is ignored. Parts of releases before 2.1
read 0 at address 3, which is how software tells them from a 2.1 part. The correction table and the
template memories are not cleared by reset.

9 Reference templates
=====================

The reference set has 96 templates: 16 orientations, three shapes and two
sizes. Template t has size m = t / 48, shape j = (t / 16) mod 3 and
orientation k = t mod 16. Its semi-major axis is a = 2 + m pixels, its
axis ratio e is 1.5, 2 or 3 for j = 0, 1, 2, its semi-minor axis is
b = a / e, and its major axis lies at angle pi k / 16.

An offset (dq, dr) lies at x = dq + dr / 2 and y = dr x sqrt(3) / 2.
With u = x cos(theta) + y sin(theta), v = -x sin(theta) + y cos(theta)
and rho2 = (u / a)^2 + (v / b)^2, the weight is 3 for rho2 <= 0.25, 2 for
rho2 <= 0.5625, 1 for rho2 <= 1 and 0 beyond (each bound plus 1e-9).

On the hexagonal grid some orientations of the narrow shapes give equal
weight maps, so the set holds 71 distinct templates, and equal scores
are settled by the template number (section 5.3). Template t is stored
in partition t / 24 at word t mod 24.

10 Reset
========

``rst_n`` is asynchronous at the pin. A two-stage synchronizer asserts
and releases the internal reset on rising edges of ``clk``, so every
register, port and handshake enters and leaves reset in the same cycle.
The minimum reset is three cycles of ``clk`` with ``rst_n`` low.

While in reset, ``pix_busy`` is high and ``cand_valid`` is low.
``pix_busy`` stays high until the first cycle in which a header can be
accepted. A reset clears every frame slot, every pass in flight and any
record being sent. A record cut by reset has no ``cand_last`` and must be
dropped by the readout. After reset the weights of pass 0 are loaded from
the template memories (section 5.4).

With ``test_mode`` high the internal reset follows ``rst_n`` directly
(section 11.2), so a low pulse on ``rst_n`` resets every register at once,
even between two clock edges, and its end releases them at once, unless
the synchronizer still holds a reset, as after power-up before two rising
edges with ``rst_n`` high. The internal reset then returns when
``test_mode`` falls and ends at the second such edge. The block then
stands as after a functional reset. Requests and frames in flight are
dropped, a record being sent is cut, ``cand_data`` is 0 until the first
record, and the next frame record carries sequence number 0.
The template memories keep their contents, as in every reset.

11 Modes and test
=================

11.1 Modes
----------

The block is timed in two modes, both on the one clock ``clk``. The
following table gives each mode's period, the values at which the test
controls stand, and the ports whose budgets apply (section 12.3).

====== ======= =========== ============= ========= ===========================
Mode   Period  ``scan_en`` ``test_mode`` ``rst_n`` Port budgets
====== ======= =========== ============= ========= ===========================
func   7.0 ns  0           0             free      ``pix_*``, ``cand_*``
shift  40.0 ns 1           1             1         ``scan_in``, ``scan_out``
====== ======= =========== ============= ========= ===========================

In shift mode the functional ports are driven and strobed by the tester
and take the scan ports' budget. Capture cycles run at the shift clock
with ``scan_en`` low, so they need no mode of their own.

11.2 Scan
---------

Every flop is a scan flop, and ``scan_en`` selects shift. ``test_mode``
forces every clock gate on through the gate's test enable, so that every
flop behind a gate shifts, and it makes the internal reset follow
``rst_n`` directly, bypassing the synchronizer. The tester holds ``rst_n``
high while shifting. Reset, ``scan_en`` and ``test_mode`` reach every
level through buffer trees with no register, so all levels switch in the
same cycle.

There are eight scan chains. Chain k runs from ``scan_in[k]`` on the west
edge through the top's input side, ``u_part0`` to ``u_part3`` and the
top's output side to ``scan_out[k]`` on the east edge. The input side
holds the top's flops in the input region and in the spine west of the
middle of the partition row, and the output side the other top flops. The
input side ends in a lockup latch in front of ``u_part0``. Each partition's segment of a
chain enters on its west edge and leaves on its east edge, in the band of
the column ports, and ends in a lockup latch that is transparent while
``clk`` is low. The next segment hangs off another tap, and the latch
passes the last bit along at the falling edge, half a cycle late, so the
tap spread cannot break hold in shift. At each place in the chains, the
eight segments differ in length by one flop at most.

In the RTL the scan outputs are tied low. The flow replaces the flops by
scan flops after the floorplan and stitches each level's segments by
location after the first global placement and again after the
timing-driven placement, the partition in its own run. Each segment starts
at the free flop nearest the pin that feeds it and ends, with its lockup
latch, at the free flop nearest the pin that it feeds, and the flops
between are walked in columns and shortened.
The memories are not in the chains, but the registers of their read data
are.

12 Budgets
==========

12.1 Latency and throughput
---------------------------

Latency is counted in rising edges, from the edge that takes the frame's
last word to the edge at which the readout takes ``cand_last``, with the
engine idle. The engine starts a frame in the cycle after it is
committed, so the correction pipeline adds nothing. The RTL's figures are
given in the following table.

============================================= =================
Step                                          Cycles
============================================= =================
commit and engine start                       1
``PASSES`` x 352 columns                      1,056
column read, scale and launch                 5
four hops and ``PART_DELAY``                  4 + 7
result store merge and sort                   7
record grant and three record words           5
total                                         1,085
============================================= =================

The sustained interval is ``PASSES`` x 352 = 1,056 cycles, because the
next frame starts in the cycle after the last column of the frame ahead
of it. Both figures lie well inside the specification's limits of 1,450
and 1,470 cycles (section 13).

12.2 Memories
-------------

Every memory stands behind a wrapper (``rtl/mem_*.sv``) that ties the BIST
inputs inactive, the ``*_DLY`` inputs high and the bit masks to full
writes, and registers the read data. No logic stands between a memory
output and its first register. The figures below are from the kit's
Liberty files at the slow corner (1.08 V, 125 C).

=============================== ===== ================ ================
Macro                           Count Read, slow (ns)  Hold, slow (ns)
=============================== ===== ================ ================
RM_IHPSG13_1P_256x32_c2_bm_bist 1     5.13 to 5.44     0.91 to 1.38
RM_IHPSG13_2P_256x16_c2_bm_bist 7     5.07 to 5.39     0.85 to 1.38
RM_IHPSG13_2P_256x32_c2_bm_bist 1     5.25 to 5.57     1.03 to 1.38
RM_IHPSG13_1P_64x64_c2_bm_bist  4     5.15 to 5.46     1.05 to 1.38
=============================== ===== ================ ================

The read time is the clock-to-output delay of a rising data output
(``A_DOUT``, and ``B_DOUT`` of a two-port macro), which is slower than a
falling one. It runs from the table entry at the smallest clock transition
and load (8 ps, 0.8 fF) to the entry at the largest (595 ps, 64 fF). The
hold is the larger of the address and data hold for a rising input
(``A_ADDR`` and ``A_DIN``, the B port alike). It runs from the entry at
the smallest transitions of both the clock and the pin (8 ps) to the
largest in the table, which the address reaches at the largest clock
transition (595 ps) and the smallest address transition. Hold grows with
the transition at the memory's clock pin, not with the pin's own.

The setup and hold at the input pins follow, each as the larger of the
rise and fall tables, first at the smallest transitions and then the
largest in the table. A negative setup means that the pin may still change
after the clock edge.

============ ============ ================== =================
Pins         Macros       Setup (ns)         Hold (ns)
============ ============ ================== =================
address      all four     -0.59, up to -0.07 0.85, up to 1.38
data         1P 256x32    -0.74, up to -0.22 0.91, up to 1.08
data         2P 256x16    -0.64, up to -0.12 0.81, up to 0.98
data         2P 256x32    -0.85, up to -0.34 1.03, up to 1.20
data         1P 64x64     -0.82, up to -0.31 1.05, up to 1.22
MEN, WEN     all four     0.46, up to 0.97   0.38, up to 0.91
REN          all four     0.13, up to 0.65   0.42, up to 0.94
============ ============ ================== =================

Address and data therefore need no setup margin but about 1 ns of hold at
slow, more than a register's clock-to-output gives, so every such input
is delayed in the hold repair. The kit's fast view of these memories is
characterized at 1.32 V and -55 C, and asks 0.34 to 0.64 ns of address
hold. Hold is checked at both corners, and the slow corner binds
at the memories.

12.3 Ports of the top
---------------------

The top's port budgets are the specification's limits, listed below. The
delays count from the mean clock arrival at the registers, every input is
driven by a ``sg13g2_buf_4``, and the load is that of every output in the
group.

====================== ====== ============ ============ =========
Ports                  Mode   Input (ns)   Output (ns)  Load (fF)
====================== ====== ============ ============ =========
``pix_*`` inputs       func   0.0 to 2.8
``pix_busy``           func                0.0 to 2.8   10
``cand_*``             func                0.0 to 3.5   50
``scan_in``            shift  0.0 to 10.0
``scan_out``           shift               0.0 to 10.0  10
====================== ====== ============ ============ =========

The ``pix_*`` inputs pass only the packet decode of ``in_rx`` before
their registers, and ``pix_busy`` and the ``cand_*`` outputs leave
registers directly. With the 200 ps of setup uncertainty that leaves
4.0 ns from a west pin to its register and from the ``pix_busy`` register
to its pin, and 3.3 ns from a ``cand_*`` register to its pin. ``rst_n``
is asynchronous and reaches only the first stage of the reset
synchronizer, so its path is bounded to one period and has no hold
check. ``scan_en`` and ``test_mode`` are constant in each mode (section
11.1).

12.4 Ports of the partition
---------------------------

The partition's port budget is one set of input and output delays for the
``col_*``, ``chain_*``, ``cfg_*`` and ``scan_*`` ports that holds in all
four placements. All delays count from the mean clock arrival at the
partition's registers. The budget rests on these assumptions, which the
tap report must confirm: a channel of at most 30 um adds at most 0.05 ns
at the slow corner, the taps spread by at most 0.10 ns, and the H-tree
from root to tap is at most 2.0 ns at slow and 1.2 ns at fast, with no
part of it shared by neighbors. A 5% derate, early on one side and late
on the other, then costs 0.20 ns of setup at slow and 0.12 ns of hold at
fast.

For setup, an output's maximum delay and its neighbor's input maximum
must add up to at least 7.0 + 0.05 + 0.10 + 0.20 = 7.35 ns. The output
side holds only the clock-to-output and the wire to the east edge, while
the chain's input side holds the merge compare, so the outputs get 4.9 ns
and the inputs 2.5 ns. For hold, an output promises no change before the
mean edge (minimum 0.0 ns), and the capturing side may then see new data
at 0 - 0.10 - 0.12 = -0.22 ns, which is rounded to an input minimum of
-0.25 ns.

The following table lists the budget set. The uncertainty of 0.2 ns
setup and 0.05 ns hold applies in each partition's own checks as well.

=================== ======== =============== ===============
Ports               Mode     Input (ns)      Output (ns)
=================== ======== =============== ===============
``col_*``,          both     -0.25 to 2.5    0.0 to 4.9
``chain_*``
``cfg_*``           both     -0.25 to 2.0    0.0 to 2.0
``cfg_rvalid``      both                     0.0 to 2.5
``rst_n``           both     -0.25 to 3.5
``scan_*``          func     3.0 to 5.4      -3.25 to 2.0
``scan_*``          shift    19.25 to 30.5   -19.5 to 10.0
=================== ======== =============== ===============

``cfg_rvalid`` enables the clock gate of the read-data register in the
configuration controller, which stands in the middle of the spine, up to
1.5 mm from a partition's pin. The gate's clock arrives ahead of the
registers' clocks, so the path from ``u_part3`` takes 2.28 ns of the cycle
at slow (flat timing on the routed outline at 4:1). It gets 2.5 ns, and a
register drives it inside the partition.

In shift mode each segment's last bit leaves through a lockup latch at
the falling edge, so ``scan_in`` may take 40 - 10 + 0.35 = 30.5 ns. In
functional mode the scan-data pins of the scan flops are still timed,
because the kit's scan flop does not tie their check to the enable, and
``scan_in`` then takes 7.0 - 2.0 + 0.35 = 5.4 ns. The latch opens only at
the falling edge, so ``scan_out`` promises no change before 3.5 - 0.25 =
3.25 ns (19.5 ns in shift mode, at half the 40 ns period), and after the
tap spread and derate of 0.22 ns ``scan_in`` sees new data no earlier than
3.0 ns (19.25 ns). The scan inputs then need no hold delay.

Each boundary path runs from a register in one partition to a register in
its east neighbor, across the width of a partition and a channel. The
column path holds no logic, and the chain path holds the merge compare and
select. The two ends hang off different taps, so the hold side of the
budget covers the worst tap spread, the 5% derate on the clock path that
launch and capture do not share, and the 50 ps hold uncertainty. Hold
repair for the boundary is done inside the partition, never in a channel.

13 Targets
==========

The specification's targets are listed below.

====================================== ==================================
Target                                 Limit
====================================== ==================================
clock period                           7.0 ns, setup at slow, hold at fast
uncertainty                            200 ps setup, 50 ps hold
tap arrival spread                     100 ps, slow corner
skew over all flops and memory clocks  0.6 ns
insertion delay                        5.1 ns
hold buffers                           10% of standard-cell area
static IR drop                         3% per rail, 1.5% per level
sustained frame interval               1,450 cycles
latency, engine idle                   1,470 cycles
utilization, routed                    54% partitions, 52% top regions
plain channel between partitions       30 um
====================================== ==================================

14 Floorplan
============

14.1 Outline
------------

The die is a rectangle of about 4:1. From west to east it holds the input
region, ``u_part0`` to ``u_part3`` in a row and the output region, with a
plain channel between neighboring partitions, and a south spine runs under
all of them along the die's south edge. The first-cut sizes follow. They are
derived in section 16.1, and the outline that was built, derived from the
first routed run, is given in section 16.2.

=============== ================ =============================================
Item            First cut (um)   Content
=============== ================ =============================================
die             4,570 x 1,170
south spine     4,570 x 50       H-tree root and trunk, configuration bus,
                                 reset and test buffer trees
input region    1,040 x 1,120    eight memories, ``in_rx``, ``in_corr``,
                                 ``fs_ctrl``, ``col_gen``, ``cfg_ctrl``
partition       760 x 1,120      template memory, window, lanes, merge
channel (three) 30 x 1,120       boundary nets, the top's grid
output region   340 x 1,120      result store, ``res_store``, ``cand_sort``,
                                 ``out_fmt``
=============== ================ =============================================

The partitions are placed in orientation R0, all at the same height, so
their west and east pins line up across every channel. Their first-cut
origins are given below, with the die's south-west corner at 0.

=========== ========= =========
Instance    x (um)    y (um)
=========== ========= =========
``u_part0`` 1,070     50
``u_part1`` 1,860     50
``u_part2`` 2,650     50
``u_part3`` 3,440     50
=========== ========= =========

A channel carries only the boundary nets, which run straight across it,
and the top's grid. The top places no cell in a channel or over a
partition, and the regions abut the outer partitions.

14.2 Memories
-------------

The kit's memories have every signal pin on Metal2 along one long edge,
which is the south edge in R0, with both ports of a two-port macro
interleaved. Their supply pins are Metal4 stripes across the macro. Every
memory stands on end, with its pin edge toward the logic that uses it, as
listed below.

========================== ========= ============================= ====== =====
Memory                     Region    Place                         Orient Pins
========================== ========= ============================= ====== =====
template memory            partition east edge, from the north end R270   west
correction table           input     first column, south           R90    east
one bank                   input     first column, north           R90    east
two banks                  input     second column                 R270   west
two banks                  input     third column                  R90    east
two banks                  input     fourth column                 R270   west
result store               output    east edge, from the north end R270   west
========================== ========= ============================= ====== =====

Columns count from the west, so the correction table stands nearest the
west pins. The input region's memories form two pin-facing pairs of columns, each
pair around a logic channel. Each column holds one memory above and one
below a gap at mid-height, through which the pixel stream enters from the
west pins. In a partition and in the output region the memory stands in
the north-east, and the logic below and west of it, nearest the spine.

14.3 Pins
---------

Pin sides follow the data flow, as listed below. Pins on the west and east
edges use a horizontal layer (Metal3) and pins on the south edge a
vertical one (Metal2).

========= ===== ============================== ===== ===========================
Level     Edge  Pins                           Count Place
========= ===== ============================== ===== ===========================
top       west  ``pix_*``, ``pix_busy``        36    in the gap of the memory
                                                     columns
top       west  ``scan_in``                    8     one band just above the
                                                     pixel bus
top       east  ``cand_*``                     67    below the result store
top       east  ``scan_out``                   8     one band just above the
                                                     candidate bus
top       south ``clk``, ``rst_n``,            4     ``clk`` on the die's
                ``scan_en``, ``test_mode``           vertical center line, the
                                                     others beside it
partition west  ``col_in_*``, ``chain_in_*``,  98    in a band below the
                ``scan_in``                          template memory
partition east  ``col_out_*``,                 98    in the order and at the
                ``chain_out_*``, ``scan_out``        heights of the west edge
partition south ``cfg_*``, ``rst_n``,          140   along the edge
                ``scan_en``, ``test_mode``
partition south ``clk``                        1     middle of the edge
========= ===== ============================== ===== ===========================

Each scan band holds its eight pins on Metal3 tracks eight tracks
(3.36 um) apart, so a band is 23.52 um wide. The floorplan script places
the functional pins first and then each band one band pitch above the
highest pin of its bus. The floorplan check holds each band to 40 um,
the ``scan_out`` band to within 40 um of the nearest ``cand_*`` pin, and
no other pin to stand inside a band.

14.4 Routing layers
-------------------

The routing layers of each level are listed below.

========= ===================== ========================== ==================
Level     Signals               Power grid                 Clock
========= ===================== ========================== ==================
partition Metal1 to Metal5      Metal1 rails, Metal5 and   own tree on Metal1
                                TopMetal1 straps           to Metal5
top       Metal1 to Metal5,     Metal1 rails, TopMetal1    H-tree on TopMetal1
          TopMetal2 across a    and TopMetal2 straps       and TopMetal2,
          partition                                        region trees on
                                                           Metal1 to Metal5
========= ===================== ========================== ==================

Over a partition the top uses TopMetal2 only.

14.5 Power grid
---------------

Each level has one supply pair, ``VDD`` and ``VSS``, and the memories'
array supply joins ``VDD``. In a partition, Metal1 rails run along the
rows, vertical TopMetal1 straps cross them and join them by stacked vias,
and horizontal Metal5 straps join the TopMetal1 straps into a mesh. The
TopMetal1 straps are the partition's supply pins. The rails' stacked vias
pass through Metal5, so every Metal5 strap lies midway between two rails
and never over one. A memory on end turns its Metal4 stripes east to
west, parallel to Metal5, so the TopMetal1 straps cross every memory on
end and join its stripes by stacked vias through Metal5. The TopMetal1
pitch is below the 18.9 um over which the memory's array supply pins run,
so every pin is crossed wherever the memory stands. The Metal5 straps stop
at the last TopMetal1 strap west of the memory.

The partition's grid is listed in the following table. A pitch is that of
one net, and an offset runs from the core's south or west edge to the
center line of the first strap, which is ``VSS``. Each ``VDD`` strap lies
half a pitch beyond its ``VSS`` strap. The sizes are derived in section
16.3.

========= =========== ========== ========== ===========
Layer     Direction   Width (um) Pitch (um) Offset (um)
========= =========== ========== ========== ===========
Metal1    east-west   0.44       7.56       0
Metal5    east-west   2.10       75.60      1.89
TopMetal1 north-south 3.20       18.24      6.00
========= =========== ========== ========== ===========

In the top, Metal1 rails and vertical TopMetal1 straps cover the regions,
the spine and the channels, and horizontal TopMetal2 straps run the die's
full length. Over each partition the TopMetal2 straps join its TopMetal1
pins by vias. The top's memories are joined like the template memory. The
top's supply pins are the ends of its straps at the die edges, TopMetal2
on the west and east edges and TopMetal1 on the north and south edges of
the regions, and IR drop is analyzed with the feed there.

Where the memories cut the regions' TopMetal1 straps short of the
northmost TopMetal2 pair, the grid builder joins the cut ends with a
TopMetal2 line of each net that runs part of the die's length, at the
layer's minimum space of 2 um. The kit asks 5 um beside a TopMetal2 line
wider than 5 um where the two run side by side for more than 50 um
(TM2.bR), and the technology LEF leaves that rule out. A change stage on
the routed database therefore moves one line of such a pair away from
the other, with its vias, by what the 5 um lacks: the lower line down if
it can go, else the upper line up. A line may move only where each of
its vias stays inside a TopMetal1 strap of its net, it keeps 5 um to
every other supply line and signal shape that runs more than 50 um
beside it and 2 um to all others, and it stays inside the die; where
neither line can move, the stage fails. The straps that run the die's
full length never move, and placement and signal routing are those of
the stages before. On the 4:1 outline the builder draws a ``VDD`` line at
y = 1,095 to 1,101 um and a ``VSS`` line at y = 1,103 to 1,109 um, both
6.0 um wide and 988 um long, over the input region's memories, and the
stage moves the ``VDD`` line down by 3.00 um, to y = 1,092 to 1,098 um.
The project's wide-line space check holds every top's routed GDS to the
rule.

The static IR-drop limit of 3% per rail is shared out between the levels,
because their drops add. The partition may drop 1.5% from its TopMetal1
pins to its cells and memory, and the top 1.5% from its pins to its own
cells, its memories and every partition pin. The TopMetal2 width is
derived in section 16.3.

14.6 Fences
-----------

Every top unit stands inside a fence, which the floorplan script draws
from the core and the partitions' outlines. The fences are listed in the
table below.

================ ================================== ==========================
Fence            Units                              Boxes
================ ================================== ==========================
``fence_input``  ``in_rx``, ``in_corr``,            input region, and the
                 ``fs_ctrl``, ``col_gen``           spine from the core's west
                                                    edge to the center line of
                                                    ``u_part1``
``fence_output`` ``res_store``, ``cand_sort``,      output region, and the
                 ``out_fmt``                        spine from the center line
                                                    of ``u_part2`` to the
                                                    core's east edge
``fence_config`` ``cfg_ctrl``                       spine between the center
                                                    lines of ``u_part1`` and
                                                    ``u_part2``
================ ================================== ==========================

The configuration unit takes write packets from ``in_rx`` and drives the
correction table in the input region, the south entries of all four
partitions, ``THRESHOLD`` in the sort and the read responses to
``out_fmt``. Only the partitions' entries have a budget shorter than a
cycle (2.0 ns, section 12.4), and they span the spine from ``u_part0``
to ``u_part3``. The unit's fence is therefore the middle of the spine,
from which no entry lies more than one and a half partitions away. With
the fence over the whole stretch between the entries of ``u_part0`` and
``u_part3``, the placer drew the write data registers to its west end,
next to ``in_rx``, and the bus reached ``u_part3`` at 2.02 ns in flat
timing (record "Release 2.0: fences, spares and repair margins").

Synthesis keeps each unit as a block built in place, so every cell of a
unit carries the unit's instance name (``u_cand_sort._0691_``) and the
fences find their cells by name. The placer closes a fence to every cell
that is not its member, and the three fences cover every row of the top.
Cells that belong to no unit (port and repair buffers, clock tree cells,
scan lockup latches, spare cells and the reset synchronizer) therefore
join the fence in which they stand before each placement and
legalization, or, before they are placed, the fence of most of their
neighbors. Cells that repair makes under a unit's name join that unit's
fence. Timing repair at the top sizes, buffers, swaps pins and clones
gates, but moves no cell and rebuilds no repeater chain, since such a
rebuild carried a unit's inverters up to 2.9 mm out of its fence.

The floorplan check counts each unit's cells and memories against its
fence and fails on any cell outside. It also reports each fence's
utilization, the area of every standard cell in the fence over the
fence's area less memories, their 6 um halo and blockages, against the
52% of section 13, for the whole fence and for its region and spine
parts apart.

14.7 Spare cells
----------------

Both levels hold spare groups for metal-only changes. A group holds the
cells below, with every input tied to the group's tie-low cell and the
flops' ``RESET_B`` to its tie-high cell, so the flops' reset is never
asserted. Outputs are left open. The gates and tie cells are held against
repair (dont_touch), and the flops are left free of it, because the tree
builder must hang them on its leaves.

========== ==================== ===== ===========
Kind       Cell                 Count Area (um2)
========== ==================== ===== ===========
NAND       ``sg13g2_nand2_1``   1     7.26
NOR        ``sg13g2_nor2_1``    1     7.26
inverter   ``sg13g2_inv_1``     1     5.44
buffer     ``sg13g2_buf_1``     1     7.26
mux        ``sg13g2_mux2_1``    1     18.14
XOR        ``sg13g2_xor2_1``    1     14.52
AND-OR     ``sg13g2_a21o_1``    1     12.70
scan flop  ``sg13g2_sdfrbpq_1`` 2     127.01
ties       ``sg13g2_tielo``,    2     14.52
           ``sg13g2_tiehi``
group                           11    214.1
========== ==================== ===== ===========

The groups take about 1% of each level's standard-cell area, as routed at
release 1.0: 357,300 um2 in the partition and 257,200 um2 at the top, so
16 and 12 groups. They are laid on a grid after global placement, each
group's cells in two rows around its grid point, and legalized with the
design. A grid point inside a macro's keep-out moves sideways to the
nearer edge. The grids and the farthest row point from a grid point
(Manhattan distance) are listed below. A group moved off a memory
reaches farther: on the built layouts the farthest row point lies
554.0 um from a group at the top, in the input region, and 221.6 um in
the partition (spare reports of the release run).

========= ========================== ============== ========= ==========
Level     Area                       Grid           Cell (um) Reach (um)
========= ========================== ============== ========= ==========
partition core                       4 x 4          191 x 251 221
top       input region               2 x 2          550 x 507 528
top       output region              1 x 2          245 x 507 376
top       spine                      6 x 1          748 x 91  420
========= ========================== ============== ========= ==========

The spare report holds the reach to 250 um in the partition and 560 um
at the top, a group's cells to 40 um of its center and the spares to
0.5% to 2% of the standard-cell area. It writes the spare list of each
level, with every cell's group, place and orientation, into the hand-off
views. Spare cells are counted apart from the design's cells, which alone
are compared with the size estimates, and utilization includes them.

A change that uses a spare flop connects its ``D``, moves ``RESET_B``
from the tie to a net of the reset tree, and joins a chain: its ``SCE``
moves to a net of the ``scan_en`` tree, its ``SCD`` takes the net that
fed the ``SCD`` of a chain flop, and that flop's ``SCD`` takes the
spare's ``Q``. The chain is then one flop longer, and every bit behind
the insertion point moves by one, so the test patterns of a changed
layout are generated from its own netlist. The shift count grows only
where the longest chain grows. Many nets of both trees already drive
eight pins, the fan-out limit, so the change takes the nearest net with
fewer, or drives the pin through the group's own spare buffer from a
full net's driver side. A spare gate whose input leaves the tie-low net
takes it from the design, and the tie cell then drives one pin fewer.

Each used flop joins a chain of its own, ahead of a chain flop within
150 um, so that the segments in one place of every chain still differ by
one flop at most. A free group puts 20 pins on its tie-low, so a tie cell
may drive at most 20 pins and a change may take pins off it but never
add one. The spare report classes every spare as used or free, checks
that a used spare's inputs are all driven, its flop's clock is on a leaf
and its reset and scan enable on their trees, and holds each tree net
that a used spare joins to the cells' fan-out limit of 8 (diodes are
counted and shown apart). The list in the hand-off views marks the used
spares and lists the free ones for the next change.

14.8 Antenna protection
-----------------------

A top-level wire that reaches a partition pin counts against the gate
behind the pin, inside the partition, and the top's antenna repair puts
diodes only beside its own cells. Every input of the partition but
``clk`` therefore has an ``sg13g2_antennanp`` diode beside the cell
nearest the pin, joined on Metal1, so no top wire stands on a bare
partition gate. The top's own repair adds a diode beside each top cell on
a net that reaches a partition pin and repairs every net within 20% of
the limit, since sign-off counts a net's lower metal into its upper ratio
where the router's check does not.

14.9 Release 2.1 change
-----------------------

Release 2.1 is made on the routed 2.0 top in metal alone, so parts whose
base layers follow 2.0 take it with new masks for Via1, Metal2, Via2 and
Metal3. Metal1, the layers from Via3 upward, every cell, its place and
orientation, the pins and the clock tree are those of 2.0. New wires land
on cell pins through Via1, whose Metal1 lies within the pins.

The patch is found by synthesizing the patched RTL and comparing each
register's data function with the 2.0 synthesis, by its inputs and by
random vectors. It gives four new registers (the sequence count) and six
changed ones (bits 28-25 of ``cand_data`` and bits 0 and 9 of the
response register). The logic is written by hand onto the spare kinds
and placed on the nearest free spare of each kind to the pins that it
joins. The signals that it reads are found by their function in the
routed 2.0 netlist, and of the nets that carry one, the nearest with
room under the fan-out limit and with wires only on the changed layers is
taken. The changes are listed below.

========== ===================================================== ===========
Cone       Logic                                                 Spares
========== ===================================================== ===========
REVISION   address 3 decoded and ANDed with the register read    groups 8
           path and the response load; bit 0 of the response     and 9, six
           register's data by an XOR, bit 9 by a multiplexer     gates
           with one input high; address bit 0 copied by a
           buffer beside its register
sequence   four flops with an increment on ``RECORD_2``; each    groups 4,
           count bit ORed into ``cand_data`` bits 25-28 in       5 and 11,
           ``RECORD_0``, bit 28 at the input of the inverter     four flops
           that drives its flop, whose output net keeps its      and 15
           wires                                                 gates
========== ===================================================== ===========

Each cell is placed on the spare of its kind nearest the pins that it
joins and that are already placed, and the copy of address bit 0 on the
spare nearest its register.
The XOR stands in for an OR because the old data of response bit 0 is 0
in every state in which the new term is 1. A net whose connections
change loses its wires and is routed again, so only nets whose wires lie
on Metal1 to Metal3 are changed. Each changed net is routed in a session
that holds every other net's wires as fixed shapes, and its wires are
then copied into the patched layout. The sign-off configuration of the
change holds the layers, placement and clock tree to 2.0's and bounds the
change to no cell added, removed, moved or resized and no net rerouted
but the 54 whose connections change. The merged shapes of the 2.1 GDS
differ from 2.0's on Via1, Metal2, Via2 and Metal3 alone, so the change
needs four masks, and the project's mask check holds every other layer.

15 Clock
========

15.1 Tree
---------

The one clock, ``clk``, reaches every register and memory of both levels
through a scripted H-tree in the top and each level's own tree below its
taps. The ``clk`` pin is on the south edge at the die's vertical center
line. The die center falls inside ``u_part1``, where the top can place no
cell, so the root buffer stands on the center line in the south spine,
just above the pin.

A partition's tap is its ``clk`` pin at the middle of its south edge, and
a region's tap is a point at the middle of the region's south edge. The
root pairs the taps from west to east, and each pair hangs on a branch
buffer midway between its taps. A branch buffer also drives a spine tap
beside it, for the top's registers in the spine, which lie too far from
either region's tap. The taps are listed below with their positions in
the built outline (section 16.2).

=============== ========== =========
Tap             Level      x (um)
=============== ========== =========
input region    top        557.28
spine, west     top        1,022.88
``u_part0``     partition  1,488.48
``u_part1``     partition  2,281.92
spine, middle   top        2,678.64
``u_part2``     partition  3,075.36
``u_part3``     partition  3,868.80
spine, east     top        4,120.80
output region   top        4,372.80
root            top        2,251.68
=============== ========== =========

From the root the tree runs along the spine on TopMetal2, with its drops
on TopMetal1. Every tap is reached through the same three buffers (root,
branch and tap buffer), but the branches are not matched in length. The
tap buffers of the top's taps are sized so that each tap's tree arrives
with the partitions' own tree, and the tap report (section 15.2) holds
the spread of the taps to the target of section 13. Every tree buffer
stands in top-owned area.

Each tap drives its own level's tree, built by the tree builder, the
partition's from its ``clk`` pin and each region's from its tap point. The
regions' trees are built to the insertion delay of the partition's tree,
taken from its timing view, so that the registers on both sides of every
boundary are clocked alike. Clock gates are the kit's latch-based gate
behind a wrapper (``rtl/clk_gate.sv``), forced on by ``test_mode``.

15.2 Tap report
---------------

The H-tree script writes a tap report that gives each tap's arrival at
the slow, typical and fast corners, the spread of the taps at each corner
and the buffers on each branch. The spread at slow is held to the tap
arrival spread target of section 13.

The insertion delay is the tap arrival plus the delay of the level's own
tree, counted from the ``clk`` pin to every register and memory clock
pin. It and the skew over all flops and memory clock pins are measured on
the flat routed block by the project's clock script and held to the
targets of section 13.

15.3 Room on the clock tree
---------------------------

Every clock leaf driver keeps room for at least two more flop loads, so
that a change can add flops without rebuilding the tree. The kit's
Liberty limits every net, clock nets too, to a fan-out of 8, and the tree
builder forms leaves of at most 6 sinks, spare flops included. Each spare
flop hangs on the leaf nearest to it, inside the skew target.

A change that needs three or more new flops near one leaf hangs them on
neighboring leaves, two at most on each, because each spare group holds
two flops and a third would bring a full leaf over the fan-out limit. The
break of release 1.1's change, three flops on one full leaf of the spine
at 200.6 ps, is therefore ruled out by the fan-out bound rather than by
slew, which grows by only about 4 ps for each added flop at typical.

A leaf has room for n flops at a corner when its fan-out plus n is at most
8, and when the worst slew at its sinks, with n more loads of a
``sg13g2_sdfrbpq_1`` clock pin and 15 um of Metal2 wire each added to the
routed net, is at most 150 ps, the sign-off limit on clock pins at the
typical corner, which is held at the slow and fast corners too. The clock
room report gives each leaf's room at the slow, typical and fast corners
on the extracted routes and fails if the least is under 2.

16 Sizes and margins
====================

16.1 Outline
------------

The first cut counts cells at average areas, 63.5 um2 for a scan flop and
about 12 um2 for other cells, which is about 21.7 um2 a cell with one cell
in five a flop. Utilization is measured on the routed layout, so the cell
area is grown by 18% for the clock tree and repair. The top's 10,000 cells
are split as about 6,000 on the input side and 4,000 on the output side.
The cores that follow are given in the table below.

============== ====== =============== =============== =========== ==============
Level          Cells  Cell area (um2) Memories (um2)  Utilization Core (um)
============== ====== =============== =============== =========== ==============
partition      16,000 410,000         50,500          54%         760 x 1,120
input region   6,000  154,000         452,000         52%         1,040 x 1,120
output region  4,000  102,000         96,000          52%         340 x 1,120
============== ====== =============== =============== =========== ==============

Utilization is standard cells, fill and decap aside, plus memories over
the core area of each partition and of each top region. The spine and the
channels are not counted.

The partition's height of 1,120 um brings the die to about 4:1, and it
leaves about 330 um below the template memory (784 um on end) for the 98
ports of each side edge. The spine's 50 um hold the configuration bus of
about 140 wires with a row for any register on it, the clock trunk and
the buffer trees. A channel of 30 um carries the 98 boundary nets of
one edge straight across. The core is then 1,040 + 4 x 760 + 3 x 30 + 340
= 4,510 um wide. With the core margins the die comes to about 4,570 um
wide and 1,120 + 50 = 1,170 um tall, which is 3.9:1.

16.2 Outline
------------

The outline was derived again from the routed layouts of the first full
pass through sign-off. There, with every flop at its scan twin's area, the
cells grew by 11% through the clock tree and repair, not by 18%, and the
spine needed 24 rows (90.72 um), because the configuration bus, the
partitions' read data and the spine's cells did not route in 12. At 54%
the partition's core takes (322,591 x 1.11 + 50,489) / 0.54 = 756,600
um2.

That area is fixed, so the partition's height alone sets the aspect ratio
of the die. The top's regions are sized the same way at 52% over their
cores beside the partitions, above the spine. Only registers and clock
gates keep their unit's name in the netlist, so the other gates count to
the input region, and the placer spreads part of the regions' cells into
the spine. The configuration controller stands in the middle of the spine,
and most of the candidate sort and output formatter in the spine under
``u_part2`` and ``u_part3``. On the first routed top at 266 rows, the cells
that stood in the regions were 15% fewer than the input side's count and
28% fewer than the output side's, and the floorplan script takes these
shares off. The output region cannot be narrower than the result store on
end (136.97 um) with a 60 um logic lane to its west and a 25 um strip of
rows to its east. The following table gives the outline that the floorplan
scripts derive for several partition heights, with those shares.

====== ================= ==================== ===== ================
Rows   Partition (um)    Die (um)             Ratio Die area (um2)
====== ================= ==================== ===== ================
246    825.60 x 937.44   4,862.88 x 1,043.28  4.7   5,073,000
256    792.00 x 975.24   4,670.88 x 1,081.08  4.3   5,050,000
266    763.20 x 1,013.04 4,502.88 x 1,118.88  4.0   5,038,000
276    739.20 x 1,050.84 4,368.48 x 1,156.68  3.8   5,053,000
296    686.40 x 1,126.44 4,085.28 x 1,232.28  3.3   5,034,000
====== ================= ==================== ===== ================

The partition has 266 rows (a core 1,005.48 um tall), which is nearest to
4:1 and within the die-area goals of both levels. The template memory,
784.48 um on end, then leaves 199 um under its halo for the 98 pins of each
side edge, so these pins stand four Metal3 tracks (1.68 um) apart and take
165 um. Five tracks would take 206 um. Each column of the input region
holds two memories of 419.95 um on end around a gap of 120 um, centered in
the 1,013.04 um beside the partitions, with 26.6 um to spare above and
below. The outline is frozen in both floorplan scripts, which stop if the
netlist asks for another.

The outline is listed in the following table. Release 1.0 gave the
regions widths of 1,118.4 and 225.6 um. From release 2.0 every top unit
is fenced (section 14.6), and the floorplan script derives the widths
anew from the units' measured cell areas, grown by 11%, at 52%, plus
their memories, less half a partition's width of spine. These needs are
647.8 um for the input region and 143.1 um for the output region, and the
two regions share the 1,344 um that the frozen outline leaves beside the
partitions in that proportion, with neither narrower than its memories
and channels. The routed utilization is that of the release run of 2.0
(record "Release 2.0 from a clean checkout").

=============== ====================== ==================================
Item            Size (um)              Routed utilization, release 2.0
=============== ====================== ==================================
die             4,502.88 x 1,118.88
partition       763.20 x 1,013.04      54.6%, spare cells included
input region    1,099.2 wide           47.4% with its spine share
output region   244.8 wide             44.9% with its spine share
channel         30.24 wide
south spine     90.72 tall             configuration fence 56.3%
=============== ====================== ==================================

The partitions stand at x = 1,106.88, 1,900.32, 2,693.76 and 3,487.20 um
and y = 98.28 um, all in orientation R0. The floorplan rounded the
channel up to 63 sites of 0.48 um, so the channels of 30.24 um miss the
specification's 30 um by 0.24 um. The tops laid out on this outline keep
them, and the pending list holds the miss for each of them.
The single-port top, laid out anew in release 3.3, has channels of 62
sites, 29.76 um.

Utilization is measured as in section 16.1, standard cells, spare cells
included, and memories over the core area. The partition is held to 54%
within one point. Each region's fence is measured over the region and its
share of the spine and held to at most one point above 52%, since the
outline was frozen before the fences gave the units part of the spine.
The configuration fence lies in the spine, which no target counts, and
is reported. It holds the configuration unit and most of the buffers of
the configuration bus and the spine's trees. The regions above the spine
alone read 52.2% and 48.7%.

16.3 IR drop
------------

A TopMetal2 strap of length L and width W that is fed from both ends and
loaded evenly along its length drops I x rho x L / (8 x W) at its middle.
With a first estimate of 120 mA per net, 0.0145 ohm per square for
TopMetal2, L = 4,570 um and a drop of 1.5% of 1.2 V (18 mV), W comes to
55 um per net, summed over the straps across the die's height. That is the
least width, because the straps alone then take the top's whole share
before the vias and the regions' TopMetal1 straps add theirs. The current
is recomputed from the power of the sustained workload.

The top is built with ten pairs of TopMetal2 straps 6.0 um wide at a pitch
of 116 um, 60 um a net, fed at both the west and the east end. Sign-off
read 125.4 mW in the sustained workload at the typical corner, 104.5 mA a
net, for which the formula gives 104.5 mA x 0.0145 x 4,502.88 um /
(8 x 60 um) = 14.2 mV, or 1.18%. Sign-off on the built grid read 11.0 mV
(0.91%) at ``u_part1`` in the run "Outline at 4:1 and closure of both
levels", within the estimate. With the partition's 0.014%, the block
takes 0.93% of the 3% limit.

The partition's sign-off runs read 24.6 mW in the sustained workload at
the typical corner, 20.5 mA a net at 1.2 V or 27 nA/um2 over its core.
Its share is 1.5% of 1.2 V, 18 mV. With the top's TopMetal2 straps feeding
every TopMetal1 strap once a net every 116 um, a TopMetal1 strap drops
5 uV between feeds, a rail's stacked vias 42 uV (3.7 uA through 11.3 ohm)
and a rail 3 uV, about 50 uV in all, and sign-off on the mesh read
0.171 mV (0.014%) in the run "Outline at 4:1 and closure of both
levels". The drop therefore sets neither layer. The TopMetal1
pitch follows the memory's pins (section 14.5), and a 3.20 um strap
carries at most 0.5 mA against the kit's 48 mA. Metal5 carries current
only between TopMetal1 straps at different voltages, and even the 0.50 mA
of a TopMetal1 strap that lost its feed would reach it over the 13 Metal5
straps of its net with about 20 uV. The Metal5 width is the least that
takes two rows of TopVia1 cuts at a crossing, 2.10 um, where a strap
midway between two rails may be up to 2.68 um wide before it comes within
0.24 um of their stacked vias. Each strap closes 6 Metal5 tracks, so the
pitch of 75.6 um (20 rows) takes 12 tracks in 180, and global routing
counted 7.4% fewer Metal5 resources with the mesh.

16.4 Timing margins
-------------------

A memory read at slow takes up to 5.57 ns (section 12.2). After the 200 ps
setup uncertainty, the 5% late derate on the read and about 0.2 ns of
register setup, 7.0 - 0.2 - 1.05 x 5.57 - 0.2 = 0.75 ns remain for the
wire to the read-data register, so that register stands at the memory's
pins with no logic before it. Address and data need 0.85 to 1.38 ns of
hold at slow, which the hold repair adds to every such input, and those
cells count against the hold-buffer target of section 13.

The port margins of the top are given in section 12.3 and those of the
partition in section 12.4. The latency and throughput budget is that of
section 12.1.

16.5 Repair margins
-------------------

The layout flow times its repairs on its own extraction at nominal RC,
while sign-off extracts each corner with its own RC. On the routed
layouts of release 1.0, the same sessions read with both extractions gave
the slack losses below (``scripts/rc_difference.tcl``), at the slow corner
for setup and the fast corner for hold, over every endpoint in both
reports.

========= ======= =============== ================ ==========
Level     Check   Median (ns)     99th percentile  Largest
========= ======= =============== ================ ==========
partition setup   0.051           0.194            0.255
top       setup   0.071           0.282            0.404
partition hold    0.005           0.026            0.042
========= ======= =============== ================ ==========

The top's largest losses are on the configuration bus to ``u_part3``,
which crosses the die. Every setup repair therefore closes to the largest
loss of its level, 0.25 ns in the partition and 0.40 ns at the top. Hold
is repaired to 0.10 ns, and to 0.15 ns at the memories' clock pins and at
the registers that capture the partition's data inputs, where the largest
hold losses lie and where detailed routing took up to 0.04 ns more.

16.6 Cell library revisions
---------------------------

The layout flow and the project's own timing checks read the kit's cell
Liberty, revision 0.1.4, and sign-off reads the open flow platform's
copy, revision 0.1.3. On the 61 cells of the routed 2.0 levels the two
differ in six cells' delay tables by under 1% and in the input pin
capacitance, which 0.1.4 gives as a range. The timer takes its upper end
for setup and its lower end for hold, so 0.1.4 is the stricter library on
both checks: every level's worst setup and hold slack reads 16 to 23 ps
better with 0.1.3, and no register endpoint loses slack (``make
liberty-compare``). The flow and the own checks therefore keep the kit's
0.1.4, and the difference needs none of the margins of section 16.5.

17 The 160 MHz grade
====================

The block has a second grade, closed at 6.25 ns (160 MHz), that drops
into the same place in the chip as the 7.0 ns grade. Both grades carry the
function of release 2.1 and read the same REVISION. The levels of the
grade are listed below.

================ ============ ==============================================
Level            Module       Sources and bench
================ ============ ==============================================
``trg_part_160`` ``trg_part`` ``rtl/``, tested in place by the 2.0 bench and
                              cases
``trg_top_160``  ``trg_top``  top units from the sources with the 2.1 patch
                              applied, the partition's files from ``rtl/``,
                              tested by the patch's bench
================ ============ ==============================================

The clock is ``clk`` at 6.25 ns in mode ``func`` and 40 ns in mode
``shift``, with 200 ps of setup and 50 ps of hold uncertainty. The die,
the partition's outline and the four positions, the channels, every pin,
the power grid, the H-tree root and taps, the top's fences, the scan pin
bands and the spare grids are those of release 2.0. Synthesis at the
grade's period, placement and repair settings, the place of a unit inside
its fence, buffering and sizing, repair margins, the clock tree below the
taps and every budget derived from the period may differ. The frame
interval and latency targets stay in cycles, the clock targets of
section 13 in nanoseconds.

17.1 Starting point
-------------------

The routed 2.0 layouts were timed at 6.25 ns on sign-off's extraction,
with the 2.0 budgets and only the period changed (run record "160 MHz
grade: starting point"). The worst slack of each class of path follows, in
ns, with its count of failing endpoints.

=================================== ================= ================
Class                               Setup, slow       Hold, fast
=================================== ================= ================
lane arithmetic (partition)         0.230             0.111
template memory read (partition)    0.197             0.133
correction table and frame store    -0.173 (34)       1.726
input correction                    0.473             0.125
frame store and column generation   0.227             0.124
column and chain boundary           -0.195 (28)       0.146
configuration bus                   0.807             0.119
reset recovery and removal          0.023             0.195
pixel input and busy                0.195             0.162
output side                         0.589             0.118
scan ports in ``func``              0.056             -0.066 (8)
=================================== ================= ================

Three classes fail. The top's memory reads fail on the clock: with the
read register at the pins, 6.25 - 0.2 - 0.33 - 1.05 x 5.17 leaves about
0.30 ns, and the late derate of the memory's clock path against the early
derate of the register's, together with two repeaters on the correction
table's output, take more. The partition's column outputs fail only
against the 7.0 ns output budget (4.9 ns outside the partition), and the
scan outputs only against the hold budget of a lockup latch that opened at
3.5 ns. The same hops read at least 1.67 ns of setup slack in the flat
block. Reset recovery in the partition keeps 0.023 ns against the 3.5 ns
reset budget, while the top delivers the reset with 0.73 ns to spare.

17.2 Budgets from the period
----------------------------

The top's own port budgets are those of section 12.3 in nanoseconds,
since the receiver and the readout do not change with the block's clock.
The reset pin is bounded to one period, 6.25 ns, up to the synchronizer.
The partition's budgets are derived again from the period, one set for all
four placements, as listed below. Delays count from the mean clock arrival
at the registers, as in section 12.4.

=================== ======== ================ ================
Ports               Mode     Input (ns)       Output (ns)
=================== ======== ================ ================
``col_in_*``,       both     -0.25 to 2.3
``chain_in_*``
``col_out_*``,      both                      0.0 to 4.35
``chain_out_*``
``cfg_sel``,        both     -0.25 to 2.0
``cfg_write``,
``cfg_addr``,
``cfg_wdata``
``cfg_rdata``       both                      0.0 to 2.0
``cfg_rvalid``      both                      0.0 to 2.5
``rst_n``           both     -0.25 to 3.3
``scan_in``         func     2.625 to 4.6
``scan_out``        func                      -2.875 to 2.0
``scan_*``          shift    19.25 to 30.5    -19.5 to 10.0
=================== ======== ================ ================

By the rule of section 12.4, an output's maximum delay and its neighbor's
input maximum must add up to at least 6.25 + 0.05 + 0.10 + 0.20 = 6.60
ns. The 2.0 partition timed with the grade's budgets keeps 0.555 ns on the
column outputs and 0.100 ns on the chain inputs, whose merge compare
binds, so the cut is taken from the outputs: 4.35 ns out and 2.3 ns in
(6.65 ns). Flat timing of release 2.0 sees the chain outputs at most 3.59
ns and the inputs 1.43 ns outside the partitions, within both.

The configuration bus keeps its 7.0 ns budgets. Flat timing of release
2.0 at 6.25 ns reads ``cfg_addr`` at ``u_part0`` at 1.73 ns and
``cfg_wdata`` at ``u_part3`` at 1.71 ns against 2.0 ns, and ``cfg_rvalid``
from ``u_part3`` at 2.02 ns against 2.5 ns.

The reset's share moves 0.2 ns from the partition to the top. In release
2.0 the top delivers ``rst_n`` to ``u_part0`` at 3.05 ns and to the other
copies at 1.97 to 2.39 ns (flat timing at slow). At 3.3 ns the branch to
``u_part0`` keeps 0.25 ns, under the top's repair margin, so the top's
repair, which holds its side of each partition port to the budget,
shortens that branch. The partition's recovery, 0.023 ns at 3.5 ns on
the 2.0 layout, gains 0.2 ns and is repaired to the partition's margin.

The scan segment's lockup latch opens at the falling edge, 3.125 ns, so
``scan_out`` changes no earlier than 3.125 - 0.25 = 2.875 ns and
``scan_in`` sees new data no earlier than 2.875 - 0.22 = 2.655 ns, rounded
down to 2.625 ns. The latest ``scan_in`` is 6.25 - 2.0 + 0.35 = 4.6 ns.
The scan ports of the top in ``func`` keep the edge budgets of their pins,
2.8 ns in and 3.5 ns out.

17.3 Memory clocks
------------------

A memory read leaves about 0.30 ns at 6.25 ns before the clock tree,
which the 2.0 tree more than used. Each memory clock pin therefore gets a
planned lead over the mean clock arrival at its read registers, within a
window, as listed below. The read needs at least the least lead to keep
the memory read margin of 0.10 ns, and the lead costs the memory inputs'
setup the same amount.

=============================== ================ ========== ========= =========
Macro                           Memories         Least (ns) Plan (ns) Most (ns)
=============================== ================ ========== ========= =========
RM_IHPSG13_1P_256x32_c2_bm_bist correction table 0.26       0.33      0.39
RM_IHPSG13_2P_256x16_c2_bm_bist frame store      0.16       0.30      0.45
RM_IHPSG13_2P_256x32_c2_bm_bist result store     0.05       0.30      0.45
RM_IHPSG13_1P_64x64_c2_bm_bist  template         0.05       0.15      0.30
=============================== ================ ========== ========= =========

The correction table binds the window. Flat timing of release 2.0 at
6.25 ns reads its read at -0.173 ns and its enable (``A_MEN``, from the
request register of ``in_rx``) at 0.475 ns, so a lead L gives the read
about -0.173 + 1.05 L and the enable 0.475 - 0.95 L, and both keep 0.10
ns between 0.26 and 0.39 ns. Its address keeps 0.998 ns, its write enable
1.240 ns and its data 1.565 ns before the lead. The frame store's reads
read -0.063 ns and the result store's +0.056 ns, and their inputs keep
over 3.7 ns. Hold at the memory inputs gains the lead, and the read
data's hold, 1.73 ns at fast, loses it.

After the tree is built, each clock pin of a memory moves from its leaf
net to another net of the same tree: a net up to six levels above it or
a net of the tree builder within 300 um, never behind a clock gate or
below another tap. Where the leaf drives only that pin, the leaf buffer
may move instead. A move qualifies when the pin's lead lies in the
window, the pin leads the latest register of the level by no more than
0.42 ns at the clock stage, and the net keeps to the fan-out limit of 8,
each clock pin of a two-port memory counted. The first routed top read
its flat skew 0.12 ns wider than the clock stage's estimate (0.644 ns
against the 0.6 ns target at a bound of 0.55 ns), so the bound leaves
0.18 ns for the routed tree. A net that drives only buffers and memories
is no clock leaf, so it needs no room for spare flops. Of the moves that
qualify, the one whose lead lies nearest the plan is taken, the pins
that lag their read registers most choosing first, and where none
qualifies the pin stays on its leaf. The clock stage reports every pin's
lead, and the flat clock check gives the skew over both levels.

The flow's extraction read the correction table's read path within
0.012 ns of sign-off's on release 2.0, since its register stands at the
memory's pins. The memory read paths, and the correction table's enable,
therefore keep a margin of 0.10 ns, which the windows above give, and
the data-side repair does not count on them.

17.4 Area
---------

The partition's core holds 757,730 um2, of which 50,489 um2 are memory.
The floorplan check's bound of 55.0% on the routed partition leaves
366,262 um2 of cells, and release 2.0 used 363,566 um2. Synthesis at
6.25 ns gives 331,291 um2, 890 um2 less than at 7.0 ns, so the layout may
add 34,971 um2 from synthesis to routing, against the 31,385 um2 that 2.0
added. Scan, spares, diodes and the tree take the same as in 2.0.
Repair spends the rest: setup to the margins of section 16.5 and 17.3,
and hold to 0.10 ns, with 0.15 ns only at the memory inputs and at the
registers of the partition's data inputs. Each repair runs with a bound
of 55.0% utilization. The record gives the area at synthesis, at global
placement and after routing.

17.5 Placement of the pixel input
---------------------------------

The path from ``pix_valid`` to the busy register of ``in_rx`` ran about
1,450 um through three repeaters in release 2.0, and keeps 0.195 ns at
6.25 ns. The busy register and the logic of its data input are therefore
placed in a box beside the ``pix_*`` pins, at the west end of the
unchanged input fence and clear of the memories, after the timing-driven
placement, which only the grade's placement does. The request registers
of ``in_rx`` start the paths to the configuration unit and to the
correction table's enable, so they stay where the placer puts them, by
the configuration fence. Moving the whole input side of the unit (284
cells) cost the table's enable about 1 ns at placement.

17.6 Targets at the grade
-------------------------

The targets of section 13 hold at the grade, with the frame interval and
latency measured by the bench at its 6.25 ns clock, which sign-off sets
from the clock of each level's design file (``+period_ns=6.25``): 1,450 cycles or less
for the frame interval (9.06 us) and 1,470 or less for the latency.
Every own check of ``make checks`` also runs on the grade's layouts, and
two checks compare the grades. The pin comparison holds the grade's die,
rows, pins and, at the top, its blocks to those of release 2.0. The DEF
comparison holds the final DEFs of the 7.0 ns levels to the digests of
the release 2.1 build, since both grades share their flow scripts, which
take the level's name as an input.

18 The power-recovered derivative
=================================

Release 2.3 adds a derivative of the 7.0 ns block that does the same work
for less power and drops into the same place in the chip. Its clock,
constraints, port budgets, outline, pins and function are those of
release 2.1, cycle for cycle, and it reads the same REVISION (0x0201).
Its levels are listed below.

=============== ============ ===============================================
Level           Module       Sources and bench
=============== ============ ===============================================
``trg_part_lp`` ``trg_part`` the 2.1 sources with the release 2.3 patch,
                             tested in place by the 2.1 patch's bench up to
                             release 2.4, and by a bench of its own at its
                             ports since release 2.5 (section 20)
``trg_top_lp``  ``trg_top``  the same patched copy, tested by the same bench;
                             the partition's files by the paths of the
                             partition's run
=============== ============ ===============================================

The patch changes only how the partition does its work: clock gate
enables and registers held instead of loaded. Synthesis settings, sizing,
placement, repair margins and the clock tree below the taps may also
differ. The leaf fan-out stays at six sinks, since the cells' fan-out
limit of 8 and room for two flops already bound it. The released 7.0 ns
and 6.25 ns levels keep building as they were.

18.1 Starting point
-------------------

The sign-off runs of the routed 2.1 levels give 129.24 mW for the block on
the bench's workload at the typical corner: 28.09 mW in the top's cells and
memories and four times the partition's 25.29 mW (run record "Release
2.3: power starting point"). Flops take 15.80 mW of the partition and its
clock tree 5.74 mW. Of its 2,822 registers, 1,814 are clocked in every
cycle, while only 61.7% of the workload's cycles carry a center, and
registers that hold their value take 4.72 mW. At the top, 182 leaf
buffers of size 16 drive clusters of at most six sinks. The frame store's
reads are those that the function needs, so the memories offer little.

18.2 Savings
------------

A saving in the partition counts four times in the block's figure, which
takes each copy's power from the run of ``u_part0``. The first copy's
chain input is the constant start word, so a saving in the merge and
chain registers that depends on chain traffic counts as nothing there.
The planned savings follow, with the expected power of one partition
copy and of the block, from the figures of section 18.1.

=============================================== ========= ======== ==========
Saving                                          Copy (mW) Block    Area (um2)
=============================================== ========= ======== ==========
pair terms, tree stages and key stages clocked   -4.0      -16.0    +1,700
only for a center (1,495 registers, 11.35 mW)
configuration write data clocked only for a     -0.35     -1.4     +30
write (64 registers, 0.39 mW)
leaf buffers of size 2 in the partition          -1.3      -5.2     -4,400
leaf buffers of size 2 in clusters of at most    --        -1.5     -1,000
60 um at the top
total                                           -5.65     -24.1    -3,670
=============================================== ========= ======== ==========

The first saving takes 38.3% of the clock and data power of its
registers, 4.3 mW, and 0.5 mW of the adder trees, whose inputs are held,
and gives 0.8 mW back to the gated trees' own leaves. One gate for each
register stage serves all eight lanes, because the placer spreads a
lane's registers over most of the partition, so a gate in each lane
would build a tree of its own across it. The pair terms' gate opens on
the hop's center flag, and five flags follow it, one for each later
stage. A gate adds its delay to its branch, which the tree builder
balances. The stage enables come from registers in the cycle before. The
write data's enable comes from the ``cfg_sel`` and ``cfg_write`` ports
and is held to the partition's configuration budget, which any later
change of that budget must keep. The read response stays on the free
clock: with it gated, its clock stays closed through a reset that starts
low, and the top's gate-level runs from random starts read a response
that was never cleared.

18.3 Power goals
----------------

The 116 mW of the block are split as follows. Each goal is a goal of the
sign-off configuration of its level on ``power_mw``, at the power
settings of ``trg_top_21`` (mode ``func``, typical corner, the whole
workload run).

===================== ============== ===============================
Level                 Goal           Expected
===================== ============== ===============================
``trg_part_lp``       21.5 mW        19.6 mW
four copies           86.0 mW        78.6 mW
top cells, memories   30.0 mW        26.6 mW
``trg_top_lp``        116 mW         105.2 mW
===================== ============== ===============================

18.4 Area
---------

The routed partition's cell area must stay between 351,108 and 366,263
um2, within the floorplan check's 54% plus or minus one point of its core
with the template memory. Release 2.1 used 363,566 um2. Each gate takes
30.8 um2, and each gated register stage splits its leaves from the shared
tree, so the clock gates cost area while the leaf buffers of size 2 free
5.4 um2 each. Freed area is never filled back, and the outline does not
change. The derivative keeps the frozen outline even where its
synthesized area rounds the floorplan's estimate up by one step of width.

18.5 Equality with release 2.1
------------------------------

The configuration of ``trg_top_lp`` bounds the frame interval to exactly
1,056 cycles and the latency to exactly 1,085 cycles, the figures of
release 2.1; up to release 2.4 that of ``trg_part_lp`` did too, and since
release 2.5 the partition rests on its own bench's per-cycle comparison
with the model (section 20). These
figures are set by the top's sequencing and the column and chain path,
so the goals catch a change there. A wrong enable or stage clock leaves
them as they are and corrupts scores instead, which the assertions below
catch. Each states, on the data, that a gated register is read only in
the cycle after it loaded: when the next stage loads, the register holds
what its input held at the edge before. Every bench run checks them in
every cycle, from the first reset that reaches the partition on, since
its registers may start in any state.

================= =============== ==========================================
Assertion         Module          Register and the load that reads it
================= =============== ==========================================
``terms_loaded``  ``part_window`` center and pair terms, first tree stage
``first_loaded``  ``part_lane``   first sums and template number, second
                                  stage
``second_loaded`` ``part_lane``   second sums and template number, score
``score_loaded``  ``part_lane``   score and template number, stage keys
``stage_loaded``  ``part_merge``  stage keys, local key
``local_loaded``  ``part_merge``  local key, the chain at ``chain_in_valid``
``wdata_loaded``  ``part_cfg``    write data, a memory write
================= =============== ==========================================

Each assertion is seen to fire on a deliberately wrong change of its own
in ``make check-assertions``: a gate enable or a register clock taken
from the wrong stage. The mutants of the patched RTL are drawn by
sign-off, and a survivor that no port of the block shows is listed with
its reason (section 19).

The new gates are forced open by ``test_mode``, as every clock gate of
the block is (section 11), so scan capture cannot test their enables. A
stuck enable of a stage gate leaves every scan pattern as on a good die,
while in function it stops that stage in all eight lanes. The integration
notes state this for test.

18.6 Targets of the derivative
------------------------------

The targets of section 13 hold at 7.0 ns, with the power goals of section
18.3. Every own check of ``make checks`` runs on the derivative's layouts,
with the pin comparison against release 2.0 and the assertion check, and
the DEF comparison holds the final DEFs of the five released levels to
the digests of the release 2.1 and 2.2 builds. Since release 2.4 it holds
the derivative's two final DEFs to those of the release 2.3 build.

19 Bench release 2.4
====================

Release 2.4 changes the testbench alone: the bench, its cases and their
generator, and the bench and case hunks of the 2.1 patch. The RTL, both
patches' RTL hunks, the model's behaviour, the constraints, the flow, the
sign-off configurations and every layout stay as released, so the final
DEFs of all seven levels equal their release builds and nothing changes
for the chip. The workload and latency runs are unchanged, so the cycle
figures and the power activity stay as released. The bench keeps to
eleven runs.

19.1 New cases
--------------

Each case is written from this specification and the interface, and
joins an existing run. The cases are listed below.

============== ============================================ =====================
Run            Case                                         Levels
============== ============================================ =====================
``reset``      resets in test mode between two clock edges  all seven
               (section 10), behind template reads at 0 to
               9 cycles, behind register reads and writes
               at 0 to 3 cycles, and while two frames are
               scored; ``cand_data`` is held to 0 from each
               to the first record
``partitions`` one template of threes among zeros in each   all seven
               lane in turn, at the word of lane l in
               partition l mod 4 and pass l mod 3, with its
               number and with every bit inverted, so every
               bit of the template number leaves each lane
               at 0 and 1 in a listed candidate
``sequence``   records 0 to 15 leave, a committed frame is  the five with the 2.1
               cleared by a reset before its record, and    function
               the first record after the reset carries 0;
               the same with the number at 6 (review
               finding R3)
============== ============================================ =====================

A reset in test mode is applied while ``clk`` is low: ``test_mode``
rises, ``rst_n`` falls and rises, and ``test_mode`` falls again, each a
sixteenth of a period apart, so no rising edge sees ``test_mode`` high.

19.2 Mutants
------------

The caught figures of each level's draws follow, on the bench of release
2.3 and on that of release 2.4. The draws are those of release 2.3, since
they follow the RTL alone.

================ ================= ================= ===========================
Level            All, 2.3 to 2.4   Control           Caught by the new cases
================ ================= ================= ===========================
``trg_part``     26 to 26 of 30    17 of 20          none
``trg_part_160`` 26 to 26 of 30    17 of 20          none
``trg_part_lp``  24 to 25 of 30    18 of 20          lane 0's template number
                                                     bit 2 stuck at 0
``trg_top``      24 to 25 of 30    18 of 20          ``in_rx`` request without
                                                     reset
``trg_top_21``   24 to 25 of 30    18 of 20          the same
``trg_top_160``  24 to 25 of 30    18 of 20          the same
``trg_top_lp``   25 to 26 of 30    18 of 20          the same
================ ================= ================= ===========================

The remaining survivors differ only in a reset's first cycles, with
``test_mode`` high at a clock edge, or in reads whose data nothing takes,
and the block's order of events hides each of them from every port in
every cycle. Their reasons are given in the sign-off pending rows and in
the record of the release. ``trg_part_lp`` stays at 25 of 30, against
26, because five of its survivors change the partition only at its own
ports, which the block's ports cannot show.


20 The derivative's partition bench (release 2.5)
=================================================

Release 2.5 gives the derivative's partition, ``trg_part_lp``, a
testbench of its own at its ports, ``tb/part_tb.sv``, so that every cycle
of its outputs counts. In place, behind the block's ports, five of its
mutants changed only the partition's own ports, where the next partition
or the open column outputs of the last copy hid them, and the level
stayed at 25 of 30 on its mutant check.

What changes: the new bench, its cases (``tests/cases/part``) and their
generator (``model/make_part_cases.py``, with the harness
``model/record_part_inputs.sv``), the design file and the sign-off
configuration of ``trg_part_lp`` where they name the bench, its data, its
goals and the top's memories, the interface's text on the partition's
input rules and outputs (interface sections 3.3 to 3.5), the pending rows
and the records. What stays: the RTL and the RTL hunks of both patches,
the model's behaviour, the block bench and its cases, the constraints, the
flow, every layout, and the other six levels' configurations. The final
DEFs of all seven levels equal their release builds.

20.1 Input rules
----------------

The interface's section 3.4 states seven rules for the partition's
inputs (reset, test_mode, center, window, chain, access, pass) before any
case was written, and section 3.5 states every functional output's value
in every cycle, during a reset and right after it. The rules are those
that the top and the west neighbour keep in the block. The bench checks
each rule on its own drivers at every rising edge, and a broken rule
fails the run. ``make check-part-rules`` runs each of the six runs clean
under the simulator, with no rule broken, and runs the workload seven
times with ``+break=RULE``, a driver broken on purpose for one rule; each
must fail on its own rule's check.

The workload run replays the inputs that ``u_part0`` takes in the block
bench's workload run, so the rule checks staying quiet there shows that
the block keeps them in that run. The block bench's other runs were not
replayed through the rule checks.

20.2 The bench
--------------

The bench drives each cycle's inputs after the falling edge and checks the
outputs at the next falling edge. Expected values come from two sources
and never from a simulation of the RTL:

- the reference model (``Template``, ``score`` and ``result_key``) applied
  by the generator to each center's window, the seven latest valid
  columns, with the pass's eight template words, which gives the merged
  chain word of every valid chain word, and the template memory's words,
  which give every read's data;
- the interface's statements, which the bench applies to its own inputs:
  the column outputs and chain marks one edge later, the chain score and
  number passed on unchanged while not valid, the read response three
  edges after the access's edge, and 0 on every functional output during
  a reset and until the next rising edge after it.

Idle cycles carry random column data, passes, chain words, marks and
spine fields, which the partition passes on or ignores, so that the
outputs are judged on changing values in every cycle. The scan outputs
are not checked and ``scan_en`` is low in every run, since the layout
flow drives them from its chains (design review, finding B1); the scan
shift check covers them. The bench has a watchdog of 40,000 cycles, and
the partition's own assertions of section 18.5 run in every cycle.

============= ======= =====================================================
Run           Cycles  Inputs
============= ======= =====================================================
``workload``  9,950   ``u_part0``'s inputs in the block bench's workload run,
                      edge for edge (6,144 chain words)
``lanes``     5,500   each lane in turn holds the one template with
                      weights among zero templates and wins every center;
                      pass 0's winner weighs every term 3; each number is
                      used as it is and with every bit inverted
``chain``     2,960   chain words from the west that win and lose on score,
                      tie on score and win or lose on the number, or equal
                      the lane's key; lanes with equal weights, where the
                      lower number wins (562 local wins, 311 score ties)
``config``    1,016   all 64 words written and read back to back, writes
                      and reads of the same word 0 to 2 cycles apart,
                      reads between frames (119 read responses)
``reset``     4,146   frames cut by a functional reset of 3 to 6 cycles or
                      by a reset in test mode, at any column and just after
                      a pass start; reads cut by a reset 0 to 3 cycles after
                      the access (11 resets in test mode)
``reference`` 5,548   the reference templates of each of the four
                      partitions on shower and bright images
============= ======= =====================================================

All six runs together simulate 0.17 s of sign-off's RTL time, far
inside the command's 40 seconds.

20.3 Workload and power
-----------------------

The generator takes the workload's inputs from a simulation of the block
bench's workload run on the derivative's sources, in which the harness
writes ``u_part0``'s inputs at each rising edge (``make part-cases``;
``make check-part-cases`` repeats it and compares the files). The run
ends at the same time as the block's, 69,650 ns, so the partition's power
comes from the same activity as in place.

===================================== =============== ====================
Figure                                In place (2.3,  Own bench (2.5)
                                      2.4)
===================================== =============== ====================
``trg_part_lp`` ``power_mw``          19.148 mW       19.148 mW
goal                                  21.5 mW         21.5 mW
workload time                         69,650 ns       69,650 ns
===================================== =============== ====================

20.4 Coverage and mutants
-------------------------

On this bench alone, the partition's RTL is covered at 100% of its lines
(167 of 167) and branches (51 of 51), as in place. The draw is that of
release 2.3, unchanged: no seed, kept module, extra bench or exclusion.

================ ================ =================== =====================
Draw             In place (2.4)   Own bench (2.5)     Caught anew
================ ================ =================== =====================
all modules      25 of 30         27 of 30            5 and 12, the hop's
                                                      ``col_out_center`` and
                                                      ``col_out_pass``
                                                      without reset
control          18 of 20         20 of 20            100 (``col_out_pass_
                                                      first`` without reset)
                                                      and 111
                                                      (``read_pending``
                                                      without reset)
================ ================ =================== =====================

Every mutant caught in place stays caught. The reset run catches the four
new ones: a reset in test mode or a functional reset leaves the hop's
center or pass outputs at 1, and a reset in test mode cuts a read whose
``read_pending`` then raises ``cfg_rvalid``. Three survivors remain, each
of which shows only under an input that the rules forbid (design review,
finding B3), and no case uses one:

- 8, ``center_stage`` without reset: a chain word right after a reset of
  three or four cycles, which the chain rule forbids;
- 16, ``read_valid[0]`` stuck at 1 in shadow gate 1's enable: a pass start
  within three cycles of an access, which the pass rule forbids;
- 20, ``test_mode`` stuck at 0 at shadow gate 4's test pin: ``test_mode``
  high at a rising edge, which the test_mode rule forbids.

20.5 Cycle goals
----------------

The frame interval and latency stay exact goals of ``trg_top_lp`` (1,056
and 1,085 cycles), where the block measures them. A partition bench
cannot measure them: the merge passes the chain marks on one cycle later,
so the interval and latency at its chain output follow the replayed
inputs and would not move if a lane stage were a cycle late (design
review, finding B4). The partition's configuration drops both goals with
that reason, and its equality with release 2.1 rests on the per-cycle
comparison with the model at its ports.

21 The folded derivative (release 3.0)
======================================

Release 3.0 folds the power-recovered block into a near-square outline,
for a chip slot that has the pixel receiver and the readout both to its
west. The function, RTL, bench and partition layout are those of release
2.3, cycle for cycle, and the block reads the same REVISION (0x0201).
Only the top is laid out anew: its floorplan, pins, fences, power grid,
H-tree and spine, scan order, checks and views. The level is listed
below.

=================== ============ ==========================================
Level               Module       Sources, partition and bench
=================== ============ ==========================================
``trg_top_folded``  ``trg_top``  the sources and bench of ``trg_top_lp``
                                 (section 18), with ``trg_part_lp`` as
                                 released: its GDS, abstract and Liberty
                                 from its own build, whose final DEF keeps
                                 the 2.3 digest
=================== ============ ==========================================

The clock, its modes and uncertainty, the derate and the top's port
budgets are those of sections 12.3 and 13 at 7.0 ns. The partition's
budgets are derived again in section 21.9. The folded top has its own
floorplan and H-tree scripts and shares the grid, placement, routing and
repair scripts of the 4:1 top, which add for it the repeaters at the
partitions' edges, the chains' sides by fence and its spare grid. Every
released layout stays as it is, and the final DEFs of the seven released
levels equal their release digests.

21.1 Outline
------------

The partitions stand in two rows of two, south and north of a spine that
runs east from a west column. The column holds the top's input and
output regions. The column stream runs east through the south row
(``u_part0``, ``u_part1``), turns north in a channel along the east edge
of both rows, and runs west through the north row (``u_part2``,
``u_part3``) back to the column. The floorplan script derives the
outline from the synthesized netlist. The figures of this section are
those of the final layout of the working build, attempt A7 of the record
"Folded derivative: layouts of the top", and "A7's floorplan" below
means its floorplan run.

Each fence needs its cells and memories at 52%. The cells are counted at
their scan twins' area and grown by the factor that the routed 4:1
derivative showed in the same fence, which covers the clock tree, repair
and hold buffers. Memories count at their full area. The needs are
listed below.

================ ======= ================= ============== =================
Fence            Growth  Cells, grown      Memories (um2) Need at 52%
                         (um2)                            (um2)
================ ======= ================= ============== =================
``fence_input``  1.55    173,413           452,132        1,202,972
``fence_output`` 1.85    73,004            96,267         325,520
``fence_config`` 1.80    38,234            0              73,527
================ ======= ================= ============== =================

The configuration fence lies in the spine east of the column and in the
turn channel (section 21.3). The spine there holds 1,596.96 x 90.72 =
144,876 um2, twice the fence's need, and the script stops if the need is
larger. The input and output fences share the column, whose width is
their need over the core's height, (1,202,972 + 325,520) / 2,116.80 =
722.08 um, rounded up to a whole site, 722.40 um. The memories on end
would need at least 703.88 um: four columns of 136.97 um, two lanes of
60 um, 12 um west of the first column, 12 um between the back-to-back
columns and 12 um of halo toward ``u_part0``. The fences' need therefore
sets the width.

The outline's sizes are given below.

=================== ========================= ================================
Item                Size (um)                 Derivation
=================== ========================= ================================
core margins        7.68 west and east,       16 sites and 2 rows, as in 2.0
                    7.56 south and north
west column         722.40                    need of the input and output
                                              fences
partition           763.20 x 1,013.04         as released
channel             30.24                     as the 4:1 top's channels,
                                              0.24 over the specification
turn channel        40.32                     the turn's 98 nets north-south
                                              and their repeaters
spine               90.72                     24 rows, as in section 16.2
core                2,319.36 x 2,116.80       560 rows of 4,832 sites
die                 2,334.72 x 2,131.92       4,977,436 um2, aspect 1.095
=================== ========================= ================================

The die is 2 x 7.68 + 722.40 + 2 x 763.20 + 30.24 + 40.32 = 2,334.72 um
wide and 2 x 7.56 + 2 x 1,013.04 + 90.72 = 2,131.92 um tall. Its area of
4,977,436 um2 lies within the goal of 5,000,000 um2, which leaves the
column about 10 um to grow, and its aspect ratio of 1.095 lies within 0.9
to 1.1. The floorplan script stops if either bound is broken. The chip's
slot for the block is this outline. The core's 560 rows are 268 beside
each partition row and 24 in the spine.

A vertical layer offers a track every 0.48 um, so the turn channel gives
84 tracks on each of Metal2 and Metal4 for the 98 nets that turn. Their
repeaters stand beside ``u_part1``'s side band, 17 to 180 um from the
spine (section 21.9), so the turn channel keeps rows only within 240 um
of the spine on either side. The channel between the partition columns
carries the boundary nets straight across, as in section 14.1, and keeps
rows only in the spine. Placement blockages also cover it south and
north of the spine, so each hop across it stays register to register.
The floorplan takes 944 rows out of the two channels, which would
otherwise lie out of every spare group's reach and hold no cell.

21.2 Partitions
---------------

The partitions' places follow, with each outline's south-west corner
(A7's floorplan).

=========== ===== ========= ========= ====== ============== ==============
Instance    Row   x (um)    y (um)    Orient Column enters  Column leaves
=========== ===== ========= ========= ====== ============== ==============
``u_part0`` south 730.08    7.56      MX     west           east
``u_part1`` south 1,523.52  7.56      MX     west           east
``u_part2`` north 1,523.52  1,111.32  MY     east           west
``u_part3`` north 730.08    1,111.32  MY     east           west
=========== ===== ========= ========= ====== ============== ==============

MX mirrors a partition about its east-west axis, so the south row keeps
its west and east edges and turns the partition's own south edge north,
onto the spine. MY mirrors it about its north-south axis, so the north
row keeps its south edge on the spine and swaps west and east, and the
stream runs west. In both rows the spine therefore faces the edge that
carries ``clk``, the ``cfg_*`` ports, ``rst_n``, ``scan_en`` and
``test_mode``. The 98-pin bands of the side edges lie 17.22 to 180.18 um
from that edge, and so 17 to 180 um from the spine in both rows: from
840.42 to 1,003.38 um in the south row and from 1,128.54 to 1,291.50 um
in the north row.

Each partition's ``clk`` pin stands at the middle of its spine edge, at
x = 1,111.68 um for ``u_part0`` and ``u_part3`` and x = 1,905.12 um for
``u_part1`` and ``u_part2``. MY reverses the order of the other spine
pins along the edge, so they stand 97 to 416 um from the west end of a
north-row outline and 347 to 666 um from that of a south-row outline.
All spine pins lie between x = 827.52 um (``u_part3``) and 2,189.28 um
(``u_part1``), so a controller in the middle of that stretch lies within
681 um of every one, where the 4:1 top's lay up to 1.5 mm from one
(section 12.4).

The column and chain hops are listed below.

=========================== ===================================== ===========
Hop                         Route                                 Wire
=========================== ===================================== ===========
``col_gen``, ``u_part0``    from the input fence into the west    top area
                            band, below the spine
``u_part0``, ``u_part1``    across the channel at equal heights   30.24 um
``u_part1``, ``u_part2``    east into the turn channel, north     about
                            across the spine and back west into   490 um,
                            ``u_part2``'s east band               farthest
                                                                  bit
``u_part2``, ``u_part3``    across the channel at equal heights   30.24 um
``u_part3``, output fence   west from the band above the spine    top area
                            into the output fence's east strip
=========================== ===================================== ===========

In the turn, a bit leaves ``u_part1`` at a height d below the spine and
enters ``u_part2`` at d above it, so its wire runs 2d + 90.72 um north,
451 um for the farthest bit at 180 um, and about 490 um with the jogs
into and out of the channel. The column outputs of ``u_part3`` reach no
register, as on the 4:1 top.

21.3 Fences
-----------

The column holds the input region in its south part and a north-west
block, and the output region in a north strip and an east strip. Every
top unit stands in the fence of section 14.6. The boxes follow, in um
from the die's south-west corner (A7's floorplan).

================ ============================ =================== =================== ===========
Fence            Box                          x (um)              y (um)              Area (um2)
================ ============================ =================== =================== ===========
``fence_input``  column up to the spine's top 7.68 to 730.08      7.56 to 1,111.32    797,356
``fence_input``  north-west block             7.68 to 502.11      1,111.32 to         405,561
                                                                  1,931.58
``fence_output`` north strip                  7.68 to 730.08      1,931.58 to         139,264
                                                                  2,124.36
``fence_output`` east strip, down to the      502.11 to 730.08    1,111.32 to         186,995
                 spine                                            1,931.58
``fence_config`` spine east of the column     730.08 to 2,327.04  1,020.60 to         144,876
                                                                  1,111.32
``fence_config`` turn channel, 240 um south   2,286.72 to         780.60 to           9,677
                 of the spine                 2,327.04            1,020.60
``fence_config`` turn channel, 240 um north   2,286.72 to         1,111.32 to         9,677
                 of the spine                 2,327.04            1,351.32
================ ============================ =================== =================== ===========

The east strip's west edge lies a 60 um lane and the result store's halo
west of the store: 730.08 - 25 - 136.97 - 6 - 60 = 502.11 um. The north
strip's foot is placed so that the output fence meets its need, rounded
down to a row, at 1,931.58 um, which gives the fence 326,259 um2. The
input fence takes the rest of the column, 1,202,917 um2, within 0.01% of
its need. The configuration fence holds 164,230 um2 against its need of
73,527 um2, because the spine's height is set by its routing (section
16.2). Its turn boxes cover only the rows that the turn channel keeps,
240 um on each side of the spine (section 21.1).

The output fence holds the result store on end in the east strip, 25 um
from ``u_part3``. Below the store, the strip is 228 um wide and 284 um
tall, to the store's halo at 1,395.53 um, and faces ``u_part3``'s west
band. It holds ``res_store`` and the repeaters of ``u_part3``'s outputs
that leave for the output fence, the chain word and the eight scan
outputs (design review, finding O3). A held ``sg13g2_buf_8`` stands 4 um
west of each of these pins that has a load, 35 in all. The north strip
lies along the ``cand_*`` pins. The input fence holds the eight memories
with their lanes and the pixel gap, and the column's east side faces
``u_part0``'s west band, where ``col_gen``'s outputs enter. In the
placement of the folded top, the input side's cells gather in the lanes,
the gap and the column's spine rows, and the north-west block holds few
of them.

The configuration fence holds ``cfg_ctrl`` and the buffers of the
configuration bus in the spine. The repeaters of the turn stand in the
turn channel, and like every cell of no unit they join the fence in
which they stand (section 14.6).

21.4 Memories
-------------

Every memory stands on end, as in section 14.2. A flat memory blocks
Metal1 to Metal4 under it and leaves only east-west Metal5 to cross it,
while the fold turns the column's traffic north-south. On end, Metal2 and
Metal4 run free in the lanes between the memories, and Metal5 crosses
them. The places follow (A7's floorplan). Columns count from the west.

================== ====== ===== ====== ===== ==================== ====================
Memory             Column Place Orient Pins  x (um)               y (um)
================== ====== ===== ====== ===== ==================== ====================
correction table   1      south R90    east  37.87 to 156.65      22.44 to 439.08
bank 0             1      north R90    east  19.68 to 156.65      589.08 to 1,009.03
bank 1             2      south R270   west  216.65 to 353.62     19.13 to 439.08
bank 2             2      north R270   west  216.65 to 353.62     589.08 to 1,009.03
bank 3             3      south R90    east  365.62 to 502.59     19.13 to 439.08
bank 4             3      north R90    east  365.62 to 502.59     589.08 to 1,009.03
bank 5             4      south R270   west  562.59 to 699.56     19.13 to 439.08
bank 6             4      north R270   west  562.59 to 699.56     589.08 to 1,009.03
result store       output north R270   west  568.11 to 705.08     1,401.53 to 2,104.36
================== ====== ===== ====== ===== ==================== ====================

Columns 1 and 2 face each other across a 60 um lane (156.65 to 216.65
um), and columns 3 and 4 across a second one (502.59 to 562.59 um).
Columns 2 and 3 stand back to back, 12 um apart. Each column holds one
memory below and one above a gap of 150 um at the middle of the south
row (439.08 to 589.08 um), through which the pixel stream enters from the
west pins. The correction table is the first memory east of the pixel
pins. The north memories end 11.57 um below the spine.

The result store, 702.83 um on end, stands 25 um west of ``u_part3`` and
20 um below the core's north edge, with its pins west toward the lane of
the east strip.

21.5 Pins
---------

Every signal pin is on the west edge, on Metal3, with the shapes and
pitches of release 2.0 (section 14.3): the pins of a bus 2.1 um apart,
and each scan band of eight pins 3.36 um apart. The pins follow from
south to north (A7's floorplan, unchanged in its final DEF).

======================= ==== ===== ==================== =====================
Group                   Dir  Pins  y (um)               Facing
======================= ==== ===== ==================== =====================
``pix_valid``           in   1     480.48               the memories' gap
``pix_last``            in   1     482.58               the memories' gap
``pix_first``           in   1     484.68               the memories' gap
``pix_data``            in   32    486.78 to 551.88     the memories' gap
``pix_busy``            out  1     553.98               the memories' gap
``scan_in``             in   8     557.76 to 581.28     the memories' gap
``clk``                 in   1     1,065.96             the spine's middle
``scan_en``             in   1     1,066.38             the spine
``rst_n``               in   1     1,099.98             the spine
``test_mode``           in   1     1,104.18             the spine
``cand_data``           out  64    1,902.18 to 2,034.48 the output fence
``cand_first``          out  1     2,036.58             the output fence
``cand_last``           out  1     2,038.68             the output fence
``cand_valid``          out  1     2,040.78             the output fence
``scan_out``            out  8     2,044.56 to 2,068.08 the output fence
======================= ==== ===== ==================== =====================

The floorplan script fixes ``clk`` at the spine's middle and holds each
functional group to a stretch of the edge: the pixel pins to the gap
(444.08 to 554.08 um), the reset and test pins to the spine (1,025.60 to
1,106.32 um) and the candidate pins from 30 um below the output fence's
north strip to 50 um below the core's north edge (1,901.58 to 2,074.36
um). Each scan band stands one band pitch above the highest pin of its
bus, as in 2.0. The north, east and south edges carry only supply pins
(section 21.7).

21.6 Clock
----------

The ``clk`` pin is on the west edge at the spine's middle. The root
buffer stands at the die's center, (1,167.36, 1,065.96) um, which falls
in the spine, and the wire from the pin to the root is shared by every
tap. From the root the trunk runs along the spine on TopMetal2, with its
drops on TopMetal1, to three branch buffers. Each branch buffer drives a
tap buffer for each of its taps, so every tap is three buffers from the
pin (root, branch and tap buffer). The branches follow.

========== ========== ==================================== ====================
Branch     x (um)     Taps                                 Tap buffer y (um)
========== ========== ==================================== ====================
column     368.88     input, output                        1,028.16, 1,099.98
west       1,111.68   ``u_part0``, ``u_part3``, spine west 1,028.16, 1,099.98,
                                                           1,065.96
east       1,905.12   ``u_part1``, ``u_part2``, spine east 1,028.16, 1,099.98,
                                                           1,065.96
========== ========== ==================================== ====================

The column branch stands at the column's middle, and the region taps are
points in the column's spine rows. The partition branches stand in the
spine at the x of the partitions' ``clk`` pins, and their tap buffers
two rows above the spine's foot and three rows below its top, next to
the pins. The root is
about 800, 56 and 740 um from the three branch buffers, so the branches
are not matched in length. The top's tap buffers are sized instead, as on
the 4:1 top (section 15.1).

The tree's cells follow.

=================== ============================================================
Cell                Choice
=================== ============================================================
root, branches      ``sg13g2_buf_16``
partition taps      ``sg13g2_buf_8``
top taps            ``sg13g2_buf_2`` to ``sg13g2_buf_16``, the size whose delay
                    lies nearest that of the partitions' tap buffers
pads                ``sg13g2_buf_4`` between a top tap and its tree, added
                    until the tree lies within 0.08 ns of the partition's
                    own tree delay at slow, taken from its Liberty
region trees        ``sg13g2_buf_4`` to ``sg13g2_buf_16``, clusters of at most
                    six sinks within 60 um on ``sg13g2_buf_2``, 0.15 ns skew
                    target, as on ``trg_top_lp``
=================== ============================================================

A partition hangs on its own tap, a register or memory in the input or
output fence on that fence's tap, and every other top register, in the
spine or the turn channel, on the nearer spine tap. A spine tap without
sinks is removed. The trunk and branches stay on TopMetal1 and
TopMetal2, and the tree's buffers are held against repair. The tap
report (section 15.2) holds the spread of the taps to 100 ps at slow,
and the flat clock script measures the insertion delay and the skew. In
A7 the eight taps arrive 0.742 to 0.774 ns after the ``clk`` pin at slow,
a spread of 32 ps.
``rst_n``, ``scan_en`` and ``test_mode`` reach the partitions through
buffer trees in the spine, as on the 4:1 top.

21.7 Power grid
---------------

The grid is that of section 14.5 in kind and is built by the 4:1 top's
grid script on the folded outline. Its straps follow. An offset runs
from the core's south or west edge to the center line of the first
``VDD`` strap, and each ``VSS`` strap lies one width and one spacing
beyond its ``VDD`` strap.

========== =========== ========== ============ ========== =========== ======================
Layer      Direction   Width (um) Spacing (um) Pitch (um) Offset (um) Where
========== =========== ========== ============ ========== =========== ======================
Metal1     east-west   0.44                    7.56       0           every row
TopMetal1  north-south 5.0        5.0          75.6       10.0        column, spine and
                                                                      channels
TopMetal2  east-west   6.0        6.0          116.0      6.0         whole die, partitions
                                                                      included
TopMetal1  north-south 4.0        4.0          30.0                   over each memory on
                                                                      end, 4 um halo
========== =========== ========== ============ ========== =========== ======================

TopMetal1 is closed over the partitions while the grid is built, so the
top crosses them on TopMetal2 alone, and each TopMetal2 strap joins the
TopMetal1 pins of the partitions below it. The memory straps join each
memory's Metal4 stripes by stacked vias, as in section 14.5. The supply
pins are the strap ends at the die edges, 10 um deep: TopMetal2 on the
west and east edges and TopMetal1 on the south and north edges. A strap
end that a memory's keep-out cuts shorter than 10 um gets a pin no
longer than the end itself. The grid run of A7 made 19 TopMetal2 straps
a net, 38 ends each, and TopMetal1 ends of the column's and turn
channel's straps on the south and north edges (20 of ``VDD``, 16 of
``VSS``). One of them is short, the ``VSS`` end at x = 556.88 um on the
south edge, whose pin is 8.19 um deep.

The grid builder can close a memory's straps with a TopMetal2 stripe
narrower than a strap. Such a stripe breaks the kit's rule TM2.bR if it
runs along a strap of the other net for more than 50 um at less than
5 um, since the strap is wider than 5 um. The grid script therefore
takes out, after the grid is built, every TopMetal2 stripe narrower than
6.0 um that runs along a strap of the other net in that way, and the
grid check then shows that every shape still reaches its straps. On the
folded top this removes one stripe, a 2 um ``VDD`` stripe at
y = 2,122 um, 156 um long and 4.44 um north of the northmost ``VSS``
strap, which closed the result store's straps north of the store and
failed the sign-off of attempts A5 and A6. The released tops' grids hold
narrow stripes too, but none runs that close along a strap, so their
grids do not change. While the signal nets are routed, an obstruction
3 um beyond each side keeps them off every TopMetal2 strap wider than
5 um, as on the 4:1 top.

The formula of section 16.3 gives the straps' drop. With the block's
goal of 116 mW, 96.7 mA a net at 1.2 V, fed from both ends of 19 straps
of 6.0 um (114 um a net) and 2,334.72 um long, the middle of the die
drops 96.7 mA x 0.0145 x 2,334.72 um / (8 x 114 um) = 3.6 mV, or 0.30%,
where the same formula gave 1.18% on the 4:1 top. The top's limit stays
1.5%, measured by sign-off with the feed at the supply pins. The
partition's share is unchanged, since its TopMetal1 pins are fed every
116 um as before.

21.8 Scan chains and spare cells
--------------------------------

The eight chains follow the fold. Chain k enters at ``scan_in[k]``,
passes the input side, which is every top scan flop outside the output
fence, and a lockup latch (``sg13g2_dllrq_1``), since ``u_part0`` hangs
on another branch of the tree. It then runs through ``u_part0`` to
``u_part3`` along the fold, passes the output side, which is every scan
flop in the output fence, and leaves at ``scan_out[k]`` through a buffer.
A flop's side is taken from the fence it belongs to, not from its place,
because after global placement the ``cand_data`` registers at the north
strip's lower edge can stand just outside the fence's box. The placement
orders each side by place after global placement and again after the
timing-driven placement, as on the 4:1 top. In A7 each chain has 173 or
174 top flops on the input side and 56 or 57 on the output side.

The top has 12 spare groups, as on the 4:1 top, on the grids below. The
reach is that of section 14.7, the farthest row point from a grid point.

======================================= ======= ============= ==========
Area                                    Grid    Cell (um)     Reach (um)
======================================= ======= ============= ==========
west column, core height                2 x 4   361.2 x 529.2 445
spine east of the column                4 x 1   399.2 x 90.7  245
======================================= ======= ============= ==========

The column's grid points south of the spine fall in the lanes between
the memories. The turn channel holds no group, but it keeps rows only
within 240 um of the spine (section 21.1). Its farthest row point,
(2,327.04, 780.57) um, lies 490.29 um from the easternmost spine group,
so every row lies within the top's reach limit of 560 um (section 14.7).
The spare report of A7 passes with 12 groups of 11 cells, all free, and
no fault.

21.9 Partition budgets for eight placements
-------------------------------------------

The partition's budget set must hold in the four folded placements and
the four of release 2.3, by the rule of section 12.4: an output's maximum
delay and its neighbor's input maximum add up to at least the period,
plus the wire between the pins, the tap spread (0.10 ns) and the 5%
derate on up to 2.0 ns of unshared tree (0.20 ns). The released set adds
up to 4.9 + 2.5 = 7.40 ns and leaves 0.10 ns for the wire, which covers a
30 um channel (0.05 ns). The hops within a row still cross such a
channel.

The turn is about 490 um long for its farthest bit (section 21.2), and
the partition's output drivers are sized for a load of 10 fF. Each of
``u_part1``'s side-band outputs that has a load therefore drives a held
repeater (``sg13g2_buf_8``) 4 um east of its pin in the turn channel, 98
in all, and the wire with its repeater takes about 0.35 ns at the slow
corner. The turn then needs 7.0 + 0.35 + 0.10 + 0.20 = 7.65 ns, 0.25 ns
more than the released set gives (design review, finding O4). The set is
therefore derived again from the released partition's measured arrivals,
so that one set leaves the turn its wire and repeater, and the released
layout of ``trg_part_lp`` is checked against it by its own sign-off run,
with its final DEF unchanged. The longer wire of the turn only adds to
hold.

The new set is derived from the room that the released partition leaves
each group of ports: the largest delay outside the partition that its own
paths still meet at the slow corner, read on sign-off's extraction of
the routed ``trg_part_lp`` by ``scripts/budget_arrivals.tcl``. The slack
columns come from sign-off's timing of the same layout with each set. For
the outputs, the script's room reads about 0.10 ns below what sign-off's
slack implies, so those rows err on the safe side.

=================== ====== ========== ========== ========== ============ ============
Group               Mode   Room (ns)  Released   New (ns)   Slack,       Slack, new
                                      (ns)                  released     (ns)
                                                            (ns)
=================== ====== ========== ========== ========== ============ ============
``col_in_*``        func   4.285      2.50       2.85       1.785        1.435
``chain_in_*``      func   3.200      2.50       2.85       0.700        0.350
``col_out_*``       func   5.421      4.90       5.10       0.626        0.426
``chain_out_*``     func   5.510      4.90       5.10       0.714        0.514
``cfg_*`` inputs    func   4.479      2.00       2.00       2.479        2.479
``cfg_rdata``       func   5.282      2.00       2.00       3.386        3.386
``cfg_rvalid``      func   6.153      2.50       2.50       3.757        3.757
``rst_n``           func   4.125      3.50       3.50       0.626        0.626
``scan_in``         func   6.179      5.40       5.65       0.779        0.529
``scan_out``        func   2.732      2.00       2.30       0.839        0.539
``scan_in``         shift  39.179     30.50      30.95      8.679        8.229
``scan_out``        shift  19.232     10.00      10.00      9.339        9.339
=================== ====== ========== ========== ========== ============ ============

The chain inputs bind, because their paths hold the merge compare. The
inputs take 0.35 ns more, which leaves the chain inputs 0.350 ns, and the
outputs 0.20 ns more, so a column or chain hop adds up to 5.10 + 2.85 =
7.95 ns and leaves 7.95 - 7.0 - 0.10 - 0.20 = 0.65 ns for the wire. The
turn's 0.35 ns then keeps 0.30 ns of margin. The scan ports move by the
same rule, to 2.30 + 5.65 = 7.95 ns in ``func`` and 10.00 + 30.95 = 40.95
ns in ``shift``, which leave 0.65 ns each. The configuration, reset and
test ports face the spine in both tops and keep their budgets. No
maximum falls and every minimum, the hold side, stays as released, so a
placement that kept to the released set keeps to the new one. This
covers the four placements of release 2.3, where the wire of a hop reads
0.0001 ns on the routed top. The new set follows.

=============================== ====== ================= =================
Ports                           Mode   Input (ns)        Output (ns)
=============================== ====== ================= =================
``col_in_*``, ``chain_in_*``    both   -0.25 to 2.85
``col_out_*``, ``chain_out_*``  both                     0.00 to 5.10
``cfg_*`` inputs                both   -0.25 to 2.00
``cfg_rdata``                   both                     0.00 to 2.00
``cfg_rvalid``                  both                     0.00 to 2.50
``rst_n``                       both   -0.25 to 3.50
``scan_in``                     func   3.00 to 5.65
``scan_out``                    func                     -3.25 to 2.30
``scan_in``                     shift  19.25 to 30.95
``scan_out``                    shift                    -19.50 to 10.00
=============================== ====== ================= =================

Before placement, the hop estimate (``scripts/hop_estimate.tcl``) judges
every partition hop of the folded top on the floorplan's wires against
the budget set, and placement waits for its report (``reports/hops.txt``
in the level's build folder). A hop's wire is the arrival at the
receiving pin less the least arrival of the same output over all four
copies, so a driver slowed by a long wire counts with the wire. Its
allowance is the two budgets less the period, the tap spread and the
derate. In A7 the turn reads 0.341 ns against the 0.650 ns that the new
set allows, and each hop across a channel 0.001 ns. The released set
allows the turn 0.100 ns, and the estimate must fail on it (``make
top-check-hops``). The flat timing script judges every hop again on the
routed top.

The top's repair limits its own share of each path into or out of a
partition to what the budget set leaves it, counted from the
partition's clock pin without the top's clock latency. An output's
limit then holds the partition's clock-to-output arc, which contains the
partition's own clock tree of about 1.2 ns. On a hop between two
partitions the limit charged that tree to the wire and made the turn
miss by 0.345 ns at global route (A2 of the layout record). A partition
pin whose net reaches only other partitions, through buffers and
inverters alone, therefore gets no limit from the repair and is left to
the flat timing check. No released top has such a net, so their repair
is unchanged.

21.10 Targets of the folded derivative
--------------------------------------

The folded derivative's targets and the run or check that measures each
are listed below.

========================= ============================== ===================================
Target                    Limit                          Measured by
========================= ============================== ===================================
setup and hold slack      0 ns or more in every mode,    sign-off of ``trg_top_folded`` in
                          setup at slow, hold at fast    ``func`` and ``shift``, and the
                                                         flat timing script
partition budgets         one set, held in all eight     sign-off of ``trg_part_lp`` with
                          placements                     the set, and the flat timing
                                                         script on every hop of both
                                                         derivative tops
tap arrival spread        100 ps, slow corner            tap report of the H-tree script
skew                      0.6 ns over all flops and      flat clock script
                          memory clock pins
insertion delay           5.1 ns                         flat clock script
hold buffers              10% of standard-cell area      the top's hold-buffer report
static IR drop, top       1.5%                           sign-off, fed at the supply pins
die area                  5,000,000 um2                  floorplan script and sign-off's
                                                         die-area goal
aspect ratio              0.9 to 1.1                     floorplan script and floorplan
                                                         check
utilization, routed       54% within one point in the    floorplan check of the routed
                          partitions, as released, at    ``trg_part_lp`` and of the routed
                          most one point above 52% in    folded top, by fence
                          the input and output fences,
                          and the configuration fence
                          reported
signal pins               all on the west edge, in the   floorplan check of the folded top
                          order and bands of section
                          21.5
power, block              116 mW on the workload at      sign-off goal on ``power_mw``,
                          typical                        given in the record beside the
                                                         105.14 mW of ``trg_top_lp``
frame interval, latency   exactly 1,056 and 1,085        sign-off goals on the bench
                          cycles                         figures
DRC, LVS                  clean, the kit's extra rules   sign-off, and the top's DRC run
                          included                       with the extra rules
scan                      all eight chains shift         scan shift check
reset                     no control output unknown      reset check from an unknown start
                          after reset
sign-off                  SIGNOFF PASS, with             whole sign-off runs of both
                          ``trg_part_lp`` passing        levels
========================= ============================== ===================================

A7 meets every target above. Its figures follow, from the flow's own
reports (flow), its whole sign-off run in the working build (sign-off)
and the project's checks of its final netlist and DEF (checks). The flow
gives setup at the slow and hold at the fast corner on its own
extraction.

========================== ====================================== ============== ===========
Figure                     A7                                     Limit          Run
========================== ====================================== ============== ===========
setup slack, flow          +0.57 ns                               0 ns           flow
setup slack, sign-off      +0.559 ns                              0 ns           sign-off
setup slack, flat          +0.533 ns, ``func`` at slow            0 ns           checks
hold slack, flow           +0.10 ns                               0 ns           flow
hold slack, sign-off       +0.111 ns                              0 ns           sign-off
hold slack, flat           +0.082 ns, ``func`` at fast            0 ns           checks
partition ports            every group of all four partitions     new set        checks
                           within the new set                     (21.9)
tap arrival spread, slow   32 ps                                  100 ps         flow
skew                       0.265 ns                               0.6 ns         checks
insertion delay            2.333 ns                               5.1 ns         checks
hold buffers               649, 9,217 of 263,710 um2, 3.50%       10%            flow
static IR drop             0.22%                                  1.5%           sign-off
``fence_input``            51.2% of 1,202,917 um2                 53%            flow
``fence_output``           46.5% of 326,259 um2                   53%            flow
floorplan and pins         pass                                   21.1 to 21.5   checks
turn, floorplan estimate   0.341 ns                               0.650 ns       flow
spare groups               12 of 11 cells, farthest row           560 um         flow
                           490.29 um, no fault
edge repeaters             133 (98 of ``u_part1``, 35 of          one a loaded   flow
                           ``u_part3``)                           side-band
                                                                  output
power on the workload      105.38 mW                              116 mW         sign-off
frame interval, latency    1,056 and 1,085 cycles                 exactly        sign-off
DRC, LVS                   0 markers, LVS pass                    clean          sign-off
DRC, extra rules           0 markers                              clean          DRC run
scan                       128 bits through each of 8 chains      all shift      checks
                           of 1,637 to 1,643 flops
reset                      every control known in the 400 cycles  none unknown   checks
                           after reset
sign-off                   SIGNOFF PASS, 30 checks passed         PASS           sign-off
========================== ====================================== ============== ===========

The power sits beside the 105.14 mW of ``trg_top_lp``. The same sign-off
run kills 26 of 30 mutants (86.7%) and 18 of 20 control mutants (90%),
covers 100% of lines and 99.3% of branches, and reads a cell area of
263,710 um2 and 1,357,733 um of wire. The checks also find the reset
timing met, the top's Liberty views within their tolerance at all 122
ports at slow and fast, the final netlist equivalent to the RTL with
``scan_en`` and ``test_mode`` low, and the worst output path 2.081 ns
(``out_fmt`` to ``cand_*``). The floorplan check fails on each of its
folded bad cases, and the hop estimate fails with the budget set of
release 2.3. The DRC run with the
kit's extra rules is a run of sign-off's DRC alone. It treats the
partition and the memories as black boxes, as the whole run does, and
does not check density. The utilization report gives the input and
output fences only, so the configuration fence's figure, which the
targets ask to be reported, is not given.

22 The smaller derivative with single-port banks (release 3.1)
==============================================================

Release 3.1 is a derivative of the power-recovered block for a chip with
less room for it. The frame store keeps its seven banks and three slots,
but each bank is a single-port macro of half the two-port bank's area,
and the outline is sized again from the top's needs. At 52% utilization
every um2 of memory in a fence takes about 1.9 um2 of outline, so the
banks' saving of 205,754 um2 makes the die about a tenth smaller. Every
word at every port equals that of release 2.3 for every input, and
``REVISION`` reads 0x0201. Only the frame interval and the latency
change, within the specification's 1,450 and 1,470 cycles (section
22.4). The level is listed below.

=============== ============ ==============================================
Level           Module       Sources, partition and bench
=============== ============ ==============================================
``trg_top_sp``  ``trg_top``  the sources of ``trg_top_lp`` (section 18) with
                             ``eco/release-3.1.patch`` and
                             ``eco/release-3.3.patch`` applied, with
                             ``trg_part_lp`` as released (its GDS, abstract
                             and Liberty from its own build, whose final DEF
                             keeps the 2.3 digest), tested by the block
                             bench of ``trg_top_lp`` with one new run
                             (section 22.10)
=============== ============ ==============================================

The release 3.1 patch changes the frame store controller (``fs_ctrl``),
gives ``col_gen`` a wait input, and adds the single-port bank's wrapper
(``rtl/mem_bank_sp.sv``). Elsewhere it changes only what a report or a
failing test gives the reason for. The release 3.3 patch adds the write
budget of section 22.4 to ``col_gen`` and ``in_rx`` and the limit checks
of section 22.10 to the bench. The sources of 2.0 and the earlier
patches do not change. The clock, its modes and uncertainty, the derate,
the 7.0 ns constraints and the top's port budgets are those of sections
12.3 and 13. The partitions stand in one row in orientation R0, as in
2.3, and keep the budget set of section 21.9, which holds in these
placements too. The channels between them are 62 sites wide, 29.76 um.
Every other released layout stays as it is, and its final DEF equals its
release digest.

22.1 Frame store on single-port banks
-------------------------------------

The bank map, the slot addresses and the column reads are those of
section 4.2. A frame's pixels arrive in raster order, pixel n = 22r + q,
two to a word. Since n and q + r differ by 21r, pixel n lies in bank
n mod 7, and seven consecutive pixels fill one word of every bank, each
at its own address. The writer gathers the corrected pixels in groups of
seven, group m holding pixels 7m to 7m + 6, and writes a whole group to
the seven banks in one cycle. A group is complete when its bank-6 pixel
arrives, with a word whose low pixel lies in bank 5 (both pixels belong
to the group) or in bank 6 (the high pixel starts the next group). A
frame has 484 = 69 x 7 + 1 pixels. Its last word, pixels 482 and 483 of
row 21, completes group 68 and leaves pixel 483 alone in group 69, which
is written to bank 0 in the next cycle.

Every bank cycle is a column read of all seven banks in the scoring
slot, a group write of all seven banks (bank 0 alone for group 69) in
the receiving slot, or idle. A write has priority and never waits. At
the input's full rate a group completes every three or four words, so
the writer takes at most one cycle in three or four, and group 69 one
more. Each bank's address, write data and enables are chosen a cycle
ahead and registered, with one address register per bank for reads and
writes, so the macro's inputs come from registers as in 2.3. The
wrapper loads its read-data register only in the cycle after a read.

The write pipeline follows, counted from the cycle u in which ``in_corr``
presents a corrected word.

======= ====================================================================
Cycle   Event
======= ====================================================================
u       ``fs_ctrl`` drives ``read_wait`` high if the word completes a
        group, or if the frame's last word was presented in u - 1.
        ``col_gen`` issues no read in this cycle.
u + 1   Write stage A holds the word's pixels and addresses. At the end
        of the cycle the gather registers (one pixel and one address per
        bank) take both pixels, and the bank registers take the group
        write: the word's own pixels of the group and the gathered pixels
        for the other banks. A read issued in u would have taken the bank
        registers at this edge.
u + 2   The seven banks write.
u + 3   After the frame's last word only, bank 0 writes group 69.
======= ====================================================================

``pix_busy`` keeps the slot rule of section 4.2, and the writer raises it
only through the write budget of section 22.4.

A frame commits when ``in_rx`` takes its last word, and ``engine_idle``
and the capture of the committed slot and frame number keep the timing
of 2.3 exactly. The writer drains the last groups after the commit, and
groups 68 and 69 reach the banks about seven cycles after it (five
cycles of ``in_corr`` and two of the writer). They hold row 21, columns
14 to 21, which pass 0 first reads about 340 columns after the engine
starts. A commit held back for these groups would let a configuration
write behind the frame take effect ahead of its record, and the next
frame's header change the slot and number before their capture (design
review, finding S2).

The bank enables are scan flops, so a scan shift may write the banks, as
it may in 2.3. This is harmless, because a functional reset follows the
shift and frees every slot, and every word that a pass reads is written
before it is read.

22.2 Wait of the column generator
---------------------------------

``col_gen`` takes ``read_wait`` from the frame store. In a cycle with
the wait high its sequencer holds (column, center row and pass do not
advance), it issues no read, and the column marks of that cycle are
invalid. The column leaves three stages later with ``col_valid`` low, and
the chain start word shows the same gap ``PART_DELAY`` cycles later. The
last-column, start and slot-free events are qualified by the wait, so a
write on a frame's last column frees the slot exactly once, and a frame
start waits one cycle for a write. The partition counts valid columns
and pass edges, so its input rules (interface section 3.4) allow these
gaps.

22.3 Hazards and assertions
---------------------------

The cases below are those in which the writer meets a read, a frame's
end, a reset or the next frame. Each behaves as stated, and the words at
every port stay those of 2.3.

=============================== ============================================
Case                            Behaviour
=============================== ============================================
frames back to back at the full Each group write holds one column of the
rate while a frame is scored    scored frame, 70 for each frame that
                                arrives. The slot rule admits at most two
                                frames during one scoring, so no input
                                word waits for the write budget.
frames cut by the next header   Each group write of a cut frame holds a
while a frame is scored         column too, and a cut frame frees its
                                slot. Once the writes of one scoring have
                                held 210 columns, ``pix_busy`` holds the
                                input until that scoring's last column.
write on a frame's last column  The last column is read in the next cycle,
                                the slot is freed once, and the next frame
                                starts one cycle later.
write on a pass's first column  The first column leaves one cycle later
                                with its ``col_pass_first`` mark. The gap
                                changes no window and no pass swap.
frame cut by reset with a group The reset clears the write flags and the
half gathered                   bank enables, so no group of the cut frame
                                is written after it. The gather registers
                                have no reset, but the next frame starts at
                                pixel 0 in bank 0, and its first group is
                                written only with its bank-6 pixel, when all
                                seven gather registers hold its own pixels.
frame cut by a malformed packet The aborted frame's complete groups go to
with a group half gathered      its own slot, which is freed, as in 2.3.
                                The half group is never written, and the
                                next frame takes the slot and starts a
                                fresh group.
reset in test mode between      The reset clears the write flags and the
gathering and writing           bank enables at once, between two edges,
                                so the gathered group is dropped and no
                                bank is enabled at the next edge.
header taken while the last     Groups 68 and 69 carry the committed
groups are written              frame's slot in the writer's own
                                registers. Group 69 takes bank 0's gathered
                                pixel one edge before the next frame's
                                first word can reach it, and the next
                                frame's first group completes with its
                                fourth word. Its header's slot and number
                                are captured after the commit, as in 2.3.
=============================== ============================================

The assertions below stand in ``fs_ctrl`` for simulation only. Every
bench run checks them in every cycle from the first reset that reaches
the unit, since its registers may start in any state. Each must be seen
to fire once on a deliberately wrong change of its own.

============================ ===============================================
Assertion                    Condition
============================ ===============================================
``bank_one_access``          no bank is read and written in one cycle
``group_one_slot``           every pixel of a written group was gathered
                             for the slot to which the group is written
``group_written_once``       no group of a frame is written twice, and the
                             write of group 69 finds groups 0 to 68 written
``word_written_before_read`` no column read reaches a word of a slot before
                             that word's group has been written since the
                             frame began to arrive in the slot
============================ ===============================================

22.4 Frame interval and latency
-------------------------------

A frame costs 70 write cycles (groups 0 to 69). The column generator
holds in every cycle in which the writer takes the banks, so a record
leaves one cycle after its 2.3 cycle for each group write between its
frame's engine start and its last column read. A frame that finds the
engine idle and has no input behind it until its record leaves after
1,088 cycles, because its own last groups hold three columns of its
first pass. Frames that arrive during its scoring add their writes: two
frames at the full rate, which fill the store, give 1,228 cycles. Frames
sent back to back at the full rate leave 1,126 cycles apart, each
scoring stretched by the 70 writes of the next frame.

Frames cut by the next header free their slot, so the slot rule alone
does not bound the writes into one scoring. ``col_gen`` therefore counts
the columns held since the engine started the frame being scored, and
once 210 are held, the writes of three frames, ``in_rx`` keeps
``pix_busy`` high until that frame's last column read, inside a packet
too. Up to six words taken before ``pix_busy`` rises are still on their
way to the writer, and they complete at most two groups and the tail
group. No scoring therefore holds more than 213 columns. A frame that
finds the engine idle starts in the cycle after its commit, or one cycle
later when the write of a group that one of its last words completed
falls in that cycle (section 22.2). Its latency is therefore at most
1,085 + 1 + 213 = 1,299 cycles for every input. A queued frame, one
committed before the last column read of the frame ahead, starts with
that read, which bounds the frame interval at 1,056 + 213 = 1,269 cycles
for every input. A frame committed at that read or later, in the 28
cycles before the ``cand_last`` ahead, starts as with the engine idle.
Its record leaves at most 1,299 cycles after its own last word, and
therefore at most 1,299 cycles after that ``cand_last``. Committed
frames alone hold at most 143 columns of one scoring before the store
is full, so only cut frames reach the budget.

The bounds and the figures that the bench measured on the RTL of
release 3.3 are given below beside those of 2.3.

============================== ============ ============== ========== ==========
Figure                         Release 2.3  Bound          Measured   Limit
============================== ============ ============== ========== ==========
frame interval, queued frame   1,056        1,269          1,268      1,450
frame interval, back to back   1,056        \-             1,126      1,450
frame interval, workload run   1,056        \-             1,106      1,450
latency, engine idle, every    1,085        1,299          1,297      1,470
input
latency, engine idle, no input 1,085        \-             1,088      1,470
behind the frame
============================== ============ ============== ========== ==========

In the bench's workload run the first frames find the engine idle, and
their writes hold no column, so its mean lies below the back-to-back
figure. The bench measures the workload and latency run figures as
``bench_frame_cycles`` and ``bench_latency_cycles``, which the sign-off
goals hold to the limits. The writer run measures the others and holds
every whole frame's record to both limits (section 22.10): its frames
cut while a frame is scored give the worst latency and interval, and the
first of its four frames sent back to back the back-to-back interval.

22.5 Single-port bank
---------------------

Each bank is an ``RM_IHPSG13_1P_256x16_c2_bm_bist`` behind the wrapper
``rtl/mem_bank_sp.sv``, which ties the BIST inputs inactive, ``A_DLY``
high and the bit mask to full writes. Its figures follow, from the kit's
Liberty files at the three corners, read as in section 12.2. The read is
the clock-to-output delay of a rising ``A_DOUT`` from the table's first
entry (smallest clock transition, 0.8 fF) to its last (largest clock
transition, 64 fF). Setup and hold are the larger of the rise and fall
tables, first at the smallest transitions of clock and pin and then the
largest in the table. The tables' clock transitions run from 8 to 595 ps
at slow, from 5.6 to 476 ps at typical and from 4 to 380 ps at fast.

======== ============ ================== ================== ================== ==================
Corner   Read (ns)    Address setup (ns) Address hold (ns)  Data setup (ns)    Data hold (ns)
======== ============ ================== ================== ================== ==================
slow     4.99 to 5.30 -0.59, up to -0.07 0.85, up to 1.38   -0.57, up to -0.05 0.74, up to 0.90
typical  2.98 to 3.18 -0.33, up to 0.06  0.52, up to 0.93   -0.31, up to 0.08  0.45, up to 0.56
fast     1.83 to 1.96 -0.18, up to 0.11  0.34, up to 0.64   -0.17, up to 0.12  0.30, up to 0.36
======== ============ ================== ================== ================== ==================

The enables' setup and hold equal those of the two-port bank at every
corner (section 12.2). The two banks compare as follows, from the kit's
abstracts and the Liberty files.

============================== ==================== ====================
Figure                         1P 256x16            2P 256x16
============================== ==================== ====================
outline in R0                  236.80 x 118.78 um   419.95 x 136.97 um
area                           28,127.10 um2        57,520.55 um2
seven banks                    196,889.73 um2       402,643.86 um2
read, slow                     4.99 to 5.30 ns      5.07 to 5.39 ns
data hold, slow                0.74, up to 0.90 ns  0.81, up to 0.98 ns
address hold, slow             0.85, up to 1.38 ns  0.85, up to 1.38 ns
leakage, typical               49.50 nW             79.73 nW
============================== ==================== ====================

The single-port bank has its signal pins on Metal2 along one long edge
and its supply pins on Metal4 across the macro, like the other memories
(section 14.2). Its read leaves 7.0 - 0.2 - 1.05 x 5.30 - 0.2 = 1.03 ns
at slow for the wire to the read-data register, and the result store
still binds the memory read margin of section 16.4. Address and data
need up to 1.38 ns of hold at slow, which the hold repair gives every
bank input, as in 2.3.

22.6 Outline
------------

The die keeps the height of 2.3, 1,118.88 um, set by the released
partitions, the 24-row spine and the margins, and its width follows the
top's needs. Utilization counts cells and memories over the fence, and
the input fence covers the input region and the spine from the core's
west edge to the center line of ``u_part1`` (section 14.6).

In 2.3 that fence held about 173,500 um2 of cells and 452,132 um2 of
memories, 47.4% of its 1,319,853 um2. With single-port banks it holds
246,378 um2 of memories (seven banks and the correction table's 49,488.50
um2) and a few thousand um2 more of cells for the writer, about 423,000
um2 in all, which needs about 813,000 um2 of fence at 52%. For an input
region W um wide the fence holds W x 1,013.04 um2 above the spine and
(W + 763.20 + 30.24 + 381.60) x 90.72 um2 in it, W x 1,103.76 + 106,600
um2 in all. The region is therefore about 640 um wide, and 626 um at
the floorplan check's ceiling one point above 52%. The output region
stays at its floor as released, 244.8 um, the result store on end with
its 60 um logic lane and 25 um strip. The first-cut outline follows.

========================== ============================= ========================================
Item                       Size (um)                     Derivation
========================== ============================= ========================================
core margins               7.68 west and east,           16 sites and 2 rows, as in 2.0
                           7.56 south and north
input region               about 640                     input fence's cells and memories at 52%
partitions and channels    4 x 763.20 + 3 x 30.24        as released
                           = 3,143.52
output region              244.8                         as released
spine                      90.72                         24 rows, as in section 16.2
die                        about 4,044 x 1,118.88        about 4,525,000 um2, 3.6:1
========================== ============================= ========================================

The die is 2 x 7.68 + 640 + 3,143.52 + 244.8 = 4,043.68 um, about 4,044
um, wide. The die-area goal is 4,600,000 um2, 8.7% below the 5,038,182
um2 of 2.3, which leaves about 67 um of width for the memory columns,
rounding to rows and sites, and growth of the cells. Each 10,000 um2
more of routed cells in the input fence widens the region by about 17
um.

The floorplan script derives the width from the synthesized netlist. It
counts each fence's cells, with the flops at their scan twins' size,
grows them by what the routed 2.3 top's fences grew over their
synthesized cells (55% in the input fence, 85% in the output fence and
80% in the configuration fence), adds the memories and divides by 52%.
The writer added 638 cells and 121 registers to 2.3's top, about 12,800
um2, where the first cut counted a few thousand, and the write budget of
release 3.3 about 2,800 um2 more. The outline as built in release 3.3
follows, from the floorplan's log.

=============================== ================== ========================
Item                            First cut          As built
=============================== ================== ========================
input fence cells, grown (um2)  about 173,500      303,921 (196,078 x 1.55)
input fence memories (um2)      246,378            246,378
input region (um)               about 640          674.40
channels (um)                   30.24              29.76, 62 sites
die (um)                        about 4,044 x      4,076.64 x 1,118.88
                                1,118.88
die area (um2)                  about 4,525,000    4,561,271
=============================== ================== ========================

The routed input fence holds 50.3% of its 850,932 um2 and the output
fence 45.2% of its 376,757 um2. The die stays 38,729 um2 under the goal.

Utilization targets are those of section 13: 54% within one point in
the partitions as released, and at most one point above 52% in the input
and output fences, measured by the project's floorplan check. The output
fence keeps its size of 2.3, 376,800 um2.

22.7 Memories and pins
----------------------

Every memory stands on end with its pins toward its logic, as in section
14.2. A bank on end is 118.78 um wide and 236.80 um tall, and the
correction table 416.64 um tall. The eight memories take 2,074 um of
height against the 1,013.04 um beside the spine, so they need three
columns. The planned places follow, with columns counted from the west.

================== ====== =============== ====== ===== ==================
Memory             Column Place           Orient Pins  x (um)
================== ====== =============== ====== ===== ==================
correction table   1      south           R90    east  39.49 to 158.27
bank 0             1      north           R90    east  39.49 to 158.27
banks 1 to 3       2      one south, two  R270   west  295.39 to 414.18
                          north
banks 4 to 6       3      one south, two  R90    east  426.18 to 544.96
                          north
================== ====== =============== ====== ===== ==================

Columns 1 and 2 face each other across a logic channel, and columns 2
and 3 stand back to back, 12 um apart. In the built region of 674.40 um
the two channels are 137.13 um wide and the strip by the west pins 31.81
um. The gap of column 1 runs from 544.80 to 664.80 um, and the bank on
the spine in columns 2 and 3 ends below 341.08 um, with the two banks
above from 619.72 um, so the band from 544.80 to 619.72 um is open from
the west pins to ``u_part0``. Column 3 faces a second
channel along the region's east side, by ``u_part0``'s west band, where
``col_gen``'s outputs enter the partition. The spare height of each
column (about 360 um in column 1 and 300 um in the others, halos
included) stands as one gap at the height of the pixel pins, through
which the pixel bus enters from the west and the nets between the two
channels cross on every layer. Three columns with two channels of 60 um
and halos of 12 um take about 512 um of the region's 640 um, so the
fence's need, not the memories, sets the width.

The pins keep the sides and order of 2.0 (section 14.3): ``pix_*`` and
``pix_busy`` on the west edge in the gap of column 1, with the
``scan_in`` band above them, ``cand_*`` on the east edge below the
result store, with the ``scan_out`` band above them, and ``clk``,
``rst_n``, ``scan_en`` and ``test_mode`` on the south edge, ``clk`` on
the die's vertical center line. The partitions' side bands line up
across the channels as released.

22.8 Clock, power grid and scan
-------------------------------

The die's vertical center line lies 2,036.64 um from its west edge,
which is where ``clk`` stands. That is about 200 um west of the
partition row's middle, half the difference between the widths of the
input and output regions. The die's center falls inside ``u_part1``, so
the root buffer stands on the center line in the spine, just above the
``clk`` pin, as in 2.0. The tree is that of the 4:1 top
(``flow/trg_top/clock.tcl``), which finds its taps on any die of that
shape. The taps are the partitions' ``clk`` pins at the middle of their
south edges, the same point in each, and one point at the middle of each
region's south edge. Neighbouring taps are paired from west to east
(the input region with ``u_part0``, ``u_part1`` with ``u_part2``, and
``u_part3`` with the output region), each pair under a branch buffer in
the spine midway between them, which also drives a spine tap beside it.
Every tap is reached through three buffers (root, branch and tap
buffer), and the region and spine taps' buffers are sized and padded to
the partitions' tree delay as on the 4:1 top (section 15.1).

The branches are matched in buffers, not in length. From the root the
trunk runs 213 um to the middle branch buffer and 1,336 and 1,655 um to
the outer ones, on TopMetal1 and TopMetal2, and each branch buffer
reaches its taps over 249 to 399 um. The tap report reads arrivals of
0.556 to 0.611 ns at slow, a spread of 55 ps against the limit of 100
ps, since the top metals' wire delay is small beside the buffers'.

The grid is that of section 14.5 in kind, laid out for the narrower die.
Ten pairs of TopMetal2 straps 6.0 um wide at a pitch of 116 um (60 um a
net) fit the unchanged height and are fed at both ends. By the formula
of section 16.3, the block's goal of 116 mW (96.7 mA a net at 1.2 V)
drops 96.7 mA x 0.0145 x 4,044 um / (8 x 60 um) = 11.8 mV, or 0.98%, at
the middle of the die, within the top's 1.5%. Sign-off read 0.640% on ``VDD``
and 0.632% on ``VSS`` at the top of the built layout, on its workload
power of 105.98 mW.

The eight chains run as in 2.0: ``scan_in`` on the west edge, the input
side with the writer's flops, a lockup latch, ``u_part0`` to
``u_part3``, the output side and ``scan_out`` on the east edge. At each
place the eight segments differ in length by one flop at most, as in
section 11.2.

22.9 Power of the banks
-----------------------

The banks' power is estimated below from the kit's Liberty files at the
typical corner (1.20 V, 25 C). The internal power of a port's clock pin
depends on the state of its enables, and both macros give the same
energy per access: 14.19 pJ for a read and 18.46 pJ for a write. The
single-port wrapper holds ``A_REN`` high while the bank is idle, which
costs 0.30 pJ a cycle, where an idle port of the two-port bank costs
nothing. The data and address pins' own tables add about 1% to the total
below.

The access counts follow from the design. Each column reads all seven
banks, 1,056 x 7 = 7,392 reads per frame in both designs. Release 2.3
writes each word's two pixels into two banks, 242 x 2 = 484 writes, and
the derivative writes 69 groups to seven banks and group 69 to one,
69 x 7 + 1 = 484 writes as well. A frame therefore takes 7,392 x 14.19
+ 484 x 18.46 = 113.8 nJ in either design, and the power depends only on
the frame interval, as given below.

================================== ============== =================
Figure                             Release 2.3    ``trg_top_sp``
================================== ============== =================
banks                              2P 256x16      1P 256x16
energy per frame                   113.8 nJ       113.8 nJ
frame interval                     1,056 cycles   about 1,106 cycles
banks' power while streaming       15.4 mW        14.7 mW
idle cost, every bank idle         none           0.30 mW
leakage of seven banks             0.56 uW        0.35 uW
================================== ============== =================

The banks are idle only outside the streamed frames, in about 15% of
the workload run's cycles, so their idle cost stays under 0.05 mW. At
the sustained bound of 1,126 cycles the banks take 14.4 mW. Over the
workload run of release 2.1 (eight frames in 9,949 cycles) the same
tables give 13.1 mW for the frame store, where sign-off read 10.44 mW
(record "Release 2.3: power starting point"), so they read about a
quarter high and serve only to compare the two designs. The estimate
leaves out the writer's own cells, about 120 more flops, which sign-off
measures. The block took 105.14 mW in release 2.3 against its goal of
116 mW, and the banks move that figure by well under 1 mW. This is an
estimate from the Liberty files. Sign-off measured the built block at
105.98 mW on the workload at typical, 0.84 mW above 2.3, with the
writer's cells and the longer frame interval included.

22.10 Tests and targets
-----------------------

The locked block bench runs unchanged on ``trg_top_sp``, and its eleven
runs must give every word of 2.3, the threshold and workload runs
included. The hazards of section 22.3 share one new run of the block
bench, ``writer``, its twelfth and the last that the sign-off command
allows. Its cases are new files of the committed case generator, and no
locked case file changes. The release 3.3 patch adds to the writer run
frames cut by the next header while frames are scored, and gives the
bench two plusargs, the latency and interval limits, against which it
holds every whole frame's record. A frame that finds every record ahead
of it sent at its last word is held to the latency limit, and one taken
while a record ahead is still unsent to the interval limit, counted from
that record's ``cand_last``. The latter include frames committed in the
28 cycles between the last column read of the frame ahead and its
``cand_last``, which are not queued in the sense of section 22.4 and
whose bound is 1,299 cycles. A run that is given a limit and holds no
record to it fails. The released partition's own bench replays
passes without gaps, so it gets one new run, ``workload_sp``, which
replays ``u_part0``'s inputs from ``trg_top_sp``'s workload run, gaps
included, and checks them at the partition's ports against the model in
every cycle. That run joins the configuration of ``trg_part_lp``, with
its final DEF unchanged, and the release record states it.

The derivative's targets and the run or check that measures each are
listed below.

========================= ============================== ===================================
Target                    Limit                          Measured by
========================= ============================== ===================================
setup and hold slack      0 ns or more in every mode,    sign-off of ``trg_top_sp`` in
                          setup at slow, hold at fast    ``func`` and ``shift``, and the
                                                         flat timing script
partition budgets         the set of section 21.9, in    sign-off of ``trg_part_lp`` with
                          all four placements            the set, and the flat timing
                                                         script on every hop
tap arrival spread        100 ps, slow corner            tap report of the H-tree script
skew                      0.6 ns over all flops and      flat clock script
                          memory clock pins
insertion delay           5.1 ns                         flat clock script
hold buffers              10% of standard-cell area      the top's hold-buffer report
static IR drop, top       1.5%                           sign-off, fed at the supply pins
die area                  4,600,000 um2                  floorplan script and sign-off's
                                                         die-area goal
utilization, routed       54% within one point in the    floorplan check of the routed
                          partitions, as released, at    ``trg_part_lp`` and of the routed
                          most one point above 52% in    top, by fence
                          the input and output fences
pins                      sides and order of 2.0         floorplan check
power, block              116 mW on the workload at      sign-off goal on ``power_mw``,
                          typical                        given in the record beside the
                                                         105.14 mW of ``trg_top_lp``
frame interval, latency   1,450 and 1,470 cycles         sign-off goals on the bench
                                                         figures, and the ``writer``
                                                         run's limits on every whole
                                                         frame
writer                    the four assertions of         every bench run, and the
                          section 22.3 quiet, the        ``writer`` run with the
                          write budget held              deliberate faults of the
                                                         single-port check
DRC, LVS                  clean, the kit's extra rules   sign-off, and the top's DRC run
                          included                       with the extra rules
scan                      all eight chains shift         scan shift check
reset                     no control output unknown      reset check from an unknown start
                          after reset
mutants                   26 of 30 over all modules, 14  sign-off's mutant check
                          of 20 in control
sign-off                  SIGNOFF PASS, with             whole sign-off runs of both
                          ``trg_part_lp`` passing and    levels, and the DEF comparison
                          every released level unchanged
========================= ============================== ===================================

The figures of this section are planned. The measured figures are given
in the release record.

23 Memory built-in self-test (release 3.2)
==========================================

Release 3.2 adds a go/no-go memory test to the power-recovered block in
its 4:1 slot, for production test. Scan covers the logic around the 13
memories, but no memory cell is tested at speed, and the frame store and
the result store cannot be read at all. The derivative runs March C- with
two backgrounds on every memory at 142.9 MHz. The tester starts it
through a reset with ``bist_start`` high and reads the result on
``bist_done`` and ``bist_fail``. With ``bist_start`` low every word at
every port equals that of release 2.3 for every input, ``REVISION`` reads
0x0201, and the frame interval and latency are those of 2.3. The level
is listed below.

================= ============ ============================================
Level             Module       Sources, partition and bench
================= ============ ============================================
``trg_top_bist``  ``trg_top``  the sources of ``trg_top_lp`` (section 18)
                               with ``eco/release-3.2.patch`` applied, with
                               ``trg_part_lp`` as released (its GDS,
                               abstract and Liberty from its own build,
                               whose final DEF keeps the 2.3 digest) and
                               the budget set of section 21.9, tested by
                               the block bench with one new run
                               (section 23.9)
================= ============ ============================================

The patch adds three controllers (``bist_in``, ``bist_out`` and
``bist_cfg``), the mode register, the three ports and their logic in
``trg_top``, the BIST pins of the memory wrappers of the bank, the
correction table and the result store, and a select in front of the
spine registers of ``cfg_ctrl``. The units that hold the wrappers
(``fs_ctrl``, ``in_corr`` and ``res_store``) pass the BIST pins through
and bring their wrappers' read data out. The sources of 2.0, the
released patches, the model and the 7.0 ns constraints of the existing
ports do not change. The outline, memories, partitions, power grid,
H-tree and fences are those of 2.3, and every released layout stays as
it is.

23.1 Ports
----------

The new ports are listed below. All three are synchronous to ``clk`` and
stand on the south edge beside ``test_mode``.

============== ===== ===== ===== ============================== ===============
Port           Dir   Width Reset Timing                         Budget
============== ===== ===== ===== ============================== ===============
``bist_start`` in    1           mode register, sampled in      3.5 ns, func
                                 reset
``bist_done``  out   1     0     registered                     3.5 ns, func
``bist_fail``  out   1     0     registered                     3.5 ns, func
============== ===== ===== ===== ============================== ===============

The budgets are those of the specification for a test controller that
sits away from the block. In shift mode the three ports take the
tester's 10.0 ns, as the functional ports do. Every BIST path is a
functional path at 7.0 ns, so BIST needs no timing mode of its own.

23.2 Mode and entry
-------------------

BIST is entered through a reset. The mode register ``bist_mode`` stands
beside the reset synchronizer. At every rising edge at which the
synchronized reset is active it takes ``bist_start``, and it holds its
value at every other edge. The block therefore leaves a reset in BIST
when ``bist_start`` was high at the last edge of that reset, and it stays
in BIST until the next reset, whatever ``bist_start`` does in between.
``bist_start`` must be steady from before ``rst_n`` falls until the third
rising edge after ``rst_n`` rises. That covers the synchronizer's two
stages and the edge at which a late rise of ``rst_n`` is first seen, so
the mode taken at the release equals the pin.

A reset in test mode (section 10) clears ``bist_mode`` at once, since
``test_mode`` and a low ``rst_n`` clear it asynchronously, and such a
reset alone always ends in function. The mode reaches every unit and
controller through a buffer tree with no register, as the reset does, so
all of them leave reset in the same mode in the same cycle. With
``test_mode`` high the mode is ignored by the units, so scan shift and
capture never hold a unit in reset.

23.3 The block in BIST
----------------------

In BIST ``pix_busy`` stays high, ``cand_valid`` stays low and no packet
is taken, since ``in_rx``, ``in_corr``, ``fs_ctrl``, ``col_gen``,
``res_store``, ``cand_sort`` and ``out_fmt`` are held as in reset. Their
reset is the internal reset and ``bist_mode`` together, outside test
mode. ``cfg_ctrl``, the four partitions and the three controllers leave
reset as usual. ``in_rx`` sends ``cfg_ctrl`` no request, and the
partitions, which receive no column, stay idle. A word sent at the pixel
port during BIST is lost, as during a reset.

``bist_done`` rises when every memory's test has ended and stays high
until the next reset. ``bist_fail`` rises in the cycle after the first
failing compare and stays high until the next reset, so a tester may
stop early. It is low at the rise of ``bist_done`` only when every
compare passed. Both outputs are 0 in function and while in reset. Each
controller keeps a done flag and a fail flag. A compare is the edge at
which the controller's fail flag takes the comparison of a read-data
register with the expected word, and the two output registers in
``trg_top`` take the AND of the done flags and the OR of the fail flags
at the next edge.

After BIST the memories hold the last background (section 23.4). To
return to function the chip resets the block with ``bist_start`` low and
loads the correction table and templates by configuration before the
first frame, as after power-up. The frame store and result store need no
load.

23.4 March C-
-------------

Every memory gets March C-, {any(w0); up(r0,w1); up(r1,w0); down(r0,w1);
down(r1,w0); any(r0)}, with ten operations a word, once with a solid
background and then once with a checkerboard. Both "any" elements run
upward. The words of each background are given below.

============ ================================= =============================
Background   "0" word                          "1" word
============ ================================= =============================
solid        all bits 0                        all bits 1
checkerboard 0x5555... at even addresses and   the inverse of the "0" word
             0xAAAA... at odd addresses
============ ================================= =============================

After the test every memory holds the checkerboard's "0" word. One
operation takes one cycle, back to back with no gap between elements,
backgrounds or memories. A 256-word memory takes 20 x 256 = 5,120
cycles, and so do the four 64-word template memories one after another.

A two-port macro is tested as the design uses it: every write through
port A and every read through port B. Port A's read path and the bit
masks are not tested, since the design never uses them. The masks are
held at all ones.

23.5 Controllers
----------------

The controllers are listed below. Each stands in the fence of the
memories that it tests and runs from its own clock gate, which opens only
in BIST and in test mode, so the workload's power moves by no more than
the three gates' clock pins. The configuration fence, which now holds
``bist_cfg`` beside ``cfg_ctrl``, gets the target of the other two:
52% with at most one point above, where 2.3 gave it none. The spine's
repeaters join the fence in which they stand, about 17 um2 for each um
of spine, and the fence's own cells grow by about 12,000 um2 to some
33,000 um2 once routed. In 2.3's box of 793 um it would stand near 61%,
so it reaches 320 um further east along the spine, about 1,113 um in
all, into the output fence's spine strip, which is under 30% used. Its
west edge stays on the center line of ``u_part1``: the spine registers
stand at that edge, toward the requests from the west, and with the edge
160 um further west they reached ``u_part3`` 0.09 ns over its budget of
2.0 ns. The outline, memories, partitions and the fences' regions are
otherwise those of 2.3.

============ ================ ======================================== ==================
Controller   Fence            Memories                                 Access
============ ================ ======================================== ==================
``bist_in``  ``fence_input``  seven frame store banks                  BIST pins, one
                              (``RM_IHPSG13_2P_256x16_c2_bm_bist``)    sequence for all
                              and the correction table                 eight
                              (``RM_IHPSG13_1P_256x32_c2_bm_bist``)
``bist_out`` ``fence_output`` result store                             BIST pins
                              (``RM_IHPSG13_2P_256x32_c2_bm_bist``)
``bist_cfg`` ``fence_config`` the template memory of each partition    configuration
                                                                       spine
============ ================ ======================================== ==================

Through the BIST pins a controller drives ``A_BIST_*`` and ``B_BIST_*``
from its registers. Each ``*_BIST_CLK`` pin is tied in the wrapper to the
net of the same port's ``*_CLK``, so the macro's internal clock select
sees the same edge either way and the Liberty arcs from ``*_CLK`` stand
for BIST too. ``*_BIST_EN`` has no timing check in the Liberty files. It
is driven by ``bist_mode``, which changes only in reset, while every
enable of the macro is low, and which holds for the whole test. The
banks' 16-bit words are the low half of the 32-bit pattern. The macro's
read data reach the wrapper's read-data register as in function. That
register's clock gate also opens on a BIST read, and the compare reads
that register, so no logic is added behind a memory output.

``bist_cfg`` tests the template memories through the configuration
spine. In BIST the spine registers of ``cfg_ctrl`` (``cfg_sel``,
``cfg_write``, ``cfg_addr`` and ``cfg_wdata``) take its access instead of
a request's, and the gate of the write-data register also opens on its
writes. Its accesses keep the partition's input rules (interface,
sections 3.3 and 3.4): one access a cycle, back to back, each to one
partition, while every partition is idle. The partitions are tested one
after another, ``u_part0`` first, each through its own ``cfg_sel``. The
read data are compared from ``cfg_ctrl``'s read-data register, so the OR
of the four read buses carries only the partition under test, a fault in
one partition cannot be hidden by another, and no register is added on
the return path.

23.6 Test time
--------------

All three controllers start in the first cycle after the internal reset
is released, and each runs 5,120 operations, one after each edge from
the third to the 5,122nd, counting as edge 1 the first rising edge at
which ``rst_n`` is high at the pin. The cycles from an operation to its
compare are listed below, with the edge of the last compare.

============ ================================= ======= ====================
Controller   Path of a read                    Cycles  Done flag at edge
============ ================================= ======= ====================
``bist_in``  macro, wrapper's read-data        3       5,125
             register, fail flag
``bist_out`` the same                          3       5,125
``bist_cfg`` spine registers, partition's      7       5,129
             request register, macro, wrapper
             and spine registers,
             ``part_data``, fail flag
============ ================================= ======= ====================

``bist_done`` is therefore high after edge 5,130, and ``bist_fail``
rises at the edge after the fail flag that first sets. The bench prints
5,130 as ``FIGURE bist_cycles``, against the specification's test time
of 5,300 cycles.

23.7 Timing of the BIST pins
----------------------------

The BIST pins of each macro have the setup and hold of the matching
functional pins. The largest entries of the Liberty tables are listed
below, against the pin's ``*_BIST_CLK``.

==================== ============ ============ ============ ============
Pins                 Setup, slow  Hold, slow   Setup, fast  Hold, fast
                     (ns)         (ns)         (ns)         (ns)
==================== ============ ============ ============ ============
``*_BIST_ADDR``      -0.073       1.380        0.115        0.642
``*_BIST_DIN``       -0.121 to    0.981 to     0.024 to     0.386 to
                     -0.340       1.219        0.102        0.479
``*_BIST_MEN``       0.974        0.907        0.505        0.482
``*_BIST_WEN``       0.970        0.911        0.501        0.482
``*_BIST_REN``       0.646        0.939        0.380        0.493
``*_BIST_EN``        none         none         none         none
==================== ============ ============ ============ ============

The hold at the fast corner, up to 0.642 ns, is the same as that of the
functional pins, which 2.3 already repairs with hold buffers in front of
the macros. The BIST pins are repaired in the same step, with the same
margin, and the hold buffers stay within 10% of the standard-cell area.
Every BIST pin is driven from a register of its controller in the same
fence, so setup has most of the period.

23.8 Power
----------

At most ten memories are accessed at once: the eight of the input
region, the result store and one template memory. March C- makes half
of each memory's operations writes and half reads. The Liberty files at
the typical corner give the energies below, per access.

============================== ======= ======= ======= ========= ===========
Memory                         Count   Write   Read    Mean      Per cycle
                                       (pJ)    (pJ)    (pJ)      (pJ)
============================== ======= ======= ======= ========= ===========
frame store bank, 256x16       7       18.46   14.19   16.33     114.3
correction table, 256x32       1       33.45   26.01   29.73     29.7
result store, 256x32           1       33.45   26.01   29.73     29.7
template memory, 64x64         1       50.50   39.05   44.77     44.8
total                          10                                218.5
============================== ======= ======= ======= ========= ===========

At 142.9 MHz the memories take 31.2 mW in BIST. The partitions' lanes
are idle, and the top units held in reset have their clock gates closed,
so the logic adds mainly the clock tree and the controllers. The
project's power script measures BIST power on the routed top from the
activity of the BIST run at the typical corner, with the static IR drop
of that power held to the top's 1.5%. The workload's power keeps the
goal of 116 mW, beside the 105.14 mW of 2.3.

23.9 Tests
----------

The block bench's eleven runs of 2.3 run on ``trg_top_bist`` with
``bist_start`` held low, on the RTL, the synthesized netlist and the
final netlist. The patch gives the bench the three new ports, with
``bist_start`` low unless a run drives it, and one new run, ``bist``,
its twelfth. Its cases are new files of the committed case generator.
The run covers the items below, in this order.

- A full BIST on healthy memories, which must end with ``bist_done``
  high and ``bist_fail`` low at the cycle of section 23.6, and prints the
  figure.
- A reset in the middle of BIST, and a second full BIST after it.
- ``bist_start`` dropped at the third edge after ``rst_n`` rises (BIST),
  moved outside a reset (no effect), and held high through a reset in
  test mode (function).
- Frames and configuration packets sent during BIST, never taken.
- A reset with ``bist_start`` low, the correction table and all four
  template memories read back by configuration and checked at
  ``cand_*`` against the checkerboard's "0" word, which shows a wrong
  pattern or address of ``bist_in`` and ``bist_cfg`` at a port, and then
  the tables loaded and frames scored against the model.

The command's bench may not reach inside the design, and its memories
are the kit's healthy models, so memory faults are the project's own
check. A separate bench writes faults into the kit's memory models
between clock edges and runs a full BIST for each. The faults are
stuck-at 0 and 1, a transition fault, an address decoder fault and a
coupling fault, in a frame store bank (written through port A and read
through port B), the correction table, the result store and the template
memory of ``u_part1``. Every case must end with ``bist_fail`` high, and
the same bench without a fault with it low. The check runs in CI.

A mutant that shows only with a failing memory, such as a compare held
equal or a fail flag never set, cannot show in any run of the command.
It is answered by the fault check and listed with the fault case that
catches it. No module is kept out of the draw.

23.10 Targets
-------------

The derivative's targets and the run or check that measures each are
listed below.

========================= ============================== ===================================
Target                    Limit                          Measured by
========================= ============================== ===================================
setup and hold slack      0 ns or more in every mode,    sign-off of ``trg_top_bist`` in
                          setup at slow, hold at fast    ``func`` and ``shift``, and the
                                                         flat timing script
partition budgets         the set of section 21.9, in    sign-off of ``trg_part_lp`` with
                          all four placements            the set, and the flat timing
                                                         script on every hop
tap arrival spread        100 ps, slow corner            tap report of the H-tree script
skew                      0.6 ns over all flops and      flat clock script
                          memory clock pins, the BIST
                          clock pins included
insertion delay           5.1 ns                         flat clock script
hold buffers              10% of standard-cell area      the top's hold-buffer report
static IR drop, top       1.5% on the workload, and on   sign-off; the project's BIST power
                          the BIST run's power at        script
                          typical
BIST power                measured                       the project's BIST power script
test time                 5,300 cycles                   sign-off goal on the bench figure
die area                  5,050,000 um2, 2.3's outline   floorplan script and sign-off's
                                                         die-area goal
utilization, routed       54% within one point in the    floorplan check of the routed
                          partitions, as released, at    ``trg_part_lp`` and of the routed
                          most one point above 52% in    top, by fence
                          each of the three top fences
pins                      sides and order of 2.0, and    floorplan check
                          the three new pins south
power, block              116 mW on the workload at      sign-off goal on ``power_mw``,
                          typical                        given in the record beside the
                                                         105.14 mW of ``trg_top_lp``
frame interval, latency   1,450 and 1,470 cycles         sign-off goals on the bench
                                                         figures
memory faults             every case caught, none        the project's fault check
                          without a fault
DRC, LVS                  clean, the kit's extra rules   sign-off, and the top's DRC run
                          included                       with the extra rules
scan                      all eight chains shift         scan shift check
reset                     no control output unknown      reset check from an unknown start,
                          after reset                    ``bist_done`` and ``bist_fail``
                                                         included
mutants                   26 of 30 over all modules, 14  sign-off's mutant check
                          of 20 in control
sign-off                  SIGNOFF PASS, with             whole sign-off runs of both
                          ``trg_part_lp`` passing and    levels, and the DEF comparison
                          every released level unchanged
========================= ============================== ===================================

The figures of this section are planned. The measured figures are given
in the release record.
