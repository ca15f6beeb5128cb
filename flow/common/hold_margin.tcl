# ============================================================================
# hold_margin.tcl : hold margins of the timing repair
# ============================================================================

# Hold margin of every repair, and the hold uncertainty at memory clock
# pins: the constraints' 0.05 ns and 0.10 ns more
set hold_margin             0.10
set memory_hold_uncertainty 0.15

# The memories' address and data inputs ask about 1 ns of hold at the slow
# corner, more with a slow edge at their clock pin, so their repair keeps a
# wider margin than the rest. It is set as hold uncertainty at the memory
# clock pins, which the constraints do not carry and sign-off does not see,
# and must be set again after each read of the constraints.
proc add_memory_hold_margin {srams} {
  global memory_hold_uncertainty
  set clock_pins {}
  foreach sram $srams {
    foreach cell [get_cells -quiet -filter "ref_name == $sram"] {
      lappend clock_pins {*}[get_pins -of_objects $cell -filter "is_register_clock"]
    }
  }
  set_clock_uncertainty -hold $memory_hold_uncertainty $clock_pins
  puts "hold margin: [llength $clock_pins] memory clock pins at $memory_hold_uncertainty ns"
}
