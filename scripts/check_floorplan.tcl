set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/rfc"}]
set floorplan_file [expr {[info exists ::env(FLOORPLAN_DB)] ? $::env(FLOORPLAN_DB) : "$build_dir/floorplan.odb"}]
set placed_file [expr {[info exists ::env(PLACED_DB)] ? $::env(PLACED_DB) : "$build_dir/placed.odb"}]

# TARGETS
set utilization_target 0.53
set utilization_tolerance 0.02
set macro_quarters {
  RM_IHPSG13_1P_512x64_c2_bm_bist {UL 5 LR 5}
  RM_IHPSG13_1P_256x64_c2_bm_bist {LL 2}
  RM_IHPSG13_1P_512x32_c2_bm_bist {LL 1}
  RM_IHPSG13_1P_256x32_c2_bm_bist {LL 1}
}
set macro_orients {R0 MX}
set pin_sides {
  afe_valid notch_horizontal
  afe_data* notch_horizontal
  afe_clk notch_vertical
  afe_rst_n notch_vertical
  * bottom
}
set centre_pins {core_clk core_rst_n}
set signal_layers {Metal2 Metal3 Metal4 Metal5}
set top_signal_layer Metal5
set top_supply_layer TopMetal1
set chain_clocks {core_clk core_clk core_clk core_clk core_clk core_clk core_clk afe_clk}
set test_enable_ports {scan_en}

# CHECK RESULTS
set failures 0
proc check {ok message} {
  if {$ok} {
    puts "PASS  $message"
  } else {
    puts "FAIL  $message"
    incr ::failures
  }
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# Input databases
foreach file [list $floorplan_file $placed_file] {
  if {![file exists $file]} {
    puts "FAIL  $file is missing"
    exit 1
  }
}

# OUTLINE
# Die box and notch corner
proc outline {block} {
  set die [$block getDieArea]
  return [list [$die xMin] [$die yMin] [$die xMax] [$die yMax] \
    [expr {([$die xMin] + [$die xMax]) / 2}] [expr {([$die yMin] + [$die yMax]) / 2}]]
}

# Box inside the notch
proc in_notch {x0 y0 x1 y1} {
  return [expr {$x1 > $::notch_x && $y1 > $::notch_y && $x0 < $::die_x1 && $y0 < $::die_y1}]
}

# UTILIZATION
# Utilization is taken from the synthesized area that the floorplan keeps in the database,
# because scan flops and placement repair add area later.
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $floorplan_file
set block [[$floorplan getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]
lassign [outline $block] die_x0 die_y0 die_x1 die_y1 notch_x notch_y
set core [$block getCoreArea]
set l_area [expr {(double([$core dx]) * [$core dy] - double([$core xMax] - $notch_x) * ([$core yMax] - $notch_y)) / $dbu / $dbu}]
set property [odb::dbDoubleProperty_find $block synthesized_area_um2]
if {$property eq "NULL"} {
  check 0 "floorplan records the synthesized area"
} else {
  set utilization [expr {[$property getValue] / $l_area}]
  check [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}] \
    [format "utilization of the synthesized netlist over the L %.1f%% (target %.0f%%, within %.0f points)" \
      [expr {100 * $utilization}] [expr {100 * $utilization_target}] [expr {100 * $utilization_tolerance}]]
}

# PLACED DESIGN
read_db $placed_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [outline $block] die_x0 die_y0 die_x1 die_y1 notch_x notch_y
set tech [ord::get_db_tech]

# Placement and supply pins
set unplaced 0
set unsupplied {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND}} {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend unsupplied "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
check [expr {$unplaced == 0}] "every instance placed ($unplaced unplaced)"
check [expr {$unsupplied eq ""}] "every supply pin on a supply net of its kind ([llength $unsupplied]: [lrange $unsupplied 0 4])"

# NOTCH KEEP-OUT
set notch_insts {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[in_notch [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
    lappend notch_insts [$inst getName]
  }
}
check [expr {$notch_insts eq ""}] "no cell or macro in the notch ([llength $notch_insts]: [lrange $notch_insts 0 4])"

# Pins
set notch_pins {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[in_notch [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
        lappend notch_pins [$bterm getName]
      }
    }
  }
}
check [expr {$notch_pins eq ""}] "no pin in the notch ([lrange $notch_pins 0 4])"

# Grid shapes
set notch_shapes 0
set supply_layers {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[in_notch [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]} {
        incr notch_shapes
      }
      if {![$wire isVia]} {
        dict set supply_layers [[$wire getTechLayer] getName] 1
      }
    }
  }
}
check [expr {$notch_shapes == 0}] "no grid shape in the notch ($notch_shapes)"

