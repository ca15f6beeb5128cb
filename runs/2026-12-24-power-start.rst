..
   ==========================================================================
   2026-12-24-power-start.rst : release 2.1 power by kind and unit
   ==========================================================================

==========================================
Release 2.3: power starting point
==========================================

Release 2.3 is a derivative of the 7.0 ns block that must do the same work
for less power. Its starting point is the power of release 2.1 as the
sign-off command's whole runs of ``trg_part`` and of ``trg_top_21``,
release 2.1, in the working build, report it: the locked bench's
``workload`` run at the typical corner, with the routed netlist, its
extracted parasitics and the activity of every pin. ``scripts/power_breakdown.py``
read each run's ``report.json``, its per-instance power, its activity and
its final netlist, and summed the instances by kind of cell and by unit::

    python3 scripts/power_breakdown.py build/signoff/trg_part
    python3 scripts/power_breakdown.py build/signoff/trg_top_21

Each took about 3 seconds. Every figure below comes from these two runs.
The script was seen to fail on a copy of the partition's run folder in
/tmp whose ``instances.tsv`` was cut off in the middle of a line
(``instances.tsv:33400: components do not sum to the total``, exit 1)
and on one cut at a line boundary (``_24009_ is in the netlist but not in
the power table``, exit 1).

1 Block figure
==============

The block's 129.24 mW is the top's own cells and memories, 28.09 mW,
plus four times the partition's 25.29 mW. The command takes each copy's
power from the partition's own run, which is the copy ``dut.u_part0`` of
the top's bench, so the top's instance table lists ``u_part0`` to
``u_part3`` at zero and its macro group holds their 101.15 mW. A milliwatt
saved in the partition therefore counts four times in the block.

================================= ========
Part                              mW
================================= ========
top cells                         15.25
top memories (9)                  12.84
partitions (4 x 25.29)            101.15
block                             129.24
================================= ========

2 Power groups
==============

The command's groups of both levels follow. The top's macro group holds
its nine memories and the four partition copies.

============= ============ ===== ============ =====
Group         trg_part mW  %     trg_top_21   %
============= ============ ===== ============ =====
clock         5.784        22.9  6.438        5.0
sequential    15.999       63.3  6.397        4.9
combinational 3.295        13.0  2.417        1.9
macro         0.209        0.8   113.986      88.2
internal      18.853       74.6  23.760       18.4
switching     6.430        25.4  4.321        3.3
leakage       0.005        0.0   0.006        0.0
total         25.288       100.0 129.237      100.0
============= ============ ===== ============ =====

3 Kinds of cell
===============

Each instance was given one kind by its cell and name. Clock tree buffers
are the buffers named ``clkbuf_*`` and ``clock_*``, and every one of them
drives a net of the clock tree, traced from ``clk`` through buffers and
clock gates. Hold buffers are the delay cells and the ``hold*`` buffers,
repair buffers those that timing and design repair name (``rebuffer*``,
``load_slew*``, ``fanout*``, ``input*``, ``output*``, ``max_cap*``,
``max_length*``, ``port_buffer*``, ``scan_out_buffer*``). Spare flops are
counted as spares. The clock tree and clock gates sum to the command's
clock group, and flops, latches and spare flops to its sequential group.

======================== ====== ====== ===== ====== ======= =====
Kind                     Part   mW     %     Top    mW      %
                         cells               cells
======================== ====== ====== ===== ====== ======= =====
clock tree buffers       991    5.741  22.7  602    6.284   4.9
clock gates              17     0.043  0.2   30     0.154   0.1
flops and latches        2,822  15.802 62.5  1,846  6.253   4.8
memories                 1      0.209  0.8   9      12.835  9.9
hold buffers             587    0.110  0.4   634    0.226   0.2
repair buffers           2,117  0.691  2.7   4,327  1.303   1.0
spares                   176    0.197  0.8   132    0.145   0.1
other logic              14,375 2.494  9.9   6,075  0.886   0.7
fill, tap, diode and tie 33,703 0.000  0.0   67,552 0.000   0.0
partition copies         -      -      -     4      101.150 78.3
total                    54,789 25.288 100.0 81,211 129.237 100.0
======================== ====== ====== ===== ====== ======= =====

The clock tree buffers split by stage and size as follows. A buffer is
gated when a clock gate stands between it and ``clk``.

============ =========== ===== ===== ===== =====
Stage        Size        Part  mW    Top   mW
                         cells       cells
