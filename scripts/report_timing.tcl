set build_dir $::env(BUILD_DIR)
set reports_dir $::env(REPORTS_DIR)
set mode $::env(MODE)
set corner $::env(CORNER)
set sdc flow/constraints/$mode.sdc
set database $build_dir/final.odb
set parasitics $build_dir/final_$corner.spef
set report $reports_dir/timing_${mode}_$corner.rpt

# Input files
foreach file [list $database $parasitics $sdc] {
  if {![file readable $file]} {
    puts "FAIL report_timing: cannot read $file"
    exit 1
  }
}

# VIEWS
set libraries {
  slow slow_1p08V_125C slow_1p08V_125C
  fast fast_1p32V_m40C fast_1p32V_m55C
}
set index [lsearch -exact $libraries $corner]
if {$index < 0 || $index % 3 != 0} {
  puts "FAIL report_timing: no corner $corner"
  exit 1
}
lassign [lrange $libraries $index+1 $index+2] cell_corner macro_corner
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_liberty $platform_dir/lib/sg13g2_stdcell_$cell_corner.lib
foreach master {512x64 256x64 512x32 256x32} {
  read_liberty $sram_dir/lib/RM_IHPSG13_1P_${master}_c2_bm_bist_$macro_corner.lib
}
read_db $database

# CONSTRAINTS AND PARASITICS
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $parasitics

# REPORT
set output [open $report w]
puts $output "database     $database"
puts $output "parasitics   $parasitics"
puts $output "constraints  $sdc (mode $mode)"
puts $output "libraries    cells $cell_corner, macros $macro_corner"
puts $output ""
foreach {side check} {max setup min hold} {
  puts $output [format "%-6s worst slack %8.3f ns   total negative slack %9.3f ns   violating endpoints %d" $check \
    [sta::time_sta_ui [sta::worst_slack_cmd $side]] [sta::time_sta_ui [sta::total_negative_slack_cmd $side]] \
    [sta::endpoint_violation_count $side]]
}
puts $output ""
close $output

# Worst paths
sta::redirect_file_append_begin $report
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap input_pin fanout} -digits 3
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap input_pin fanout} -digits 3
sta::redirect_file_end
puts "report_timing: $report"
