set stage_input cts.odb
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
# Metal3 and Metal5 are derated less than in placement, because they carry the macro buses
# out of the arms' shared channels, whose mouths overflowed at placement's derating.
set_global_routing_layer_adjustment Metal3 0.1
set_global_routing_layer_adjustment Metal5 0.05
pin_access
global_route -congestion_iterations 50 -congestion_report_file $build_dir/congestion.rpt -verbose
puts "global route: [expr {[clock seconds] - $start}] s"
estimate_parasitics -global_routing
report_slack "global route"

write_db $build_dir/groute.odb
