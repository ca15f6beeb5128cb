# ============================================================================
# scan_swap.tcl : replace flops by their scan twins
# ============================================================================

# Plain flop and its scan twin; both have the same drive and the same
# functional pins, and the twin adds SCD and SCE.
set scan_twins [dict create \
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 \
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2 \
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1 \
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2]

# The database refuses a master of other pins, so each flop is made anew
# under its own name and wired as before. SCE joins the enable net, SCD
# stays open until the chains are stitched by place.
proc swap_scan_flops {enable_port} {
  global scan_twins
  set db    [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $enable_port] getNet]

  set count 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $scan_twins $master]} {
      continue
    }
    set twin [$db findMaster [dict get $scan_twins $master]]

    set name [$inst getName]
    set wiring {}
    foreach iterm [$inst getITerms] {
      set net  [$iterm getNet]
      set kind [[$iterm getMTerm] getSigType]
      if {$net ne "NULL" && $kind ni {POWER GROUND}} {
        dict set wiring [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst

    set scan [odb::dbInst_create $block $twin $name]
    dict for {pin net} $wiring {
      [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SCE] connect $enable_net
    incr count
  }
  puts "scan: $count flops replaced by scan flops"
  return $count
}
