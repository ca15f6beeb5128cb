..
   ==========================================================================
   2026-12-22-partition-signoff.rst : partition routed and signed off
   ==========================================================================

=====================================
Partition routed and signed off
=====================================

1 First routed partition
========================

``trg_part`` was taken from placement through its clock tree, global and
detailed routing, fill and GDS, and the sign-off command was run on it.
Two changes decided the result.

Port delays count from the mean clock arrival, so every stage after the
clock tree must set ``::clock_tree_built`` before it reads the
constraints. Without it the port delays counted from zero and global route
showed false misses of -0.84 ns.

A hold margin of 0.05 ns in repair left +0.002 ns of hold at sign-off.
The margin is now 0.10 ns everywhere and 0.20 ns at the memory inputs,
which need about 1.0 ns of hold at the slow corner.

The first whole run failed ``mutants`` (25 of 30 caught), which the bench
then answered with new cases, and ``record``, because no figures had been
recorded yet.

2 Outline from the routed layout
================================

The first routed partition grew its cell area, with every flop at its
scan twin's area, by 11% through the tree and repair, not by the 18% of
the first cut. Its routed utilization was 50.9% against the 54% target.
The floorplan now grows the cells by 11%, which narrows the core from
715.2 to 676.8 um at the same height of 1,118.88 um.

The two outlines are compared in the following table. The second column
is the whole sign-off run that passed, the first is the run before it.

==================================== ================ ================
Figure                               715.2 um core    676.8 um core
==================================== ================ ================
routed utilization (own script)      50.9%            53.8%
setup slack, slow (ns)               +0.030           +0.008
hold slack, fast (ns)                +0.008           +0.023
hold buffers, share of cell area     1.57%            1.67%
clock skew, slow, own script (ns)    0.119            0.142
clock latency, mean, own script (ns) 1.148            1.188
global route overflow                0                0
router violations, DRC markers       0, 0             0, 0
IR drop                              0.02%            0.02%
power, workload (mW)                 24.6             24.7
sign-off verdict                     FAIL (record)    PASS
==================================== ================ ================

The worst setup and hold paths in both runs start at a ``scan_in`` pin
and end at the first flop of its chain, which the stitching places up to
560 um from the pin. Starting each chain at the flop nearest its pin
would give them room, and is left for a later change of the stitching.
