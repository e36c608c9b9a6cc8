set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : ""}]
set parasitics [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : ""}]
set activity_dir [expr {[info exists ::env(ACTIVITY_DIR)] ? $::env(ACTIVITY_DIR) : ""}]
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "flow/constraints/func.sdc"}]
set scope rfc_power_top/bench/dut
set workloads {idle partial full}
set least_annotated_pct 95.0

proc stop {message} {
    puts "FAIL clock_audit: $message"
    exit 1
}

# INPUTS
if {$database eq "" || $activity_dir eq ""} {
    stop "DATABASE and ACTIVITY_DIR must be set"
}
if {[file extension $database] ne ".odb"} {
    stop "DATABASE must be a .odb file, not $database"
}
if {$parasitics ne "" && [file extension $parasitics] ne ".spef"} {
    stop "PARASITICS must be a .spef file, not $parasitics"
}
set inputs [list $database $sdc]
if {$parasitics ne ""} {
    lappend inputs $parasitics
}
foreach workload $workloads {
    lappend inputs $activity_dir/$workload.saif
}
foreach file $inputs {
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
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
read_sdc $sdc
if {$parasitics eq ""} {
    source $platform/setRC.tcl
    estimate_parasitics -placement
    set wires "placement estimate from $database"
} else {
    read_spef $parasitics
    set wires "extracted, $parasitics"
}
array set keys {}
set scene [sta::parse_scene keys]

# NAMES AND PLACES
# Unit patterns as in the power ratio report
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

# The database keeps the brackets of hierarchical names escaped.
proc named_unit {name} {
    set name [string map {\\[ [ \\] ]} $name]
    foreach {pattern unit} $::unit_patterns {
        set index ""
        if {[regexp $pattern $name match index]} {
            return [format $unit $index]
        }
    }
    return "top level"
}

proc is_sequential {master} {
    return [regexp {^sg13g2_s?df|^sg13g2_dl[hl]} [$master getName]]
}

proc is_gate {master} {
    return [string match sg13g2_slgcp* [$master getName]]
}

proc is_tree_cell {master} {
    return [regexp {^sg13g2_(buf|dlygate|inv)} [$master getName]]
}

proc um {dbu_value} {
    return [expr {double($dbu_value) / $::dbu}]
}

proc pin_place {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list $x $y]
}

proc driver_place {net} {
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [pin_place $iterm]
        }
    }
    return ""
}

