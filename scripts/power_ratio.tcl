set netlist $::env(NETLIST)
set parasitics [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : ""}]
set activity_dir $::env(ACTIVITY_DIR)
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "flow/constraints/func.sdc"}]
set scope rfc_power_top/bench/dut
set workloads {idle partial full}
set least_annotated_pct 95.0
set limits {idle 0.16 partial 0.40}
set failures {}

# Failures
proc fail {message} {
    puts "FAIL power_ratio: $message"
    lappend ::failures $message
}

proc stop {message} {
    puts "FAIL power_ratio: $message"
    exit 1
}

foreach file [list $netlist $sdc] {
    if {![file readable $file]} {
        stop "cannot read $file"
    }
}

# VIEWS
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set ref $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macro_masters {
    RM_IHPSG13_1P_512x64_c2_bm_bist
    RM_IHPSG13_1P_256x64_c2_bm_bist
    RM_IHPSG13_1P_512x32_c2_bm_bist
    RM_IHPSG13_1P_256x32_c2_bm_bist
}
read_liberty $ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach master $macro_masters {
    read_liberty $ref/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
}

# DESIGN
if {[file extension $parasitics] eq ".odb"} {
    read_db $parasitics
} else {
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $platform/lef/sg13g2_stdcell.lef
    foreach master $macro_masters {
        read_lef $ref/sg13g2_sram/lef/$master.lef
    }
    read_verilog $netlist
    link_design rfc
}
read_sdc $sdc

# Wires estimated, extracted or none
switch -- [file extension $parasitics] {
    .odb {
        source $platform/setRC.tcl
        estimate_parasitics -placement
        set wires "placement estimate from $parasitics"
    }
    .spef {
        read_spef $parasitics
        set wires "extracted, $parasitics"
    }
    "" {
        set wires "none, pin loads only"
    }
    default {
        stop "parasitics must be a .odb or a .spef file, not $parasitics"
    }
}
set block [ord::get_db_block]

# UNITS
# Unit patterns by hierarchical name
set unit_patterns {
    {^u_output_path\.u_bank\.lanes\[(\d+)\]}  "lane %s"
    {^u_output_path\.}                        "output path"
    {^u_refit_engine\.}                       "refit engine"
    {^u_tone_model\.}                         "tone model"
    {^u_sample_buffer\.g_macro\[\d+\]\.u_arm_a\.} "buffer arm A"
    {^u_sample_buffer\.g_macro\[\d+\]\.u_arm_b\.} "buffer arm B"
    {^u_sample_buffer\.}                      "buffer control"
    {^u_packet_port\.}                        "packet port"
    {^u_registers\.}                          "registers"
    {^u_tone_input\.}                         "tone input"
    {^u_status_port\.}                        "status port"
    {^u_mbist\.}                              "memory BIST"
    {^u_afe_capture\.}                        "AFE capture"
    {^u_symbol_timer\.}                       "symbol timer"
}

# Unit from a name
proc named_unit {name} {
    foreach {pattern unit} $::unit_patterns {
        set index ""
        if {[regexp $pattern $name match index]} {
            return [format $unit $index]
        }
    }
    if {[regexp {^_\d+_$|^(place|fanout|rebuffer|split|input|output|wire|load_slew|max_cap|hold|clkbuf|clkload|delaybuf|net|antenna|ANTENNA)} $name]} {
        return ""
    }
    return "top level"
}

# CLOCK NETWORK
# Sequential cell test
proc is_sequential {master} {
    return [regexp {^sg13g2_s?df|^sg13g2_dl[hl]} [$master getName]]
}

# Kind of clock cell
proc clock_kind {master_name} {
    switch -glob -- $master_name {
        sg13g2_slgcp* { return "clock gates" }
        sg13g2_dlygate* { return "delay cells" }
        default { return "buffers" }
    }
}

