set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : ""}]
set parasitics [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : ""}]
set activity_dir [expr {[info exists ::env(ACTIVITY_DIR)] ? $::env(ACTIVITY_DIR) : ""}]
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "flow/constraints/func.sdc"}]
set scope rfc_power_top/bench/dut
set workloads {idle partial full}
set least_annotated_pct 95.0

proc stop {message} {
    puts "FAIL floor_account: $message"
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
set cell_liberty $ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set macro_masters {
    RM_IHPSG13_1P_512x64_c2_bm_bist
    RM_IHPSG13_1P_256x64_c2_bm_bist
    RM_IHPSG13_1P_512x32_c2_bm_bist
    RM_IHPSG13_1P_256x32_c2_bm_bist
}
read_liberty $cell_liberty
foreach master $macro_masters {
    read_liberty $ref/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
}

# DESIGN
read_db $database
set block [ord::get_db_block]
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

# UNITS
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
proc plain {name} {
    return [string map {\\[ [ \\] ]} $name]
}

proc named_unit {name} {
    set name [plain $name]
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

proc majority {names} {
    set votes {}
    foreach name $names {
        dict incr votes $name
    }
    set best ""
    set most 0
    foreach name [lsort [dict keys $votes]] {
        if {[dict get $votes $name] > $most} {
            set best $name
            set most [dict get $votes $name]
        }
    }
    return $best
}

# Name of most registers of a group, without bit indices and cell suffixes
proc register_names {names} {
    set bases [lmap name $names {
        regsub -all {\[\d+\]} [regsub {\$.*$} [plain $name] ""] ""
    }]
    if {[llength $bases] == 0} {
        return "-"
    }
    set base [majority $bases]
    set others [expr {[llength [lsort -unique $bases]] - 1}]
    return [expr {$others ? "$base +$others" : $base}]
}

# CLOCK TREE
# Each clock port's tree is walked down to its register and macro clock pins. Every tree cell
# and leaf records the cell that drives it and the branch it lies on, which is its nearest gate
# or its port's ungated trunk.
set gates {}
set upstream {}
set tree_cells {}
set registers {}
set macro_pins {}
set other_loads {}
foreach port {core_clk afe_clk} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        stop "no clock port $port"
    }
    set pending [list [list [$bterm getNet] "$port trunk" $port ""]]
    while {[llength $pending]} {
        lassign [lindex $pending end] net branch clock driver
        set pending [lrange $pending 0 end-1]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set name [$inst getName]
            set pin [[$iterm getMTerm] getName]
            if {[string match sg13g2_slgcp* [$master getName]] && $pin eq "CLK"} {
                dict set gates $name [dict create clock $clock parent $branch registers {} macros {} children {}]
                if {[dict exists $gates $branch]} {
                    dict lappend gates $branch children $name
                }
                dict set tree_cells $name $branch
                dict set upstream $name $driver
                lappend pending [list [[$inst findITerm GCLK] getNet] $name $clock $name]
            } elseif {[$master isBlock]} {
                dict set macro_pins "$name/$pin" $branch
                dict set upstream "$name/$pin" $driver
            } elseif {[is_sequential $master] && $pin eq "CLK"} {
                dict set registers $name [list $branch $clock]
                dict set upstream $name $driver
            } elseif {[regexp {^sg13g2_(buf|dlygate|inv)} [$master getName]]} {
                dict set tree_cells $name $branch
                dict set upstream $name $driver
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [list [$output getNet] $branch $clock $name]
                    }
                }
            } elseif {![string match sg13g2_antenna* [$master getName]]} {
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

# Leaves below each tree cell
set leaves_below {}
foreach leaf [concat [dict keys $registers] [dict keys $macro_pins]] {
    set cell [dict get $upstream $leaf]
    while {$cell ne ""} {
        dict incr leaves_below $cell
        set cell [dict get $upstream $cell]
    }
}

# REGISTER GROUPS
# A group is the registers on one gate's branch, or the ungated registers of one unit on a
# port's trunk.
set groups {}
proc group_add {key field value} {
    if {![dict exists $::groups $key]} {
        dict set ::groups $key [dict create registers {} macros {}]
    }
    dict set ::groups $key $field [concat [dict get $::groups $key $field] [list $value]]
}
dict for {name record} $registers {
    lassign $record branch clock
    set key [expr {[dict exists $gates $branch] ? $branch : "$branch, [named_unit $name]"}]
    dict set group_of $name $key
    group_add $key registers $name
}
dict for {pin branch} $macro_pins {
    if {[dict exists $gates $branch]} {
        group_add $branch macros $pin
    }
}
dict for {key record} $groups {
    set names [concat [dict get $record registers] [dict get $record macros]]
    dict set groups $key unit [majority [lmap name $names {named_unit $name}]]
    dict set groups $key label [register_names [dict get $record registers]]
    if {[dict exists $gates $key]} {
        dict set groups $key clock [dict get $gates $key clock]
        dict set groups $key gate [plain $key]
    } else {
        dict set groups $key clock [lindex $key 0]
        dict set groups $key gate "-"
    }
}

# Gates above a branch, nearest first
proc gates_above {branch} {
    set above {}
    while {[dict exists $::gates $branch]} {
        set branch [dict get $::gates $branch parent]
        if {[dict exists $::gates $branch]} {
            lappend above $branch
        }
    }
    return $above
}

# DATA CONES
# Each cell outside the clock tree takes its sources: the register groups, macros and input
# ports whose outputs reach its inputs through logic. Its power is later shared among them by
# their data activity.
set driver_of {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [[$iterm getInst] getName]
            break
        }
    }
    if {$driver eq "" && [llength [$net getBTerms]]} {
        set driver "input ports"
    }
    dict set driver_of [$net getName] $driver
}

