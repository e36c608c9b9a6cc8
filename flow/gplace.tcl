set stage_input pdn.odb
source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set start [clock seconds]

# CONSTRAINTS
# The case values on scan_en and test_mode are removed until the reports, because repair
# leaves a constant net alone and both would otherwise reach thousands of pins unbuffered.
set sdc_file [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "flow/constraints/func.sdc"}]
read_sdc $sdc_file
unset_case_analysis [get_ports {scan_en test_mode}]

# GLOBAL PLACEMENT
global_placement -density 0.6 -routability_driven -timing_driven
puts "global placement: [expr {[clock seconds] - $start}] s"

# NOTCH
# Each cell that global placement leaves in the notch goes to the nearer inner edge, because
# the notch has no rows to legalize it into.
set die [$block getDieArea]
set notch_x [expr {([$die xMin] + [$die xMax]) / 2}]
set notch_y [expr {([$die yMin] + [$die yMax]) / 2}]
set moved 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMax] <= $notch_x || [$box yMax] <= $notch_y} {
    continue
  }
  if {[$box xMax] - $notch_x < [$box yMax] - $notch_y} {
    $inst setLocation [expr {$notch_x - [$box getDX]}] [$box yMin]
  } else {
    $inst setLocation [$box xMin] [expr {$notch_y - [$box getDY]}]
  }
  incr moved
}
puts "cells moved out of the notch: $moved"

# ARM WRITE DATA
# The flops that drive an arm's write data go in a column beside its stack, on the side
# that faces the core, one row each in the order of their pins. Global placement left half
# of the packing registers up to 1,300 um from their stacks in release run 1.1, and the
# wires from there broke the pins' slew limit. At the centre of their pins they crowded the
# stack's middle channel, and global routing overflowed at its mouth.
proc write_data_flop {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
      return $inst
    }
    if {![regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

set write_pins {}
set stacks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_512x64_c2_bm_bist"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![string match A_DIN* [[$iterm getMTerm] getName]]} {
      continue
    }
    set flop [write_data_flop $iterm]
    if {$flop eq ""} {
      error "[$inst getName]/[[$iterm getMTerm] getName] is not driven from a flop through buffers"
    }
    lassign [$iterm getAvgXY] found x y
    dict lappend write_pins [$flop getName] $x
    dict lappend stacks [$flop getName] $inst
  }
}

# Flops by stack, in the order of their pins
set columns {}
dict for {name pins} $write_pins {
  set macros [lsort -unique [dict get $stacks $name]]
  set sum 0
  foreach x $pins {
    set sum [expr {$sum + $x}]
  }
  dict lappend columns [lsort $macros] [list $name [expr {$sum / [llength $pins]}]]
}
set row_height [expr {round(3.78 * $dbu)}]
set column_gap [expr {round(10.0 * $dbu)}]
dict for {macros flops} $columns {
  set x_min ""
  foreach macro $macros {
    set box [$macro getBBox]
    if {$x_min eq ""} {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x_min y_min x_max y_max
    }
    set x_min [expr {min($x_min, [$box xMin])}]
    set y_min [expr {min($y_min, [$box yMin])}]
    set x_max [expr {max($x_max, [$box xMax])}]
    set y_max [expr {max($y_max, [$box yMax])}]
  }
  set flops [lsort -real -index 1 $flops]
  set y [expr {($y_min + $y_max) / 2 - [llength $flops] * $row_height / 2}]
  foreach flop $flops {
    set inst [$block findInst [lindex $flop 0]]
    set width [[$inst getBBox] getDX]
    if {($x_min + $x_max) / 2 > [$die xMin] + [$die dx] / 2} {
      set x [expr {$x_min - $column_gap - $width}]
    } else {
      set x [expr {$x_max + $column_gap}]
    }
    $inst setLocation $x $y
    incr y $row_height
  }
}
puts "write data flops moved beside their stacks: [dict size $write_pins]"

