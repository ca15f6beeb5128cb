..
   ==========================================================================
   2026-12-22-top-crossings.rst : top paths that crossed the die twice
   ==========================================================================

==========================================
Top-level paths that crossed the die twice
==========================================

The placed top showed four paths whose logic sat in both the input and
the output region, so one cycle crossed the die twice. Each was mended in
the RTL without a change at the ports beyond what the specification
allows. Each state was placed with 24 seeds, because one placement moves
by about 0.3 ns between equivalent netlists.

=========================================== ==================================
Path                                        Change
=========================================== ==================================
record frame number, through the slot mux   the input region counts the next
in the input region                         record's slot itself
read responses muxed under ``out_fmt``      ``out_fmt`` grants one cycle ahead
                                            and ORs zero-idle buses
four 64-bit ``cfg_rdata`` buses             ORed into one read-data register
``THRESHOLD`` into the sort compare         empty list places hold it
sort compare and insert in one cycle        compare and insert in two stages
abort flags into the error counter          causes registered apart
=========================================== ==================================

The placed results before and after are listed below (slow corner).

================================= ========== ==========
Figure                            Before     After
================================= ========== ==========
default seed, worst slack (ns)    +0.17      +0.52
24 seeds, worst (ns)              -0.92      -0.53
24 seeds, median (ns)             -0.15      +0.29
seeds at +0.3 ns or better        0 of 24    12 of 24
latency with engine idle (cycles) 1,081      1,085
================================= ========== ==========

The remaining seed-dependent misses were the reset net to the partitions
(about 30 buffers and 5 ns), ``pix_busy`` and the correction's gain sum.
The reset net is a flow matter, since the specification allows no
register on it. A register between the regions also breaks the top's
chain stitching, which goes by unit, so none was added there.
