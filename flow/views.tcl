set view $::env(VIEW)
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/rfc"}]
set ::clock_tree_built 1

# LIBERTY
# Each session loads one corner, because with several loaded a corner's model takes
# clock-to-output delays from another.
if {$view eq "liberty"} {
  set corner $::env(CORNER)
  set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
  set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
  set libraries {
    slow slow_1p08V_125C slow_1p08V_125C
    fast fast_1p32V_m40C fast_1p32V_m55C
  }
  set index [lsearch -exact $libraries $corner]
  if {$index < 0 || $index % 3 != 0} {
    error "no corner $corner"
  }
  lassign [lrange $libraries $index+1 $index+2] cell_corner macro_corner

  read_lef $platform_dir/lef/sg13g2_tech.lef
  read_lef $platform_dir/lef/sg13g2_stdcell.lef
  read_liberty $platform_dir/lib/sg13g2_stdcell_$cell_corner.lib
  foreach lef [glob $sram_dir/lef/RM_IHPSG13_1P_*_c2_bm_bist.lef] {
    set master [file rootname [file tail $lef]]
    if {[file exists $sram_dir/lib/${master}_$macro_corner.lib]} {
      read_lef $lef
      read_liberty $sram_dir/lib/${master}_$macro_corner.lib
    }
  }
  read_db $build_dir/final.odb

  # The port drivers are left out, because the arcs would otherwise carry the driving cell
  # that the top level puts there itself.
  rename set_driving_cell set_driving_cell_from_sdc
  proc set_driving_cell {args} {}
  read_sdc flow/constraints/func.sdc
  read_spef $build_dir/final_$corner.spef
  set_propagated_clock [all_clocks]
  set_clock_latency -source 0 [all_clocks]
  write_timing_model -library_name rfc_$corner -cell_name rfc $build_dir/rfc_$corner.lib.model

  # The supplies become pg pins on the library's own voltage, as in the abstract, because
  # the model writes them as signal inputs.
  set input [open $build_dir/rfc_$corner.lib.model]
  set text [read $input]
  close $input
  if {![regexp {nom_voltage\s*:\s*([0-9.]+)\s*;} $text -> voltage]} {
    error "no nominal voltage in the timing model"
  }
  set supplies {VDD primary_power VSS primary_ground}
  foreach {name type} $supplies {
    set pattern "pin\\(\"$name\"\\) \\{\[^\}\]*\\}"
    if {[regsub $pattern $text "pg_pin(\"$name\") {\n      voltage_name : $name;\n      pg_type : $type;\n    }" text] != 1} {
      error "no supply pin $name in the timing model"
    }
  }
  regsub {(nom_voltage\s*:\s*[0-9.]+\s*;)} $text "\\1\n  voltage_map (VDD, $voltage);\n  voltage_map (VSS, 0.0);" text
  set output [open $build_dir/rfc_$corner.lib w]
  puts -nonewline $output $text
  close $output
  file delete $build_dir/rfc_$corner.lib.model
  exit
}

set stage_input final.odb
source [file join [file dirname [info script]] setup.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CONSTRAINTS BY MODE
# Delays against the built tree
if {$view eq "sdc"} {
  set mode $::env(MODE)
  read_sdc flow/constraints/$mode.sdc
  foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/final_$corner.spef
  }
  write_sdc -no_timestamp $build_dir/rfc_$mode.sdc
  exit
}

# ABSTRACT
# Each used layer is blocked over the L only and an OVERLAP outline gives the L, so that the
# notch stays free for the AFE interface block. TopMetal2 is left open for the chip, except
# for the notch's keep-out.
if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/rfc.lef.full

  # Notch corner
  set die [$block getDieArea]
  set notch ""
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
      set notch [list [$box xMin] [$box yMin]]
    }
  }
  if {$notch eq ""} {
    error "no notch obstruction at the upper right corner"
  }
  lassign $notch notch_x notch_y
  proc microns {value} {
    return [format %.3f [expr {double($value) / $::dbu}]]
  }

  # Obstructions cut to the L
  set input [open $build_dir/rfc.lef.full]
  set text [read $input]
  close $input
  set lines {}
  set obstructions 0
  foreach line [split $text "\n"] {
    if {[string trim $line] eq "OBS"} {
      set obstructions 1
      set chip_layer 0
      lappend lines $line "    LAYER OVERLAP ;" \
        "     RECT  0 0 [microns [$die xMax]] [microns $notch_y] ;" \
        "     RECT  0 [microns $notch_y] [microns $notch_x] [microns [$die yMax]] ;"
      continue
    }
    if {[string trim $line] eq "END" && $obstructions} {
      set obstructions 0
      set chip_layer 0
    }
    if {$obstructions && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
      set chip_layer [expr {$layer eq "TopMetal2"}]
    }
    if {$obstructions && $chip_layer} {
      continue
    }
    if {$obstructions && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]} {
      lappend lines "${indent}RECT  $x0 $y0 $x1 [microns $notch_y] ;" \
        "${indent}RECT  $x0 [microns $notch_y] [microns $notch_x] $y1 ;"
      continue
    }
    lappend lines $line
  }
  set output [open $build_dir/rfc.lef w]
  puts -nonewline $output [join $lines "\n"]
  close $output
  file delete $build_dir/rfc.lef.full
  exit
}

error "VIEW must be liberty, sdc or lef"
