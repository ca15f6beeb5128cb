..
   ==========================================================================
   interface.rst : ports, registers and ordering rules of both levels
   ==========================================================================

=========================================================
Staurolite-TRG interface
=========================================================

1 Design
========

The trigger has one clock, ``clk``, and every port is synchronous to its
rising edge except ``rst_n``. The top takes packets on ``pix_*`` with
back-pressure on ``pix_busy`` and sends records on ``cand_*``, which has
none. Each partition takes a column and chain stream on its west edge,
passes it on at its east edge, and gives the top access to its template
memory over the configuration spine on its south edge. Packet formats,
records and the scoring rule are those of the specification (sections 3
to 9), and its section 12 gives the port budgets. The 160 MHz grade of
release 2.2 has the same ports, registers and rules at a 6.25 ns clock,
with the top's budgets unchanged in nanoseconds and the partition's of
specification section 17.2. The power-recovered derivative of release
2.3 has the ports, registers, rules, budgets and cycle timing of release
2.1, and everything in this document holds for it unchanged.

The smaller derivative of release 3.1, ``trg_top_sp``, stores frames in
single-port banks (specification section 22). Its ports, registers,
rules and budgets are those of release 2.3, ``REVISION`` reads 0x0201,
and every word at every port equals that of 2.3 for every input. Only
the cycles differ, because every write of the frame store holds one
column read of the frame being scored. A record leaves one cycle after
its 2.3 cycle for each write between its frame's engine start and its
last column read, and a slot is freed later, so ``pix_busy`` may stay
high longer at a header boundary. Once the writes have held 210 column
reads of one frame, ``pix_busy`` also holds the input until that frame's
last column read (section 2.2), which only frames cut by the next header
while a frame is scored can reach. The frame interval and latency are
listed below, as bounds for every input and as the block bench measured
them on the RTL of release 3.3.

======================================= ============ ================== ==========
Figure                                  Release 2.3  ``trg_top_sp``     Limit
======================================= ============ ================== ==========
frame interval, queued, every input     1,056        at most 1,269      1,450
frame interval, frames back to back     1,056        1,126              1,450
at the full rate
frame interval, workload run            1,056        1,106              1,450
latency, engine idle, every input       1,085        at most 1,299      1,470
latency, engine idle, no input until    1,085        1,088              1,470
the record
latency, engine idle, two frames at the 1,085        1,228              1,470
full rate behind it
======================================= ============ ================== ==========

The frame interval is the time between the ``cand_last`` words of
consecutive frame records while the next frame is queued, that is,
committed before the last column read of the frame ahead, which comes 28
cycles before that frame's ``cand_last``. A frame committed at that read
or later starts as a frame that finds the engine idle, and its record
leaves at most 1,299 cycles after its own last word. The latency is
counted in rising edges, from the edge that takes the frame's last word
to the edge at which the readout takes ``cand_last``.

The memory self-test derivative of release 3.2, ``trg_top_bist``, adds
three test pins (section 2.5 and specification section 23). With
``bist_start`` low its other ports, registers, rules, budgets and cycles
are those of release 2.3, and ``REVISION`` reads 0x0201.

2 Ports of the top
==================

2.1 Port list
-------------

The ports of ``trg_top`` are listed below. A budget is the input or output
delay that counts from the mean clock arrival, with a minimum of 0.0 ns
for every port.

============== ===== ===== ====== ===== ========================= ===============
Port           Dir   Width Side   Reset Timing                    Budget
============== ===== ===== ====== ===== ========================= ===============
``clk``        in    1     south        H-tree root
``rst_n``      in    1     south        reset synchronizer        one period, no
                                                                  hold check
``scan_en``    in    1     south        constant in each mode
``test_mode``  in    1     south        constant in each mode
``bist_start`` in    1     south        mode register, sampled    3.5 ns, func;
                                        in reset;                 10.0 ns, shift
                                        ``trg_top_bist`` only
``pix_valid``  in    1     west         packet decode, then       2.8 ns, func
                                        registers
``pix_first``  in    1     west         packet decode, then       2.8 ns, func
                                        registers
``pix_last``   in    1     west         packet decode, then       2.8 ns, func
                                        registers
``pix_data``   in    32    west         registered, bits 31-24    2.8 ns, func
                                        also decoded