set cell_inputs {}
set kind_of {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    if {[$master isBlock]} {
        dict set kind_of $name macro
    } elseif {[dict exists $tree_cells $name]} {
        dict set kind_of $name clock
    } elseif {[is_sequential $master]} {
        dict set kind_of $name register
    } else {
        dict set kind_of $name [expr {[regexp {^sg13g2_(buf|dlygate)} [$master getName]] ? "buffer" : "logic"}]
        set drivers {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set driver [dict get $driver_of [[$iterm getNet] getName]]
                if {$driver ne ""} {
                    lappend drivers $driver
                }
            }
        }
        dict set cell_inputs $name [lsort -unique $drivers]
    }
}

proc source_of {driver} {
    if {$driver eq "input ports"} {
        return [list "input ports"]
    }
    switch -- [dict get $::kind_of $driver] {
        register { return [list [expr {[dict exists $::group_of $driver] ? [dict get $::group_of $driver] : "registers off the clock tree"}]] }
        macro { return [list "macro read data, [named_unit $driver]"] }
        clock { return [list "clock network"] }
    }
    return ""
}

# Resolved with an explicit stack, because logic cones are deep
set sources {}
set visiting {}
foreach name [dict keys $cell_inputs] {
    set stack [list $name]
    while {[llength $stack]} {
        set current [lindex $stack end]
        if {[dict exists $sources $current]} {
            set stack [lrange $stack 0 end-1]
            continue
        }
        set waiting {}
        foreach driver [dict get $cell_inputs $current] {
            if {[source_of $driver] eq "" && ![dict exists $sources $driver] && $driver ne $current} {
                lappend waiting $driver
            }
        }
        if {[llength $waiting] && ![dict exists $visiting $current]} {
            dict set visiting $current 1
            lappend stack {*}$waiting
            continue
        }
        set found {}
        foreach driver [dict get $cell_inputs $current] {
            set direct [source_of $driver]
            if {$direct ne ""} {
                lappend found {*}$direct
            } elseif {[dict exists $sources $driver]} {
                lappend found {*}[dict get $sources $driver]
            }
        }
        dict set sources $current [lsort -unique $found]
        set stack [lrange $stack 0 end-1]
    }
}

# ACTIVITY AND POWER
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

set timing_insts {}
foreach inst [sta::network_leaf_instances] {
    dict set timing_insts [[sta::sta_to_db_inst $inst] getName] $inst
}

proc instance_total {name} {
    lassign [sta::instance_power [dict get $::timing_insts $name] $::scene] internal switching leakage total
    if {![string is double -strict $total]} {
        stop "no power figure for $name"
    }
    return $total
}

# Transitions a second of a pin, from the activity file only
proc pin_density {pin_name} {
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
        return ""
    }
    lassign [get_property $pin activity] density duty origin
    return [expr {$origin eq "saif" ? $density : ""}]
}