proc manhattan {from to} {
    return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

# Parts of the L. The quarters meet at the middle of the die, and the clock entry is the
# region around the core_clk pin where the root gates and entry buffers sit.
set die [$block getDieArea]
set middle_x [expr {([$die xMin] + [$die xMax]) / 2}]
set middle_y [expr {([$die yMin] + [$die yMax]) / 2}]
set entry_radius [expr {200 * $dbu}]
set entry_place [driver_place [[$block findBTerm core_clk] getNet]]

proc part_of {place} {
    lassign $place x y
    if {[manhattan $place $::entry_place] <= $::entry_radius} {
        return "entry"
    }
    if {$x < $::middle_x} {
        return [expr {$y < $::middle_y ? "LL" : "UL"}]
    }
    return [expr {$y < $::middle_y ? "LR" : "notch"}]
}
set parts {entry LL UL LR notch}

# Routed length by layer, from the wire's own path points
proc routed_length {net} {
    set lengths {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $lengths
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set last ""
    while {[set code [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$code == $odb::dbWireDecoder_PATH || $code == $odb::dbWireDecoder_JUNCTION
            || $code == $odb::dbWireDecoder_SHORT || $code == $odb::dbWireDecoder_VWIRE} {
            set last ""
        } elseif {$code == $odb::dbWireDecoder_POINT || $code == $odb::dbWireDecoder_POINT_EXT} {
            set point [lrange [expr {$code == $odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
            set layer [[$decoder getLayer] getName]
            if {$last ne "" && [lindex $last 0] eq $layer} {
                dict incr lengths $layer [manhattan [lindex $last 1] $point]
            }
            set last [list $layer $point]
        } elseif {$code == $odb::dbWireDecoder_VIA || $code == $odb::dbWireDecoder_TECH_VIA} {
            if {$last ne ""} {
                set last [list [[$decoder getLayer] getName] [lindex $last 1]]
            }
        }
    }
    return $lengths
}

# Adds a name to a list in a gate's record
proc add_to {gate key value} {
    set values [dict get $::gates $gate $key]
    lappend values $value
    dict set ::gates $gate $key $values
}

# CLOCK TREE
# Each clock port's tree is walked down to its registers and macros. A clock gate starts a
# branch of its own, and the cells above every gate of a port form that port's ungated trunk.
set gates {}
set upstream {}
set tree_cells {}
set tree_nets {}
set registers {}
set diodes {}
set macro_pins {}
set other_loads {}
foreach port {core_clk afe_clk} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        stop "no clock port $port"
    }
    set pending [list [list [$bterm getNet] "$port trunk" 0 0 $port ""]]
    while {[llength $pending]} {
        lassign [lindex $pending end] net branch distance levels clock driver
        set pending [lrange $pending 0 end-1]
        set from [driver_place $net]
        dict set tree_nets [$net getName] [list $branch $from]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set name [$inst getName]
            set place [pin_place $iterm]
            set reach [expr {$distance + [manhattan $from $place]}]
            set pin [[$iterm getMTerm] getName]
            dict set upstream $name $driver
            if {[is_gate $master] && $pin eq "CLK"} {
                dict set gates $name [dict create clock $clock parent $branch distance $reach levels $levels \
                    place $place registers {} macros {} children {} cells {}]
                if {$branch ni {"core_clk trunk" "afe_clk trunk"}} {
                    add_to $branch children $name
                }
                dict set tree_cells $name [list $branch gate $place [manhattan $from $place]]
                lappend pending [list [[$inst findITerm GCLK] getNet] $name $reach [expr {$levels + 1}] $clock $name]
            } elseif {[$master isBlock]} {
                dict lappend macro_pins $branch "$name/$pin"
            } elseif {[is_sequential $master] && $pin eq "CLK"} {
                dict set registers $name [list $branch $place $reach]
            } elseif {[is_tree_cell $master]} {
                set kind [expr {[string match sg13g2_dlygate* [$master getName]] ? "delay" : "buffer"}]
                dict set tree_cells $name [list $branch $kind $place [manhattan $from $place]]
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [list [$output getNet] $branch $reach [expr {$levels + 1}] $clock $name]
                    }
                }
            } elseif {[string match sg13g2_antenna* [$master getName]]} {
                dict lappend diodes $branch $name
            } else {
                lappend other_loads "$name/$pin"
            }
        }
    }
}
if {[dict size $gates] == 0} {
    stop "no clock gate below the clock ports"
}
if {[llength $other_loads]} {
    stop "clock nets reach pins that are neither gates, tree cells, registers nor macros: [lrange $other_loads 0 9]"
}

# Registers, macro pins and tree cells by branch
dict for {name record} $registers {
    set branch [lindex $record 0]
    if {[dict exists $gates $branch]} {
        add_to $branch registers $name
    }
}
dict for {branch pins} $macro_pins {
    if {[dict exists $gates $branch]} {
        dict set gates $branch macros $pins
    }
}
dict for {name record} $tree_cells {
    if {[lindex $record 1] eq "gate"} {
        add_to $name cells $name
    } elseif {[dict exists $gates [lindex $record 0]]} {
        add_to [lindex $record 0] cells $name
    }
}

# Sinks and cells of the core_clk trunk
set trunk_cells [lmap name [dict keys $tree_cells] {
    expr {[lindex [dict get $tree_cells $name] 0] eq "core_clk trunk" ? $name : [continue]}
}]
set trunk_registers [lmap name [dict keys $registers] {
    expr {[lindex [dict get $registers $name] 0] eq "core_clk trunk" ? $name : [continue]}
}]
set trunk_gates [lmap name [dict keys $gates] {
    expr {[dict get $gates $name parent] eq "core_clk trunk" ? $name : [continue]}
}]
set trunk_buffers [lmap name $trunk_cells {expr {[lindex [dict get $tree_cells $name] 1] eq "buffer" ? $name : [continue]}}]
if {[llength $trunk_buffers] == 0} {
    stop "no buffer on the core_clk trunk, so $database has no clock tree"
}

# Unit of a gate: that of most of its registers, else of most of its child gates
proc majority {names} {
    set votes {}
    foreach name $names {
        dict incr votes $name
    }
    set best ""
    set most 0
    foreach unit [lsort [dict keys $votes]] {
        if {[dict get $votes $unit] > $most} {
            set best $unit
            set most [dict get $votes $unit]
        }
    }
    return $best
}

proc gate_unit {name} {
    set record [dict get $::gates $name]
    set units [lmap register [dict get $record registers] {named_unit $register}]
    if {[llength $units] == 0} {
        set units [lmap pin [dict get $record macros] {named_unit $pin}]
    }
    if {[llength $units] == 0} {
        set units [lmap child [dict get $record children] {gate_unit $child}]
    }
    return [expr {[llength $units] ? [majority $units] : "none"}]
}

# Name of most of a gate's registers, without bit indices and cell suffixes
proc register_group {names} {
    set bases [lmap name $names {
        regsub -all {\\?\[\d+\\?\]} [regsub {\$.*$} $name ""] ""
    }]
    if {[llength $bases] == 0} {
        return "-"
    }
    set base [majority $bases]
    set others [expr {[llength [lsort -unique $bases]] - 1}]
    return [expr {$others ? "$base +$others" : $base}]
}

# Whole subtree of a gate
proc below {name} {
    set names [list $name]
    foreach child [dict get $::gates $name children] {
        lappend names {*}[below $child]
    }
    return $names
}

# The enable's source: the first cell up the GATE net that is neither a buffer nor an
# inverter. A flop reached through an inverter is marked flop*.
proc enable_source {gate} {
    set net [[$gate findITerm GATE] getNet]
    set inverted 0
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return [list port [[lindex [$net getBTerms] 0] getName] ""]
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[is_sequential [$inst getMaster]]} {
            return [list [expr {$inverted ? "flop*" : "flop"}] [$inst getName] [pin_place $driver]]
        }
        if {[regexp {^sg13g2_inv_} $master]} {
            set inverted 1
        } elseif {![regexp {^sg13g2_buf_} $master]} {
            return [list logic [$inst getName] [pin_place $driver]]
        }
        set net [[$inst findITerm A] getNet]
    }
    return [list none "" ""]
}