``pix_busy``   out   1     west   1     registered                2.8 ns, func
``cand_valid`` out   1     east   0     registered                3.5 ns, func
``cand_first`` out   1     east   0     registered                3.5 ns, func
``cand_last``  out   1     east   0     registered                3.5 ns, func
``cand_data``  out   64    east   0     registered                3.5 ns, func
``bist_done``  out   1     south  0     registered;               3.5 ns, func;
                                        ``trg_top_bist`` only     10.0 ns, shift
``bist_fail``  out   1     south  0     registered;               3.5 ns, func;
                                        ``trg_top_bist`` only     10.0 ns, shift
``scan_in``    in    8     west         first flop of a chain     10.0 ns, shift
``scan_out``   out   8     east   0     last flop of a chain,     10.0 ns, shift
                                        tied low in the RTL
============== ===== ===== ====== ===== ========================= ===============

2.2 Pixel stream
----------------

A word transfers on a rising edge of ``clk`` at which ``pix_valid`` is
high and ``pix_busy`` is low. While ``pix_busy`` is high the receiver
holds the word and its marks unchanged. ``pix_busy`` may rise or fall at
any word, inside a packet too, and a word presented with ``pix_valid`` low
is ignored.

``pix_busy`` leaves a register, so it changes only after a rising edge.
It is high in the following cases and low otherwise.

- During reset. After a functional reset it falls after the third rising
  edge with ``rst_n`` high. After a reset in test mode it falls after the
  first such edge, or after the third while the synchronizer still holds a
  reset (specification section 10).
- From the cycle after a write or read header that does not abort its
  packet is accepted. It is high for one cycle if every record ahead of
  the packet has been sent. Otherwise it falls in the cycle after the
  ``cand_last`` of the last record ahead of it, where a read response
  counts as a record. A write's data words are then accepted, and a read
  is carried out at once.
- At a header boundary while all three frame slots hold committed frames
  that have not been freed. It then falls 26 cycles before the
  ``cand_last`` of the oldest frame's record.
- In ``trg_top_sp`` only, inside a packet too, from the second cycle
  after the 210th column read of the frame being scored that the frame
  store's writes have held, until the second cycle after that frame's
  last column read (specification section 22.4).

A frame packet is never held inside for lack of space, but a receiver
must still obey the transfer rule at every word.

2.3 Candidate stream
--------------------

A record leaves as consecutive words in consecutive cycles, with
``cand_valid`` high on each, ``cand_first`` on the first and ``cand_last``
on the last. A frame record has three words and a read response two. Two
records may follow each other with no idle cycle between them, and
records never interleave. The readout cannot hold the block back.
``cand_first`` and ``cand_last`` are low while ``cand_valid`` is low.
``cand_data`` has no meaning while ``cand_valid`` is low, and is 0 from
reset until the first record. Word 0 of a frame record carries the
record's sequence number in bits 28 to 25, the number of centers above
``THRESHOLD`` in bits 24 to 16 (0 to 256) and 0 in bits 59 and 55 to 29.
Word 0 of a read response carries 0 in bits 55 to 16.

The sequence number is the number of frame records sent since reset,
modulo 16. The first frame record after reset carries 0, each later one
carries one more, and 15 is followed by 0. A read response carries no
sequence number and does not advance it. An aborted frame gives no record
and takes no number. Between two resets, a gap in the numbers that the
readout receives means that a record was lost. The number starts again
at 0 after every reset, so the readout restarts its own count at each
reset it is told of. A record cut by reset shows no gap when the number
stood at 15, and a reset shows a gap whether or not a record was cut.

The count was added in release 1.1 and the sequence number in release
2.1. Parts of release 1.0 send 0 in bits 28 to 16 of a frame record's
word 0, and parts of releases 1.1 and 2.0 send 0 in bits 28 to 25. A
readout must not require bits 28 to 25 to be 0. The releases are
otherwise the same at ``cand_*``, and ``REVISION`` (section 4) tells a
2.1 part from the others.

2.4 Clock, reset and test pins
------------------------------

