..
   ==========================================================================
   2026-12-24-grade-160-start.rst : release 2.0 timed at 6.25 ns
   ==========================================================================

==========================================
160 MHz grade: starting point
==========================================

The routed 2.0 partition and top, and the flat block, were timed at
6.25 ns on sign-off's extraction before any work on the grade. The
layouts are those of the working build, whose final DEFs equal those of
the clean ``make signoff`` of release 2.1 (commit ``29529ed``). The
constraints were the 7.0 ns ones with only the period of ``clk`` in mode
``func`` set to 6.25 ns, so the 7.0 ns port budgets, the 7.0 ns reset
bound of the top and the scan budgets of a 3.5 ns half period stand as
they were. The cell Liberty was sign-off's (the open flow platform's
copy), the memories the kit's. Every endpoint was sorted into one class by
its worst path's start and end points (``scripts/slack_classes.tcl``), and
no endpoint fell outside the classes.

The typical corner, shift mode and the flow's own cell library were not
run. Sign-off itself was not run at 6.25 ns on these layouts.

1 Levels
========

The worst slack and the count of failing endpoints of each level follow,
setup at slow and hold at fast, in ns.

========= ============= ============== ============ ==============
Level     Setup WNS     Failing        Hold WNS     Failing
========= ============= ============== ============ ==============
partition -0.195        28 of 6,136    -0.066       8 of 6,136
top       -0.173        34 of 5,404    +0.112       0
flat      -0.173        34 of 28,635   +0.109       0
========= ============= ============== ============ ==============

At 7.0 ns the same sessions read the top's setup within 10 ps of sign-off
(0.577 against 0.582 ns) and the partition's reset recovery within 1 ps.
The partition's output ports read 78 ps worse than sign-off, which takes
them from another reference register, so the boundary figures of the
partition below are pessimistic by that much.

2 Classes
=========

The table gives the worst slack of each class and, in parentheses, its
failing endpoints. Partition classes come from the partition's run, top
classes from the top's, and the flat run agrees with both inside the
partitions.

=================================== ================ =============
Class                               Setup, slow      Hold, fast
=================================== ================ =============
lane arithmetic                     0.230            0.111
template memory read                0.197            0.133
correction table and frame store    -0.173 (34)      1.726
input correction                    0.473            0.125
frame store and column generation   0.227            0.124
column and chain boundary, part     -0.195 (28)      0.146
column and chain boundary, flat     1.669            0.250
configuration bus                   0.807            0.119
reset recovery and removal, part    0.023            0.195
reset recovery and removal, top     0.732            0.196
pixel input and busy                0.195            0.162
output side                         0.589            0.118
scan ports in ``func``, part        0.056            -0.066 (8)
scan ports in ``func``, top         1.387            0.112
=================================== ================ =============

The 34 failing memory reads are 26 bits of the correction table and 8 of
the frame store (banks 0, 1, 4 and 6). Their worst paths read as follows,
in ns, with the clock arrivals under the 5% derate.

================== ======== ======= ===== ======== ===== ========
Memory             Clock at Access  Wire  Clock at Setup Slack
                   memory                 register
================== ======== ======= ===== ======== ===== ========
correction table   1.750    5.459   0.375 1.594    0.332 -0.173
frame store bank 4 1.740    5.420   0.316 1.617    0.335 -0.063
result store       1.785    5.617   0.002 1.641    0.343 +0.056
template           1.227    5.468   0.000 1.139    0.325 +0.197
================== ======== ======= ===== ======== ===== ========

The correction table's wire is two repeaters between ``A_DOUT`` and its
read register. Its enable (``A_MEN``) keeps 0.558 ns at the top alone and
0.475 ns in the flat block, the least of any memory input. Read data keep
1.73 to 1.79 ns of hold at fast.

The partition's 28 failures are all column outputs against the 4.9 ns
output budget of 7.0 ns, while the same hops keep at least 1.669 ns in the
flat block. Its 8 hold failures are the lockup latches' ``scan_out``
against the 3.25 ns promise of a latch that now opens at 3.125 ns. Inside
a copy the four placements read alike, and only the paths through the
top differ, as below.

======================== ======= ======= ======= =======
Flat path, setup (ns)    u_part0 u_part1 u_part2 u_part3
======================== ======= ======= ======= =======
boundary input           3.177   1.772   1.748   1.669
configuration input      2.546   2.705   2.695   2.354
reset recovery           0.750   1.799   1.580   1.301
scan input               2.005   1.823   1.802   1.723
======================== ======= ======= ======= =======

3 Outcome
=========

Three classes fail at 6.25 ns: the top's memory reads on the clock, the
partition's column outputs and scan outputs on budgets derived from 7.0
ns. Reset recovery in the partition (0.023 ns) and the pixel input
(0.195 ns) stand under the repair margins. Section 17 of the
specification plans the grade from these figures.
