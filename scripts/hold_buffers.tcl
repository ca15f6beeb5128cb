# ============================================================================
# hold_buffers.tcl : hold buffer area against standard-cell area
# ============================================================================

source flow/common/setup.tcl

set limit [expr {[info exists ::env(CHECK_LIMIT)] ? $::env(CHECK_LIMIT) : 0.10}]
set lefs  [expr {[info exists ::env(CHECK_LEFS)] ? $::env(CHECK_LEFS) : {}}]
read_physical_views $::env(CHECK_MACROS) $lefs
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]

# Hold repair names each cell it adds hold followed by a number. Fill,
# decap and blocks are not standard-cell area.
set hold_area 0.0
set cell_area 0.0
set hold_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp -nocase {fill|decap} [$master getName]]} continue
  set area [expr {[$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
  }
}

set share [expr {$cell_area > 0 ? $hold_area / $cell_area : 1.0}]
set text [format "%d hold buffers, %.0f um2 of %.0f um2 standard-cell area, %.2f%%, at most %.1f%%" \
  $hold_count $hold_area $cell_area [expr {100 * $share}] [expr {100 * $limit}]]
if {$share > $limit} {
  puts "FAIL hold buffers: $text"
  error "hold_buffers: over the limit"
}
puts "PASS hold buffers: $text"