# SCAN CHAINS
# Clock port behind a net
proc clock_root {net} {
  if {[info exists ::clock_roots($net)]} {
    return $::clock_roots($net)
  }
  set root ""
  foreach bterm [$net getBTerms] {
    set root [$bterm getName]
  }
  if {$root eq ""} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      error "clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {$master eq "sg13g2_slgcp_1"} {
      set root [clock_root [[$inst findITerm CLK] getNet]]
    } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
      set root [clock_root [[$inst findITerm A] getNet]]
    } else {
      error "clock net [$net getName] is driven by $master"
    }
  }
  set ::clock_roots($net) $root
  return $root
}

# Source of a flop's data
proc data_source {net} {
  if {[llength [$net getBTerms]] > 0} {
    return port
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[regexp {^sg13g2_(buf|inv)_} [$master getName]]} {
        return [data_source [[$inst findITerm A] getNet]]
      }
      if {[regexp {^sg13g2_tie} [$master getName]]} {
        return tie
      }
      if {[$master findMTerm SCD] ne "NULL"} {
        return [clock_root [[$inst findITerm CLK] getNet]]
      }
      return logic
    }
  }
  return tie
}

# Clock and first-stage flags
set scan_flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
    set root [clock_root [[$inst findITerm CLK] getNet]]
    set source [data_source [[$inst findITerm D] getNet]]
    set first_stage [expr {$source in {tie port} || ($source ne "logic" && $source ne $root)}]
    lappend scan_flops [list $inst $root $first_stage]
  }
}

