# ============================================================================
# setup.tcl : kit libraries, corners, tracks and wire parasitics
# ============================================================================

set kit_dir      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_dir     $kit_dir/sg13g2_stdcell
set sram_dir     $kit_dir/sg13g2_sram
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

# The memories' fast view is characterised at -55 C, the cells' at -40 C.
set cell_corners [dict create \
  slow sg13g2_stdcell_slow_1p08V_125C \
  typ  sg13g2_stdcell_typ_1p20V_25C \
  fast sg13g2_stdcell_fast_1p32V_m40C]
set sram_corners [dict create \
  slow slow_1p08V_125C \
  typ  typ_1p20V_25C \
  fast fast_1p32V_m55C]

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# The technology and cell LEFs are the open flow's, which sign-off reads
# too, since their via rules differ in name from the kit's.
proc read_physical_views {srams {lefs {}}} {
  global platform_dir sram_dir
  read_lef $platform_dir/lef/sg13g2_tech.lef
  read_lef $platform_dir/lef/sg13g2_stdcell.lef
  foreach sram $srams {
    read_lef $sram_dir/lef/$sram.lef
  }
  foreach lef $lefs {
    read_lef $lef
  }
}

# Extra timing views are given as a dictionary of corner and file list.
proc read_timing_views {corners srams {libs {}}} {
  global cell_dir sram_dir cell_corners sram_corners
  define_corners {*}$corners
  foreach corner $corners {
    read_liberty -corner $corner $cell_dir/lib/[dict get $cell_corners $corner].lib
    foreach sram $srams {
      read_liberty -corner $corner $sram_dir/lib/${sram}_[dict get $sram_corners $corner].lib
    }
    if {[dict exists $libs $corner]} {
      foreach lib [dict get $libs $corner] {
        read_liberty -corner $corner $lib
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Tracks and parasitics
# ----------------------------------------------------------------------------

# Tracks on the cells' own grid, 0.48 um across and 0.42 um up, so that
# every pin lies on a track. The thick top metals keep the kit's pitches.
proc make_kit_tracks {} {
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
  }
  make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
  make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
}

proc set_kit_parasitics {} {
  global platform_dir
  source $platform_dir/setRC.tcl
}

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

# Each stage leaves a database for the router, a DEF for the open tools and
# sign-off, and a netlist for the equivalence check.
proc save_stage {build_dir name} {
  write_db $build_dir/$name.odb
  write_def $build_dir/$name.def
  write_verilog $build_dir/$name.v
}

proc load_stage {build_dir name corners srams sdc {libs {}}} {
  read_db $build_dir/$name.odb
  read_timing_views $corners $srams $libs
  read_sdc $sdc
  set_kit_parasitics
}
