# ============================================================================
# hold_margin.tcl : setup and hold margins of the timing repair
# ============================================================================

# The flow times its repairs on its own extraction at nominal RC, which
# read setup better than sign-off's extraction of the same routed layouts
# at the slow corner, by up to 0.25 ns in the partition and 0.40 ns at the
# top, where the configuration bus crosses the die. Every repair closes
# setup to its level's margin.
set setup_margin [dict get {trg_part 0.25 trg_top 0.40 trg_part_160 0.25 trg_top_160 0.40
                            trg_part_lp 0.25 trg_top_lp 0.40 trg_top_folded 0.40
                            trg_top_sp 0.40 trg_top_bist 0.40} $level]

# At 6.25 ns each memory's clock pins are clocked ahead of its read
# registers: the least, planned and largest lead in ns by macro. The
# correction table's window keeps 0.10 ns on both its read and its enable.
set memory_clock_leads [dict get {
  trg_part     {}
  trg_top      {}
  trg_part_lp  {}
  trg_top_lp   {}
  trg_top_folded {}
  trg_top_sp   {}
  trg_top_bist {}
  trg_part_160 {RM_IHPSG13_1P_64x64_c2_bm_bist  {0.05 0.15 0.30}}
  trg_top_160  {RM_IHPSG13_1P_256x32_c2_bm_bist {0.26 0.33 0.39}
                RM_IHPSG13_2P_256x16_c2_bm_bist {0.16 0.30 0.45}
                RM_IHPSG13_2P_256x32_c2_bm_bist {0.05 0.30 0.45}}
} $level]

# No memory clock pin may lead the latest register by more than this at
# the clock stage. The first routed grade read its skew 0.12 ns wider than
# the stage's estimate, so this keeps the 0.6 ns target with room.
set memory_clock_spread 0.42

# At the tops laid out since release 2.2, nets into a partition whose
# diodes take them past the fan-out limit are split.
set wide_net_limit [dict get {trg_part 0 trg_top 0 trg_part_160 0 trg_top_160 8
                              trg_part_lp 0 trg_top_lp 8 trg_top_folded 8 trg_top_sp 8
                              trg_top_bist 8} $level]

# The partition's repairs keep within the floorplan check's bound.
set repair_limits [dict get {trg_part {} trg_top {} trg_part_160 {-max_utilization 55} trg_top_160 {}
                             trg_part_lp {} trg_top_lp {} trg_top_folded {} trg_top_sp {}
                             trg_top_bist {}} $level]

# Hold margin of every repair, and the hold uncertainty at memory clock
# pins: the constraints' 0.05 ns and 0.10 ns more
set hold_margin             0.10
set memory_hold_uncertainty 0.15

# The memories' address and data inputs ask about 1 ns of hold at the slow
# corner, more with a slow edge at their clock pin, so their repair keeps a
# wider margin than the rest. It is set as hold uncertainty at the memory
# clock pins, which the constraints do not carry and sign-off does not see,
# and must be set again after each read of the constraints.
#
# A BIST clock pin on the net of its port's clock pin takes the checks of
# the BIST inputs, which are repaired with the functional ones, though the
# Liberty files make it no register clock. A tied-off one is left out.
proc add_memory_hold_margin {srams} {
  global memory_hold_uncertainty
  set clock_pins {}
  foreach sram $srams {
    foreach cell [get_cells -quiet -filter "ref_name == $sram"] {
      lappend clock_pins {*}[get_pins -of_objects $cell -filter "is_register_clock"]
      foreach port {A B} {
        set bist  [get_pins -quiet -of_objects $cell -filter "lib_pin_name == ${port}_BIST_CLK"]
        set clock [get_pins -quiet -of_objects $cell -filter "lib_pin_name == ${port}_CLK"]
        if {![llength $bist] || ![llength $clock]} continue
        if {[get_full_name [get_nets -of_objects $bist]] eq [get_full_name [get_nets -of_objects $clock]]} {
          lappend clock_pins $bist
        }
      }
    }
  }
  set_clock_uncertainty -hold $memory_hold_uncertainty $clock_pins
  puts "hold margin: [llength $clock_pins] memory clock pins at $memory_hold_uncertainty ns"
}

# At the fast corner the flow's extraction read hold up to 0.04 ns better
# than sign-off's, on the partition's input ports and memory pins, and
# detailed routing took up to 0.04 ns more from the port paths. Registers
# that capture a data input therefore get the memories' margin too.
proc add_port_hold_margin {skipped} {
  global memory_hold_uncertainty
  set inputs [lmap port [all_inputs -no_clocks] {
    if {[get_name $port] in $skipped} continue
    set port
  }]
  set clock_pins {}
  foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
    set cell [get_cells -of_objects $pin]
    lappend clock_pins {*}[get_pins -quiet -of_objects $cell -filter "is_register_clock"]
  }
  set clock_pins [lsort -unique $clock_pins]
  set_clock_uncertainty -hold $memory_hold_uncertainty $clock_pins
  puts "hold margin: [llength $clock_pins] port register clock pins at $memory_hold_uncertainty ns"
}
