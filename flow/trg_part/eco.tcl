# ============================================================================
# eco.tcl : change script on a saved stage of the partition
# ============================================================================

source flow/trg_part/setup.tcl

# The change is a script of its own, which edits the loaded database.
set stage  $::env(ECO_STAGE)
set change $::env(ECO_SCRIPT)

load_stage $build_dir $stage {slow fast} $srams $sdc
source $change

detailed_placement
check_placement -verbose
global_connect
save_stage $build_dir ${stage}_eco
