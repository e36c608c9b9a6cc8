set stage_input cts.odb
source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set start [clock seconds]

proc report_slack {label} {
  foreach corner {slow fast} {
    puts [format "%s, %s corner: worst setup slack %.3f ns, total %.3f ns, worst hold slack %.3f ns" $label $corner \
      [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] max]] \
      [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]]]
  }
}

# CONSTRAINTS
# Port delays count from the mean register latency of the built tree. The scan controls
# stay free, as in the earlier stages.
set ::clock_tree_built 1
set sdc_file [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "flow/constraints/func.sdc"}]
read_sdc $sdc_file
unset_case_analysis [get_ports {scan_en test_mode}]
set_propagated_clock [all_clocks]

# GLOBAL ROUTE
# Signals and clocks use Metal2 to Metal5 (setup), with Metal1 for pin access only. Global
# routing stops with an error on any overflow left after its congestion iterations.
# Metal3 and Metal5 carry the macro buses out of the arms' shared channels, and their mouths
# overflowed at the derating that placement uses, so both are derated less here.
set_global_routing_layer_adjustment Metal3 0.1
set_global_routing_layer_adjustment Metal5 0.05
pin_access
global_route -congestion_iterations 50 -congestion_report_file $build_dir/congestion.rpt -verbose
puts "global route: [expr {[clock seconds] - $start}] s"
estimate_parasitics -global_routing
report_slack "global route"

# REPAIR
# Setup and hold at both corners on global-route parasitics, setup by sizing and pin swaps
# only, since new buffers at this stage strand long rebuffer chains. Cells that repair adds
# or resizes are legalized and their nets routed again.
global_route -start_incremental
repair_design
repair_timing -setup -repair_tns 100 -max_passes 5 -skip_buffering
repair_timing -hold -hold_margin 0.1
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/congestion_repair.rpt
estimate_parasitics -global_routing
report_slack "global route after repair"
puts "repair: [expr {[clock seconds] - $start}] s"

# ANTENNAS
# Diodes go in before the filler, and their nets are routed again.
global_route -start_incremental
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
global_route -end_incremental -congestion_report_file $build_dir/congestion_antenna.rpt
check_placement -verbose

# FILLER
# Plain fill cells only: the kit's decap cells break Metal1 spacing (M1.b) beside some cells.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# DETAILED ROUTE
detailed_route -output_drc $build_dir/route_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5 \
  -drc_report_iter_step 10 -verbose 1
puts "detailed route: [expr {[clock seconds] - $start}] s"

# Antennas that the detailed routes still break get diodes and a second detailed route.
if {[check_antennas -report_file $build_dir/route_antennas.rpt] > 0} {
  repair_antennas sg13g2_antennanp -iterations 5
  detailed_route -output_drc $build_dir/route_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5 \
    -drc_report_iter_step 10 -verbose 1
  check_antennas -report_file $build_dir/route_antennas.rpt
}
global_connect

# REPORTS
set violations 0
if {[file exists $build_dir/route_drc.rpt]} {
  set report [open $build_dir/route_drc.rpt]
  foreach line [split [read $report] "\n"] {
    if {[string match "violation type:*" $line]} {
      incr violations
    }
  }
  close $report
}
puts "detailed route violations: $violations"
if {![design_is_routed]} {
  error "design has unrouted nets"
}
report_design_area
puts "routing: [expr {[clock seconds] - $start}] s"

write_db $build_dir/routed.odb
