# ============================================================================
# clock.tcl : clock tree and timing repair of the partition
# ============================================================================

source flow/trg_part/setup.tcl

load_stage $build_dir 3_3_place {slow fast} $srams $sdc
set_routing_layers -signal $signal_layers -clock $signal_layers

# The kit's Liberty limits fan-out to 8, on clock nets too.
clock_tree_synthesis \
  -root_buf sg13g2_buf_16 \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_size 8 \
  -sink_clustering_max_diameter 60
set_propagated_clock [all_clocks]

# Port budgets count from the tree's mean arrival, which exists only now,
# so the constraints are read again before the repair.
set ::clock_tree_built 1
read_sdc $sdc
estimate_parasitics -placement

# Hold into the memory's address and data pins needs about 1 ns at the
# slow corner, which the repair pads at both corners.
repair_timing -setup -hold -hold_margin 0.03
detailed_placement
check_placement -verbose

report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns

save_stage $build_dir 4_clock
