set stage_input groute.odb
source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set start [clock seconds]

# Slack at both corners
proc report_slack {label} {
  foreach corner {slow fast} {
    puts [format "%s, %s corner: worst setup slack %.3f ns, total %.3f ns, worst hold slack %.3f ns" $label $corner \
      [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] max]] \
      [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]]]
  }
}

# CONSTRAINTS
# Port delays count from the mean register latency of the built tree, and the scan controls
# stay free as in the earlier stages.
set ::clock_tree_built 1
set sdc_file [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "flow/constraints/func.sdc"}]
read_sdc $sdc_file
unset_case_analysis [get_ports {scan_en test_mode}]
set_propagated_clock [all_clocks]

# GLOBAL ROUTE
# Global route stage derating
set_global_routing_layer_adjustment Metal3 0.1
set_global_routing_layer_adjustment Metal5 0.05

# Nets that repair changes are estimated from placement, which takes under a minute, because
# with global-route parasitics every repeater rerouted the whole grid incrementally and repair
# had not finished in 35 minutes (run record: First layout of the full design).
estimate_parasitics -global_routing
report_slack "global route"
est::set_parasitics_src placement

# REPAIR
# Wires are buffered for transition and capacitance only, not by length. In release run 1.4
# a limit of 400 um buffered 2,236 nets with 2,609 cells (58,600 um2), and the worst setup
# slack at global route went from -0.183 to -0.213 ns with them.
set cells_before [llength [$block getInsts]]
repair_design -slew_margin 20 -cap_margin 20
puts "repair_design: [expr {[clock seconds] - $start}] s"
repair_timing -setup -repair_tns 100 -max_passes 5

source [file join [file dirname [info script]] rebuffer_chains.tcl]
remove_rebuffer_chains "first round"

# Hold, legalize, route again
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement -verbose
puts "repair added [expr {[llength [$block getInsts]] - $cells_before}] cells: [expr {[clock seconds] - $start}] s"
global_route -congestion_iterations 50 -congestion_report_file $build_dir/congestion_repair.rpt -verbose
estimate_parasitics -global_routing
report_slack "global route after repair"

# A second round repairs setup with a margin of 0.3 ns for extraction, because in the first
# layout the worst setup slack was still -1.843 ns after one round and extraction took it
# to -2.322 ns.
if {[sta::worst_slack_scene [sta::find_scene slow] max] < 0} {
  est::set_parasitics_src placement
  set cells_before [llength [$block getInsts]]
  repair_design -slew_margin 20 -cap_margin 20
  repair_timing -setup -setup_margin 0.3 -repair_tns 100 -max_passes 5 -skip_gate_cloning
  remove_rebuffer_chains "second round" -setup_margin 0.3 -skip_gate_cloning
  repair_timing -hold -hold_margin 0.1
  detailed_placement
  check_placement -verbose
  puts "second repair added [expr {[llength [$block getInsts]] - $cells_before}] cells: [expr {[clock seconds] - $start}] s"
  global_route -congestion_iterations 50 -congestion_report_file $build_dir/congestion_repair2.rpt -verbose
  estimate_parasitics -global_routing
  report_slack "global route after the second repair"
}

# REPAIR ON GLOBAL ROUTES
# A last round repairs on the global routes themselves, rerouting only what it changes,
# because nets between cells on either side of a macro are routed around it: a nor2 170 um
# from its load by placement read 0.341 pF and a 2.2 ns transition at global route, and 91
# pins were over their limit that the placement estimate had passed. Setup repair keeps
# every buffer here, since removing them broke the transition limit again.
global_route -start_incremental
est::set_parasitics_src global_routing
set cells_before [llength [$block getInsts]]
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -repair_tns 100 -max_passes 5 -skip_gate_cloning -skip_buffer_removal
repair_design -slew_margin 20 -cap_margin 20
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $build_dir/congestion_repair3.rpt
puts "repair on global routes added [expr {[llength [$block getInsts]] - $cells_before}] cells: [expr {[clock seconds] - $start}] s"
estimate_parasitics -global_routing
report_slack "global route after repair on global routes"

# Repair reports
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap input_pin fanout} -digits 3
puts "repair: [expr {[clock seconds] - $start}] s"

# ANTENNAS
global_route -start_incremental
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
global_route -end_incremental -congestion_report_file $build_dir/congestion_antenna.rpt
check_placement -verbose

# FILLER
# Only plain fill cells are used, because the kit's decap cells break Metal1 spacing (M1.b)
# beside some cells.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# DATABASE
write_db $build_dir/route_global.odb