============ =========== ===== ===== ===== =====
H-tree       4, 8 and 16 -     -     23    0.513
trunk, free  4, 8 and 16 67    1.302 42    0.901
trunk, gated 4, 8 and 16 98    0.282 92    1.239
leaf, free   4           359   3.510 59    0.607
leaf, free   8           -     -     22    0.408
leaf, free   16          3     0.117 13    0.461
leaf, gated  1 and 2     -     -     25    0.021
leaf, gated  4           456   0.530 -     -
leaf, gated  8           8     0.000 157   0.658
leaf, gated  16          -     -     169   1.476
============ =========== ===== ===== ===== =====

The size is the buffer's drive strength, the number in its cell name.

4 Units
=======

Registers, clock gates and memories keep their unit's name. The partition
is synthesized flat, so each of its 14,375 logic cells was given to the
unit whose register and memory data pins (``D``, a clock gate's ``GATE``,
every memory input but its clock) its outputs reach through logic and
buffers, and to the unit it reaches most where it reaches several. Equal
counts would be split evenly, which happened to no partition cell and to
5 of the top's 17 unnamed cells. Scan and reset pins count only for a
cell that reaches no data pin. The top's logic keeps its unit's name from
synthesis. Clock, hold, repair and spare cells are counted by kind. The
eight lanes are one row.

========================== ====== ========= ===== ====== ====== =====
Partition unit             Cells  Registers Logic Memory Total  %
========================== ====== ========= ===== ====== ====== =====
lanes (8)                  13,424 7.682     1.779 0.000  9.461  37.4
u_window                   2,003  5.458     0.581 0.000  6.039  23.9
u_cfg                      209    0.849     0.000 0.000  0.849  3.4
u_merge                    985    0.712     0.133 0.000  0.845  3.3
u_template                 79     0.384     0.001 0.209  0.593  2.3
u_hop                      61     0.545     0.000 0.000  0.545  2.2
u_weights                  446    0.165     0.001 0.000  0.166  0.7
scan lockup latches        8      0.050     0.000 0.000  0.050  0.2
(clock tree buffers)       991                           5.741  22.7
(hold buffers)             587                           0.110  0.4
(repair buffers)           2,117                         0.691  2.7
(spares)                   176                           0.197  0.8
========================== ====== ========= ===== ====== ====== =====

The top's units follow in the same form. Its partition copies carry only
the 17 unnamed cells that feed them, at no measurable power.

========================== ====== ========= ===== ====== ======= =====
Top unit                   Cells  Registers Logic Memory Total   %
========================== ====== ========= ===== ====== ======= =====
u_fs_ctrl                  2,479  2.272     0.587 10.442 13.301  10.3
u_res_store                317    0.825     0.022 1.519  2.366   1.8
u_in_corr                  1,677  0.608     0.104 0.874  1.587   1.2
u_col_gen                  839    1.017     0.101 0.000  1.118   0.9
u_cfg_ctrl                 835    0.759     0.030 0.000  0.789   0.6
u_in_rx                    514    0.580     0.022 0.000  0.602   0.5
u_cand_sort                1,026  0.252     0.019 0.000  0.270   0.2
u_out_fmt                  258    0.042     0.001 0.000  0.042   0.0
scan lockup latches        8      0.041     0.000 0.000  0.041   0.0
u_reset_sync               2      0.012     0.000 0.000  0.012   0.0
(clock tree buffers)       602                           6.284   4.9
(hold buffers)             634                           0.226   0.2
(repair buffers)           4,327                         1.303   1.0
(spares)                   132                           0.145   0.1
(partition copies)         4                             101.150 78.3
========================== ====== ========= ===== ====== ======= =====

5 Clock gates
=============

The next table gives each unit's register clock pins, the share behind a
clock gate, the mean share of cycles that those gates are open, and the
mean share of cycles in which any of the unit's registers is clocked.
Each share is the clock pin's toggle rate over the free clock's
2.857e8 per second. Idle power is that of registers clocked in more than
half the cycles whose Q toggles in fewer than 1% of them.

=========== ===== ===== ========= ======== =====
Partition   Clock Gated Gate open Clock on Idle
unit        pins  %     %         %        mW
=========== ===== ===== ========= ======== =====
lanes (8)   1,408 25.6  0.2       74.5     3.081
u_window    666   43.2  84.9      93.5     0.071
u_weights   378   95.2  0.3       5.1      0.059
u_cfg       139   0.0   -         100.0    0.849
u_merge     98    0.0   -         100.0    0.214
u_template  64    0.0   -         100.0    0.371
u_hop       61    0.0   -         100.0    0.021
lockup      8     0.0   -         100.0    0.050
=========== ===== ===== ========= ======== =====

