# ============================================================================
# clock.tcl : clock tree and timing repair of the partition
# ============================================================================

source flow/trg_part/setup.tcl
source flow/common/hold_margin.tcl
source flow/common/memory_clocks.tcl
source tools/layout_hooks.tcl

load_stage $build_dir 3_3_place {slow fast} $srams $sdc
set_routing_layers -signal $signal_layers -clock $signal_layers

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------

# One tree from the clk pin over every register, clock gate, lockup latch,
# spare flop and the memory's clock pin. The kit's Liberty limits fan-out to
# 8, on clock nets too, and a cluster of at most 6 sinks leaves each leaf
# room for two more flops in a later change.
# The derivative drives its clusters from the smallest buffer that keeps
# the slew at the clock pins, since its clock gates split the tree into
# more leaves and the leaf buffers are a large share of the clock's power.
set leaf_options [dict get {
  trg_part     {}
  trg_part_160 {}
  trg_part_lp  {-sink_clustering_buffer sg13g2_buf_2}
} $level]

set max_skew 0.15
build_clock_tree $max_skew \
  -root_buf sg13g2_buf_16 \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_size 6 \
  -sink_clustering_max_diameter 60 \
  {*}$leaf_options
set_propagated_clock [all_clocks]

# Port budgets count from the tree's mean arrival, which exists only now,
# so the constraints are read again before the repair.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
plan_memory_clocks $memory_clock_leads $memory_clock_spread

# ----------------------------------------------------------------------------
# Repair at both corners
# ----------------------------------------------------------------------------

add_memory_hold_margin $srams

add_port_hold_margin {rst_n scan_en test_mode}
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin {*}$repair_limits
detailed_placement
check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
set reports $build_dir/reports
file mkdir $reports
report_clock_latency -corner slow
report_clock_latency -corner fast
report_checks -path_delay max -group_path_count 20 -format end > $reports/4_clock_setup_ends.rpt
report_checks -path_delay min -group_path_count 20 -format end > $reports/4_clock_hold_ends.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_clock_electrical.rpt
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns -max

save_stage $build_dir 4_clock
