set stage_input floorplan.odb
source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SUPPLY CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

# CORE GRID
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
# Metal5 straps lie midway between two rails and 14 rows apart, because a strap over a rail
# blocks that rail's via stack.
add_pdn_stripe -grid core -layer Metal5 -width 2.2 -pitch 52.92 -offset 5.67
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 75.6 -offset 18.9
# Metal1 rails connect straight to TopMetal1, because they run parallel to the Metal5 straps.
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# MACRO GRID
# Vias to the SRAM supplies
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_masters \
  -orient {R0 MX} -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid sram -layers {Metal4 Metal5}

pdngen

# TAPS
# Each rail gets five taps along the path from the top-left corner down the left edge and
# along the bottom edge, each on its nearest TopMetal1 strap, because the chip feeds the
# rails from TopMetal2 there.
set die [$block getDieArea]
set die_width [expr {double([$die xMax] - [$die xMin]) / $dbu}]
set die_height [expr {double([$die yMax] - [$die yMin]) / $dbu}]
set path_length [expr {$die_width + $die_height}]

set taps [open $build_dir/taps.txt w]
foreach net_name {VDD VSS} {
  # TopMetal1 straps of the rail
  set straps {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "TopMetal1"} {
        lappend straps [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      }
    }
  }
  if {$straps eq ""} {
    error "$net_name has no TopMetal1 strap"
  }

  # Nearest strap per tap
  set points {}
  foreach fraction {0.1 0.3 0.5 0.7 0.9} {
    set distance [expr {$fraction * $path_length}]
    if {$distance <= $die_height} {
      set edge_x 0.0
      set edge_y [expr {$die_height - $distance}]
    } else {
      set edge_x [expr {$distance - $die_height}]
      set edge_y 0.0
    }
    set best {}
    foreach strap $straps {
      lassign $strap x0 y0 x1 y1
      set x [expr {($x0 + $x1) / 2.0 / $dbu}]
      set half_width [expr {($x1 - $x0) / 2.0 / $dbu}]
      set y [expr {min(max($edge_y, $y0 / double($dbu) + $half_width), $y1 / double($dbu) - $half_width)}]
      set distance [expr {hypot($x - $edge_x, $y - $edge_y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $x $y]
      }
    }
    lappend points [format {["TopMetal1", %.3f, %.3f]} [lindex $best 1] [lindex $best 2]]
  }
  puts $taps "sources.$net_name = \[[join $points {, }]\]"
}
close $taps
puts [read [open $build_dir/taps.txt]]

write_db $build_dir/pdn.odb
