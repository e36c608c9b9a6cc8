set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/rfc"}]
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "$build_dir/placed.odb"}]
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "flow/constraints/$mode.sdc"}]
set failures {}

# Boxes overlap
proc overlap {first second} {
    set width [expr {min([$first xMax], [$second xMax]) - max([$first xMin], [$second xMin])}]
    set height [expr {min([$first yMax], [$second yMax]) - max([$first yMin], [$second yMin])}]
    expr {$width > 0 && $height > 0}
}

# Failure with its first items
proc fail {check items} {
    set shown [lrange $items 0 9]
    if {[llength $items] > 10} {
        lappend shown "and [expr {[llength $items] - 10}] more"
    }
    puts "FAIL $check: [llength $items]"
    foreach item $shown {
        puts "  $item"
    }
    lappend ::failures $check
}

# VIEWS
set ref $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {512x64 256x64 512x32 256x32} {
    read_liberty $ref/sg13g2_sram/lib/RM_IHPSG13_1P_${macro}_c2_bm_bist_slow_1p08V_125C.lib
}
read_db $database
set block [ord::get_db_block]

# CONSTRAINTS THAT MATCH NOTHING
# Every warning raised while the SDC is read counts, because a pattern that matches nothing
# only warns.
set sdc_warnings {}
rename ::sta::sta_warn ::sta::sta_warn_reported
proc ::sta::sta_warn {id message} {
    lappend ::sdc_warnings "STA-$id $message"
    ::sta::sta_warn_reported $id $message
}
read_sdc $sdc
rename ::sta::sta_warn {}
rename ::sta::sta_warn_reported ::sta::sta_warn
if {[llength $sdc_warnings]} {
    fail "constraints/$mode" $sdc_warnings
}

# UNCONSTRAINED ENDPOINTS
# An endpoint passes when every path into it is bounded by set_max_delay, because the timer
# counts an endpoint that only an asynchronous input reaches as unconstrained.
proc unbounded {paths} {
    set loose {}
    foreach path $paths {
        if {![$path is_path_delay] || [$path is_unconstrained]} {
            lappend loose [get_full_name [[$path vertex] pin]]
        }
    }
    return $loose
}

# Other timing checks
set problems {}
foreach error [sta::check_timing_cmd 0 1 1 1 0 1 1] {
    lappend problems "[lindex $error 0] [lrange $error 1 end]"
}

# Endpoints without a bound
foreach error [sta::check_timing_cmd 0 0 0 0 1 0 0] {
    foreach endpoint [lrange $error 1 end] {
        set pin [get_ports -quiet $endpoint]
        if {$pin eq ""} {
            set pin [get_pins $endpoint]
        }
        set paths [find_timing_paths -to $pin -path_delay max -unconstrained -group_path_count 100]
        if {![llength $paths] || [llength [unbounded $paths]]} {
            lappend problems "unconstrained endpoint $endpoint"
        }
    }
}
if {[llength $problems]} {
    fail "timing_checks/$mode" $problems
}

# ASYNCHRONOUS INPUTS
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}

# Non-clock inputs without delay
set problems {}
foreach error [sta::check_timing_cmd 1 0 0 0 0 0 0] {
    foreach port [lrange $error 1 end] {
        if {$port in $clock_ports} continue
        set paths [find_timing_paths -from [get_ports $port] -path_delay max -unconstrained -group_path_count 100000]
        set loose [unbounded $paths]
        if {![llength $paths] || [llength $loose]} {
            lappend problems "$port ([llength $paths] paths, unbounded to [lrange $loose 0 2])"
        }
    }
}
if {[llength $problems]} {
    fail "asynchronous_inputs/$mode" $problems
}

# MACRO PLACEMENT
# Only R0 and MX are legal, because they keep the pin access and supply stripes.
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
set illegal {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isPlaced]} {
        lappend illegal "$name is not placed"
        continue
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend illegal "$name lies outside the core"
    }
    if {[$inst getOrient] ni {R0 MX}} {
        lappend illegal "$name has orientation [$inst getOrient]"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
        lappend illegal "$name is off the manufacturing grid at ($x, $y)"
    }
}

# Overlaps with macros and rows
foreach first $macros {
    foreach second [lrange $macros [expr {[lsearch -exact $macros $first] + 1}] end] {
        if {[overlap [$first getBBox] [$second getBBox]]} {
            lappend illegal "[$first getName] overlaps [$second getName]"
        }
    }
    foreach row [$block getRows] {
        if {[overlap [$row getBBox] [$first getBBox]]} {
            lappend illegal "[$first getName] covers row [$row getName]"
        }
    }
}
if {![llength $macros]} {
    lappend illegal "the database holds no macro"
}
if {[llength $illegal]} {
    fail "macros" $illegal
}

# SUPPLY PINS
set unconnected {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} continue
        set net [$iterm getNet]
        set pin "[$inst getName]/[[$iterm getMTerm] getName]"
        if {$net eq "NULL"} {
            lappend unconnected "$pin has no net"
        } elseif {[$net getSigType] ne [$iterm getSigType]} {
            lappend unconnected "$pin is on [$net getName], a [$net getSigType] net"
        } elseif {![llength [$net getSWires]]} {
            lappend unconnected "$pin is on [$net getName], which has no grid"
        }
    }
}
if {[llength $unconnected]} {
    fail "supplies" $unconnected
}

# VERDICT
if {[llength $failures]} {
    puts "CHECK FAIL ($mode): [join $failures {, }]"
    exit 1
}
puts "CHECK PASS ($mode): [llength $macros] macros, [llength [$block getInsts]] instances"
