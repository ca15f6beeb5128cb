# ============================================================================
# flat_design.tcl : both levels linked flat with their parasitics
# ============================================================================

source flow/common/setup.tcl

# Cell views from another folder laid out as the kit's cell library, such
# as the open flow's platform, whose lib/ holds sign-off's Liberty files
if {[info exists ::env(CELL_LIBRARY_DIR)]} {
  set cell_dir $::env(CELL_LIBRARY_DIR)
  puts "flat: cell views from $cell_dir/lib"
}

set flat_srams {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist
                RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}
set corner     $::env(FLAT_CORNER)
set estimates  $::env(FLAT_ESTIMATES)

# Netlist and parasitics of a level at its latest stage: sign-off's own
# export where it ran on that stage or later, else the flow's extraction,
# else wires estimated from the placement. Each comes with whether the
# level has its clock tree and whether its wires are extracted.
proc level_view {level stage corner} {
  global estimates

  # A netlist given by name stands alone, with its tree and no wires.
  set given FLAT_[string toupper [string range $level 4 end]]_NETLIST
  if {[info exists ::env($given)]} {
    return [list $::env($given) "" "none, a given netlist" 1 0]
  }

  # A changed layout of a level may stand in another folder, with its own
  # sign-off run.
  set folder build/$level
  set signoff build/signoff/$level
  set moved FLAT_[string toupper [string range $level 4 end]]_FOLDER
  if {[info exists ::env($moved)]} {
    set folder $::env($moved)
    set signoff build/signoff/[file tail $folder]
  }
  set rc [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
  if {[file exists $signoff/layout/final.v] && [file exists $signoff/parasitics/$rc.spef] &&
      [file mtime $signoff/layout/final.v] >= [file mtime $folder/$stage.def]} {
    return [list $signoff/layout/final.v $signoff/parasitics/$rc.spef "extracted by sign-off at $rc" 1 1]
  }
  set tree [expr {[scan $stage %d] >= 4}]
  if {[file exists $folder/$stage.spef]} {
    return [list $folder/$stage.v $folder/$stage.spef "extracted by the flow at nominal RC" $tree 1]
  }
  return [list $folder/$stage.v $estimates/$level.$stage.spef "estimated from placement" $tree 0]
}

lassign [level_view trg_top  $::env(FLAT_TOP_STAGE)  $corner] top_netlist  top_spef  top_rc  top_tree  top_extracted
lassign [level_view trg_part $::env(FLAT_PART_STAGE) $corner] part_netlist part_spef part_rc part_tree part_extracted
puts "flat: trg_top from $top_netlist, parasitics $top_rc"
puts "flat: trg_part from $part_netlist, parasitics $part_rc"
set extracted [expr {$top_extracted && $part_extracted}]

# ----------------------------------------------------------------------------
# Link and parasitics
# ----------------------------------------------------------------------------

read_timing_views [list $corner] $flat_srams
read_verilog $top_netlist
read_verilog $part_netlist
link_design trg_top

set partitions [lsort -dictionary [lmap cell [get_cells -filter "ref_name == trg_part"] { get_full_name $cell }]]
if {[llength $partitions] != 4} {
  error "flat: [llength $partitions] partition copies linked, expected 4"
}
if {$top_spef ne ""} {
  read_spef $top_spef
}
foreach part $partitions {
  if {$part_spef ne ""} {
    read_spef -path $part $part_spef
  }
}

# Clocks are propagated only once both levels have their trees; until then
# they stay ideal at both levels.
set clock_trees [expr {$top_tree && $part_tree}]
if {$clock_trees} {
  set ::clock_tree_built 1
  puts "flat: clocks propagated through both levels' trees"
} else {
  puts "flat: clocks ideal, since [expr {$top_tree ? "the partition" : "the top"}] has no clock tree yet"
}

# FLAT_SDC names other constraints by their prefix, as $prefix.$mode.sdc.
proc read_mode {mode} {
  global clock_trees
  set prefix [expr {[info exists ::env(FLAT_SDC)] ? $::env(FLAT_SDC) : "constraints/trg_top"}]
  read_sdc $prefix.$mode.sdc
  if {$clock_trees} {
    set_propagated_clock [all_clocks]
  }
}
