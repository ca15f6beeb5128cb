# ============================================================================
# setup.tcl : names and files of the release 1.1 change
# ============================================================================

source flow/trg_top/setup.tcl

# The change starts from the routed 1.0 top level and keeps its own stages.
set start_dir $build_dir
set build_dir build/trg_top_eco
set netlist   $build_dir/synth/trg_top.v

# Clock leaves keep within the library's fanout limit.
set leaf_fanout 8