The top's units follow in the same form.

============ ===== ===== ========= ======== =====
Top unit     Clock Gated Gate open Clock on Idle
             pins  %     %         %        mW
============ ===== ===== ========= ======== =====
u_fs_ctrl    493   83.8  50.2      58.3     0.600
u_in_corr    343   98.3  19.5      20.9     0.032
u_cfg_ctrl   249   51.4  0.5       48.8     0.723
u_cand_sort  209   92.8  8.3       14.9     0.054
u_res_store  171   92.4  58.8      61.9     0.155
u_col_gen    165   33.9  84.9      94.9     0.461
u_in_rx      136   47.1  27.6      65.9     0.318
u_out_fmt    70    91.4  0.2       8.8      0.037
lockup       8     0.0   -         100.0    0.028
u_reset_sync 2     0.0   -         100.0    0.012
============ ===== ===== ========= ======== =====

The top's idle registers hold 2.42 mW, most of it in ``u_cfg_ctrl``,
``u_fs_ctrl`` and ``u_col_gen``.

6 Memories
==========

The enables' duty gives each port's accesses. A write is counted where
the write enable is high, since every wrapper raises it only with the
memory enable, and every other enabled cycle is a read. The run counted
9,949 cycles, of which its 8 frames streamed for 8 x 1,056, and the rest
are reset, configuration and the engine's start. The duty times 1,056 is
therefore 15% short of the accesses of a frame, and the table also gives
the run's accesses divided by its 8 frames. The needs come from the RTL
and from the specification (sections 4.2, 5.4 and 5.5) with 8 lanes and 3
passes.

======================== ==== ========= ======= ============= ====== ====== =====
Memory                   Port Per 1,056 Reads   Reads needed  Writes Writes mW
                              cycles    a frame a frame       a      needed
                                                              frame
======================== ==== ========= ======= ============= ====== ====== =====
frame store bank 0       A    59.4      0       0             70.0   70     1.491
frame store bank 0       B    896.6     1,055.9 1,056 (978)   0      0
banks 1 to 6, each       A    58.6      0       0             69.0   69     1.490
banks 1 to 6, each       B    896.6     1,055.9 1,056 (969    0      0      to
                                                to 975)                     1.495
correction table         A    232.6     242.0   242           32.0   0      0.874
result store             A    434.7     0       0             511.9  512    1.519
result store             B    434.7     511.9   512           0      0
template memory, part    A    32.6      35.4    24            3.0    0      0.209
======================== ==== ========= ======= ============= ====== ====== =====

Reads and writes match the function's needs except in three places. The
correction table's 32 writes and the template memory's 3 writes a frame
are the run's 256 and 24 configuration writes spread over its 8 frames,
which steady streaming does not have. The template memory reads 283 words
in the run against 192 for the 24 pass loads of 8 lanes. The rest fall in
the loads that reset and every configuration access start, and a load
that the next access restarts reads data that are never used (section 5.4
of the specification). Each read also returns 64 bits of which the lanes
use 45. Every frame store bank reads in every cycle of every pass, one
column of seven rows, as the function with one column a cycle needs. In
parentheses are the reads whose pixel lies within three steps of a valid
center of the row being streamed. The others, six pixels at each end of
every row band, reach no score, so 7.8% of the frame store's reads fetch
data that are not used.

7 Register groups
=================

The largest register groups of the partition, with the lanes summed,
follow with their clock-on share and their Q toggles a cycle.

============================= ==== ===== ======== =========
Register                      Bits mW    Clock on Q toggles
                                         %        a cycle
