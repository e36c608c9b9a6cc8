set view $::env(VIEW)
set views_dir $::env(VIEWS_DIR)
set work_dir $::env(VIEWS_CHECK_DIR)
set failures 0

# CHECK RESULTS
proc check {ok message} {
  if {$ok} {
    puts "PASS  $message"
  } else {
    puts "FAIL  $message"
    incr ::failures
  }
}

proc stop {message} {
  puts "FAIL  $message"
  exit 1
}

proc finish {} {
  puts "$::failures failed"
  exit [expr {$::failures > 0}]
}

proc listed {items} {
  set shown [lrange $items 0 7]
  if {[llength $items] > 8} {
    lappend shown "and [expr {[llength $items] - 8}] more"
  }
  return [join $shown {, }]
}

source [file join [file dirname [info script]] views_interface.tcl]

# OUTLINE
# Frozen with the RTL
set box_um {2552.64 2555.28}
set notch_um {1276.32 1277.64}
set margin_um {10.08 11.34}
set signal_layers {Metal2 Metal3 Metal4 Metal5}
set obstructed_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}
set chip_layer TopMetal2
set supply_layer TopMetal1

# Tap points of the grid
set plan_taps {
  VDD {{66.780 2044.488} {66.780 1022.904} {66.780 13.120} {1049.580 13.120} {2032.380 13.120}}
  VSS {{28.980 2044.488} {28.980 1022.904} {28.980 12.710} {1011.780 12.710} {2070.180 13.120}}
}

# Union area inside regions
proc covered {rects regions} {
  set total 0.0
  foreach region $regions {
    lassign $region rx0 ry0 rx1 ry1
    set clipped {}
    set xs [list $rx0 $rx1]
    set ys [list $ry0 $ry1]
    foreach rect $rects {
      lassign $rect x0 y0 x1 y1
      set x0 [expr {max($x0, $rx0)}]
      set y0 [expr {max($y0, $ry0)}]
      set x1 [expr {min($x1, $rx1)}]
      set y1 [expr {min($y1, $ry1)}]
      if {$x1 > $x0 && $y1 > $y0} {
        lappend clipped [list $x0 $y0 $x1 $y1]
        lappend xs $x0 $x1
        lappend ys $y0 $y1
      }
    }
    set xs [lsort -real -unique $xs]
    set ys [lsort -real -unique $ys]
    for {set i 0} {$i < [llength $xs] - 1} {incr i} {
      set xa [lindex $xs $i]
      set xb [lindex $xs $i+1]
      for {set j 0} {$j < [llength $ys] - 1} {incr j} {
        set ya [lindex $ys $j]
        set yb [lindex $ys $j+1]
        foreach rect $clipped {
          lassign $rect x0 y0 x1 y1
          if {$x0 <= $xa && $xb <= $x1 && $y0 <= $ya && $yb <= $y1} {
            set total [expr {$total + double($xb - $xa) * ($yb - $ya)}]
            break
          }
        }
      }
    }
  }
  return $total
}

# Area of regions
proc area {regions} {
  set total 0.0
  foreach region $regions {
    lassign $region x0 y0 x1 y1
    set total [expr {$total + double($x1 - $x0) * ($y1 - $y0)}]
  }
  return $total
}

