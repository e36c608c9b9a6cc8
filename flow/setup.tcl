set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/rfc"}]
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

set sram_masters {
  RM_IHPSG13_1P_512x64_c2_bm_bist
  RM_IHPSG13_1P_256x64_c2_bm_bist
  RM_IHPSG13_1P_512x32_c2_bm_bist
  RM_IHPSG13_1P_256x32_c2_bm_bist
}

# LEF
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach master $sram_masters {
  read_lef $sram_dir/lef/$master.lef
}

# LIBERTY
define_corners slow fast
set corner_libs {
  slow slow_1p08V_125C slow_1p08V_125C
  fast fast_1p32V_m40C fast_1p32V_m55C
}
foreach {corner cell_corner macro_corner} $corner_libs {
  read_liberty -corner $corner $platform_dir/lib/sg13g2_stdcell_$cell_corner.lib
  foreach master $sram_masters {
    read_liberty -corner $corner $sram_dir/lib/${master}_$macro_corner.lib
  }
}

# DESIGN
if {[file extension $stage_input] eq ".v"} {
  read_verilog $build_dir/$stage_input
  link_design rfc
} else {
  read_db $build_dir/$stage_input
}

# CELL USE
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# PARASITICS
# The platform's values come from other designs, and its estimates fell 26% short of the
# extracted signal wire capacitance of release run 1.1, so fitted values replace them.
source $platform_dir/setRC.tcl
source [file join [file dirname [info script]] wire_rc.tcl]

# ROUTING
proc routing_setup {} {
  # Metal1 to Metal5 take the site pitch in x and the Metal1 pitch in y, because the
  # platform's tracks miss the cell grid.
  if {[llength [[ord::get_db_block] getTrackGrids]] == 0} {
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
      make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
    }
    make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
    make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
  }
  # Clock nets above the leaves take Metal4 and Metal5 only; leaf nets route as signals.
  set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5

  # Metal2 and Metal3 are derated less than the usual 0.65 and 0.5, because the mouths of
  # the arms' channels overflowed in an early global routing trial with those, which has no
  # run record.
  set_global_routing_layer_adjustment Metal2 0.5
  set_global_routing_layer_adjustment Metal3 0.3
  set_global_routing_layer_adjustment Metal4 0.15
  set_global_routing_layer_adjustment Metal5 0.15
}

# Tracks need a die, so the floorplan calls this once more.
if {[[[ord::get_db_block] getDieArea] area] > 0} {
  routing_setup
}
