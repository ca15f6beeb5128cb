# ============================================================================
# setup.tcl : names and files of the release 2.1 change
# ============================================================================

source flow/trg_top/setup.tcl

# The change starts from the routed 2.0 top and keeps its own stages.
set start_dir $build_dir
set build_dir build/trg_top_21
set netlist   $build_dir/synth/trg_top.v

# Layers that the change may alter; every other layer stays as 2.0 left it.
set change_layers {Metal1 Via1 Metal2 Via2 Metal3}
set change_bottom Metal2
set change_top    Metal3
