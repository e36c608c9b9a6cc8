set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "build/rfc/placed.odb"}]
if {![info exists ::env(LIMIT_PCT)] || ![string is double -strict $::env(LIMIT_PCT)]} {
    puts "FAIL utilization: LIMIT_PCT must give the limit in percent"
    exit 1
}
set limit $::env(LIMIT_PCT)

if {![file readable $database]} {
    puts "FAIL utilization: cannot read $database"
    exit 1
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# OUTLINE
# The notch is the one hard placement blockage that reaches a corner of the die, and the L is
# the die less that notch.
set die [$block getDieArea]
set notches {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$blockage isSoft]} {
        continue
    }
    set at_x [expr {[$box xMin] == [$die xMin] || [$box xMax] == [$die xMax]}]
    set at_y [expr {[$box yMin] == [$die yMin] || [$box yMax] == [$die yMax]}]
    if {$at_x && $at_y} {
        lappend notches $box
    }
}
if {[llength $notches] != 1} {
    puts "FAIL utilization: [llength $notches] hard blockages reach a corner of the die, not the one notch of an L"
    exit 1
}
set notch [lindex $notches 0]
set outline_area [expr {double([$die dx]) * [$die dy] - (double([$notch xMax]) - [$notch xMin]) * ([$notch yMax] - [$notch yMin])}]
set outline_um2 [expr {$outline_area / $dbu / $dbu}]

# AREAS
set cell_area 0.0
set macro_area 0.0
set cells 0
set macros 0
set unplaced {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[$master getType] eq "CORE_SPACER"} {
        continue
    }
    if {![$inst isPlaced]} {
        lappend unplaced [$inst getName]
    }
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        incr macros
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}
if {[llength $unplaced]} {
    puts "FAIL utilization: [llength $unplaced] instances are not placed, for example [lindex $unplaced 0]"
    exit 1
}
if {$cells == 0 || $outline_um2 <= 0.0} {
    puts "FAIL utilization: no cells or no outline in $database"
    exit 1
}
set cell_um2 [expr {$cell_area / $dbu / $dbu}]
set macro_um2 [expr {$macro_area / $dbu / $dbu}]
set utilization [expr {100.0 * ($cell_um2 + $macro_um2) / $outline_um2}]

# REPORT
puts [format "database        %s" $database]
puts [format "outline         %.0f um2 (L)" $outline_um2]
puts [format "box             %.0f um2" [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]]
puts [format "cells           %d, %.0f um2" $cells $cell_um2]
puts [format "macros          %d, %.0f um2" $macros $macro_um2]
puts [format "utilization     %.2f%% (limit %.2f%%)" $utilization $limit]
if {$utilization > $limit} {
    puts "FAIL utilization: [format %.2f $utilization]% is above [format %.2f $limit]%"
    exit 1
}
puts "PASS utilization"