# TIMING
# Latency at each gate's clock pin and the setup slack of its enable, at the corner of the
# Liberty read above
proc latency {pin_name} {
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
        return ""
    }
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    return [expr {$path eq "NULL" ? "" : [$path arrival] * 1e9}]
}

proc enable_slack {gate_name} {
    set pin [get_pins -quiet "$gate_name/GATE"]
    if {$pin eq ""} {
        return ""
    }
    set slack [get_property $pin slack_max]
    return [expr {[string is double -strict $slack] && abs($slack) < 1e6 ? $slack : ""}]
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

# Timing instances by database name
set timing_insts {}
foreach inst [sta::network_leaf_instances] {
    dict set timing_insts [[sta::sta_to_db_inst $inst] getName] $inst
}

proc cell_power {name} {
    if {![dict exists $::timing_insts $name]} {
        stop "no timing instance for $name"
    }
    lassign [sta::instance_power [dict get $::timing_insts $name] $::scene] internal switching leakage total
    if {![string is double -strict $total]} {
        stop "no power figure for $name"
    }
    return [list $total $internal]
}

# A pin's activity is density (transitions a second), duty and origin. An enable that the
# activity file leaves out would keep a propagated guess, so such a gate stops the audit.
proc pin_activity {pin_name} {
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
        stop "no pin $pin_name"
    }
    lassign [get_property $pin activity] density duty origin
    if {$origin ne "saif"} {
        stop "$pin_name has no activity from the activity file (origin $origin)"
    }
    return [list $density $duty]
}