# Unit of a clock gate: that of most registers and macros on its own branch, else of most
# below its child gates. The first register reached is not enough, because a root gate's
# branch can reach another unit's register before its own.
proc gate_unit {gate} {
    set unit [named_unit [string map {\\[ [ \\] ]} [$gate getName]]]
    if {$unit ne "" && $unit ne "top level"} {
        return $unit
    }
    set own {}
    set deeper {}
    set nets [list [list [[$gate findITerm GCLK] getNet] 1]]
    while {[llength $nets]} {
        lassign [lindex $nets 0] net direct
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[is_sequential [$inst getMaster]] || [[$inst getMaster] isBlock]} {
                set load_unit [named_unit [string map {\\[ [ \\] ]} [$inst getName]]]
                if {$direct} {
                    dict incr own $load_unit
                } else {
                    dict incr deeper $load_unit
                }
                continue
            }
            set through [expr {$direct && ![string match sg13g2_slgcp* [[$inst getMaster] getName]]}]
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [list [$output getNet] $through]
                }
            }
        }
    }
    set votes [expr {[dict size $own] ? $own : $deeper}]
    set best "no register"
    set most 0
    foreach unit [lsort [dict keys $votes]] {
        if {[dict get $votes $unit] > $most} {
            set best $unit
            set most [dict get $votes $unit]
        }
    }
    return $best
}

# Each clock cell is also given the group it clocks, which is the unit of the nearest clock
# gate above it or the ungated trunk of its clock port, and the branch it lies on: the gate
# whose clock pin is on the trunk above it, and the lane gate above it if any. A gate cell
# belongs to the branch that clocks it.
set clock_cells {}
set cell_branch {}
set top_gates {}
set frontier {}
foreach port {core_clk afe_clk} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
        stop "no clock port $port"
    }
    lappend frontier [list [$bterm getNet] "$port trunk" $port "" ""]
}
while {[llength $frontier]} {
    lassign [lindex $frontier end] net domain port top lane
    set frontier [lrange $frontier 0 end-1]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [is_sequential $master] || [dict exists $clock_cells [$inst getName]]} {
            continue
        }
        set below $domain
        set top_below $top
        set lane_below $lane
        if {[string match sg13g2_slgcp* [$master getName]]} {
            set unit [gate_unit $inst]
            set below "gated, $unit"
            if {$top eq ""} {
                set top_below [$inst getName]
                dict set top_gates [$inst getName] [list $unit 0]
            } else {
                dict set top_gates $top [lreplace [dict get $top_gates $top] 1 1 1]
            }
            set own_unit [named_unit [string map {\\[ [ \\] ]} [$inst getName]]]
            if {$lane eq "" && [string match "lane *" $own_unit]} {
                set lane_below $own_unit
            }
        }
        dict set clock_cells [$inst getName] [list $domain [clock_kind [$master getName]]]
        dict set cell_branch [$inst getName] [list $port $top $lane]
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend frontier [list [$output getNet] $below $port $top_below $lane_below]
            }
        }
    }
}

# Branch of each clock cell: its port's trunk, its lane's branch, the branch of a root gate
# (a gate on the trunk that clocks other gates), or the gates on the trunk that clock only
# registers, by unit
dict for {name record} $cell_branch {
    lassign $record port top lane
    if {$top eq ""} {
        set branch "$port trunk"
    } elseif {$lane ne ""} {
        set branch "$lane branch"
    } else {
        lassign [dict get $top_gates $top] unit clocks_gates
        if {$clocks_gates} {
            set branch "root [string map {\\[ [ \\] ]} $top]"
        } else {
            set branch "register gates on the trunk, $unit"
        }
    }
    dict set clock_cells $name [concat [dict get $clock_cells $name] [list $branch]]
}

# Loads of an instance
proc load_units {inst} {
    set units {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach load [[$iterm getNet] getITerms] {
            if {[$load isInputSignal]} {
                lappend units [$load getInst]
            }
        }
        if {[llength [[$iterm getNet] getBTerms]]} {
            lappend units "top level"
        }
    }
    return $units
}

# Names are unescaped before matching, because the database keeps the brackets of
# hierarchical names escaped.
set unit_of {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $clock_cells $name]} {
        dict set unit_of $name "clock network"
    } elseif {[set unit [named_unit [string map {\\[ [ \\] ]} $name]]] ne ""} {
        dict set unit_of $name $unit
    }
}

# A gate without a hierarchical name goes to the unit whose cells take most of its output.
# Gates are resolved from their loads backwards with an explicit stack, because chains can
# be long.
set visiting {}
foreach inst [$block getInsts] {
    set stack [list $inst]
    while {[llength $stack]} {
        set current [lindex $stack end]
        set name [$current getName]
        if {[dict exists $unit_of $name]} {
            set stack [lrange $stack 0 end-1]
            continue
        }
        set waiting {}
        set votes {}
        foreach load [load_units $current] {
            if {$load eq "top level"} {
                dict incr votes "top level"
            } elseif {[dict exists $unit_of [$load getName]]} {
                dict incr votes [dict get $unit_of [$load getName]]
            } elseif {![dict exists $visiting [$load getName]]} {
                lappend waiting $load
            }
        }
        if {[llength $waiting] && ![dict exists $visiting $name]} {
            dict set visiting $name 1
            lappend stack {*}$waiting
            continue
        }
        set best "top level"
        set most 0
        foreach unit [lsort [dict keys $votes]] {
            if {[dict get $votes $unit] > $most} {
                set best $unit
                set most [dict get $votes $unit]
            }
        }
        dict set unit_of $name $best
        set stack [lrange $stack 0 end-1]
    }
}

