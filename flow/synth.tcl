package require json

set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/rfc"}]
file mkdir $build_dir

set handle [open design.json]
set design [json::json2dict [read $handle]]
close $handle
set top [dict get $design top]

# LIBRARIES
set cell_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

set stat_libs [list -liberty $cell_lib]

yosys read_liberty -lib $cell_lib
foreach macro [dict get $design macros] {
    yosys read_liberty -lib $sram_dir/${macro}_slow_1p08V_125C.lib
    lappend stat_libs -liberty $sram_dir/${macro}_slow_1p08V_125C.lib
}

# RTL
set unlisted {}
foreach file [lsort [glob -nocomplain rtl/*.v]] {
    if {$file ni [dict get $design files]} {
        lappend unlisted $file
    }
}
if {[llength $unlisted]} {
    error "design.json does not list $unlisted"
}

# Files are read as SystemVerilog, because the SRAM wrappers hold immediate assertions,
# and the assertions are removed after elaboration.
foreach file [dict get $design files] {
    yosys read_verilog -defer -sv $file
}
yosys hierarchy -check -top $top
yosys proc
yosys chformal -remove

# REGISTER NAMES
# Each register's own wire is marked, so that the net and the flop keep the register's name
# when flattening merges that wire with the nets of the ports it drives.
yosys setattr -set rfc_register 1 t:\$*dff* %x:+\[Q\] w:* %i

# GENERIC SYNTHESIS
# Carry chains are built as Kogge-Stone adders, because ripple adders miss the core clock
# at the slow corner.
yosys synth -top $top -flatten -booth -noabc -extra-map +/choices/kogge-stone.v
yosys opt_clean -purge

# No latches in the RTL
yosys select -assert-none t:\$*latch* t:\$_DLATCH*

# CLOCK GATING
# The test enable SCE is tied low here until the scan stage connects it.
yosys clockgate -pos sg13g2_slgcp_1 GATE:CLK:GCLK -tie_lo SCE -min_net_size 4

# FLOP NAMES
# Each flop takes the name of the register bit it drives, so that equivalence matches
# registers by name.
yosys splitnets
yosys rename -wire -move-to-cell t:\$_*DFF*

# Names in a selection
proc list_names {selection} {
    set file [file join $::build_dir select_list.txt]
    yosys tee -q -o $file select -list $selection
    set handle [open $file]
    set lines [split [string trim [read $handle]] \n]
    close $handle
    file delete $file
    set names {}
    foreach line $lines {
        if {[string match "$::top/*" $line]} {
            lappend names [string range $line [string length $::top/] end]
        }
    }
    return $names
}

# Flops named after an output port are renamed PORT_reg[BIT]. Under the port's name a SPEF
# node such as stat_data[8]:8 reads as pin 8 of the flop, which leaves the port nets partly
# extracted and stops the power analysis.
set ports [list_names x:*]
set cells [list_names c:*]
set renamed 0
yosys cd $top
foreach cell $cells {
    if {[regexp {^([^\[]+)(\[[0-9]+\])?$} $cell -> base bit] && $base in $ports} {
        yosys rename $cell ${base}_reg$bit
        incr renamed
    }
}
yosys cd ..
puts "flops renamed from port names: $renamed"

# FLOPS
set dont_use {-dont_use sg13g2_sighold -dont_use sg13g2_dfrbp_2 -dont_use sg13g2_lgcp_1 -dont_use sg13g2_slgcp_1}
yosys dfflibmap -liberty $cell_lib {*}$dont_use
yosys opt
yosys setundef -zero

# COMBINATIONAL MAPPING
# ABC maps for delay against the core clock period and leaves buffering and sizing to
# placement, which sees the wires. With ABC's own buffering and sizing the placed design was
# 2 ns slower (run record: Synthesis choices).
set period_ps [expr {round([dict get [lindex [dict get $design clocks] 0] period_ns] * 1000)}]
yosys abc -liberty $cell_lib {*}$dont_use -D $period_ps
yosys opt_clean -purge

# TIES AND CHECKS
yosys hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
yosys opt_clean -purge
yosys check -assert -mapped
yosys select -assert-none t:sg13g2_dl*

# REPORTS AND NETLIST
yosys tee -o $build_dir/synth_stat.txt stat {*}$stat_libs
yosys write_verilog -noattr -noexpr -nohex -nodec $build_dir/synth.v
