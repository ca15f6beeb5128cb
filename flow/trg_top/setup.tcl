# ============================================================================
# setup.tcl : libraries, netlist and constraints of the top level
# ============================================================================

set kit        $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform   $::env(FLOW_HOME)/platforms/ihp-sg13g2
set results    $::env(RESULTS)
set corner     slow_1p08V_125C
set memories   {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}

# ----------------------------------------------------------------------------
# Physical views
# ----------------------------------------------------------------------------

read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach memory $memories {
    read_lef $kit/sg13g2_sram/lef/$memory.lef
}
read_lef $::env(PART_LEF)

# ----------------------------------------------------------------------------
# Timing views
# ----------------------------------------------------------------------------

read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
foreach memory $memories {
    read_liberty $kit/sg13g2_sram/lib/${memory}_$corner.lib
}

# The partition is a black box until its abstract has a timing view.
if {[file exists $::env(PART_LIB)]} {
    read_liberty $::env(PART_LIB)
}

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

proc load_design {stage} {
    global results
    if {$stage eq "netlist"} {
        read_verilog $::env(NETLIST)
        link_design trg_top
    } else {
        read_db $results/$stage.odb
        set_routing_layers -signal Metal2-TopMetal2 -clock Metal2-TopMetal2
    }
    read_sdc $::env(SDC)
    source $::platform/setRC.tcl
}

proc save_stage {stage} {
    global results
    write_db  $results/$stage.odb
    write_def $results/$stage.def
}