set periods {}
foreach clock {core_clk afe_clk} {
    dict set periods $clock [expr {[get_property [get_clocks $clock] period] * 1e-9}]
}
set pins [pin_count]
set coverage {}
set open {}
set clocked {}
set power {}
foreach workload $workloads {
    set file $activity_dir/$workload.saif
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
        stop "$workload: activity on [format %.1f $annotated_pct]% of the pins, below $least_annotated_pct%"
    }

    # Open share from the enable's duty, clocked share from the pulses at the gate's output
    dict for {name record} $gates {
        lassign [pin_activity "$name/GATE"] density duty
        dict set open $workload $name $duty
        lassign [pin_activity "$name/GCLK"] density duty
        dict set clocked $workload $name [expr {$density * [dict get $periods [dict get $record clock]] / 2.0}]
    }
    dict for {name record} $tree_cells {
        lassign [cell_power $name] total internal
        dict set power $workload $name $total
        dict set internal_power $workload $name $internal
    }
    dict set design_power $workload [lindex [sta::design_power $scene] 3]
}

# Power of a list of cells in a workload
proc sum_power {workload names} {
    set total 0.0
    foreach name $names {
        set total [expr {$total + [dict get $::power $workload $name]}]
    }
    return $total
}

# TRUNK SHARES
# Each buffer and delay cell of the core_clk trunk is shared out equally among the trunk sinks
# below it (gates whose clock pin is on the trunk, and ungated registers), so that every sink
# carries the trunk power spent in reaching it. The trunk runs in every cycle, so idle is used.
set trunk_sinks [concat $trunk_gates $trunk_registers]
set sinks_below {}
foreach sink $trunk_sinks {
    set cell [dict get $upstream $sink]
    while {$cell ne ""} {
        dict incr sinks_below $cell
        set cell [dict get $upstream $cell]
    }
}
set trunk_share {}
foreach sink $trunk_sinks {
    set share 0.0
    set cell [dict get $upstream $sink]
    while {$cell ne ""} {
        set share [expr {$share + [dict get $power idle $cell] / [dict get $sinks_below $cell]}]
        set cell [dict get $upstream $cell]
    }
    dict set trunk_share $sink $share
}

proc mw {watts} {
    return [format "%.3f" [expr {$watts * 1e3}]]
}

# Power is taken with ideal clocks and port delays from the clock edge, as the power ratio
# report takes it. Timing then reads the constraints again against the built tree.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max

# REPORT
set sections {}
proc section {title header rows} {
    if {[llength $rows] == 0} {
        stop "report section \"$title\" is empty"
    }
    lappend ::sections $title
    puts ""
    puts "== $title"
    if {$header ne ""} {
        puts $header
    }
    foreach row $rows {
        puts $row
    }
}

puts "database     $database"
puts "wires        $wires"
puts "corner       slow_1p08V_125C, mode func ($sdc)"
foreach workload $workloads {
    puts [format "%-12s %s, %s" $workload "$activity_dir/$workload.saif" [dict get $coverage $workload]]
}
puts "distance     Manhattan length of the tree's hops from the clock pin, driver pin to load pin (um)"
puts "open         share of cycles with the enable high; clocked: share of cycles the gate passes"
puts "branch       the gate and the buffers and delay cells it drives, down to registers and the next gates"
puts "power        ideal clocks, as in the power ratio report; timing on the propagated clock tree"

