set stage_input route_global.odb
source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set start [clock seconds]

# DETAILED ROUTE
# The layers are those of the global route (Metal2 to Metal5, Metal1 for pin access).
detailed_route -output_drc $build_dir/route_drc.rpt -drc_report_iter_step 10 -verbose 1
puts "detailed route: [expr {[clock seconds] - $start}] s"
global_connect

# ANTENNAS
# Diodes placed after detailed routing found no room between the filler cells, and the
# stage stopped with the routes unsaved. What the detailed routes still break is reported
# here and repaired by a later stage on the routed database.
set antenna_nets [check_antennas -report_file $build_dir/route_antennas.rpt]
puts "antenna violations after detailed route: $antenna_nets nets"

# REPORTS
set violations 0
set report [open $build_dir/route_drc.rpt]
foreach line [split [read $report] "\n"] {
  if {[string match "violation type:*" $line]} {
    incr violations
  }
}
close $report
puts "detailed route violations: $violations"
if {![design_is_routed]} {
  error "design has unrouted nets"
}
report_design_area
puts "detailed routing: [expr {[clock seconds] - $start}] s"

write_db $build_dir/routed.odb
