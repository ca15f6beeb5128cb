# ============================================================================
# equiv_job.tcl : job file and netlist copy for the equivalence check
# ============================================================================

lassign $argv top netlist folder libs removed constants

# Netlist copy without the outputs that the reference lacks, which become
# plain wires
set source [open $netlist r]
set text [read $source]
close $source
foreach port $removed {
  regsub -all "\\m$port\\s*,\\s*" $text "" text
  regsub -all ",\\s*$port\\s*\\)" $text ")" text
  regsub -all "output(\\s+\\\[\[^\\\]\]*\\\])?\\s+$port\\s*;" $text "wire\\1 $port;" text
}
set copy [open $folder/in/netlist.v w]
puts -nonewline $copy $text
close $copy

set job [open $folder/job.yaml w]
puts $job "input_paths:"
puts $job "  - \['in/reference.v', 'in/reference.v.boxes'\]"
puts $job "  - \['in/netlist.v', 'in/reference.v.boxes'\]"
puts $job "verilog_design1_top: '$top'"
puts $job "verilog_design2_top: '$top'"
puts $job "liberty_files: \[[join [lmap lib $libs {string cat ' $lib '}] {, }]\]"
puts $job "mode: replace"
puts $job "golden_x: free"
puts $job "coarse_cells: true"
puts $job "clock: \['clk'\]"
if {[llength $constants]} {
  puts $job "constants: {[join [lmap {name value} $constants {string cat $name ": " $value}] {, }]}"
}
puts $job "hints: \['in/stages'\]"
puts $job "budget_wall_s: 1200"
puts $job "report_json: 'report.json'"
close $job