# Rows
set notch_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[in_notch [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
    incr notch_rows
  }
}
check [expr {$notch_rows == 0}] "no row in the notch ($notch_rows)"

# Blockage and obstructions
proc covers_notch {box} {
  return [expr {[$box xMin] <= $::notch_x && [$box yMin] <= $::notch_y && [$box xMax] >= $::die_x1 && [$box yMax] >= $::die_y1}]
}
set placement_blocked 0
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [covers_notch [$blockage getBBox]]} {
    set placement_blocked 1
  }
}
check $placement_blocked "hard placement blockage over the notch"

set unblocked_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  set blocked 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $layer && [covers_notch $box]} {
      set blocked 1
    }
  }
  if {!$blocked} {
    lappend unblocked_layers [$layer getName]
  }
}
check [expr {$unblocked_layers eq ""}] "routing obstruction over the notch on every metal layer (missing: $unblocked_layers)"

# MACROS
# Quarter of the L
proc quarter {box} {
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  return [expr {$y < $::notch_y ? ($x < $::notch_x ? "LL" : "LR") : ($x < $::notch_x ? "UL" : "UR")}]
}

set counts {}
set macro_boxes {}
set turned {}
set loose {}
set off_grid {}
set overlaps {}
set grid [$tech getManufacturingGrid]
set track [expr {round(0.48 * $dbu)}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  dict incr counts "[$master getName] [quarter $box]"
  if {[$inst getOrient] ni $macro_orients} {
    lappend turned "$name [$inst getOrient]"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend loose $name
  }
  lassign [$inst getLocation] x y
  if {$x % $grid != 0 || $y % $grid != 0 || $x % $track != 0} {
    lappend off_grid $name
  }
  foreach {other other_box} $macro_boxes {
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend overlaps "$name $other"
    }
  }
  lappend macro_boxes $name $box
}
check [expr {$turned eq ""}] "every macro in $macro_orients ([join $turned {, }])"
check [expr {$loose eq ""}] "every macro fixed ([join $loose {, }])"
check [expr {$off_grid eq ""}] "every macro on the manufacturing grid and the 0.48 um track grid ([join $off_grid {, }])"
check [expr {$overlaps eq ""}] "no macro overlaps another ([join $overlaps {, }])"

# Macro counts by quarter
foreach {master quarters} $macro_quarters {
  foreach {quarter expected} $quarters {
    set found [expr {[dict exists $counts "$master $quarter"] ? [dict get $counts "$master $quarter"] : 0}]
    check [expr {$found == $expected}] "$expected of $master in $quarter ($found)"
  }
}
set expected_macros 0
foreach {master quarters} $macro_quarters {
  foreach {quarter expected} $quarters {
    incr expected_macros $expected
  }
}
check [expr {[llength $macro_boxes] / 2 == $expected_macros}] "$expected_macros macros in all ([expr {[llength $macro_boxes] / 2}])"

# PINS
# Edge of a pin
proc pin_side {box} {
  if {[$box yMin] == $::die_y0} {
    return bottom
  }
  if {[$box yMax] == $::notch_y && [$box xMin] >= $::notch_x} {
    return notch_horizontal
  }
  if {[$box xMax] == $::notch_x && [$box yMin] >= $::notch_y} {
    return notch_vertical
  }
  return other
}

set bottom_span {}
set misplaced {}
set signal_ports 0
set supply_pin_layers {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict set supply_pin_layers [[$box getTechLayer] getName] 1
      }
    }
    continue
  }
  incr signal_ports
  set expected ""
  foreach {pattern side} $pin_sides {
    if {$expected eq "" && [string match $pattern $name]} {
      set expected $side
    }
  }
  set boxes {}
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  if {[llength $boxes] != 1} {
    lappend misplaced "$name with [llength $boxes] shapes"
    continue
  }
  set box [lindex $boxes 0]
  set side [pin_side $box]
  set layer [[$box getTechLayer] getName]
  if {$side ne $expected || $layer ni $signal_layers} {
    lappend misplaced "$name on $side $layer, not $expected"
  }
  if {$side eq "bottom"} {
    lappend bottom_span [expr {([$box xMin] + [$box xMax]) / 2}]
    dict set pin_x $name [expr {([$box xMin] + [$box xMax]) / 2}]
  }
}
check [expr {$signal_ports > 0 && $misplaced eq ""}] \
  "each of $signal_ports signal ports on its edge and on $signal_layers ([join $misplaced {, }])"