============================= ==== ===== ======== =========
g_lane[*].u_lane.first_sum    520  3.862 100.0    0.125
u_window.history              288  2.256 84.9     0.253
u_window.pair_triple          198  1.697 100.0    0.292
u_window.pair_sum             162  1.349 100.0    0.286
g_lane[*].u_lane.score        128  1.055 100.0    0.220
g_lane[*].u_lane.second_major 120  0.964 100.0    0.232
g_lane[*].u_lane.second_minor 112  0.799 100.0    0.123
u_hop.col_out_data            56   0.518 100.0    0.253
u_cfg.cfg_rdata               64   0.394 100.0    0.000
u_cfg.access_wdata            64   0.388 100.0    0.001
u_template.rdata              64   0.384 100.0    0.001
u_merge.stage_key             46   0.341 100.0    0.169
g_lane[*].u_lane.first_tnum   56   0.321 100.0    0.000
g_lane[*].u_lane.tnum         56   0.321 100.0    0.000
g_lane[*].u_lane.second_tnum  56   0.317 100.0    0.000
u_merge.local_key             23   0.172 100.0    0.174
============================= ==== ===== ======== =========

The top's largest groups follow in the same form.

==================================== ==== ===== ======== =========
Register                             Bits mW    Clock on Q toggles
                                                %        a cycle
==================================== ==== ===== ======== =========
u_fs_ctrl.g_bank[*].u_bank.read_data 112  0.737 84.9     0.189
u_col_gen.col_data                   56   0.402 84.9     0.253
u_fs_ctrl.bank_read_address          56   0.397 84.9     0.297
u_cfg_ctrl.response_data             64   0.393 100.0    0.000
u_fs_ctrl.slot_number                48   0.280 100.0    0.000
u_col_gen.g_delay.delay_line         42   0.222 100.0    0.014
u_fs_ctrl.bank_write_data            112  0.193 19.5     0.041
u_col_gen.marks                      32   0.179 100.0    0.011
u_res_store.stage0 to stage2         102  0.476 61.7     0.144
u_fs_ctrl.bank_write_address         56   0.103 19.5     0.071
==================================== ==== ===== ======== =========

8 Where the power goes
======================

The partition holds 78% of the block, and within it registers take 62.5%
and the clock tree 22.7%, while all its logic takes 9.9%. A register's
power follows its clocked cycles far more than its data. The 64 bits of
``u_cfg.cfg_rdata``, clocked in every cycle and never toggling, take
6.2 uW each, a toggling lane sum bit 7.4 uW, and a top write data bit
clocked in 19.5% of cycles 1.7 uW. Of the partition's 2,822 registers,
1,814 stand on the free clock and are clocked in every cycle, among them
1,048 lane pipeline registers, the window's pair sums, the merge, the
hop, the configuration slave and the template read data. Their 362 free
leaf buffers take 3.63 mW more.

Only some of those cycles carry work. The engine streams in 84.9% of the
run's cycles, and a lane's pipeline holds a center's score in 16 of 22
columns, which is 61.7% of the cycles. That is the share at which the
top's result store stages are already gated, while the lanes' pipeline is
clocked in all of them. Registers that hold their value while clocked take
4.72 mW of each partition (18.9 mW of the block): the lanes' template
numbers (168 bits, 0.96 mW), which change only at a pass swap, the high
bits of the first sums (1.51 mW), the configuration slave's read and
write data (0.78 mW) and the template read data (0.37 mW), which the
memory renews in 3% of cycles. Clock gate enables and held operands on
these are the largest recovery that the RTL can give, and each moves its
registers and their leaf buffers behind a gate.

At the top the memories take 12.84 mW, 10.44 mW of it in the frame store,
whose reads match what the function needs except the 7.8% that fetch
pixels no center uses. The top's clock tree takes 6.28 mW, of which 182
leaf buffers of size 16 take 1.94 mW and 92 gated trunk buffers of size
16 take 1.24 mW, although a leaf drives at most six sinks. Their sizes are
a recovery that costs no RTL change. The top's 4,327 repair buffers,
3,790 of them ``load_slew*``, take 1.30 mW. Savings in ``u_merge``
(0.85 mW a copy) and the chain do not show in the block figure, since all
four copies count the run of ``u_part0``, whose chain input is the
constant start word. The goal of 116 mW asks for 13.2 mW less, which is
3.3 mW a partition if it came from the partition alone.

9 Not measured
==============

Every figure is a mean over the whole 9,949-cycle run, so reset,
configuration and the engine's start (15% of the cycles) dilute the
streaming power, and no frame was measured on its own. Only the typical
corner of the ``workload`` run was read. The split of each memory's power
between its accesses and its clocked idle cycles was not taken from the
macros' Liberty, so the saving of a removed read is not given here. The
rule that gives a logic cell to the unit it reaches most was not compared
with another rule, and per-lane figures were not listed. The template
memory's extra reads were not traced to each load. The command's own
figures were summed as they stand and not computed again.