``rst_n`` is asynchronous at the pin. It enters a two-stage synchronizer
whose output asserts and releases the reset of both levels on a rising
edge, and it must stay low for at least three cycles of a running
``clk``. With ``test_mode`` high the internal reset follows ``rst_n``
directly, so a low pulse on ``rst_n`` resets the block at once, even
between two clock edges, and leaves it as a functional reset does.
``scan_en`` and ``test_mode`` are held constant in each mode of the
specification (section 11.1).

2.5 Memory self-test pins
-------------------------

``trg_top_bist`` runs March C- on its 13 memories when it leaves a reset
with ``bist_start`` high (specification section 23). The pins follow
the rules below.

============== ============================================================
Pin            Rule
============== ============================================================
``bist_start`` Steady from before ``rst_n`` falls until the third rising
               edge after ``rst_n`` rises. The value at the end of the
               reset selects BIST (1) or function (0) until the next
               reset, and a change outside a reset has no effect. A reset
               in test mode alone always ends in function. A functional
               reset that continues after it selects the mode at its own
               last edge.
``bist_done``  0 in function and in reset. In BIST it rises when every
               memory's test has ended, after the 5,130th rising edge
               counted from the first edge with ``rst_n`` high, and stays
               high until the next reset.
``bist_fail``  0 in function and in reset. In BIST it rises in the cycle
               after the first failing compare and stays high until the
               next reset. It is low at the rise of ``bist_done`` only
               when every memory passed.
============== ============================================================

In BIST ``pix_busy`` is high, ``cand_valid`` is low and no word is
taken at the pixel port. After BIST every memory holds the checkerboard
background, so the block is reset with ``bist_start`` low and the
correction table and templates are loaded by configuration before the
first frame.

3 Ports of the partition
========================

3.1 Port list
-------------

The ports of ``trg_part`` are listed below. West and east ports stand in
one order and at the same heights. The partition's budget is that of the
specification (section 12.4).

======================= ===== ===== ====== ===== ===========================
Port                    Dir   Width Side   Reset Timing
======================= ===== ===== ====== ===== ===========================
``clk``                 in    1     south        H-tree tap, middle of edge
``rst_n``               in    1     south        buffer tree, no register
``scan_en``             in    1     south        buffer tree, no register
``test_mode``           in    1     south        buffer tree, no register
``col_in_data``         in    56    west         to the hop register
``col_in_valid``        in    1     west         to the hop register
``col_in_center``       in    1     west         to the hop register
``col_in_pass_first``   in    1     west         to the hop register
``col_in_pass``         in    2     west         to the hop register
``chain_in_score``      in    16    west         merge compare, then the
                                                 merge register
``chain_in_tnum``       in    7     west         merge select, then the
                                                 merge register
``chain_in_valid``      in    1     west         merge compare, then the
                                                 merge register
``chain_in_first``      in    1     west         to the merge register
``chain_in_last``       in    1     west         to the merge register
``chain_in_end``        in    1     west         to the merge register
``chain_in_slot``       in    2     west         to the merge register
``col_out_data``        out   56    east   0     hop register
``col_out_valid``       out   1     east   0     hop register
``col_out_center``      out   1     east   0     hop register
``col_out_pass_first``  out   1     east   0     hop register
``col_out_pass``        out   2     east   0     hop register
``chain_out_score``     out   16    east   0     merge register
``chain_out_tnum``      out   7     east   0     merge register
``chain_out_valid``     out   1     east   0     merge register
``chain_out_first``     out   1     east   0     merge register
``chain_out_last``      out   1     east   0     merge register
``chain_out_end``       out   1     east   0     merge register
``chain_out_slot``      out   2     east   0     merge register
``cfg_sel``             in    1     south        to the request register
``cfg_write``           in    1     south        to the request register
``cfg_addr``            in    6     south        to the request register
``cfg_wdata``           in    64    south        to the request register
``cfg_rdata``           out   64    south  0     registered
``cfg_rvalid``          out   1     south  0     registered
``scan_in``             in    8     west         first flop of a segment
``scan_out``            out   8     east   0     lockup latch, tied low in
                                                 the RTL
======================= ===== ===== ====== ===== ===========================

3.2 Column and chain
--------------------