# Register pins other than the clock, whose activity is cleared to leave the clock pin's part,
# and the output whose transitions are the register's data changes
set data_pins {}
set output_pin {}
dict for {name record} $registers {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        set pin_name [[$iterm getMTerm] getName]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || $pin_name eq "CLK"} {
            continue
        }
        lappend data_pins [get_pins "$name/$pin_name"]
        if {[$iterm isOutputSignal] && ![dict exists $output_pin $name]} {
            dict set output_pin $name "$name/$pin_name"
        }
    }
}

# Macro outputs, whose transitions weigh the macros among the sources of the logic they reach
set macro_outputs {}
dict for {name kind} $kind_of {
    if {$kind ne "macro"} {
        continue
    }
    foreach iterm [[$block findInst $name] getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            dict lappend macro_outputs "macro read data, [named_unit $name]" "$name/[[$iterm getMTerm] getName]"
        }
    }
}

set activity {}
set periods {}
foreach clock {core_clk afe_clk} {
    dict set periods $clock [expr {[get_property [get_clocks $clock] period] * 1e-9}]
}
set pins [pin_count]
set coverage {}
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

    dict for {name timing_inst} $timing_insts {
        dict set power $workload $name [instance_total $name]
    }
    dict set design_power $workload [lindex [sta::design_power $scene] 3]

    # Clock and data shares. A register changes at most once a cycle, so its transitions per
    # cycle are the share of cycles in which it changes.
    dict for {name record} $gates {
        set density [pin_density "$name/GCLK"]
        if {$density eq ""} {
            stop "$workload: no activity for the output of gate $name"
        }
        dict set clocked $workload $name [expr {$density * [dict get $periods [dict get $record clock]] / 2.0}]
    }
    set missing 0
    dict for {name record} $registers {
        set density 0.0
        if {[dict exists $output_pin $name]} {
            set density [pin_density [dict get $output_pin $name]]
            if {$density eq ""} {
                incr missing
                set density 0.0
            }
        }
        dict set changes $workload $name [expr {$density * [dict get $periods [lindex $record 1]]}]
        dict set toggles $workload $name $density
    }
    if {$missing} {
        stop "$workload: $missing register outputs have no activity from the activity file"
    }
    dict for {source pin_names} $macro_outputs {
        set sum 0.0
        foreach pin_name $pin_names {
            set density [pin_density $pin_name]
            set sum [expr {$sum + ($density eq "" ? 0.0 : $density)}]
        }
        dict set activity $workload $source $sum
    }

    # Register power with the data pins still is that of the clock pin and leakage
    # Duties are read before any is set, because each setting makes the next reading propagate
    # the activity again.
    set duties [lmap pin $data_pins {lindex [get_property $pin activity] 1}]
    foreach pin $data_pins duty $duties {
        sta::set_power_pin_activity $pin 0.0 $duty
    }
    dict for {name record} $registers {
        dict set clock_pin_power $workload $name [instance_total $name]
    }
}

# ACCOUNT
# Clock cells are shared equally among the register and macro clock pins below them. A
# leaf's share of cells on its own branch is the group's branch, that of cells on the
# branches of the gates above it the upper branches, and that of trunk cells the trunk. A
# clock cell without a leaf below it (a balancing load or a buffer left without loads) is
# counted with the nearest cell above it that has leaves.
set carried {}
set leafless 0
dict for {cell branch} $tree_cells {
    if {[dict exists $leaves_below $cell]} {
        continue
    }
    set holder [dict get $upstream $cell]
    while {$holder ne "" && ![dict exists $leaves_below $holder]} {
        set holder [dict get $upstream $holder]
    }
    if {$holder eq ""} {
        stop "clock cell $cell has no leaf below it and none above it has one"
    }
    dict lappend carried $holder $cell
    incr leafless
}
proc clock_cell_power {workload cell} {
    set total [dict get $::power $workload $cell]
    if {[dict exists $::carried $cell]} {
        foreach other [dict get $::carried $cell] {
            set total [expr {$total + [dict get $::power $workload $other]}]
        }
    }
    return $total
}
proc add {dictionary_name keys value} {
    upvar #0 $dictionary_name dictionary
    if {[dict exists $dictionary {*}$keys]} {
        set value [expr {[dict get $dictionary {*}$keys] + $value}]
    }
    dict set dictionary {*}$keys $value
}

set columns {clock_pins branch upper trunk registers logic buffers}
set column_names {clock_pins "clock pins" branch "own branches" upper "upper branches" trunk "trunk shares"
    registers "registers' data pins and outputs" logic "logic reached" buffers "buffers reached"}
