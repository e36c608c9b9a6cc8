set stage_input routed.odb
source [file join [file dirname [info script]] setup.tcl]

# EXTRACTION OF THE ROUTED DATABASE
# Parasitics for the ECO stage, by the rules and corner factors of the finish stage. The
# database is not written here.
set start [clock seconds]
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
adjust_rc -res_factor 1.0 -cc_factor 1.12 -gndc_factor 1.12
write_spef $build_dir/routed_slow.spef
adjust_rc -res_factor 1.0 -cc_factor [expr {0.88 / 1.12}] -gndc_factor [expr {0.88 / 1.12}]
write_spef $build_dir/routed_fast.spef
puts "extraction: [expr {[clock seconds] - $start}] s"