check [expr {[dict keys $supply_pin_layers] eq $top_supply_layer}] \
  "supply pins on $top_supply_layer only ([dict keys $supply_pin_layers])"

# Clock pins at the centre
set bottom_span [lsort -integer $bottom_span]
set span_centre [expr {([lindex $bottom_span 0] + [lindex $bottom_span end]) / 2.0}]
set span_length [expr {[lindex $bottom_span end] - [lindex $bottom_span 0]}]
foreach name $centre_pins {
  set offset [expr {[dict get $pin_x $name] - $span_centre}]
  check [expr {abs($offset) <= 0.05 * $span_length}] \
    [format "%s within 5%% of the bottom span from its centre (%.1f um)" $name [um $offset]]
}

# ROUTING LAYERS
set top_signal_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
set high_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set opcode [$decoder next]] != 7} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_signal_level} {
      incr high_wires
    }
  }
}
check [expr {$high_wires == 0}] "no signal wire above $top_signal_layer ($high_wires)"

set max_layer [$block getMaxRoutingLayer]
check [expr {$max_layer == $top_signal_level}] "flow routes signals up to $top_signal_layer (routing level $max_layer)"
set top_supply_level [[$tech findLayer $top_supply_layer] getRoutingLevel]
set high_supply {}
foreach layer [dict keys $supply_layers] {
  if {[[$tech findLayer $layer] getRoutingLevel] > $top_supply_level} {
    lappend high_supply $layer
  }
}
check [expr {$high_supply eq ""}] "no supply shape above $top_supply_layer ($high_supply)"

# SCAN
# Driver of a net
proc driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Buffer test
proc is_buffer {inst} {
  return [regexp {^sg13g2_buf_} [[$inst getMaster] getName]]
}

# Pin driver through buffers
proc source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set from [driver $net]
    if {$from eq "" || [string match *dbBTerm* $from]} {
      return $from
    }
    set inst [$from getInst]
    if {![is_buffer $inst]} {
      return $from
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# Clock port behind a pin
proc clock_root {iterm} {
  set from [source $iterm]
  if {$from eq ""} {
    return ""
  }
  if {[string match *dbBTerm* $from]} {
    return [$from getName]
  }
  set inst [$from getInst]
  set master [[$inst getMaster] getName]
  if {$master eq "sg13g2_slgcp_1"} {
    return [clock_root [$inst findITerm CLK]]
  }
  if {[regexp {^sg13g2_inv_} $master]} {
    return [clock_root [$inst findITerm A]]
  }
  return ""
}

# First synchronizer stage
proc first_stage {inst} {
  set from [source [$inst findITerm D]]
  if {$from eq "" || [string match *dbBTerm* $from]} {
    return 1
  }
  set driver_inst [$from getInst]
  set master [$driver_inst getMaster]
  if {[regexp {^sg13g2_tie} [$master getName]]} {
    return 1
  }
  if {[$master findMTerm SCD] ne "NULL"} {
    return [expr {[clock_root [$driver_inst findITerm CLK]] ne [clock_root [$inst findITerm CLK]]}]
  }
  return 0
}

# Scan loads through buffers
proc scan_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SCD"} {
      lappend loads $iterm
    } elseif {[is_buffer $inst] && $pin eq "A"} {
      lappend loads {*}[scan_loads [[$inst findITerm X] getNet]]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend loads $bterm
    }
  }
  return $loads
}

# Scan flops and scan enable
set scan_flops {}
set plain_flops {}
set unlinked_scan_enable {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SCD] ne "NULL"} {
    dict set scan_flops [$inst getName] 0
    set from [source [$inst findITerm SCE]]
    if {$from eq "" || ![string match *dbBTerm* $from] || [$from getName] ne "scan_en"} {
      lappend unlinked_scan_enable [$inst getName]
    }
  } elseif {[regexp {^sg13g2_dfr} [$master getName]]} {
    lappend plain_flops [$inst getName]
  }
}
check [expr {$plain_flops eq ""}] "every flop is a scan flop ([llength $plain_flops] are not: [lrange $plain_flops 0 4])"
check [expr {$unlinked_scan_enable eq ""}] "every scan flop's SCE is driven from scan_en ([llength $unlinked_scan_enable] are not)"

