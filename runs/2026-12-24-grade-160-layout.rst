..
   ==========================================================================
   2026-12-24-grade-160-layout.rst : layouts of the 160 MHz grade
   ==========================================================================

==========================================
160 MHz grade: layouts of both levels
==========================================

Both levels of the grade were laid out at 6.25 ns in the working build
folder from the committed scripts, the partition first and the top on the
partition's views. Each attempt below was judged at the clock stage or at
global route before detailed routing, and the timing figures of the
routed ones are those of sign-off's ``slack`` group (``--only
slack,electrical,clocks``) unless the whole run is named. The starting
point is the record "160 MHz grade: starting point", and the plan is
section 17 of the specification with the review's findings G1 to G15.

1 Partition
===========

Synthesis at 6.25 ns gave 17,624 cells and 331,291 um2, 890 um2 less
than at 7.0 ns, with the estimate meeting the clock by 0.09 ns. The area
grew as below, with the template memory's 50,489 um2 left out; the 55.0%
bound of the floorplan check is 366,262 um2 of cells.

=================== ============ ============
Stage               Grade (um2)  2.0 (um2)
=================== ============ ============
synthesis           331,291      332,181
placement, spares   339,473      340,389
clock tree, repair  362,202      362,492
routed              363,225      363,566
=================== ============ ============

========= ============================================ ============ ============
Attempt   Change                                       Setup (ns)   Hold (ns)
========= ============================================ ============ ============
P1        budgets of section 17.2, template memory     +0.327       +0.112
          on the net above its leaf (lead 0.16 ns)
P2        the memory planner of T8 below, which        +0.134       +0.108
          takes a net nearby (lead 0.15 ns)
========= ============================================ ============ ============

P2 is the grade's partition (whole run: SIGNOFF PASS). Its thinnest path
is the column output ``col_out_data[27]`` (+0.134 ns), whose register's
clock arrives later in P2's tree, and the next is the template memory's
read (+0.296 ns). The flow read the output at +0.13 ns, under the
partition's 0.25 ns margin, which its repair did not reach. Hold buffers
take 1.91% of the cell area and the core 54.6%.

2 Top
=====

========= ============================================ ============ ============
Attempt   Change                                       Setup (ns)   Hold (ns)
========= ============================================ ============ ============
T1        memories to the net nearest their plan       -0.16 (flow, -
          among those above the leaf                   clock stage)
T2        window per memory; a leaf buffer that        -            -
          carries only the memory may move
T3        nets of the tree within 300 um as well       -            -
T4        only nets of the memory's own tree           -            -
T5        each clock pin on its own                    +0.278       +0.115
T6        the 2.0 pin table                            +0.161       +0.100
T7        0.42 ns bound, nets into a partition split   +0.136       +0.088
          where diodes pass 8 loads
T8        a leaf buffer carries both clock pins of     +0.132       +0.098
          a two-port memory
========= ============================================ ============ ============

T1 found no net for frame store banks 4 and 6, whose leaves arrived 0.29
and 0.32 ns after their read registers, since banks 0 to 3 had filled the
nets above them to 8 loads; bank 6's read missed by 0.16 ns at the clock
stage. T2 and T3 still left the table and banks 0 and 2 on their leaves.
T3 moved banks 1 and 2 and the result store onto nets behind clock gates
of ``u_fs_ctrl`` and ``u_res_store``, which would clock a memory only when
the gate opens, so the candidates were held to the tree of the memory's
own tap (T4). T5 placed every pin but one write clock in its window and
met timing, but its signal pins stood where the pin placer put them for
the grade's netlist, 34 of them off their 2.0 places, so the grade's
floorplan takes every signal pin from a table of the 2.0 layout
(``flow/trg_top/pins_2.0.txt``).

T6 passed the whole sign-off run (OPEN on mutants alone), with flat
timing at +0.161 ns setup and +0.100 ns hold on sign-off's extraction.
Two own checks failed on it. The floorplan check found a scan enable net
(``net17450``) driving 10 pins, six flops, ``u_part``'s ``scan_en`` and
three diodes that the change stage puts beside a partition's nets. The
flat clock check read 0.644 ns of skew, bank 3's read clock leading the
latest register by 0.524 ns at the clock stage and by more once routed.
T7 bounds a memory clock pin to 0.42 ns before the latest register at
the clock stage, and splits every net into a partition that its diodes
take past 8 loads, with a buffer for the partition's pin and its diodes
(two nets in T8). With the tighter bound the result store and banks 0,
3 and 5 found no net, and T8 lets a leaf buffer that carries both clock
pins of one memory move, which placed every memory but the result store.