set account {}
set other_sources {}
set unsourced {}
set macro_power {}
foreach workload $workloads {
    dict set other_sources $workload {}
    dict set unsourced $workload {}
    dict set macro_power $workload 0.0
}
foreach workload $workloads {
    dict for {key record} $groups {
        foreach column $columns {
            dict set account $workload $key $column 0.0
        }
    }
}
foreach leaf [concat [dict keys $registers] [dict keys $macro_pins]] {
    if {[dict exists $registers $leaf]} {
        set key [dict get $group_of $leaf]
        set branch [lindex [dict get $registers $leaf] 0]
    } else {
        set branch [dict get $macro_pins $leaf]
        set key $branch
    }
    set cell [dict get $upstream $leaf]
    while {$cell ne ""} {
        set cell_branch [dict get $tree_cells $cell]
        if {[string match "* trunk" $cell_branch]} {
            set column trunk
        } elseif {$cell eq $branch || $cell_branch eq $branch} {
            set column branch
        } else {
            set column upper
        }
        foreach workload $workloads {
            add account [list $workload $key $column] [expr {[clock_cell_power $workload $cell] / [dict get $leaves_below $cell]}]
        }
        set cell [dict get $upstream $cell]
    }
}
dict for {name record} $registers {
    set key [dict get $group_of $name]
    foreach workload $workloads {
        set clock_part [dict get $clock_pin_power $workload $name]
        add account [list $workload $key clock_pins] $clock_part
        add account [list $workload $key registers] [expr {[dict get $power $workload $name] - $clock_part}]
    }
}

# Data activity of each source, for sharing the logic that its outputs reach
foreach workload $workloads {
    dict for {name record} $registers {
        add activity [list $workload [dict get $group_of $name]] [dict get $toggles $workload $name]
    }
}
dict for {name sources_list} $sources {
    if {![dict exists $power idle $name]} {
        continue
    }
    set kind [dict get $kind_of $name]
    foreach workload $workloads {
        set cell_power [dict get $power $workload $name]
        set weights {}
        set sum 0.0
        foreach source $sources_list {
            set weight [expr {[dict exists $activity $workload $source] ? [dict get $activity $workload $source] : 0.0}]
            lappend weights $weight
            set sum [expr {$sum + $weight}]
        }
        if {[llength $sources_list] == 0} {
            add unsourced [list $workload $kind] $cell_power
            continue
        }
        foreach source $sources_list weight $weights {
            set part [expr {$sum > 0.0 ? $cell_power * $weight / $sum : $cell_power / [llength $sources_list]}]
            if {[dict exists $groups $source]} {
                add account [list $workload $source [expr {$kind eq "buffer" ? "buffers" : "logic"}]] $part
            } else {
                add other_sources [list $workload $source] $part
            }
        }
    }
}

# Registers that no clock port reaches
foreach workload $workloads {
    dict for {name kind} $kind_of {
        if {$kind eq "register" && ![dict exists $registers $name] && [dict exists $power $workload $name]} {
            add unsourced [list $workload "registers off the clock tree"] [dict get $power $workload $name]
        }
    }
}

# Macros
foreach workload $workloads {
    dict for {name kind} $kind_of {
        if {$kind eq "macro"} {
            add macro_power $workload [dict get $power $workload $name]
        }
    }
}

# Shares of a group in a workload: clocked share of its gate (1 if ungated) and the mean share of
# cycles in which its registers change
proc group_shares {workload key} {
    set record [dict get $::groups $key]
    set clock_share [expr {[dict exists $::gates $key] ? [dict get $::clocked $workload $key] : 1.0}]
    set names [dict get $record registers]
    set change 0.0
    foreach name $names {
        set change [expr {$change + [dict get $::changes $workload $name]}]
    }
    return [list $clock_share [expr {[llength $names] ? $change / [llength $names] : 0.0}]]
}

proc group_total {workload key} {
    set total 0.0
    foreach column $::columns {
        set total [expr {$total + [dict get $::account $workload $key $column]}]
    }
    return $total
}

proc mw {watts} {
    return [format "%7.3f" [expr {$watts * 1e3}]]
}