# Gates
set rows {}
set gate_names [lsort -command {apply {{a b} {
    set first [dict get $::gates $a distance]
    set second [dict get $::gates $b distance]
    expr {$first < $second ? -1 : ($first > $second ? 1 : [string compare $a $b])}
}}} [dict keys $gates]]
foreach name $gate_names {
    set record [dict get $gates $name]
    set unit [gate_unit $name]
    dict set gates $name unit $unit
    set parent [dict get $record parent]
    set inst [$block findInst $name]
    lassign [enable_source $inst] source_kind source_name source_place
    set enable_distance [expr {$source_place eq "" ? "-" : [format %.0f [um [manhattan $source_place [dict get $record place]]]]}]
    set subtree_registers 0
    set subtree_cells {}
    foreach member [below $name] {
        incr subtree_registers [llength [dict get $gates $member registers]]
        lappend subtree_cells {*}[dict get $gates $member cells]
    }
    set slack [enable_slack $name]
    set clock_latency [latency "$name/CLK"]
    lassign [dict get $record place] x y
    set row [format "%-58s %-8s %-14s %7.1f %7.1f %-5s %6.0f %2d %-34s %4d %3d %3d %5d %2d" \
        $name [dict get $record clock] $unit [um $x] [um $y] [part_of [dict get $record place]] \
        [um [dict get $record distance]] [dict get $record levels] [string range $parent 0 33] \
        [llength [dict get $record registers]] [llength [dict get $record macros]] \
        [llength [dict get $record children]] $subtree_registers [expr {[llength [dict get $record cells]] - 1}]]
    foreach workload $workloads {
        append row [format " %5.3f" [dict get $open $workload $name]]
    }
    foreach workload $workloads {
        append row [format " %5.3f" [dict get $clocked $workload $name]]
    }
    append row [format " %6s %6s %6s" [mw [sum_power idle [dict get $record cells]]] [mw [sum_power idle $subtree_cells]] \
        [expr {[dict exists $trunk_share $name] ? [mw [dict get $trunk_share $name]] : "-"}]]
    append row [format " %6s %7s %-5s %5s" \
        [expr {$clock_latency eq "" ? "-" : [format %.3f $clock_latency]}] \
        [expr {$slack eq "" ? "-" : [format %.3f $slack]}] $source_kind $enable_distance]
    append row "  [register_group [dict get $record registers]]"
    lappend rows $row
}
section "clock gates, nearest the clock pin first" \
    [format "%-58s %-8s %-14s %7s %7s %-5s %6s %2s %-34s %4s %3s %3s %5s %2s %5s %5s %5s %5s %5s %5s %6s %6s %6s %6s %7s %-5s %5s%s" \
        gate clock unit x y part dist lv "above (gate or trunk)" regs mac sub "regs*" tc \
        "o.idl" "o.par" "o.ful" c.idl c.par c.ful "br.idl" "st.idl" "tr.sh" "clk" "slack" "en" "en.d" "  registers"] $rows
puts "(x, y, dist and en.d in um; lv cells above the gate; regs registers and mac macro clock pins on"
puts " its branch; sub child gates; regs* registers of the whole subtree; tc tree cells of the branch;"
puts " o. open share and c. clocked share by workload; br. and st. power of the branch and of the"
puts " subtree at idle and tr.sh the gate's share of the core_clk trunk, in mW; clk latency at the"
puts " gate's clock pin and slack the setup slack of its enable, in ns; en the enable's source (flop,"
puts " flop* through an inverter, or logic) and en.d its distance from the gate; registers the name"
puts " of most registers on the branch, with the count of other names)"

