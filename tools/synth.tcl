# ============================================================================
# synth.tcl : synthesis of one level to a flat gate netlist
# ============================================================================

# Arguments as option and value pairs
set options [dict create -blackboxes {} -macro_libs {} -macro_lefs {} -keep_units {} -threads 8]
foreach {name value} $argv {
  dict set options $name $value
}
foreach name {-top -out -sdc -sources -cell_lib -tech_lef -cell_lef} {
  if {![dict exists $options $name]} {
    error "synth.tcl: $name is missing"
  }
}
set top [dict get $options -top]
set out [dict get $options -out]
file mkdir $out

set_thread_count [dict get $options -threads]

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# The cell library comes first, since it sets the units.
read_liberty [dict get $options -cell_lib]
foreach lib [dict get $options -macro_libs] {
  read_liberty $lib
}

# Wires from the process layers, not from the library's wire load model
read_lef [dict get $options -tech_lef]
read_lef [dict get $options -cell_lef]
foreach lef [dict get $options -macro_lefs] {
  read_lef $lef
}

# Scan flops are put in by the layout flow, so synthesis maps to plain
# flops. Latches, bus holders, delay cells and the plain gating cell are
# never needed by the logic.
set_dont_use -quiet {
  sg13g2_sdf* sg13g2_dl* sg13g2_sighold sg13g2_lgcp_1 sg13g2_dfrbp_2
  sg13g2_ebufn* sg13g2_einvn* sg13g2_antennanp sg13g2_IOPad*
}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

foreach module [dict get $options -blackboxes] {
  read_rtl -blackbox $module
}
read_rtl -top $top {*}[dict get $options -sources]

# Units whose cells the floorplan fences by name: each is built in place
# with the design's times and keeps its ports, so that every one of its
# cells is written under its instance path (u_name.cell) in the flat
# netlist. No logic moves across their borders.
set keep_units [dict get $options -keep_units]
if {[llength $keep_units]} {
  set_keep_hierarchy -in_place {*}$keep_units
}

# Registers keep their names and polarity and are not joined, so that
# sign-off and the equivalence check can pair them with the RTL.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_sdc -read_dir /opt/signoff [dict get $options -sdc]

# Synthesis aims 5% beyond the layout's late derate, since the layout adds
# port buffers and long wires that the estimate sees only roughly.
set_timing_derate -late 1.10

# Port budgets count from the registers' mean clock arrival, so a port path
# gains no clock tree latency, which the estimate would else add to it.
foreach clock [all_clocks] {
  set_clock_latency 0 $clock
}

# Instantiated clock gates stay, also those whose enable is constant.
set gates [get_cells -hierarchical -quiet -filter "ref_name =~ sg13g2_slgcp*"]
if {[llength $gates]} {
  set_dont_touch $gates
}

# ----------------------------------------------------------------------------
# Synthesis and results
# ----------------------------------------------------------------------------

synthesize -stages $out/stages

report_results
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt
if {[llength $keep_units]} {
  write_netlist -flat -paths $out/$top.v
} else {
  write_netlist $out/$top.v
}
