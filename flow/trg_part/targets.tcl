# ============================================================================
# targets.tcl : floorplan and scan targets of the scoring partition
# ============================================================================

set srams          RM_IHPSG13_1P_64x64_c2_bm_bist
set utilization    0.54
set halo           20.0
set signal_top     Metal5
set pin_layers     {Metal2 Metal3}
set supply_layers  {TopMetal1}

# Macro orientation and the side that its signal pins face
set macros {
  RM_IHPSG13_1P_64x64_c2_bm_bist {R270 west}
}

# Pin sides, and pins that face their neighbour's at the same height
set pin_sides {
  west  {col_in_* chain_in_* scan_in*}
  east  {col_out_* chain_out_* scan_out*}
  south {cfg_* rst_n scan_en test_mode clk}
}
set facing_pins {
  {col_in_* _in_ _out_}
  {chain_in_* _in_ _out_}
  {scan_in* scan_in scan_out}
}
set middle_pins {clk south}

# Scan chains
set chains       8
set scan_in      scan_in
set scan_out     scan_out
set scan_enable  scan_en
set lockup_latch sg13g2_dllrq_1
set max_fanout   8