# By unit. Clocked registers are the registers of a unit's branches weighted by the share of
# cycles in which each branch is clocked, with its ungated registers counted whole.
set rows {}
set units [lsort -unique [concat [lmap name $gate_names {dict get $gates $name unit}] [lmap name $trunk_registers {named_unit $name}]]]
foreach unit $units {
    set members [lmap name $gate_names {expr {[dict get $gates $name unit] eq $unit ? $name : [continue]}}]
    set ungated [llength [lmap name $trunk_registers {expr {[named_unit $name] eq $unit ? $name : [continue]}}]]
    set on_trunk 0
    set gated 0
    set cells {}
    set weighted {}
    foreach name $members {
        if {[string match "* trunk" [dict get $gates $name parent]]} {
            incr on_trunk
        }
        set count [llength [dict get $gates $name registers]]
        incr gated $count
        lappend cells {*}[dict get $gates $name cells]
        foreach workload $workloads {
            dict set weighted $workload [expr {([dict exists $weighted $workload] ? [dict get $weighted $workload] : 0.0) \
                + $count * [dict get $clocked $workload $name]}]
        }
    }
    set row [format "%-14s %5d %5d %6d %6d" $unit [llength $members] $on_trunk $gated $ungated]
    foreach workload $workloads {
        append row [format " %6.1f" [expr {([dict exists $weighted $workload] ? [dict get $weighted $workload] : 0.0) + $ungated}]]
    }
    foreach workload $workloads {
        append row [format " %7s" [mw [sum_power $workload $cells]]]
    }
    lappend rows $row
}
section "clock gates by unit" \
    [format "%-14s %5s %5s %6s %6s %6s %6s %6s %7s %7s %7s" unit gates trunk regs ungtd r.idl r.par r.ful br.idl br.par br.ful] $rows
puts "(trunk: gates whose clock pin is on an ungated trunk; regs registers on the gates' branches and"
puts " ungtd registers on the trunk; r. registers clocked in an average cycle; br. power of the units'"
puts " branches in mW)"

# Ungated trunk of core_clk, by part of the L. Hops are counted in the part of their load and
# routed wire in the part of the net's driver.
set rows {}
set layer_lengths {}
foreach part $parts {
    dict set routed $part 0
    dict set hops $part 0
}
dict for {net_name record} $tree_nets {
    lassign $record branch from
    if {$branch ne "core_clk trunk"} {
        continue
    }
    set net [$block findNet $net_name]
    dict for {layer length} [routed_length $net] {
        dict incr layer_lengths $layer $length
        dict incr routed [part_of $from] $length
    }
}
foreach name $trunk_cells {
    lassign [dict get $tree_cells $name] branch kind place hop
    dict incr hops [part_of $place] $hop
}
foreach name $trunk_registers {
    lassign [dict get $registers $name] branch place reach
    set net_name [[[[$block findInst $name] findITerm CLK] getNet] getName]
    dict incr hops [part_of $place] [manhattan [lindex [dict get $tree_nets $net_name] 1] $place]
}
set reach_rows {}
foreach part $parts {
    set buffers 0
    set delays 0
    set gate_cells 0
    set part_cells {}
    foreach name $trunk_cells {
        lassign [dict get $tree_cells $name] branch kind place hop
        if {[part_of $place] ne $part} {
            continue
        }
        lappend part_cells $name
        switch -- $kind {
            buffer { incr buffers }
            delay { incr delays }
            gate { incr gate_cells }
        }
    }
    set part_registers [lmap name $trunk_registers {
        expr {[part_of [lindex [dict get $registers $name] 1]] eq $part ? $name : [continue]}
    }]
    if {[llength $part_cells] == 0 && [llength $part_registers] == 0} {
        continue
    }
    set far 0
    foreach name $part_registers {
        set far [expr {max($far, [lindex [dict get $registers $name] 2])}]
    }
    foreach name $part_cells {
        if {[dict exists $gates $name]} {
            set far [expr {max($far, [dict get $gates $name distance])}]
        }
    }
    set wire_cells [lmap name $part_cells {expr {[dict exists $gates $name] ? [continue] : $name}}]
    set gate_list [lmap name $part_cells {expr {[dict exists $gates $name] ? $name : [continue]}}]
    set row [format "%-6s %4d %4d %4d %5d %7.0f %7.0f %6.0f" $part $buffers $delays $gate_cells [llength $part_registers] \
        [um [dict get $hops $part]] [um [dict get $routed $part]] [um $far]]
    foreach workload $workloads {
        append row [format " %6s" [mw [sum_power $workload $wire_cells]]]
    }
    append row [format " %6s" [mw [sum_power idle $gate_list]]]
    lappend rows $row

    # Sinks by kind and unit
    set groups {}
    foreach name $gate_list {
        dict lappend groups [list gates [dict get $gates $name unit]] $name
    }
    foreach name $part_registers {
        dict lappend groups [list registers [named_unit $name]] $name
    }
    foreach key [lsort [dict keys $groups]] {
        set names [dict get $groups $key]
        set share 0.0
        set far 0
        foreach name $names {
            set share [expr {$share + [dict get $trunk_share $name]}]
            set far [expr {max($far, [dict exists $gates $name] ? [dict get $gates $name distance] : [lindex [dict get $registers $name] 2])}]
        }
        lappend reach_rows [format "%-6s %-10s %-14s %5d %7s %6.0f" $part {*}$key [llength $names] [mw $share] [um $far]]
    }
}
section "ungated core_clk trunk by part of the L" \
    [format "%-6s %4s %4s %4s %5s %7s %7s %6s %6s %6s %6s %6s" part buf dly gate regs hops routed far \
        b.idl b.par b.ful g.idl] $rows