# Chains
set chained 0
for {set chain 0} {$chain < [llength $chain_clocks]} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL" || [$scan_in getNet] eq "NULL"} {
    check 0 "chain $chain has its ports"
    continue
  }
  set net [$scan_in getNet]
  set length 0
  set wrong_clock 0
  set last ""
  set fault ""
  while {1} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      set fault "[llength $loads] scan loads after [expr {$last eq "" ? "scan_in" : [$last getName]}]"
      break
    }
    set load [lindex $loads 0]
    if {[string match *dbBTerm* $load]} {
      if {$load ne $scan_out} {
        set fault "ends on port [$load getName]"
      }
      break
    }
    set last [$load getInst]
    if {![dict exists $scan_flops [$last getName]] || [dict get $scan_flops [$last getName]]} {
      set fault "meets [$last getName] twice or off the list"
      break
    }
    dict set scan_flops [$last getName] 1
    incr length
    if {[clock_root [$last findITerm CLK]] ne [lindex $chain_clocks $chain]} {
      incr wrong_clock
    }
    set net [[$last findITerm Q] getNet]
  }
  incr chained $length
  check [expr {$fault eq ""}] "chain $chain runs from scan_in\[$chain\] to scan_out\[$chain\] through $length flops $fault"
  check [expr {$length > 0 && $wrong_clock == 0}] "chain $chain holds only [lindex $chain_clocks $chain] flops ($wrong_clock others)"
  if {$last ne ""} {
    check [expr {![first_stage $last]}] "chain $chain does not end on a first synchronizer stage ([$last getName])"
  }
}
check [expr {$chained == [dict size $scan_flops]}] "every scan flop is on a chain ($chained of [dict size $scan_flops])"

# Clock gate test enables
set gates 0
set untested_gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
    continue
  }
  incr gates
  set from [source [$inst findITerm SCE]]
  set ports {}
  if {$from ne "" && [string match *dbBTerm* $from]} {
    lappend ports [$from getName]
  } elseif {$from ne ""} {
    foreach iterm [[$from getInst] getITerms] {
      if {[$iterm isInputSignal]} {
        set input [source $iterm]
        if {$input ne "" && [string match *dbBTerm* $input]} {
          lappend ports [$input getName]
        }
      }
    }
  }
  if {[lsort $ports] ne [lsort $test_enable_ports]} {
    lappend untested_gates [$inst getName]
  }
}
check [expr {$untested_gates eq ""}] \
  "every clock gate's test enable comes from $test_enable_ports ([llength $untested_gates] of $gates do not)"

# ARM WRITE DATA
# Each arm's write data comes from flops beside its own stack, because a flop left across the
# L drives the five macros of the stack through long wires whose pins miss their slew limit.
set packing_reach 200.0
set stack_boxes {}
set stack_macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_512x64_c2_bm_bist"} {
    continue
  }
  set box [$inst getBBox]
  set side [quarter $box]
  dict lappend stack_macros $side $inst
  if {[dict exists $stack_boxes $side]} {
    lassign [dict get $stack_boxes $side] x0 y0 x1 y1
    dict set stack_boxes $side [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
      [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
  } else {
    dict set stack_boxes $side [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set write_flops 0
set unregistered {}
set far_flops {}
set farthest 0.0
dict for {side macros} $stack_macros {
  lassign [dict get $stack_boxes $side] x0 y0 x1 y1
  set seen {}
  foreach macro $macros {
    foreach iterm [$macro getITerms] {
      if {![string match A_DIN* [[$iterm getMTerm] getName]]} {
        continue
      }
      set from [source $iterm]
      if {$from eq "" || [string match *dbBTerm* $from] || [[$from getMTerm] getName] ne "Q"} {
        lappend unregistered "[$macro getName]/[[$iterm getMTerm] getName]"
        continue
      }
      set flop [$from getInst]
      if {[dict exists $seen [$flop getName]]} {
        continue
      }
      dict set seen [$flop getName] 1
      incr write_flops
      set box [$flop getBBox]
      set gap_x [expr {max(0, $x0 - [$box xMax], [$box xMin] - $x1)}]
      set gap_y [expr {max(0, $y0 - [$box yMax], [$box yMin] - $y1)}]
      set gap [um [expr {$gap_x + $gap_y}]]
      if {$gap > $farthest} {
        set farthest $gap
      }
      if {$gap > $packing_reach} {
        lappend far_flops [$flop getName]
      }
    }
  }
}
check [expr {$write_flops > 0 && $unregistered eq ""}] \
  "every arm write-data pin is driven from a flop through buffers alone ($write_flops flops; [llength $unregistered] pins are not: [lrange $unregistered 0 4])"
check [expr {$far_flops eq ""}] \
  [format "every arm write-data flop within %.0f um of its stack (%d are not, farthest %.0f um: %s)" \
    $packing_reach [llength $far_flops] $farthest [lrange $far_flops 0 4]]

# VERDICT
puts "$failures failed"
exit [expr {$failures > 0}]