# REPORT
proc section {title header rows} {
    if {[llength $rows] == 0} {
        set rows [list "(none)"]
    }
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
puts "clk          share of cycles in which the group's clock pins toggle (its gate passes a pulse)"
puts "data         share of cycles in which a register of the group changes, averaged over its registers"
puts "pins         the registers' clock pins: their power with every other pin held still"
puts "branch       the group's gate and the clock cells of its branch; upper, the branches of the gates"
puts "             above it; trunk, its port's ungated trunk. Each clock cell is shared equally among"
puts "             the register and macro clock pins below it."
puts "r.data       the registers' power less their clock pins (data, reset and scan pins, Q nets)"
puts "logic, bufs  cells that the registers' outputs reach through logic, buffers apart, shared among"
puts "             the groups, macros and ports that reach them by their data transitions"

# Sum of groups, each column taken before rounding
proc group_sum {label keys} {
    set count 0
    foreach key $keys {
        incr count [llength [dict get $::groups $key registers]]
    }
    set row [format "%-15s %-44s %5d %3s %5s %5s" "" $label $count "" "" ""]
    foreach column $::columns {
        set sum 0.0
        foreach key $keys {
            set sum [expr {$sum + [dict get $::account idle $key $column]}]
        }
        append row " [mw $sum]"
    }
    foreach workload $::workloads {
        set sum 0.0
        foreach key $keys {
            set sum [expr {$sum + [group_total $workload $key]}]
        }
        append row " [mw $sum]"
    }
    return $row
}

# Groups by idle total
set keys_by_idle [lsort -real -decreasing -index 1 [lmap key [dict keys $groups] {list $key [group_total idle $key]}]]
set rows {}
set quiet {}
set clocked_keys {}
foreach entry $keys_by_idle {
    set key [lindex $entry 0]
    set record [dict get $groups $key]
    lassign [group_shares idle $key] clock_share change_share
    if {$clock_share == 0.0 && [llength [dict get $record registers]]} {
        lappend quiet $key
        continue
    }
    set upper_gates [lmap gate [gates_above $key] {plain $gate}]
    set row [format "%-15s %-44s %5d %3d %5.3f %5.3f" [dict get $record unit] [string range [dict get $record label] 0 43] \
        [llength [dict get $record registers]] [llength [dict get $record macros]] $clock_share $change_share]
    foreach column $columns {
        append row " [mw [dict get $account idle $key $column]]"
    }
    append row " [mw [group_total idle $key]] [mw [group_total partial $key]] [mw [group_total full $key]]"
    append row "  [dict get $record gate] < [expr {[llength $upper_gates] ? [join $upper_gates " < "] : [dict get $record clock]}]"
    lappend rows $row
    lappend clocked_keys $key
}
lappend rows [group_sum "sum of the rows above" $clocked_keys]
section "register groups clocked at idle, by idle power" \
    [format "%-15s %-44s %5s %3s %5s %5s %7s %7s %7s %7s %7s %7s %7s %7s %7s %7s  %s" unit registers count mac clk data \
        pins branch upper trunk r.data logic bufs idle partial full "gate < gates above"] $rows
puts "(clk, data and the power columns at idle; idle, partial and full the group's total; mW)"

set rows {}
foreach key $quiet {
    set record [dict get $groups $key]
    lassign [group_shares partial $key] partial_clock partial_change
    lassign [group_shares full $key] full_clock full_change
    lappend rows [format "%-15s %-44s %5d %5.3f %5.3f %7s %7s %7s" [dict get $record unit] [string range [dict get $record label] 0 43] \
        [llength [dict get $record registers]] $partial_clock $full_clock \
        [mw [group_total idle $key]] [mw [group_total partial $key]] [mw [group_total full $key]]]
}
section "register groups not clocked at idle" \
    [format "%-15s %-44s %5s %5s %5s %7s %7s %7s" unit registers count c.par c.ful idle partial full] $rows
puts [group_sum "sum of these groups" $quiet]
puts "(the sum in the columns of the groups clocked at idle)"

# Gates that clock other gates
set rows {}
foreach name [lsort [dict keys $gates]] {
    set record [dict get $gates $name]
    if {[llength [dict get $record children]] == 0} {
        continue
    }
    set cells [lmap {cell branch} $tree_cells {expr {$cell eq $name || $branch eq $name ? $cell : [continue]}}]
    set row [format "%-50s %-15s %3d %5d" [plain $name] [majority [lmap child [dict get $record children] {
        expr {[dict exists $groups $child] ? [dict get $groups $child unit] : "none"}}]] \
        [llength [dict get $record children]] [llength $cells]]
    foreach workload $workloads {
        append row [format " %5.3f" [dict get $clocked $workload $name]]
    }
    foreach workload $workloads {
        set sum 0.0
        foreach cell $cells {
            set sum [expr {$sum + [dict get $power $workload $cell]}]
        }
        append row " [mw $sum]"
    }
    lappend rows $row
}
section "gates above register groups" \
    [format "%-50s %-15s %3s %5s %5s %5s %5s %7s %7s %7s" gate unit sub cells c.idl c.par c.ful idle partial full] $rows
puts "(sub child gates; cells the gate and the clock cells of its own branch; c. clocked share; power in mW)"

# Trunks
set rows {}
foreach clock {core_clk afe_clk} {
    foreach kind {buffers "delay cells" gates} {
        set cells [lmap {cell branch} $tree_cells {
            set master [[[$block findInst $cell] getMaster] getName]
            set cell_kind [expr {[string match sg13g2_slgcp* $master] ? "gates" : ([string match sg13g2_dlygate* $master] ? "delay cells" : "buffers")}]
            expr {$branch eq "$clock trunk" && $cell_kind eq $kind ? $cell : [continue]}
        }]
        set row [format "%-30s %5d" "$clock trunk, $kind" [llength $cells]]
        foreach workload $workloads {
            set sum 0.0
            foreach cell $cells {
                set sum [expr {$sum + [dict get $power $workload $cell]}]
            }
            append row " [mw $sum]"
        }
        lappend rows $row
    }
}
section "trunk cells" [format "%-30s %5s %7s %7s %7s" trunk cells idle partial full] $rows
puts "(gates: the gate cells whose clock pin is on the trunk; their branches are in the groups. $leafless"
puts " clock cells without a leaf below them are counted in the groups with the nearest cell above them"
puts " that has leaves.)"

# By unit
set units [lsort -unique [lmap key [dict keys $groups] {dict get $groups $key unit}]]
set rows {}
foreach unit $units {
    set members [lmap key [dict keys $groups] {expr {[dict get $groups $key unit] eq $unit ? $key : [continue]}}]
    set count 0
    set clocked_registers 0.0
    foreach key $members {
        set names [dict get $groups $key registers]
        incr count [llength $names]
        set clocked_registers [expr {$clocked_registers + [llength $names] * [lindex [group_shares idle $key] 0]}]
    }
    set row [format "%-15s %5d %7.1f" $unit $count $clocked_registers]
    foreach column $columns {
        set sum 0.0
        foreach key $members {
            set sum [expr {$sum + [dict get $account idle $key $column]}]
        }
        append row " [mw $sum]"
    }
    foreach workload $workloads {
        set sum 0.0
        foreach key $members {
            set sum [expr {$sum + [group_total $workload $key]}]
        }
        append row " [mw $sum]"
    }
    lappend rows $row
}
section "register groups by unit" \
    [format "%-15s %5s %7s %7s %7s %7s %7s %7s %7s %7s %7s %7s %7s" unit count r.idle pins branch upper trunk r.data logic bufs idle partial full] $rows
puts "(r.idle registers clocked in an average idle cycle; the power columns at idle, then each workload's total; mW)"

# Totals against the design
set rows {}
foreach column $columns {
    set row [format "%-40s" "groups, [dict get $column_names $column]"]
    foreach workload $workloads {
        set sum 0.0
        dict for {key record} $groups {
            set sum [expr {$sum + [dict get $account $workload $key $column]}]
        }
        dict set column_total $workload $column $sum
        append row " [mw $sum]"
    }
    lappend rows $row
}
set other_keys [lsort -unique [concat [dict keys [dict get $other_sources idle]] [dict keys [dict get $other_sources full]]]]
foreach source $other_keys {
    set row [format "%-40s" "logic from $source"]
    foreach workload $workloads {
        append row " [mw [expr {[dict exists $other_sources $workload $source] ? [dict get $other_sources $workload $source] : 0.0}]]"
    }
    lappend rows $row
}
set unsourced_keys [lsort -unique [concat [dict keys [dict get $unsourced idle]] [dict keys [dict get $unsourced full]]]]
foreach kind $unsourced_keys {
    set row [format "%-40s" "$kind, no source"]
    foreach workload $workloads {
        append row " [mw [expr {[dict exists $unsourced $workload $kind] ? [dict get $unsourced $workload $kind] : 0.0}]]"
    }
    lappend rows $row
}
set cells_row [format "%-40s" "standard cells, sum of the rows"]
set design_row [format "%-40s" "standard cells, design less macros"]
set macro_row [format "%-40s" "macros"]
foreach workload $workloads {
    set sum 0.0
    foreach column $columns {
        set sum [expr {$sum + [dict get $column_total $workload $column]}]
    }
    foreach source $other_keys {
        if {[dict exists $other_sources $workload $source]} {
            set sum [expr {$sum + [dict get $other_sources $workload $source]}]
        }
    }
    foreach kind $unsourced_keys {
        if {[dict exists $unsourced $workload $kind]} {
            set sum [expr {$sum + [dict get $unsourced $workload $kind]}]
        }
    }
    set cells [expr {[dict get $design_power $workload] - [dict get $macro_power $workload]}]
    if {abs($sum - $cells) > 1e-3 * $cells} {
        stop "$workload: the account adds up to $sum W, the standard cells to $cells W"
    }
    append cells_row " [mw $sum]"
    append design_row " [mw $cells]"
    append macro_row " [mw [dict get $macro_power $workload]]"
}
lappend rows $cells_row $design_row $macro_row
section "totals" [format "%-40s %7s %7s %7s" item idle partial full] $rows

# LEAST PER SAMPLE
# What the sample stream cannot do without, costed from the slow-corner Liberty: each register
# load pays the flop's clock pin with its data still and the pin's own capacitance, each change
# its output's energy and that of a small load. Wires, logic and the clock tree are left out.
proc liberty_groups {text header} {
    set bodies {}
    foreach match [regexp -all -inline -indices $header $text] {
        set start [string first "\{" $text [lindex $match 1]]
        set depth 0
        for {set index $start} {$index < [string length $text]} {incr index} {
            set character [string index $text $index]
            if {$character eq "\{"} {
                incr depth
            } elseif {$character eq "\}"} {
                incr depth -1
                if {$depth == 0} {
                    break
                }
            }
        }
        lappend bodies [string range $text $start $index]
    }
    return $bodies
}

proc liberty_values {body kind} {
    set group [lindex [liberty_groups $body "$kind\\s*\\("] 0]
    if {![regexp {values\s*\(([^)]*)\)} $group match values]} {
        stop "no $kind values in the Liberty"
    }
    return [lmap row [split [string map {"\\" "" "\n" ""} $values] "\""] {
        expr {[string trim $row " ,"] eq "" ? [continue] : [split [string map {" " ""} $row] ","]}
    }]
}