``col_out_*`` equals ``col_in_*`` one cycle later, unchanged. The chain
marks (``valid``, ``first``, ``last``, ``end`` and ``slot``) also leave
one cycle after they arrive, unchanged. For a chain word with
``chain_in_valid`` high, ``chain_out_score`` and ``chain_out_tnum`` carry
the larger, by the rule of the specification's section 5.3, of the word
and the partition's best lane for the center completed by the column that
stood at ``col_in`` ``PART_DELAY`` cycles earlier. A chain word with
``chain_in_valid`` low passes unchanged. The four copies are identical and
have no identity pins, because each template number is stored with its
weights.

3.3 Configuration spine
-----------------------

An access is one cycle in which ``cfg_sel`` is high. ``cfg_write``,
``cfg_addr`` and, for a write, ``cfg_wdata`` are valid in that cycle and
ignored in every other. The partition takes an access in any cycle in
which it is idle, back to back too, as section 3.4 states. The cycles of one access, counted from the cycle with ``cfg_sel`` high,
are given below.

===== =================================================================
Cycle Event
===== =================================================================
n     ``cfg_sel`` high at the pins
n + 1 request register drives the template memory, and a write is
      stored at the end of this cycle
n + 2 the memory's read data appear
n + 3 the wrapper's read-data register holds the word
n + 4 ``cfg_rvalid`` high and ``cfg_rdata`` valid, for a read only
===== =================================================================

``cfg_rvalid`` is high for exactly one cycle for each read, and
``cfg_rdata`` is 0 in every cycle in which ``cfg_rvalid`` is low, so the
top may combine the read data of the four partitions. Every access, read
or write, takes the memory port ahead of the weight load and restarts the
load with pass 0. The top drives the spine from registers in
``cfg_ctrl``, sends one access for each configuration packet, and waits
for ``cfg_rvalid`` before it answers a read. A register added in the spine
therefore delays an access but changes no rule here.

3.4 Input rules
---------------

The partition computes its outputs as sections 3.2, 3.3 and 3.5 state
only while its inputs keep the rules below. The top and the west
neighbour keep them in the block: ``col_gen`` drives the first
partition's column and chain, each partition passes both on one cycle
later and unchanged, and ``cfg_ctrl`` drives the spine. The block
bench's workload run keeps every rule at ``u_part0``'s inputs, which the
partition testbench shows by replaying those inputs with its rule checks
on (specification section 20). An edge below is a rising edge of
``clk`` at which ``rst_n`` is high, and a reset is an edge with
``rst_n`` low or a reset in test mode between two edges.

========= ==================================================================
Rule      Statement
========= ==================================================================
reset     ``col_in_valid``, ``chain_in_valid`` and ``cfg_sel`` are low at
          every edge at which ``rst_n`` is low, and during a reset in test
          mode. A functional reset holds ``rst_n`` low for at least three
          edges.
test_mode ``test_mode`` is low at every rising edge. It is high only
          while ``clk`` is low, around a reset in test mode.
center    ``col_in_center`` is high only with ``col_in_valid``.
window    A valid center column follows at least six valid columns since
          the last reset, so that its window holds no column from before
          the reset.
chain     A chain word (``chain_in_valid`` high) comes exactly
          ``PART_DELAY`` (7) edges after a valid center column, with no
          reset between them. Every center may have one.
access    An access comes only while the partition is idle: not with a
          valid column, not within ``PART_DELAY`` + 1 edges after one
          (unless a reset came between), not with a chain word still to
          come, and not inside a frame, that is only after the frame's
          last pass (pass 2) has started or after a reset or access.
pass      A pass starts at a valid column with ``col_in_pass_first``
          high. Pass 0 follows a reset or an access, and pass p + 1
          (mod 3) follows pass p, each at least ``LOAD_WAIT`` (16) edges
          after that reset, access or pass start.
========= ==================================================================

