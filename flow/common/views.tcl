# ============================================================================
# views.tcl : hand-off views of a routed level
# ============================================================================

source $::env(LEVEL_SETUP)
set view $::env(VIEW)
set out  $::env(VIEW_OUT)

read_db $build_dir/[expr {[info exists ::env(VIEW_STAGE)] ? $::env(VIEW_STAGE) : "6_final"}].odb
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

# The grid step gives each supply net several pins, one for each layer of
# strap ends. They are joined into one pin a net, which is how the chip
# connects them, before the abstract is written.
if {$view eq "lef"} {
  foreach net_name {VDD VSS} {
    set net  [$block findNet $net_name]
    set main [$block findBTerm $net_name]
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $net_name} continue
      foreach bpin [$bterm getBPins] {
        set copy [odb::dbBPin_create $main]
        foreach box [$bpin getBoxes] {
          odb::dbBox_create $copy [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
        $copy setPlacementStatus FIRM
      }
      odb::dbBTerm_destroy $bterm
    }
  }

  # Every layer that the level uses is blocked over its whole area.
  write_abstract_lef -bloat_occupied_layers $out

  # Pin table: each group's edge, layer and span along the edge, in um
  set die [$block getDieArea]
  set groups [dict create]
  foreach bterm [$block getBTerms] {
    regsub {\[\d+\]$} [$bterm getName] "" group
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        if {[$box xMin] == [$die xMin]} {
          set edge west
          set along $y
        } elseif {[$box xMax] == [$die xMax]} {
          set edge east
          set along $y
        } elseif {[$box yMin] == [$die yMin]} {
          set edge south
          set along $x
        } elseif {[$box yMax] == [$die yMax]} {
          set edge north
          set along $x
        } else {
          error "views: pin [$bterm getName] lies off the die edge"
        }
        set key [list $group [string tolower [$bterm getIoType]] $edge $layer]
        dict lappend groups $key $along
      }
    }
  }
  set channel [open $::env(VIEW_PINS) w]
  puts $channel [format "%-12s %-9s %-6s %-10s %6s %10s %10s" group direction edge layer shapes from to]
  foreach key [lsort -index 0 [dict keys $groups]] {
    set spans [dict get $groups $key]
    puts $channel [format "%-12s %-9s %-6s %-10s %6d %10.2f %10.2f" {*}$key [llength $spans] \
      [tcl::mathfunc::min {*}$spans] [tcl::mathfunc::max {*}$spans]]
  }
  puts $channel [format "die %.2f x %.2f um" [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]]]
  close $channel
  exit
}

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

# Fill cells have no logic and are left out, as sign-off's netlist does.
if {$view eq "netlist"} {
  set fill {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_fill_* $master] && $master ni $fill} {
      lappend fill $master
    }
  }
  write_verilog -remove_cells $fill $out
  exit
}

# ----------------------------------------------------------------------------
# Timing at one corner
# ----------------------------------------------------------------------------

# One corner a session, since with several loaded every view takes the slow
# delays. The wires are those of the corner's hand-off SPEF.
set corner $::env(VIEW_CORNER)
read_timing_views [list $corner] $srams [expr {[info exists part_libs] ? $part_libs : {}}]
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
set_kit_parasitics
read_spef $::env(VIEW_SPEF)

# The constraints have no driving cell, which would else be counted into
# every arc.
if {$view eq "liberty"} {

  # The supply pins at the strap ends are extra terminals of VDD and VSS,
  # which the abstract merges into one pin a net. Without them here the
  # view's supply pins are those of the abstract.
  foreach term [[ord::get_db_block] getBTerms] {
    set net [$term getNet]
    if {[$net getSigType] in {POWER GROUND} && [$term getName] ne [$net getName]} {
      odb::dbBTerm_destroy $term
    }
  }
  write_timing_model -corner $corner -library_name ${design}_$corner $out
  exit
}

# ----------------------------------------------------------------------------
# Port budgets as timed
# ----------------------------------------------------------------------------

# The setup and hold slack of every port, and the mean clock arrival at the
# registers where the budgets count from it
if {$view eq "ports"} {
  set channel [open $out w]
  if {[info commands mean_clock_arrival] ne ""} {
    puts $channel [join [list mean [mean_clock_arrival clk]] \t]
  }
  foreach port [get_ports *] {
    if {[get_name $port] eq "clk"} continue
    puts $channel [join [list port [get_name $port] [get_property $port direction] \
      [get_property $port slack_max] [get_property $port slack_min]] \t]
  }
  close $channel
  exit
}

error "views: unknown view $view"