proc liberty_cell {file cell} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    set body [lindex [liberty_groups $text "cell\\s*\\(\\s*\"?$cell\"?\\s*\\)"] 0]
    if {$body eq ""} {
        stop "no cell $cell in $file"
    }
    return $body
}

set voltage 1.08
set flop [liberty_cell $cell_liberty sg13g2_dfrbp_1]
set clock_pin [lindex [liberty_groups $flop {pin\s*\(\s*"?CLK"?\s*\)}] 0]
set output_pin [lindex [liberty_groups $flop {pin\s*\(\s*"?Q"?\s*\)}] 0]
regexp {\n\s*capacitance\s*:\s*([0-9.]+)} $clock_pin match clock_pin_capacitance

# Clock pin with the data still (D equal to Q, out of reset), at the second slew point (0.097 ns)
set still {}
foreach group [liberty_groups $clock_pin {internal_power\s*\(\s*\)}] {
    if {[regexp {when\s*:\s*"\(D \* RESET_B \* Q \* !Q_N\)"|when\s*:\s*"\(!D \* RESET_B \* !Q \* Q_N\)"} $group]} {
        set rise [lindex [liberty_values $group rise_power] 0]
        set fall [lindex [liberty_values $group fall_power] 0]
        lappend still [expr {([llength $rise] > 1 ? [lindex $rise 1] : [lindex $rise 0]) + [lindex $fall 1]}]
    }
}
if {[llength $still] != 2} {
    stop "the Liberty has not the two clock pin conditions with the data still"
}
set clock_energy [expr {([lindex $still 0] + [lindex $still 1]) / 2.0 + $clock_pin_capacitance * $voltage * $voltage}]

