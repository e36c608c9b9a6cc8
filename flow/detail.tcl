set stage_input route_global.odb
source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set start [clock seconds]

# DETAILED ROUTE
detailed_route -output_drc $build_dir/route_drc.rpt -drc_report_iter_step 10 -verbose 1
puts "detailed route: [expr {[clock seconds] - $start}] s"
global_connect

# ANTENNAS
set antenna_nets [check_antennas -report_file $build_dir/route_antennas.rpt]
puts "antenna violations after detailed route: $antenna_nets nets"
set round 0
if {$antenna_nets > 0} {
  # The filler cells come out for the diodes and go back after the rounds, because in the
  # first layout diodes placed between the filler cells stopped the stage with DPL-0036.
  remove_fillers

  # At most three repair rounds
  while {$antenna_nets > 0 && $round < 3} {
    incr round
    repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
    detailed_placement
    check_placement -verbose
    global_connect
    detailed_route -output_drc $build_dir/route_drc.rpt -drc_report_iter_step 10 -verbose 1
    set antenna_nets [check_antennas -report_file $build_dir/route_antennas.rpt]
    puts "antenna violations after repair round $round: $antenna_nets nets, [expr {[clock seconds] - $start}] s"
  }

  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  check_placement -verbose
}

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
