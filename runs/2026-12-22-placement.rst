..
   ==========================================================================
   2026-12-22-placement.rst : first placement of both levels
   ==========================================================================

=================================
First placement of both levels
=================================

Both levels were placed at full size with scan flops swapped in, the eight
chains stitched, clock gates, 5% derates, 0.2 ns uncertainty and ideal
clocks, at the slow corner. The goal of this step was a placed worst slack
no worse than -0.35 ns.

1 Partition
===========

The first placement of ``trg_part`` missed by 0.22 ns on ``chain_in``
through the 23-bit merge compare to the chain register. The synthesis
estimate had added the clock tree's latency to every port path, so the
compare had been mapped as a slow ripple. Synthesis was changed to time
port paths with zero clock latency and a late derate 5% above the
layout's, and the same path then closed with +0.96 ns.

==================================== ============ ===========
Figure                               Before       After
==================================== ============ ===========
worst setup slack (ns)               -0.22        +0.28
``chain_in`` to chain register (ns)  -0.22        +0.96
area with memory (um2)                            385,946
placed utilization, before the tree               48.2%
==================================== ============ ===========

The worst endpoint after the change was a scan input to the first scan
flop of a chain (+0.28 ns), followed by the memory read (+0.90 ns).

2 Top level
===========

The top was placed on the partition's placement-stage views. With the
cells' own slew limit, small gates drove 1 to 3 mm of the south spine and
the worst slack was -0.46 to -0.86 ns. The flow now repairs to a 0.3 ns
slew, which took the slack to +0.17 ns (TNS 0). Fences around the regions
were tried and dropped, because repair buffers landed outside them and the
slack fell to about -2.6 ns. The early sign-off run found four
``cand_data`` bits and a result-store input undriven by a first version
of the top's chain stitching, which was then corrected.

Three placements with different seeds gave +0.17, +0.13 and -0.06 ns. The
paths that varied crossed the die twice in one cycle (next record).

Not judged here: hold (-0.45 ns at memory inputs before the tree),
routing and sign-off.
