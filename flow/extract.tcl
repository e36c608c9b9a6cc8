# ECO_INPUT names the database: routed for the ECO's first pass, eco_1 and eco_2 for the later ones.
set eco_input [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "routed"}]
set stage_input $eco_input.odb
source [file join [file dirname [info script]] setup.tcl]

# EXTRACTION OF THE ROUTED DATABASE
# The database is not written back, because extraction drops the router's patches from it.
set start [clock seconds]
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules

# Finish stage corner factors
adjust_rc -res_factor 1.0 -cc_factor 1.12 -gndc_factor 1.12
write_spef $build_dir/${eco_input}_slow.spef
adjust_rc -res_factor 1.0 -cc_factor 0.88 -gndc_factor 0.88
write_spef $build_dir/${eco_input}_fast.spef
puts "extraction: [expr {[clock seconds] - $start}] s"

# WIRE ESTIMATE AGAINST EXTRACTION
# The ratio of extracted to estimated wire capacitance scales the ECO stage's estimates of new
# nets. It is taken here, because estimating after reading the parasitics leaves the ECO
# session's parasitics in a state that its repair refuses (EST-0104).
read_spef -corner slow $build_dir/${eco_input}_slow.spef
set slow_scene [sta::find_scene slow]
array set extracted {}
foreach net [get_nets *] {
  set extracted([get_full_name $net]) [$net wire_capacitance $slow_scene max]
}

# Placement estimates
estimate_parasitics -placement
set extracted_sum 0.0
set estimated_sum 0.0
set ratios {}
foreach net [get_nets *] {
  set name [get_full_name $net]
  set estimate [$net wire_capacitance $slow_scene max]
  if {[info exists extracted($name)] && $estimate > 1e-15 && ![$net is_power] && ![$net is_ground]} {
    set extracted_sum [expr {$extracted_sum + $extracted($name)}]
    set estimated_sum [expr {$estimated_sum + $estimate}]
    lappend ratios [expr {$extracted($name) / $estimate}]
  }
}

# Ratio of the sums
set count [llength $ratios]
if {$count == 0} {
  error "no net to compare extraction with placement estimates"
}
set ratios [lsort -real $ratios]
set wire_scale [expr {$extracted_sum / $estimated_sum}]
puts [format "extracted over estimated wire capacitance: %.3f in sum over %d nets, median %.3f, 90th percentile %.3f" \
  $wire_scale $count [lindex $ratios [expr {$count / 2}]] [lindex $ratios [expr {$count * 9 / 10}]]]
set output [open $build_dir/${eco_input}_wire_scale.txt w]
puts $output [format %.4f $wire_scale]
close $output