# ACTIVITY AND POWER
# Pins in the annotation report
proc pin_count {} {
    sta::redirect_string_begin
    report_activity_annotation
    set text [sta::redirect_string_end]
    set total 0
    foreach line [split [string trim $text] "\n"] {
        if {![regexp {^\s*([a-z ]+?)\s+(\d+)\s*$} $line match source count]} {
            stop "unparsed line in the activity annotation report: $line"
        }
        incr total $count
    }
    return $total
}

# Each file must carry the activity of most pins itself, because a pin that it leaves out
# would keep the activity of the workload read before it.
array set keys {}
set scene [sta::parse_scene keys]
set units [lsort -unique [dict values $unit_of]]
set pins [pin_count]

set clock_power {}
set branch_power {}
foreach workload $workloads {
    set file $activity_dir/$workload.saif
    if {![file readable $file]} {
        stop "cannot read $file"
    }
    sta::redirect_string_begin
    set status [catch {read_saif -scope $scope $file} message]
    set text [sta::redirect_string_end]
    if {$status} {
        stop "$workload: read_saif failed: $message"
    }
    if {![regexp {Annotated (\d+) pin activities} $text match annotated]} {
        stop "$workload: read_saif reported no annotation: [string trim $text]"
    }
    set annotated_pct [expr {$pins ? 100.0 * $annotated / $pins : 0.0}]
    dict set coverage $workload [format "%d of %d pins, %.1f%%" $annotated $pins $annotated_pct]
    if {$annotated_pct < $least_annotated_pct} {
        fail "$workload: activity on [format %.1f $annotated_pct]% of the pins, below $least_annotated_pct%"
    }

    # Power by unit and kind
    foreach unit $units {
        dict set power $workload $unit 0.0
        dict set macro_power $workload $unit 0.0
    }
    dict set power $workload macros 0.0
    dict set power $workload cells 0.0
    foreach inst [sta::network_leaf_instances] {
        set db_inst [sta::sta_to_db_inst $inst]
        set unit [dict get $unit_of [$db_inst getName]]
        set total_power [lindex [sta::instance_power $inst $scene] 3]
        if {![string is double -strict $total_power]} {
            stop "no power figure for [$db_inst getName]"
        }
        if {[dict exists $clock_cells [$db_inst getName]]} {
            lassign [dict get $clock_cells [$db_inst getName]] domain kind branch
            dict set clock_power $workload "$domain|$kind" \
                [expr {([dict exists $clock_power $workload "$domain|$kind"] ? [dict get $clock_power $workload "$domain|$kind"] : 0.0) + $total_power}]
            dict set branch_power $workload $branch \
                [expr {([dict exists $branch_power $workload $branch] ? [dict get $branch_power $workload $branch] : 0.0) + $total_power}]
        }
        if {[[$db_inst getMaster] isBlock]} {
            dict set macro_power $workload $unit [expr {[dict get $macro_power $workload $unit] + $total_power}]
            dict set power $workload macros [expr {[dict get $power $workload macros] + $total_power}]
        } else {
            dict set power $workload $unit [expr {[dict get $power $workload $unit] + $total_power}]
            dict set power $workload cells [expr {[dict get $power $workload cells] + $total_power}]
        }
    }

    # Units against the design total
    set design_total [lindex [sta::design_power $scene] 3]
    set summed [expr {[dict get $power $workload cells] + [dict get $power $workload macros]}]
    if {$design_total <= 0.0 || abs($summed - $design_total) > 1e-3 * $design_total} {
        stop "$workload: instances add up to $summed W, the design to $design_total W"
    }
}

# REPORT
# Milliwatts
proc mw {watts} {
    return [format "%8.3f" [expr {$watts * 1e3}]]
}