# ABSTRACT
if {$view eq "lef"} {
  set lef $views_dir/rfc.lef
  set taps_file $::env(TAPS)
  foreach file [list $lef $taps_file] {
    if {![file readable $file]} {
      stop "cannot read $file"
    }
  }
  read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
  if {[catch {read_lef $lef} message]} {
    stop "read_lef $lef: $message"
  }
  set master [[ord::get_db] findMaster rfc]
  if {$master eq "NULL"} {
    stop "$lef has no macro rfc"
  }

  # Regions in database units
  set tech [ord::get_db_tech]
  set dbu [$tech getDbUnitsPerMicron]
  proc dbu {um} {
    return [expr {round($um * $::dbu)}]
  }

  lassign $box_um box_x box_y
  lassign $notch_um notch_x notch_y
  lassign $margin_um margin_x margin_y
  set width [dbu $box_x]
  set height [dbu $box_y]
  set nx [dbu $notch_x]
  set ny [dbu $notch_y]
  set mx [dbu $margin_x]
  set my [dbu $margin_y]
  set outline [list [list 0 0 $width $ny] [list 0 $ny $nx $height]]
  set core [list [list $mx $my [expr {$width - $mx}] $ny] [list $mx $ny $nx [expr {$height - $my}]]]
  set notch [list [list $nx $ny $width $height]]
  set box [list [list 0 0 $width $height]]

  # OUTLINE AND NOTCH
  check [expr {[$master getType] eq "BLOCK"}] "rfc is CLASS BLOCK ([$master getType])"
  check [expr {[$master getWidth] == $width && [$master getHeight] == $height}] \
    [format "size %.3f x %.3f um (plan %.3f x %.3f)" [expr {double([$master getWidth]) / $dbu}] \
      [expr {double([$master getHeight]) / $dbu}] $box_x $box_y]
  set layer_rects {}
  foreach obstruction [$master getObstructions] {
    set layer [$obstruction getTechLayer]
    set name [expr {$layer eq "NULL" ? "none" : [$layer getName]}]
    dict lappend layer_rects $name [list [$obstruction xMin] [$obstruction yMin] [$obstruction xMax] [$obstruction yMax]]
  }
  set overlap [expr {[dict exists $layer_rects OVERLAP] ? [dict get $layer_rects OVERLAP] : {}}]
  set inside [covered $overlap $outline]
  set outside [covered $overlap $notch]
  check [expr {$inside == [area $outline] && $outside == 0}] \
    [format "OVERLAP outline is the L: %.0f of %.0f um2 of the L, %.0f um2 in the notch from (%.2f, %.2f)" \
      [expr {$inside / $dbu / $dbu}] [expr {[area $outline] / $dbu / $dbu}] [expr {$outside / $dbu / $dbu}] $notch_x $notch_y]

  # OBSTRUCTIONS
  foreach layer $obstructed_layers {
    set rects [expr {[dict exists $layer_rects $layer] ? [dict get $layer_rects $layer] : {}}]
    set inside [covered $rects $core]
    set outside [covered $rects $notch]
    check [expr {$inside == [area $core] && $outside == 0}] \
      [format "%s obstructed over the core's L (%.1f%%), not in the notch (%.0f um2)" $layer \
        [expr {100.0 * $inside / [area $core]}] [expr {$outside / $dbu / $dbu}]]
  }
  set chip_rects [expr {[dict exists $layer_rects $chip_layer] ? [dict get $layer_rects $chip_layer] : {}}]
  set extra_layers {}
  dict for {layer rects} $layer_rects {
    if {$layer ni [concat OVERLAP $obstructed_layers]} {
      lappend extra_layers $layer
    }
  }
  check [expr {[covered $chip_rects $box] == 0}] "$chip_layer left open for the chip ([llength $chip_rects] obstructions)"
  check [expr {$extra_layers eq ""}] "no obstruction on other layers ([join $extra_layers {, }])"

  # SIGNAL PINS
  proc pin_side {x0 y0 x1 y1} {
    if {$y0 == 0} {
      return bottom
    }
    if {$y1 == $::ny && $x0 >= $::nx} {
      return notch_horizontal
    }
    if {$x1 == $::nx && $y0 >= $::ny} {
      return notch_vertical
    }
    return other
  }
  set missing {}
  set wrong {}
  set extra {}
  set supply_terms {}
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    if {[$mterm getSigType] in {POWER GROUND}} {
      dict set supply_terms $name $mterm
      continue
    }
    if {![dict exists $ports $name]} {
      lappend extra $name
      continue
    }
    lassign [dict get $ports $name] direction clock side
    set shapes {}
    foreach mpin [$mterm getMPins] {
      foreach geometry [$mpin getGeometry] {
        lappend shapes $geometry
      }
    }
    set io [string tolower [$mterm getIoType]]
    if {$io ne $direction} {
      lappend wrong "$name $io, not $direction"
    }
    if {[llength $shapes] != 1} {
      lappend wrong "$name with [llength $shapes] shapes"
      continue
    }
    set shape [lindex $shapes 0]
    set layer [$shape getTechLayer]
    set found [pin_side [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    set across [expr {$side eq "notch_vertical" ? "HORIZONTAL" : "VERTICAL"}]
    if {$found ne $side} {
      lappend wrong "$name on $found, not $side"
    } elseif {[$layer getName] ni $signal_layers || [$layer getDirection] ne $across} {
      lappend wrong "$name on [$layer getName], not a [string tolower $across] layer of $signal_layers"
    }
  }
  dict for {name entry} $ports {
    if {[$master findMTerm $name] eq "NULL"} {
      lappend missing $name
    }
  }
  check [expr {$missing eq ""}] "every one of [dict size $ports] ports has a pin ([llength $missing] missing: [listed $missing])"
  check [expr {$extra eq ""}] "no pin outside the interface ([listed $extra])"
  check [expr {$wrong eq ""}] "each pin with its direction, on its edge, on a signal layer across that edge ([listed $wrong])"

  # SUPPLY PINS AND TAPS
  # Taps from the grid stage
  set input [open $taps_file]
  set text [read $input]
  close $input
  set build_taps {}
  foreach line [split [string trim $text] "\n"] {
    if {![regexp {^sources\.(\S+)\s*=\s*\[(.*)\]\s*$} $line -> net points]} {
      stop "unparsed line in $taps_file: $line"
    }
    foreach {match layer x y} [regexp -all -inline {\["([^"]+)",\s*([-0-9.]+),\s*([-0-9.]+)\]} $points] {
      dict lappend build_taps $net [list $layer $x $y]
    }
  }
  dict for {net points} $plan_taps {
    set listed_points [expr {[dict exists $build_taps $net] ? [dict get $build_taps $net] : {}}]
    set differ {}
    foreach point $points entry $listed_points {
      lassign $point x y
      lassign $entry layer tap_x tap_y
      if {$layer ne $supply_layer || $x eq "" || $tap_x eq "" || abs($x - $tap_x) > 0.0005 || abs($y - $tap_y) > 0.0005} {
        lappend differ "$entry against ($x, $y)"
      }
    }
    check [expr {[llength $listed_points] == 5 && $differ eq ""}] \
      "$net taps in $taps_file are the plan's five points on $supply_layer ([listed $differ])"
  }

  # Supply pin shapes
  set supply_rects {}
  foreach {net type} {VDD POWER VSS GROUND} {
    if {![dict exists $supply_terms $net]} {
      check 0 "supply pin $net"
      continue
    }
    set mterm [dict get $supply_terms $net]
    set rects {}
    set layers {}
    foreach mpin [$mterm getMPins] {
      foreach geometry [$mpin getGeometry] {
        set layer [$geometry getTechLayer]
        dict set layers [expr {$layer eq "NULL" ? "via" : [$layer getName]}] 1
        lappend rects [list [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]]
      }
    }
    dict set supply_rects $net $rects
    check [expr {[$mterm getSigType] eq $type && [dict keys $layers] eq $supply_layer}] \
      "supply pin $net is $type on $supply_layer only ([$mterm getSigType] on [dict keys $layers])"
  }

  # Taps on their own rail
  foreach {net other} {VDD VSS VSS VDD} {
    if {![dict exists $supply_rects $net] || ![dict exists $supply_rects $other] || ![dict exists $build_taps $net]} {
      continue
    }
    set off {}
    foreach entry [dict get $build_taps $net] {
      lassign $entry layer x y
      set px [dbu $x]
      set py [dbu $y]
      set on_own 0
      set on_other 0
      foreach rect [dict get $supply_rects $net] {
        lassign $rect x0 y0 x1 y1
        if {$x0 <= $px && $px <= $x1 && $y0 <= $py && $py <= $y1} {
          set on_own 1
        }
      }
      foreach rect [dict get $supply_rects $other] {
        lassign $rect x0 y0 x1 y1
        if {$x0 <= $px && $px <= $x1 && $y0 <= $py && $py <= $y1} {
          set on_other 1
        }
      }
      if {!$on_own || $on_other} {
        lappend off "($x, $y)"
      }
    }
    check [expr {$off eq ""}] "each $net tap lands on a $net pin shape and on no $other shape ([listed $off])"
  }
  finish
}

# LIBERTY
# No arc may reach an output from an input, because every output must come from a flop.
if {$view eq "liberty"} {
  set corner $::env(CORNER)
  set lib $views_dir/rfc_$corner.lib
  if {![file readable $lib]} {
    stop "cannot read $lib"
  }
  if {[catch {read_liberty $lib} message]} {
    stop "read_liberty $lib: $message"
  }
  set cell [get_lib_cells -quiet rfc_$corner/rfc]
  if {$cell eq ""} {
    stop "$lib has no cell rfc in a library rfc_$corner"
  }

  # Model arcs and pins
  set arcs {}
  foreach arc_set [$cell timing_arc_sets] {
    set from [$arc_set from]
    set to [$arc_set to]
    dict lappend arcs [$to name] [list [expr {$from eq "NULL" ? "" : [$from name]}] [$arc_set role]]
  }
  set lib_ports {}
  foreach pin [get_lib_pins rfc_$corner/rfc/*] {
    if {![$pin is_bus]} {
      dict set lib_ports [$pin name] $pin
      continue
    }
    set members [$pin member_iterator]
    while {[$members has_next]} {
      set bit [$members next]
      dict set lib_ports [$bit name] $bit
    }
    $members finish
  }

  set missing {}
  set wrong {}
  set unrelated {}
  dict for {name entry} $ports {
    lassign $entry direction clock
    if {![dict exists $lib_ports $name]} {
      lappend missing $name
      continue
    }
    set pin [dict get $lib_ports $name]
    set found [get_property $pin direction]
    if {$found ne $direction} {
      lappend wrong "$name $found, not $direction"
    }
    set roles {}
    set related {}
    if {[dict exists $arcs $name]} {
      foreach arc [dict get $arcs $name] {
        lassign $arc from role
        dict set roles $role 1
        if {$from ne ""} {
          dict set related $from 1
        }
      }
    }
    set related [lsort [dict keys $related]]
    set roles [lsort [dict keys $roles]]

    # Arcs by kind of port
    # A reset has arcs from both clocks, because it reaches the synchronizers of both.
    if {$name in $clock_ports} {
      if {$roles ne {{max clock tree path} {min clock tree path}} || ![get_property $pin is_clock]} {
        lappend unrelated "$name: clock with arcs [join $roles {, }]"
      }
    } elseif {$name in $held_ports || $name in $constant_outputs} {
      if {$roles ne ""} {
        lappend unrelated "$name: held or constant, with arcs from [join $related {, }]"
      }
    } elseif {$name in $reset_ports} {
      if {"setup" ni $roles && "recovery" ni $roles || $related ne [lsort $clock_ports]} {
        lappend unrelated "$name: reset with [join $roles {, }] arcs from [join $related {, }]"
      }
    } else {
      set needed [expr {$direction eq "input" ? {hold setup} : {{Reg Clk to Q}}}]
      if {$related ne $clock || $roles ne $needed} {
        lappend unrelated "$name: [join $roles {, }] arcs from [expr {$related eq "" ? "nothing" : [join $related {, }]}], not [join $needed {, }] from $clock"
      }
    }
  }

  # Pins outside the interface
  set extra {}
  set supplies {}
  dict for {name pin} $lib_ports {
    if {[dict exists $ports $name]} {
      continue
    }
    if {$name in {VDD VSS}} {
      lappend supplies "$name [expr {[$pin is_pwr_gnd] ? "pg_pin" : [get_property $pin direction]}]"
      if {![$pin is_pwr_gnd]} {
        lappend extra $name
      }
      continue
    }
    lappend extra $name
  }
  check [expr {$missing eq ""}] "every one of [dict size $ports] ports in rfc_$corner ([llength $missing] missing: [listed $missing])"
  check [expr {$extra eq ""}] "no signal pin outside the interface, supplies as pg_pin ([listed $extra]; supplies: [listed $supplies])"
  check [expr {$wrong eq ""}] "each port with its direction ([listed $wrong])"
  check [expr {$unrelated eq ""}] "each clocked port with its checks or output arc from its own clock, resets from both, clocks with insertion delay only ([llength $unrelated]: [listed $unrelated])"
  finish
}

# CONSTRAINTS BY MODE
# The written SDC must stand alone, so it is evaluated in an interpreter that knows only the
# commands of a written SDC, where a source, a file or a procedure of the build machine stops it.
if {$view eq "sdc"} {
  set mode $::env(MODE)
  set corner $::env(CORNER)
  set sdc $views_dir/rfc_$mode.sdc
  set netlist $::env(NETLIST)
  set parasitics $::env(PARASITICS)
  foreach file [list $sdc $netlist $parasitics] {
    if {![file readable $file]} {
      stop "cannot read $file"
    }
  }
  set input [open $sdc]
  set text [read $input]
  close $input

  # Safe interpreter
  set parser [interp create -safe]
  foreach command {get_ports get_clocks get_pins get_cells get_nets get_lib_cells} {
    $parser alias $command record_object [string range $command 4 end]
  }
  $parser alias list record_list
  foreach command {
    current_design set_units create_clock create_generated_clock set_clock_uncertainty
    set_propagated_clock set_clock_latency set_clock_transition set_input_delay set_output_delay
    set_max_delay set_min_delay set_false_path set_multicycle_path set_clock_groups
    set_case_analysis set_disable_timing set_load set_driving_cell set_input_transition
    set_timing_derate set_max_transition set_max_capacitance set_max_fanout
  } {
    $parser alias $command record_command $command
  }
  foreach command [$parser eval {info commands}] {
    if {$command ni [$parser aliases]} {
      $parser hide $command
    }
  }
  $parser alias unknown refuse_command

  # Recorded commands
  proc record_object {kind args} {
    set names {}
    foreach arg $args {
      if {[string match -* $arg]} {
        error "get_$kind $arg is not a plain list of names"
      }
      lappend names {*}$arg
    }
    return [list object $kind $names]
  }
  proc record_list {args} {
    set kinds {}
    set names {}
    foreach arg $args {
      if {[llength $arg] != 3 || [lindex $arg 0] ne "object"} {
        error "list of $arg, which is no object"
      }
      dict set kinds [lindex $arg 1] 1
      lappend names {*}[lindex $arg 2]
    }
    set kind [expr {[dict size $kinds] == 1 ? [dict keys $kinds] : "mixed"}]
    return [list object $kind $names]
  }
  proc record_command {command args} {
    lappend ::commands [concat [list $command] $args]
    return ""
  }
  proc refuse_command {command args} {
    error "$command is not an SDC command"
  }

  # Evaluation
  set ::commands {}
  if {[catch {$parser eval $text} message]} {
    check 0 "$sdc evaluates with SDC commands alone ($message)"
    finish
  }
  check 1 "$sdc evaluates with SDC commands alone ([llength $::commands] commands, no source)"

  proc is_object {word} {
    return [expr {[llength $word] == 3 && [lindex $word 0] eq "object"}]
  }

  # Stated delays, clocks and cases
  set delays {}
  set clocks {}
  set cases {}
  foreach entry $::commands {
    set command [lindex $entry 0]
    set words [lrange $entry 1 end]
    switch -- $command {
      create_clock {
        set name ""
        set period ""
        set sources {}
        for {set i 0} {$i < [llength $words]} {incr i} {
          set word [lindex $words $i]
          switch -- $word {
            -name {set name [lindex $words [incr i]]}
            -period {set period [lindex $words [incr i]]}
            -waveform {incr i}
            -add {}
            default {
              if {[is_object $word]} {
                set sources [lindex $word 2]
              }
            }
          }
        }
        dict set clocks $name [list $period $sources]
      }
      set_case_analysis {
        foreach name [lindex $words end 2] {
          dict set cases $name [lindex $words 0]
        }
      }
      set_input_delay -
      set_output_delay {
        set value ""
        set clock ""
        set sides {min max}
        set edges {rise fall}
        set reference ""
        set flags {}
        set targets {}
        for {set i 0} {$i < [llength $words]} {incr i} {
          set word [lindex $words $i]
          switch -- $word {
            -clock {set clock [lindex [lindex $words [incr i]] 2]}
            -reference_pin {set reference [lindex [lindex $words [incr i]] 2]}
            -min {set sides min}
            -max {set sides max}
            -rise {set edges rise}
            -fall {set edges fall}
            -add_delay {}
            -clock_fall - -network_latency_included - -source_latency_included {lappend flags $word}
            default {
              if {[is_object $word] && [lindex $word 1] eq "ports"} {
                set targets [lindex $word 2]
              } elseif {[string is double -strict $word]} {
                set value $word
              } else {
                stop "unparsed word $word in $entry"
              }
            }
          }
        }
        set kind [expr {$command eq "set_input_delay" ? "input" : "output"}]
        foreach port $targets {
          foreach side $sides {
            foreach edge $edges {
              dict lappend delays $port [list $kind $side $edge $clock $value $reference $flags]
            }
          }
        }
      }
    }
  }

  # CLOCKS AND TEST CONTROLS
  set clock_errors {}
  dict for {name period} [dict get $clock_periods $mode] {
    if {![dict exists $clocks $name]} {
      lappend clock_errors "no clock $name"
      continue
    }
    lassign [dict get $clocks $name] found sources
    if {$found eq "" || abs($found - $period) > 0.0005 || $sources ne $name} {
      lappend clock_errors "$name period $found on $sources, not $period on $name"
    }
  }
  if {[dict size $clocks] != [dict size [dict get $clock_periods $mode]]} {
    lappend clock_errors "clocks [dict keys $clocks]"
  }
  check [expr {$clock_errors eq ""}] "clocks of mode $mode ([listed $clock_errors])"

  set case_errors {}
  dict for {name value} [dict get $case_values $mode] {
    set found [expr {[dict exists $cases $name] ? [dict get $cases $name] : "none"}]
    if {$found ne $value} {
      lappend case_errors "$name $found, not $value"
    }
  }
  check [expr {$case_errors eq ""}] "test controls held in mode $mode ([listed $case_errors])"

  # PORT BUDGETS
  # Each delay counts from its clock's mean arrival at the registers, given in the file as a
  # reference pin once the tree is built.
  set budget_index [expr {$mode eq "func" ? 3 : 4}]
  set budget_errors {}
  dict for {name entry} $ports {
    lassign $entry direction clock side
    set budget [lindex $entry $budget_index]
    set found [expr {[dict exists $delays $name] ? [dict get $delays $name] : {}}]
    if {$budget eq "-"} {
      if {$found ne ""} {
        lappend budget_errors "$name has a delay"
      }
      continue
    }
    if {$budget eq "half"} {
      set budget [expr {0.5 * [dict get $clock_periods $mode $clock]}]
    }
    foreach side {min max} {
      set expected [expr {$side eq "max" ? $budget : 0.0}]
      foreach edge {rise fall} {
        set matches {}
        foreach delay $found {
          lassign $delay kind delay_side delay_edge delay_clock value
          if {$delay_side eq $side && $delay_edge eq $edge} {
            lappend matches $delay
          }
        }
        if {[llength $matches] != 1} {
          lappend budget_errors "$name $side $edge: [llength $matches] delays"
          continue
        }
        lassign [lindex $matches 0] kind delay_side delay_edge delay_clock value
        if {$kind ne $direction || $delay_clock ne $clock || abs($value - $expected) > 0.0005} {
          lappend budget_errors "$name $side $edge: $kind $value on $delay_clock, not $direction $expected on $clock"
        }
      }
    }
  }
  dict for {name found} $delays {
    if {![dict exists $ports $name]} {
      lappend budget_errors "$name is no port of the interface"
    }
  }
  check [expr {$budget_errors eq ""}] "every port's budget of mode $mode on its own clock ([llength $budget_errors]: [listed $budget_errors])"

  # READ ALONE
  # OpenSTA reads it with the final netlist and one corner's libraries only. A warning counts,
  # because an object that matches nothing only warns.
  set cell_corners {slow {slow_1p08V_125C slow_1p08V_125C} fast {fast_1p32V_m40C fast_1p32V_m55C}}
  if {![dict exists $cell_corners $corner]} {
    stop "no corner $corner"
  }
  lassign [dict get $cell_corners $corner] cell_corner macro_corner
  set ref $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
  read_liberty $ref/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib
  foreach macro {512x64 256x64 512x32 256x32} {
    read_liberty $ref/sg13g2_sram/lib/RM_IHPSG13_1P_${macro}_c2_bm_bist_$macro_corner.lib
  }
  read_verilog $netlist
  link_design rfc
  set ::sdc_warnings {}
  rename ::sta::sta_warn ::sta::sta_warn_reported
  proc ::sta::sta_warn {id message} {
    lappend ::sdc_warnings "STA-$id $message"
    ::sta::sta_warn_reported $id $message
  }
  rename ::source ::source_refused
  proc ::source {args} {
    error "source $args"
  }
  set status [catch {read_sdc $sdc} message]
  rename ::source {}
  rename ::source_refused ::source
  rename ::sta::sta_warn {}
  rename ::sta::sta_warn_reported ::sta::sta_warn
  check [expr {!$status && $::sdc_warnings eq ""}] \
    "$sdc read by OpenSTA with the netlist and the $corner libraries alone ([expr {$status ? $message : [listed $::sdc_warnings]}])"
  if {$status} {
    finish
  }

  # REFERENCE ARRIVALS
  # The reference pin is a register near the mean of the tree. The -max delays take its late
  # arrival and the -min delays the early one.
  read_spef $parasitics
  sta::worst_slack_cmd max
  set arrivals {}
  dict for {port found} $delays {
    foreach delay $found {
      set reference [lindex $delay 5]
      if {$reference eq "" || [dict exists $arrivals $reference]} {
        continue
      }
      set vertex [lindex [[get_pins $reference] vertices] 0]
      foreach side {min max} {
        set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
        if {$path eq "NULL"} {
          stop "no $side clock arrival at $reference"
        }
        dict set arrivals $reference $side [sta::time_sta_ui [$path arrival]]
      }
    }
  }
  dict for {reference times} $arrivals {
    puts [format "reference %s: clock arrival %.3f to %.3f ns at corner %s" $reference \
      [dict get $times min] [dict get $times max] $corner]
  }

  # OUTSIDE DELAYS FOR THE TOP
  # Word of a written command
  proc sdc_word {word} {
    if {[is_object $word]} {
      return "\[get_[lindex $word 1] [list [join [lindex $word 2]]]\]"
    }
    return [list $word]
  }

  # Commands kept for the top
  set output [open $work_dir/top_${mode}_$corner.sdc w]
  foreach entry $::commands {
    set command [lindex $entry 0]
    if {$command ni {create_clock set_clock_uncertainty set_case_analysis set_max_delay set_false_path
                     set_load set_driving_cell}} {
      continue
    }
    set words {}
    set inside 0
    foreach word [lrange $entry 1 end] {
      if {[is_object $word] && [lindex $word 1] ni {ports clocks lib_cells}} {
        set inside 1
      }
      lappend words [sdc_word $word]
    }
    if {!$inside} {
      puts $output "$command [join $words { }]"
    }
  }

  # Each delay moves by its reference arrival, because the top's clocks are propagated and the
  # chip's registers on the block's ports are taken as clocked at that arrival.
  dict for {port found} $delays {
    foreach delay $found {
      lassign $delay kind side edge clock value reference flags
      set shift [expr {$reference eq "" ? 0.0 : [dict get $arrivals $reference $side]}]
      set value [expr {$kind eq "input" ? $value + $shift : $value - $shift}]
      puts $output [format "set_%s_delay %.4f -clock \[get_clocks %s\] -%s -%s %s-add_delay \[get_ports %s\]" \
        $kind $value $clock $side $edge [expr {$flags eq "" ? "" : "[join $flags] "}] [list $port]]
    }
  }
  close $output
  finish
}

stop "VIEW must be lef, liberty or sdc"