The result store's read registers arrive 0.3 ns before the latest
register of the top, so any lead in its window passes the bound; its
read is the top's thinnest path (+0.132 ns). T8 is the grade's top.

3 Classes of path
=================

The grade's final levels (P2 and T8) were timed flat by class on
sign-off's extraction and cell Liberty (``scripts/slack_classes.tcl``),
against the starting point, the 2.0 layouts at 6.25 ns. The table gives
the worst slack of each class in ns; no endpoint fails in the grade.

=================================== ======== ======== ======== ========
Class                               Setup,   Setup,   Hold,    Hold,
                                    start    grade    start    grade
=================================== ======== ======== ======== ========
lane arithmetic                     0.230    0.461    0.111    0.117
template memory read                0.197    0.295    0.133    0.164
correction table and frame store    -0.173   0.132    1.726    1.627
input correction                    0.473    0.462    0.125    0.122
frame store and column generation   0.227    0.971    0.124    0.155
column and chain boundary           1.669    1.784    0.250    0.280
configuration bus                   0.807    1.071    0.172    0.163
reset recovery and removal          0.747    0.919    0.196    0.183
pixel input and busy                0.193    0.545    0.168    0.194
output side                         0.589    0.433    0.118    0.130
scan ports in ``func``              1.389    1.629    0.109    0.098
=================================== ======== ======== ======== ========

The memory reads gained 0.305 ns from the planned leads, the pixel class
0.35 ns from the busy register's box. The column outputs of the
partition's own run (+0.134 ns at sign-off) count in the boundary class
only flat, where the neighbour's input takes the rest of the cycle.

4 Memory clocks of the grade
============================

The clock stage of T8 reports the leads below, in ns against the mean
arrival of each memory's read registers, at slow with placement wires.
A pin on another net joined a net above its leaf or a net of the same
tree nearby, some of them leaves that a moved leaf buffer drives.

=================== ========== ============= ========== ==================
Memory              Clock pin  Lead          Window     Move
=================== ========== ============= ========== ==================
correction table    ``A_CLK``  0.308         0.26-0.39  other net
frame store bank 0  A, B       0.341, 0.263  0.16-0.45  other nets
frame store bank 1  A, B       0.313, 0.286  0.16-0.45  leaf buffer, other
frame store bank 2  A, B       0.285         0.16-0.45  leaf buffer
frame store bank 3  A, B       0.244, 0.252  0.16-0.45  other nets
frame store bank 4  A, B       0.287, 0.274  0.16-0.45  other nets
frame store bank 5  A, B       0.314, 0.308  0.16-0.45  leaf buffer
frame store bank 6  A, B       0.324         0.16-0.45  leaf buffer
result store        A, B       0.032         0.05-0.45  none
template (part)     ``A_CLK``  0.152         0.05-0.30  other net
=================== ========== ============= ========== ==================

5 Pixel input
=============

A scratch test on the 2.0 top's timing-driven placement moved the whole
input side of ``in_rx`` (284 cells: every register that the ``pix_*``
pins reach and its logic) into a box by the pins. The pixel paths gained
about 0.77 ns at placement, but the correction table's enable fell from
1.264 to 0.208 ns and total wire length rose 3.3% (14.6% for the whole
unit), since the request registers start the paths to the configuration
unit and to the table. The grade therefore boxes only the busy register
and the logic of its data input (60 cells, 561 um2, in 7.68 to 39.68 um
by 576.87 to 608.79 um). Flat timing of the grade reads the pixel class
at +0.545 ns, against +0.193 ns at the starting point.

6 Not done
==========

The flow's setup repair did not reach the partition's 0.25 ns margin on
the column outputs (+0.13 ns in the flow, +0.134 ns at sign-off), and the
result store's read keeps +0.132 ns against the memory read margin of
0.10 ns in the flow's terms, which its window could not give within the
skew bound. Both pass sign-off, and no further attempt was made.