puts ""
puts "netlist      $netlist"
puts "wires        $wires"
puts "corner       slow_1p08V_125C, mode func ($sdc)"
foreach workload $workloads {
    puts [format "%-12s %s, %s" $workload "$activity_dir/$workload.saif" [dict get $coverage $workload]]
}
puts ""
puts [format "%-22s %8s %8s %8s   (mW)" "standard cells" idle partial full]
foreach unit $units {
    set row [format "%-22s" $unit]
    foreach workload $workloads {
        append row " [mw [dict get $power $workload $unit]]"
    }
    puts $row
}
set row [format "%-22s" "total"]
foreach workload $workloads {
    append row " [mw [dict get $power $workload cells]]"
}
puts $row
puts ""
puts [format "%-22s %8s %8s %8s   (mW)" "macros" idle partial full]
foreach unit $units {
    if {[dict get $macro_power full $unit] == 0.0} {
        continue
    }
    set row [format "%-22s" $unit]
    foreach workload $workloads {
        append row " [mw [dict get $macro_power $workload $unit]]"
    }
    puts $row
}
set row [format "%-22s" "total"]
foreach workload $workloads {
    append row " [mw [dict get $power $workload macros]]"
}
puts $row
puts ""
puts [format "%-46s %8s %8s %8s   (mW)" "clock network, by group clocked and kind" idle partial full]
foreach key [lsort [dict keys [dict get $clock_power full]]] {
    lassign [split $key |] domain kind
    set row [format "%-46s" "[string range $domain 0 29], $kind"]
    foreach workload $workloads {
        append row " [mw [expr {[dict exists $clock_power $workload $key] ? [dict get $clock_power $workload $key] : 0.0}]]"
    }
    puts $row
}
puts ""
puts [format "%-46s %8s %8s %8s   (mW)" "clock network, by branch" idle partial full]
proc branch_order {branch} {
    return [expr {[string match "* trunk" $branch] ? 0 : ([string match "root *" $branch] ? 1 : ([string match "lane *" $branch] ? 2 : 3))}]
}
set branches [lsort -command {apply {{a b} {
    set order [expr {[branch_order $a] - [branch_order $b]}]
    expr {$order ? $order : [string compare $a $b]}
}}} [dict keys [dict get $branch_power full]]]
foreach branch $branches {
    set row [format "%-46s" [string range $branch 0 45]]
    foreach workload $workloads {
        append row " [mw [expr {[dict exists $branch_power $workload $branch] ? [dict get $branch_power $workload $branch] : 0.0}]]"
    }
    puts $row
}
puts "(trunk: its buffers and delay cells and the gate cells whose clock pin is on it; root: the cells"
puts " below a root gate, lane gate cells included, lanes' branches apart)"
puts ""

# Lanes at full load, each with its branch
set lanes [lsort [lmap unit $units {expr {[string match "lane *" $unit] ? $unit : [continue]}}]]
if {[llength $lanes] == 0} {
    stop "no lane among the units"
}
puts [format "%-22s %8s %8s %8s   (mW, full load)" "lane" cells branch total]
set lane_cost {}
foreach lane $lanes {
    set branch [expr {[dict exists $branch_power full "$lane branch"] ? [dict get $branch_power full "$lane branch"] : 0.0}]
    dict set lane_cost $lane [expr {[dict get $power full $lane] + $branch}]
    puts [format "%-22s %s %s %s" $lane [mw [dict get $power full $lane]] [mw $branch] [mw [dict get $lane_cost $lane]]]
}
puts ""

# RATIOS
set full [dict get $power full cells]
if {$full <= 0.0} {
    stop "no standard-cell power at full load"
}
foreach {workload limit} $limits {
    set ratio [expr {[dict get $power $workload cells] / $full}]
    puts [format "%-8s/ full   %.3f   (limit %.2f)" $workload $ratio $limit]
    if {$ratio > $limit} {
        fail "$workload / full is [format %.3f $ratio], above $limit"
    }
}

# The bench's partial load runs lane 0. Its cost is swapped for the costliest lane's, both at full
# load, to give the ratio that the costliest lane would give. It is not a limit of its own.
set costliest [lindex [lsort -real -decreasing -stride 2 -index 1 $lane_cost] 0]
if {![dict exists $lane_cost "lane 0"]} {
    stop "no lane 0, which the bench's partial load runs"
}
set swapped [expr {([dict get $power partial cells] - [dict get $lane_cost "lane 0"] + [dict get $lane_cost $costliest]) / $full}]
puts [format "partial / full   %.3f   with the costliest lane (%s) in place of lane 0" $swapped $costliest]
if {[llength $failures]} {
    exit 1
}
puts "PASS power_ratio"