puts "(buf, dly and gate: trunk cells placed in the part, gates being those whose clock pin is on the"
puts " trunk; regs ungated registers; hops Manhattan hop length to loads in the part and routed the"
puts " routed wire of trunk nets driven from it, in um; far the longest tree distance of a trunk sink"
puts " there; b. power of the trunk's buffers and delay cells and g.idl of the gate cells, in mW)"
section "sinks of the ungated core_clk trunk by part of the L" \
    [format "%-6s %-10s %-14s %5s %7s %6s" part kind unit count tr.sh far] $reach_rows
puts "(tr.sh the trunk power carried for the sinks, in mW; far their longest tree distance, in um)"

# Trunk totals
set trunk_wire_cells [lmap name $trunk_cells {expr {[dict exists $gates $name] ? [continue] : $name}}]
set kinds {}
foreach name $trunk_wire_cells {
    dict incr kinds [lindex [dict get $tree_cells $name] 1]
}
set layer_text {}
set routed_total 0
foreach layer [lsort [dict keys $layer_lengths]] {
    lappend layer_text "$layer [format %.0f [um [dict get $layer_lengths $layer]]]"
    incr routed_total [dict get $layer_lengths $layer]
}
set hop_total 0
foreach part $parts {
    incr hop_total [dict get $hops $part]
}
set rows {}
lappend rows [format "%-34s %s" "buffers, delay cells" "[expr {[dict exists $kinds buffer] ? [dict get $kinds buffer] : 0}], [expr {[dict exists $kinds delay] ? [dict get $kinds delay] : 0}]"]
lappend rows [format "%-34s %d" "gates with their clock pin on it" [llength $trunk_gates]]
lappend rows [format "%-34s %d" "ungated registers" [llength $trunk_registers]]
lappend rows [format "%-34s %d" "macro clock pins" [expr {[dict exists $macro_pins "core_clk trunk"] ? [llength [dict get $macro_pins "core_clk trunk"]] : 0}]]
lappend rows [format "%-34s %d" "antenna diodes" [expr {[dict exists $diodes "core_clk trunk"] ? [llength [dict get $diodes "core_clk trunk"]] : 0}]]
lappend rows [format "%-34s %.0f um" "hop length" [um $hop_total]]
lappend rows [format "%-34s %s" "routed wire" [expr {$routed_total ? "[format %.0f [um $routed_total]] um ([join $layer_text ", "])" : "not routed"}]]
foreach workload $workloads {
    lappend rows [format "%-34s %s mW buffers and delay cells, %s mW gate cells" "power, $workload" \
        [mw [sum_power $workload $trunk_wire_cells]] [mw [sum_power $workload $trunk_gates]]]
}

