..
   ==========================================================================
   2026-12-26-sp-bounds.rst : probe of the single-port top's cycle bounds
   ==========================================================================

===================================================
Single-port derivative: latency and interval bounds
===================================================

Release 3.3 gave the single-port top's latency with the engine idle as
at most 1,085 + 213 = 1,298 cycles for every input, and its frame
interval as at most 1,269 cycles while the next frame is queued. The
first sum leaves out a start delay, and the interface did not say which
frames count as queued. The RTL of release 3.3 was probed with the
inputs below before the documents were changed. No RTL, test or layout
changed.

The probe was the block bench's writer run on the patched sources of
``trg_top_sp``, with its case replaced by the inputs below and a printer
of the edges at which the last words are taken, the engine starts, the
last column is read and the readout takes ``cand_last``. The bench's gap
operation was changed in the scratch copy to give a gap of an exact
length. Neither change is in the repository, and the bench's limits
held none of the probed frames, because the probe sent them word by
word. The figures come from the printed edges.

1 Start delayed by a write
==========================

Frame A found the engine idle. Its pixel words 0 to 237 followed its
header, one cycle had no word, and words 238 to 241 followed, with
``pix_last`` on 241. Two frames cut after 241 pixel words, one cut
after 18 and a whole frame followed without a gap. Word 237 completes a
group, whose write fell in the cycle after the commit::

    PROBE edge 1458: pix_last taken
    PROBE edge 1459: write with the engine not running
    PROBE edge 1460: engine start (held 0 before)
    PROBE edge 2729: last column read, held 213
    PROBE edge 2757: cand_last

The record left 1,299 cycles after A's last word, with 213 columns held
and the start one cycle late. The bound is 1,085 + 1 + 213 = 1,299.

2 Frames committed after the last column read
=============================================

Frame A found the engine idle, and frame B's header and pixel words 0
to 240 followed at once. B's word 241 was taken after a gap of chosen
length, and two frames cut after 241 pixel words, one cut after 18 and a
whole frame followed. A's last column was read at edge 2558, and the
readout took its ``cand_last`` at edge 2586. The figures for three
commit edges of B are listed below.

================== ============ ============ =============== ===========
B's last word      B's start    Columns held B after A       B's latency
================== ============ ============ =============== ===========
edge 2557          edge 2558    213          1,269           1,298
edge 2558          edge 2559    213          1,270           1,298
edge 2585          edge 2586    213          1,297           1,298
================== ============ ============ =============== ===========

A frame committed one edge before the last column read of the frame
ahead starts with that read and meets the interval bound exactly. One
committed at that read or later starts as with the engine idle, and
only the latency bound holds its record. The interface now calls a
frame queued when it is committed before that read.

3 Documents
===========

The latency bound now reads 1,299 cycles in interface section 1,
specification section 22.4, integration notes section 19.4, the
design review's finding S5, the release history and the README. The
interface defines a queued frame, and specification section 22.10
states that the bench's interval rule also holds the frames committed
in the 28 cycles after the last column read of the frame ahead.

Not run: no committed bench case holds these inputs, and the writer
run's worst figures stay 1,297 and 1,268 cycles. The 213-column bound
rests on the RTL, and no search over inputs was made.
