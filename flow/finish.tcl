set stage_input eco.odb
source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set start [clock seconds]
set fill_masters {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc flow/constraints/func.sdc
set_propagated_clock [all_clocks]

# DATABASE, DEF AND NETLIST
# All three are written before extraction, which drops the router's patches from the database.
global_connect
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells $fill_masters $build_dir/final.v

# PARASITICS
# The platform's rules are nominal, so capacitance is taken 12% up at the slow corner and
# 12% down at the fast corner, the spread of the kit's other rule sets. Each adjust_rc
# scales from nominal, not from the one before.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final_typical.spef
adjust_rc -res_factor 1.0 -cc_factor 1.12 -gndc_factor 1.12
write_spef $build_dir/final_slow.spef
adjust_rc -res_factor 1.0 -cc_factor 0.88 -gndc_factor 0.88
write_spef $build_dir/final_fast.spef
puts "extraction: [expr {[clock seconds] - $start}] s"

# TIMING
read_spef -corner slow $build_dir/final_slow.spef
read_spef -corner fast $build_dir/final_fast.spef
foreach corner {slow fast} {
  puts [format "final, %s corner: worst setup slack %.3f ns, total %.3f ns, worst hold slack %.3f ns, total %.3f ns" $corner \
    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] max]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] max]] \
    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] min]]]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -scenes slow -group_path_count 3 -format full_clock_expanded \
  -fields {slew cap input_pin fanout} -digits 3
report_checks -path_delay min -scenes fast -group_path_count 3 -format full_clock_expanded \
  -fields {slew cap input_pin fanout} -digits 3
report_design_area
puts "finishing: [expr {[clock seconds] - $start}] s"