# Wire and pin load of the trunk nets. The timer keeps no wire load for placement estimates.
set wire_load 0.0
set pin_load 0.0
dict for {net_name record} $tree_nets {
    if {[lindex $record 0] ne "core_clk trunk"} {
        continue
    }
    set net [sta::find_net $net_name]
    if {$net eq "NULL" || $net eq ""} {
        stop "no timing net for $net_name"
    }
    set wire_load [expr {$wire_load + [$net wire_capacitance $scene max]}]
    set pin_load [expr {$pin_load + [$net pin_capacitance $scene max]}]
}
set wire_text [expr {$parasitics eq "" ? "wire not kept for estimates" : [format "wire %.3f pF" [expr {$wire_load * 1e12}]]}]
lappend rows [format "%-34s pins %.3f pF, %s" "load of the trunk nets" [expr {$pin_load * 1e12}] $wire_text]

# Trunk cells by master
set masters {}
foreach name $trunk_cells {
    dict lappend masters [[[$block findInst $name] getMaster] getName] $name
}
foreach master [lsort [dict keys $masters]] {
    set names [dict get $masters $master]
    set internal 0.0
    foreach name $names {
        set internal [expr {$internal + [dict get $internal_power idle $name]}]
    }
    lappend rows [format "%-34s %3d cells, %s mW, %s mW of it internal" "  $master" [llength $names] \
        [mw [sum_power idle $names]] [mw $internal]]
}
section "ungated core_clk trunk, totals" "" $rows

# Ungated registers
set rows {}
foreach name [lsort $trunk_registers] {
    lassign [dict get $registers $name] branch place reach
    lassign $place x y
    lappend rows [format "%-60s %-14s %7.1f %7.1f %-5s %6.0f" [string map {\\[ [ \\] ]} $name] [named_unit $name] \
        [um $x] [um $y] [part_of $place] [um $reach]]
}
section "registers on the ungated core_clk trunk" [format "%-60s %-14s %7s %7s %-5s %6s" register unit x y part dist] $rows

# Clock network against the design
set rows {}
foreach clock {core_clk afe_clk} {
    set trunk [lmap name [dict keys $tree_cells] {
        lassign [dict get $tree_cells $name] branch kind
        expr {$branch eq "$clock trunk" && $kind ne "gate" ? $name : [continue]}
    }]
    set trunk_gate_cells [lmap name [dict keys $tree_cells] {
        lassign [dict get $tree_cells $name] branch kind
        expr {$branch eq "$clock trunk" && $kind eq "gate" ? $name : [continue]}
    }]
    set gated [lmap name [dict keys $tree_cells] {
        lassign [dict get $tree_cells $name] branch kind
        expr {![string match "* trunk" $branch] && [dict get $gates $branch clock] eq $clock ? $name : [continue]}
    }]
    foreach {label names} [list "$clock trunk, buffers and delay cells" $trunk "$clock trunk, gate cells" $trunk_gate_cells \
                               "$clock below its gates" $gated] {
        set row [format "%-40s %5d" $label [llength $names]]
        foreach workload $workloads {
            append row [format " %7s" [mw [sum_power $workload $names]]]
        }
        lappend rows $row
    }
}
set row [format "%-40s %5d" "clock network" [dict size $tree_cells]]
foreach workload $workloads {
    append row [format " %7s" [mw [sum_power $workload [dict keys $tree_cells]]]]
}
lappend rows $row
set row [format "%-40s %5s" "design, standard cells and macros" ""]
foreach workload $workloads {
    append row [format " %7s" [mw [dict get $design_power $workload]]]
}
lappend rows $row
section "clock network" [format "%-40s %5s %7s %7s %7s" group cells idle partial full] $rows

puts ""
puts "sections: [llength $sections]"
puts "END clock_audit"