# Flop order along bands
proc band_order {flops band_height} {
  set keyed {}
  foreach flop $flops {
    lassign [flop_xy $flop] x y
    set band [expr {int($y / ($band_height * $::dbu))}]
    set key [expr {($band % 2) ? -$x : $x}]
    lappend keyed [list $band $key $flop]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

proc flop_xy {flop} {
  return [[lindex $flop 0] getLocation]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Macro beside a flop
# The flops in a macro's pin channel form groups of their own, so that a chain enters and
# leaves the channel once for each group: a trial whose chains ran across the L in bands
# through the arms' channels overflowed global routing at their mouths.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set reach [expr {round(60.0 * $dbu)}]
    lappend macro_boxes [list [$inst getName] [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
      [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
  }
}
proc region {flop} {
  lassign [flop_xy $flop] x y
  foreach box $::macro_boxes {
    lassign $box name x_min y_min x_max y_max
    if {$x >= $x_min && $x <= $x_max && $y >= $y_min && $y <= $y_max} {
      return $name
    }
  }
  return core
}

# Flops of one clock gate stay together, in small bands, so that a shift path seldom runs
# between two branches of the tree; the gates follow each other in wide bands.
proc gate_order {flops} {
  set groups {}
  foreach flop $flops {
    dict lappend groups [list [[[lindex $flop 0] findITerm CLK] getNet] [region $flop]] $flop
  }
  set centres {}
  dict for {net members} $groups {
    set sum_x 0
    set sum_y 0
    foreach flop $members {
      lassign [flop_xy $flop] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $members]
    lappend centres [list $net [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  }
  set keyed {}
  foreach centre $centres {
    lassign $centre net x y
    set band [expr {int($y / (200.0 * $::dbu))}]
    lappend keyed [list $band [expr {($band % 2) ? -$x : $x}] $net]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    set ordered [concat $ordered [band_order [dict get $groups [lindex $item 2]] 20.0]]
  }
  return $ordered
}

# Chain ends beside their ports
# Each chain starts at the flop nearest its scan input and ends at the one nearest its scan
# output, because the ports' budgets leave no room for a wire across the L. A flop that
# drives a port or is a first synchronizer stage never ends a chain.
proc port_xy {name} {
  set bterm [$::block findBTerm $name]
  lassign [$bterm getFirstPinLocation] found x y
  if {!$found} {
    error "port $name is not placed"
  }
  return [list $x $y]
}

proc nearest {flops point may_end} {
  set best -1
  set best_distance 0
  set index 0
  foreach flop $flops {
    if {!$may_end && ([lindex $flop 2] || [[[[lindex $flop 0] findITerm Q] getNet] getBTermCount] > 0)} {
      incr index
      continue
    }
    set flop_distance [distance [flop_xy $flop] $point]
    if {$best < 0 || $flop_distance < $best_distance} {
      set best $index
      set best_distance $flop_distance
    }
    incr index
  }
  if {$best < 0} {
    error "no flop can end a chain near [join $point ,]"
  }
  return $best
}

# Equal chains per clock
# Chains 0 to 6 share the core_clk flops and chain 7 takes the afe_clk flops.
set core_flops [lsearch -all -inline -index 1 $scan_flops core_clk]
set afe_flops [lsearch -all -inline -index 1 $scan_flops afe_clk]
if {[llength $core_flops] + [llength $afe_flops] != [llength $scan_flops]} {
  error "scan flops on a clock other than core_clk or afe_clk"
}
set core_chains 7
set chain_ends {}
foreach chain {0 1 2 3 4 5 6 7} {
  set pool [expr {$chain < $core_chains ? "core_flops" : "afe_flops"}]
  set first [nearest [set $pool] [port_xy "scan_in\[$chain\]"] 1]
  set first_flop [lindex [set $pool] $first]
  set $pool [lreplace [set $pool] $first $first]
  set last [nearest [set $pool] [port_xy "scan_out\[$chain\]"] 0]
  set last_flop [lindex [set $pool] $last]
  set $pool [lreplace [set $pool] $last $last]
  lappend chain_ends [list $first_flop $last_flop]
}

set bodies {}
set core_flops [gate_order $core_flops]
set length [expr {int(ceil(double([llength $core_flops]) / $core_chains))}]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  lappend bodies [lrange $core_flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
}
lappend bodies [gate_order $afe_flops]

# Each body runs in the direction that joins its ends with the shorter wires.
set chains {}
foreach body $bodies ends $chain_ends {
  lassign $ends first_flop last_flop
  set forward [expr {[distance [flop_xy $first_flop] [flop_xy [lindex $body 0]]] + \
    [distance [flop_xy [lindex $body end]] [flop_xy $last_flop]]}]
  set backward [expr {[distance [flop_xy $first_flop] [flop_xy [lindex $body end]]] + \
    [distance [flop_xy [lindex $body 0]] [flop_xy $last_flop]]}]
  if {$backward < $forward} {
    set body [lreverse $body]
  }
  lappend chains [concat [list $first_flop] $body [list $last_flop]]
}

# Chain stitching
set scan_enable [[$block findBTerm scan_en] getNet]
set chain_index 0
foreach chain $chains {
  # No chain ends on a first synchronizer stage, because its scan output would then carry a
  # metastable value to a port.
  while {[lindex $chain end 2]} {
    set position [expr {[llength $chain] - 1}]
    while {$position > 0 && [lindex $chain $position 2]} {
      incr position -1
    }
    if {$position == 0} {
      error "chain $chain_index holds only first synchronizer stages"
    }
    set chain [concat [lrange $chain 0 [expr {$position - 1}]] [lrange $chain [expr {$position + 1}] end] \
      [list [lindex $chain $position]]]
  }

  set scan_in [$block findBTerm "scan_in\[$chain_index\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain_index\]"]
    $scan_in connect $previous
  }
  foreach flop $chain {
    set inst [lindex $flop 0]
    [$inst findITerm SCD] connect $previous
    [$inst findITerm SCE] connect $scan_enable
    set previous [[$inst findITerm Q] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      [$inst findITerm Q] connect $previous
    }
  }
  set scan_out [$block findBTerm "scan_out\[$chain_index\]"]
  set tied [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  if {$tied ne "NULL" && [$tied getITermCount] == 1 && [$tied getBTermCount] == 0} {
    odb::dbInst_destroy [[lindex [$tied getITerms] 0] getInst]
    odb::dbNet_destroy $tied
  } elseif {$tied ne "NULL" && [$tied getName] eq [$scan_out getName]} {
    # A tie net that keeps other loads is renamed, because under the port's name it would
    # clash with the port in the netlist.
    $tied rename "scan_out_${chain_index}_tie"
  }
  puts "scan chain $chain_index: [llength $chain] flops on [lindex $chain 0 1]"
  incr chain_index
}
global_connect

write_db $build_dir/gplaced.odb
write_verilog $build_dir/gplaced.v
