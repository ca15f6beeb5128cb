# ============================================================================
# equiv_job.tcl : job file and netlist copy for the equivalence check
# ============================================================================

lassign $argv top netlist folder libs removed constants opened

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

# Input pins of boxes that are left open on both sides, given as
# MODULE.PIN: each instance of MODULE loses its connection to PIN in the
# reference and in the netlist copy, so that the pin is compared on
# neither side. A name that matches no connection stops the job.
proc open_pins {file module pin} {
  set channel [open $file r]
  set text [read $channel]
  close $channel
  set opened 0
  set result ""
  set start 0
  foreach range [regexp -all -inline -indices "\\m$module\\s+\\S+\\s*\\(\[^;\]*\\);" $text] {
    lassign $range first last
    set instance [string range $text $first $last]
    incr opened [regsub -all "\\.$pin\\s*\\(\[^()\]*\\)" $instance ".$pin\(\)" instance]
    append result [string range $text $start [expr {$first - 1}]] $instance
    set start [expr {$last + 1}]
  }
  append result [string range $text $start end]
  if {$opened == 0} {
    error "equiv_job: no connection of $module.$pin in $file"
  }
  set channel [open $file w]
  puts -nonewline $channel $result
  close $channel
  puts "equiv_job: $opened connections of $module.$pin left open in [file tail $file]"
}
foreach name $opened {
  lassign [split $name .] module pin
  foreach file [list $folder/in/reference.v $folder/in/netlist.v] {
    open_pins $file $module $pin
  }
}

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