Besides these, any input may take any value in any cycle: ``col_in_data``
and ``col_in_pass`` while ``col_in_valid`` is low, ``col_in_pass_first``
while ``col_in_valid`` is low, the chain fields while ``chain_in_valid``
is low, and ``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` while
``cfg_sel`` is low. Template words written once stay through any reset,
since the template memory has none. A frame may be cut by a reset at any
edge. The pass and access rules make each pass's lanes hold the words
pass × 8 to pass × 8 + 7 as they stand at the pass start: every access
and every reset restarts the weight load with pass 0, and each pass start
loads the next pass, in ``LOAD_WAIT`` cycles at most.

3.5 Outputs in every cycle
--------------------------

Every functional output has a value in every cycle, valid or not. The
values below are those of the release's registers, and they are what the
partition's readers need: the next partition takes a column or chain
word with its valid low as none, the result store takes a chain word
only with ``chain_out_valid`` high, and ``cfg_ctrl`` combines the four
partitions' read data with an OR, so each must be 0 outside its response.
The scan outputs are left out: the layout flow drives them from its chains,
and they carry the last flop of each chain in function mode.

- While ``rst_n`` is low, and from its rise to the next rising edge, every
  functional output is 0: ``col_out_*``, the chain outputs, ``cfg_rvalid``
  and ``cfg_rdata``. A reset in test mode sets them to 0 at once and they
  stay 0 until the next rising edge.
- After every other edge, ``col_out_*`` and the chain marks equal the
  inputs taken at that edge, whether valid or not.
- After an edge that took a valid chain word, ``chain_out_score`` and
  ``chain_out_tnum`` carry the merged word of section 3.2; after any other
  edge they equal ``chain_in_score`` and ``chain_in_tnum`` taken at that
  edge.
- ``cfg_rvalid`` is high after the third edge following the edge that
  took a read access, with no reset between, and low after every other
  edge. ``cfg_rdata`` carries the memory word then and is 0 otherwise.
  A reset cuts every read whose response has not yet left.

4 Registers
===========

Configuration space 0 holds the registers below. Only bits 1 to 0 of the
address are decoded, so an address is taken modulo 4. Bits above a
register's field are ignored on write and read as 0. A write is stored by
the third rising edge after the one that takes the packet's last word,
before any later frame is corrected or scored (section 5.1). A reset that
begins before then leaves a memory word unchanged or written whole.

======= ============= ====== ====== ====== ===================================
Address Name          Access Bits   Reset  Read returns
======= ============= ====== ====== ====== ===================================
0       ``THRESHOLD`` rw     15-0   0      the value written, the score that
                                           a center must exceed to be listed
                                           or counted
1       ``SCALE``     rw     3-0    0      the value written, the right shift
                                           from 16 to 8 bits
2       ``ERRORS``    ro     15-0   0      the number of aborted packets
3       ``REVISION``  ro     15-0   0x0201 the release, major number in bits
                                           15-8 and minor number in bits 7-0
======= ============= ====== ====== ====== ===================================

A write to a read-only address is ignored. ``ERRORS`` counts one for each
aborted packet, two when a ``pix_first`` aborts an open packet and is
itself a bad header. It stops at 65,535, is cleared only by reset, and is
not cleared by a read.

``REVISION`` is a constant, so reset leaves it unchanged. Parts of
releases 1.0, 1.1 and 2.0 read 0 at address 3, so software tells a 2.1
part from every earlier one by this read. Parts of 1.1 and 2.0 behave
alike at every port. A 1.0 part sends 0 in bits 24 to 16 of every frame
record, which a 1.1 or 2.0 part also does for a frame in which no center
exceeds ``THRESHOLD``, so no single record tells 1.0 apart.

The memory spaces are listed below. Their contents are not changed by
reset and are unknown until written. A read response carries the space
and the header's whole 16-bit address field as received.

===== ================ ============= =========== ===================
Space Content          Address bits  Word bits   Written as
===== ================ ============= =========== ===================
1     correction table 7-0           32          one data word
2-5   template memory  5-0           64          two data words, low
      of ``u_part0``                             32 bits first
      to ``u_part3``
===== ================ ============= =========== ===================

5 Shared resources and order
============================

Every place where two requests can meet on one address or resource is
listed below with its outcome.

================ ========================== ===================================
Resource         Requests                   Outcome
================ ========================== ===================================
input stream     configuration and frames   stream order, and frames behind a
                                            write or read wait with
                                            ``pix_busy`` high
frame-store slot receive and score          never the same slot
frame-store slot slot freed by an abort     taken by the next frame header
bank word        write and read             never one word in one cycle
correction table frame words and            never in one cycle
                 configuration
template memory  weight load and            configuration first, and the load
                 configuration              restarts
result store     read and write             never one address in one cycle
registers        configuration and scoring  every frame is scored with one set
``cand_*``       frame records and          a response leaves after every
                 responses                  record ahead of it
``ERRORS``       aborts and a read          the read sees every abort of words
                                            accepted before its header, its
                                            own header's included
every port       reset and transfers        no transfer while the logic behind
                                            the port is in reset
================ ========================== ===================================

5.1 Configuration against frames
--------------------------------

A write or read takes effect only while the engine is idle, which means
that every committed frame has been scored and the last word of its record
has left. From the cycle after its header is accepted ``pix_busy`` stays
high until then, so no word behind the header, of this packet or of a
later frame, is accepted before the engine is idle. A write's data words
are accepted once it is idle, and a read is carried out at once. Since a
packet can only begin after the previous one has ended or been aborted,
no frame is being received while configuration takes effect. ``THRESHOLD``
and ``SCALE`` therefore change only between frames, and every frame is
scored, sorted and counted with one value of each.

5.2 Frame-store slots
---------------------

Slots are taken in the order 0, 1, 2, 0 and so on, one for each frame
header accepted. Writes go only to the slot being received and reads only
to the slot being scored. A slot is received only once it is free, which
is once its last pass has issued its last column read, and the receive
path from a header to the first bank write is longer than the read path
from that last read to the banks. A bank therefore never reads and writes
one word in the same cycle. An aborted frame frees its slot, and the next
frame header takes the same slot again, so the committed frames keep the
order 0, 1, 2. A committed frame has had all 242 words written, so no
pixel of an aborted frame is ever scored.

In ``trg_top_sp`` a bank is single-port. A group write takes all seven
banks for one cycle ahead of a column read, which follows in the next
cycle, so a bank never reads and writes in one cycle. A frame's last
groups are written a few cycles after its commit, before any read
reaches them.

5.3 Correction table
--------------------

The correction table is a single-port memory read once for each pixel
word. Configuration reaches it only between packets, after the last word
of the previous frame has been corrected, and a write has taken effect
before the first word of the next frame is corrected.

5.4 Template memory
-------------------

The template memory is a single-port memory shared by the weight load and
configuration. Configuration reaches it only while the engine is idle,
when the only load that can run is the reload of pass 0 after reset or
after an earlier access. An access takes the port in its cycle, and the
load starts again with pass 0 in the cycle after it. The engine starts no
frame until ``LOAD_WAIT`` cycles after the last access to any template
memory, so the next frame is scored with the new templates.

5.5 Result store
----------------

The result store is a two-port memory with no collision handling. A chain
word is read from the store one cycle after it enters the output region
and written back three cycles after the read, and the chain words of one
pass carry ascending center indices, each once. A read and a write in one
cycle are therefore for different centers, never one address. One index
recurs only in the next pass, 352 cycles later, when its write has long
completed. Pass 0 writes without reading and the last pass reads without
writing.

5.6 Responses against records
-----------------------------

A read is carried out only when the last word of every earlier frame's
record has left, so its response follows every record ahead of it in the
stream. Frames behind the read are received only after it, and their
records follow the response. A record is sent whole, and the next one can
start in the following cycle.

A read response's ``cand_last`` rises at the 6th rising edge (space 0),
the 8th (space 1) or the 12th (spaces 2 to 5) after the later of two
edges: the one that takes its header, and the one at which the
``cand_last`` of the record ahead of it rises.

5.7 Reset against transfers
---------------------------

All levels enter and leave reset in the same cycle. No port accepts a
transfer while the logic behind it is in reset. ``pix_busy`` is high from
the first cycle of the internal reset until a header can be accepted,
``cand_valid`` is low, and the top holds ``col_in_valid``,
``chain_in_valid`` and ``cfg_sel`` of every partition low.

A reset clears every frame slot, every pass in flight, ``ERRORS`` and any
record being sent. A frame being received is lost without a count. A
record cut by reset has no ``cand_last`` and must be dropped by the
readout. A configuration write cut by reset leaves each memory word as
section 4 states. The correction table and the template memories keep
their contents, and the weights of pass 0 are loaded again.

After reset the receiver may present a word in the first cycle. It
transfers in the first cycle with ``pix_busy`` low, and a word that is not
a header is then dropped without a count, because no packet is open.