# Output change at the second slew and load points (0.097 ns, 0.0234 pF), with that load's charge
set output_group [lindex [liberty_groups $output_pin {internal_power\s*\(\s*\)}] 0]
set change_load 0.0234
set change_energy [expr {([lindex [liberty_values $output_group rise_power] 1 1] + [lindex [liberty_values $output_group fall_power] 1 1]) / 2.0 \
    + 0.5 * $change_load * $voltage * $voltage}]

# Macro read and write from the clock pin's conditions
proc macro_energy {master condition} {
    set body [liberty_cell $::ref/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib $master]
    set clock [lindex [liberty_groups $body {pin\s*\(\s*"?A_CLK"?\s*\)}] 0]
    foreach group [liberty_groups $clock {internal_power\s*\(\s*\)}] {
        if {[regexp {when\s*:\s*"([^"]*)"} $group match when] && [string map {" " ""} $when] eq $condition} {
            return [lindex [liberty_values $group rise_power] 0 0]
        }
    }
    stop "no $condition energy for $master"
}
set buffer_write [macro_energy RM_IHPSG13_1P_512x64_c2_bm_bist "A_MEN&A_WEN&!A_REN"]
set buffer_read [macro_energy RM_IHPSG13_1P_512x64_c2_bm_bist "A_MEN&!A_WEN&A_REN"]
set window_write [macro_energy RM_IHPSG13_1P_256x32_c2_bm_bist "A_MEN&A_WEN&!A_REN"]
set window_read [macro_energy RM_IHPSG13_1P_256x32_c2_bm_bist "A_MEN&!A_WEN&A_REN"]

