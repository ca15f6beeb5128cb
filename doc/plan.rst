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

``LANES`` is set in ``rtl/trg_pkg.sv`` and is 6 or 8. It is never
overridden by a parameter of ``trg_part``. The number of passes per frame
is ``PASSES = 96 / (4 x LANES)``, which is 4 for six lanes and 3 for
eight. The figures of this document are given for six lanes.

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
- The expected last word without ``pix_last``.
- A header of an unknown kind, or a write or read to a space above 5.

After any abort other than the first, words are dropped up to the next
``pix_first``. Words that arrive outside a packet without ``pix_first``
are dropped and not counted. An aborted frame frees its frame slot and
leaves no record. An aborted write changes nothing. A frame is committed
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
so no bank ever reads and writes one word in the same cycle.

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

================= ===== ===============================================
Signal            Bits  Meaning
================= ===== ===============================================
``col_data``      56    seven 8-bit pixels (section 2)
``col_valid``     1     the column word is valid
``col_center``    1     the column completes a valid center's window
``col_pass_first``1     first column of a pass
``col_pass``      2     pass number, 0 to ``PASSES`` - 1
``chain_score``   16    running-maximum score of one center
``chain_tnum``    7     template number of that score
``chain_valid``   1     the chain word is valid
``chain_first``   1     the word belongs to pass 0
``chain_last``    1     the word belongs to the frame's last pass
``chain_end``     1     last center of the frame's last pass
``chain_slot``    2     frame slot of the word
================= ===== ===============================================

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
is placed behind every kept center of equal score.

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
0      15-0         frame number from the frame header
1      31-0, 63-32  candidates 0 and 1
2      31-0, 63-32  candidates 2 and 3
====== ============ =====================================================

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
record has left. After the header of such a packet is accepted,
``pix_busy`` stays high until the engine is idle, so the packet takes
effect between frames in stream order. A read's response leaves after the
record of every frame ahead of it.

A write to the template memory restarts that partition's weight load
(section 5.4). The engine starts no frame until ``LOAD_WAIT`` cycles
(``rtl/trg_pkg.sv``, at least ``LANES + 8``) after the last access to any
template memory.

8 Registers
===========

Space 0 holds the registers below. All are cleared by reset.

======== ============= ====== ===========================================
Address  Name          Access Function
======== ============= ====== ===========================================
0        ``THRESHOLD`` rw     bits 15-0: a candidate's score must exceed it
1        ``SCALE``     rw     bits 3-0: right shift from 16 to 8 bits
2        ``ERRORS``    ro     bits 15-0: aborted packets, saturating
3        reserved      ro     reads 0
======== ============= ====== ===========================================

A write to a read-only register is ignored. The correction table and the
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

11 Test
=======

``scan_en`` selects shift. ``test_mode`` forces every clock gate on and
makes the internal reset follow ``rst_n`` directly, bypassing the
synchronizer. There are eight scan chains, ``scan_in[k]`` on the west edge
to ``scan_out[k]`` on the east edge, through the input region, ``u_part0``
to ``u_part3`` and the output region. Each partition's segment ends in a
lockup latch. In the RTL the scan outputs are tied low, and the flops are
replaced and stitched in the flow.

12 Budgets
==========

12.1 Latency and throughput
---------------------------

Latency counts from the cycle in which a frame's last word transfers to
the cycle of its record's ``cand_last``, with the engine idle. The RTL's
figures are given in the following table.

============================================= =================
Step                                          Cycles
============================================= =================
receive, correction and last store write      ``IN_DELAY``
commit and engine start                       2
``PASSES`` x 352 columns                      1,408
column read, scale and launch                 3
four hops and ``PART_DELAY``                  4 + ``PART_DELAY``
result store merge and sort                   4
three record words                            3
============================================= =================

The sustained interval is ``PASSES`` x 352 cycles plus the start, about
1,410 cycles, against the limit of 1,450. The limits on both figures are
the specification's (section 13).

12.2 Memories
-------------

Every memory stands behind a wrapper (``rtl/mem_*.sv``) that ties the BIST
inputs inactive and the ``*_DLY`` inputs high, and registers the read
data. No logic stands between a memory output and its first register.
The figures below are from the kit's Liberty files.

============================== ===== =============== ================
Macro                          Count Read, slow (ns) Hold, slow (ns)
============================== ===== =============== ================
RM_IHPSG13_1P_256x32_c2_bm_bist  1   to be quoted    to be quoted
RM_IHPSG13_2P_256x16_c2_bm_bist  7   to be quoted    to be quoted
RM_IHPSG13_2P_256x32_c2_bm_bist  1   to be quoted    to be quoted
RM_IHPSG13_1P_64x64_c2_bm_bist   4   to be quoted    to be quoted
============================== ===== =============== ================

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
====================================== ==================================
