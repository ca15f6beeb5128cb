..
   ==========================================================================
   2026-12-22-trial-synthesis.rst : first synthesis and the lane count
   ==========================================================================

=====================================
Trial synthesis and the lane count
=====================================

The first synthesis of ``trg_part`` was run with the functional constraints
at 7.0 ns, the slow corner and the register policy that keeps every RTL
register, once with six lanes and once with eight. The plan sets ``LANES``
to whichever count brings the partition nearest 16,000 cells.

The results are compared in the following table (cells before scan, area
with the 50,489 um2 template memory, slack by the synthesis estimate of
the layout).

====== ======== ========== ============= ===========
Lanes  Cells    Registers  Area (um2)    Slack (ns)
====== ======== ========== ============= ===========
6      13,884   2,372      276,539       +0.02
8      17,792   2,814      331,925       -0.21
====== ======== ========== ============= ===========

Eight lanes lie 1,792 cells from the plan's figure and six lie 2,116
away, so ``LANES`` was set to 8. A frame then takes three passes of 352
columns instead of four, and the bench later measured 1,056 cycles a
frame against 1,408 for six lanes.

The estimate's worst path at eight lanes ran from a lane's template
number to the first stage of the merge compare. It was not changed in the
RTL, because the first placement met it (next record).

The top level alone gave 7,469 cells (9 memories and 7,460 standard cells,
1,694 of them registers).