# Items per sample: register loads, their changes (half the bits of a word), macro energy (pJ).
# The fold runs on the prefix and frame-end samples (128 each of 8,832 in the bench's windows)
# and loads about 128 bits of its pipeline for each.
set symbol_samples 8832.0
set fold_share [expr {2 * 128 / $symbol_samples}]
set least_items [list \
    "FIFO: port register, entry and read register, 16 bits each" 48 24 0.0 \
    "FIFO pointers, binary and Gray, both sides" 16 4 0.0 \
    "a quarter of a packing word" 16 8 0.0 \
    "one 64-bit write per four samples, its 9-bit address" 2.25 0.5 [expr {$buffer_write / 4.0}] \
    "one 64-bit read per four samples, wrapper register and address" 18.25 8.5 [expr {$buffer_read / 4.0}] \
    "fold on the prefix and frame-end samples" [expr {128 * $fold_share}] [expr {64 * $fold_share}] \
        [expr {$fold_share * ($window_write + $window_read) / 2.0}] \
    "two output entries" 32 16 0.0 \
    "counters: AFE sample count, sample index, window count, serial index" 17 7.5 0.0]
set sample_rate [expr {1.0 / ([get_property [get_clocks afe_clk] period] * 1e-9)}]
set rows {}
set cells_sum 0.0
set macros_sum 0.0
foreach {item loads changes macro} $least_items {
    set cells [expr {$loads * $clock_energy + $changes * $change_energy}]
    set cells_sum [expr {$cells_sum + $cells}]
    set macros_sum [expr {$macros_sum + $macro}]
    lappend rows [format "%-68s %6.2f %6.2f %7.3f %7.3f %7.3f %7.3f" $item $loads $changes $cells $macro \
        [expr {$cells * $sample_rate * 1e-9}] [expr {$macro * $sample_rate * 1e-9}]]
}
# pJ a ns is mW
set synchronizers [expr {8 * $clock_energy * (1.0 / [get_property [get_clocks core_clk] period] + 1.0 / [get_property [get_clocks afe_clk] period])}]
lappend rows [format "%-68s %6s %6s %7s %7s %7.3f %7s" "pointer synchronizers, 8 flops in each domain, every cycle" - - - - $synchronizers -]
lappend rows [format "%-68s %6s %6s %7.3f %7.3f %7.3f %7.3f" "least per sample" "" "" $cells_sum $macros_sum \
    [expr {$cells_sum * $sample_rate * 1e-9 + $synchronizers}] [expr {$macros_sum * $sample_rate * 1e-9}]]
section "least that the sample stream needs" \
    [format "%-68s %6s %6s %7s %7s %7s %7s" item loads chng c.pJ m.pJ c.mW m.mW] $rows
puts [format "(per sample; loads and changes of register bits; c. standard cells, m. macros; mW at %.3f MHz, the" [expr {$sample_rate * 1e-6}]]
puts [format " input rate, which the output matches over whole symbols; a load %.4f pJ (sg13g2_dfrbp_1 clock pin" $clock_energy]
puts [format " with its data still and its pin capacitance), a change %.4f pJ (its output at %.4f pF); 512x64" $change_energy $change_load]
puts [format " write %.2f and read %.2f pJ, 256x32 write %.2f and read %.2f pJ)" $buffer_write $buffer_read $window_write $window_read]

puts ""
puts "END floor_account"
