package require json

set work $::env(RESET_DIR)
set rtl_dir [expr {[info exists ::env(RESET_RTL)] ? $::env(RESET_RTL) : "rtl"}]

set handle [open design.json]
set design [json::json2dict [read $handle]]
close $handle

# LIBRARIES
set cell_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
yosys read_liberty -lib $cell_lib
foreach macro [dict get $design macros] {
    yosys read_liberty -lib $sram_dir/${macro}_typ_1p20V_25C.lib
}

# RTL
foreach file [dict get $design files] {
    yosys read_verilog -defer -sv $rtl_dir/[file tail $file]
}
yosys hierarchy -check -top [dict get $design top]
yosys proc
yosys flatten
yosys memory
yosys memory_map
yosys opt_clean
yosys write_json $work/design.json
