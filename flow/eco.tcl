# The ECO runs in three passes (Makefile, TIMING ECO): routed.odb to eco_1.odb, eco_1.odb to
# eco_2.odb and eco_2.odb to eco.odb, each on the extraction of its input. A later pass
# repairs what the pass before it left with its own repair, routing and antenna diodes, which
# no later stage repairs.
set eco_input [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "routed"}]
set eco_output [expr {[info exists ::env(ECO_OUTPUT)] ? $::env(ECO_OUTPUT) : "eco"}]
set eco_drc [expr {[info exists ::env(ECO_DRC)] ? $::env(ECO_DRC) : "route_drc.rpt"}]
set stage_input $eco_input.odb
source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set start [clock seconds]
set fill_masters {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}

# TIMING ECO ON THE ROUTED DATABASE
# The routed design's parasitics come from flow/extract.tcl, run on routed.odb just before
# this script (extraction in this session would drop the router's patches from the
# database that it writes). What the design still misses at the slow corner (setup,
# transition, capacitance) and the fast corner (hold) is repaired on those parasitics. The
# repair's new and resized cells are legalized, the wires of each net on a cell that was
# added, resized or moved are taken out, and those nets are routed again, globally and
# in detail, with the nets of any router violation left by the detail stage. With nothing
# to repair the database passes through.

set ::clock_tree_built 1
read_sdc flow/constraints/func.sdc
unset_case_analysis [get_ports {scan_en test_mode}]
set_propagated_clock [all_clocks]

# WIRE ESTIMATE AGAINST EXTRACTION
# New nets of the repair are estimated from placement. The extraction stage compares every
# routed net's extracted wire capacitance with its placement estimate, and where the ratio
# of the sums is above 1 the fitted signal wire values are scaled by it.
set scale_file [open $build_dir/${eco_input}_wire_scale.txt]
set wire_scale [string trim [read $scale_file]]
close $scale_file
if {![string is double -strict $wire_scale] || $wire_scale <= 0} {
  error "no wire scale in $build_dir/${eco_input}_wire_scale.txt"
}
set wire_scale [expr {max(1.0, $wire_scale)}]
puts [format "placement wire estimate scaled by %.3f" $wire_scale]
set rc_file [open [file join [file dirname [info script]] wire_rc.tcl]]
set scaled 0
foreach line [split [read $rc_file] \n] {
  if {[lrange $line 0 1] eq "set_wire_rc -corner" && [lindex $line 3] eq "-signal"} {
    lassign $line command option corner kind resistance_option resistance capacitance_option capacitance
    set_wire_rc -corner $corner -signal -resistance [expr {$resistance * $wire_scale}] \
      -capacitance [expr {$capacitance * $wire_scale}]
    incr scaled
  }
}
close $rc_file
if {$scaled != 2} {
  error "wire_rc.tcl gives signal wire values for $scaled corners, not 2"
}

foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/${eco_input}_$corner.spef
}

proc report_corners {label} {
  foreach corner {slow fast} {
    puts [format "%s, %s corner: worst setup slack %.3f ns, total %.3f ns, worst hold slack %.3f ns" $label $corner \
      [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] max]] \
      [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]]]
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

proc violations {} {
  set setup [sta::worst_slack_scene [sta::find_scene slow] max]
  set hold [sta::worst_slack_scene [sta::find_scene fast] min]
  set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  return [expr {$setup < 0 || $hold < 0 || $electrical > 0}]
}

report_corners "$eco_input, extracted"


# CLOCK FANOUT AND LEAF SLEW
# The clock tree stage leaves two kinds of clock miss that repair_design does not touch on
# clock nets. The root gates' entry buffer drove 13 gates in release run 1.4, over the
# Liberty fanout limit of 8: a clock buffer with more than 8 loads gets a copy of itself on
# the same input, which takes the loads of one side. Two window wrapper clock pins had
# 167.6 ps of slew at the typical corner, over the 150 ps limit, behind a sg13g2_buf_8 whose
# slowest pin read 0.219 ns at the slow corner: a clock buffer with a register or gate pin
# over 0.18 ns at the slow corner takes the next size. In release run 1.4.1, after a first
# threshold of 0.2 ns, four BIST flops read 156.25 ps at the typical corner and 0.198 ns at
# the slow one (the two runs give 1.27 to 1.31 from typical to slow); 150 ps at the typical
# corner is thus 0.19 ns at the slow corner, less 5% for the repair's own changes.
set next_size {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16}
set clock_splits {}
set clock_sizes {}
set clock_moves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
    continue
  }
  if {[llength $loads] > 8} {
    lappend clock_splits $driver
  }
  set worst 0.0
  set not_leaf 0
  foreach load $loads {
    set load_master [[$load getInst] getMaster]
    if {[$load_master isBlock] || [regexp {^sg13g2_(buf|inv|dlygate)} [$load_master getName]]} {
      set not_leaf 1
    }
    set pin [get_pins -quiet "[[$load getInst] getName]/[[$load getMTerm] getName]"]
    if {$pin ne ""} {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
  }
  set master [[$driver getMaster] getName]
  if {$worst > 0.18 && [dict exists $next_size $master]} {
    lappend clock_sizes $driver
  } elseif {$worst > 0.18 && !$not_leaf} {
    lappend clock_moves $driver
  }
}

# SIGNAL SLEW IN THE LAST PASS
# repair_design below works on the placement estimate, so a routed wire longer than its
# estimate can keep a pin over the 1 ns slew limit through every pass. In the last pass a buffer
# that drives a pin over 0.95 ns on the extracted wires takes the next size.
set signal_sizes {}
if {$eco_output eq "eco"} {
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    set driver ""
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[$iterm isInputSignal]} {
        set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        if {$pin ne ""} {
          set worst [expr {max($worst, [get_property $pin slew_max])}]
        }
      }
    }
    if {$driver ne "" && $worst > 0.95 && [dict exists $next_size [[$driver getMaster] getName]]} {
      lappend signal_sizes $driver
      puts [format "%s: %s drives a pin at %.3f ns, sized up" [$net getName] [$driver getName] $worst]
    }
  }
}
puts "signal buffers over 0.95 ns in the last pass: [llength $signal_sizes] sized up"
puts "clock buffers over 8 loads: [llength $clock_splits]; clock buffers with a pin over 0.18 ns: [llength $clock_sizes] sized up, [llength $clock_moves] at the largest size moved"

# A clock buffer already at the largest size whose loads are all registers or clock gates
# is moved to the centre of its loads. One that drives a macro or another buffer stays: the
# clock-tree stage builds the macro spurs for the macro lead. In release
# run 1.4.1 the route stage's repair had put a sg13g2_buf_16 (wire29608) on the BIST flops'
# clock net about 350 um from them, and four of its pins read 156.25 ps at the typical corner.
# The ECO then legalizes it and routes its input and output nets again.
proc fix_clocks {} {
  set block [ord::get_db_block]
  foreach driver $::clock_moves {
    set net [[$driver findITerm X] getNet]
    set x_sum 0
    set y_sum 0
    set count 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [[$iterm getInst] getLocation] x y
        incr x_sum $x
        incr y_sum $y
        incr count
      }
    }
    lassign [$driver getLocation] x_old y_old
    set x [expr {$x_sum / $count}]
    set y [expr {$y_sum / $count}]
    $driver setLocation $x $y
    $driver setPlacementStatus PLACED
    puts "[$driver getName]: moved from ($x_old, $y_old) to the centre of its $count loads ($x, $y)"
  }
  foreach driver [concat $::clock_sizes $::signal_sizes] {
    $driver swapMaster [[ord::get_db] findMaster [dict get $::next_size [[$driver getMaster] getName]]]
  }
  foreach driver $::clock_splits {
    set net [[$driver findITerm X] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [list [lindex [[$iterm getInst] getLocation] 0] $iterm]
      }
    }
    set loads [lsort -integer -index 0 $loads]
    set moved [lrange $loads [expr {[llength $loads] / 2}] end]
    set name "[$driver getName]_split"
    set copy [odb::dbInst_create $block [$driver getMaster] $name]
    set output [odb::dbNet_create $block "${name}_net"]
    $output setSigType CLOCK
    [$copy findITerm A] connect [[$driver findITerm A] getNet]
    [$copy findITerm X] connect $output
    foreach entry $moved {
      set iterm [lindex $entry 1]
      $iterm disconnect
      $iterm connect $output
    }
    $copy setLocation {*}[$driver getLocation]
    $copy setPlacementStatus PLACED
    puts "[$driver getName]: [llength $moved] of [llength $loads] loads moved to $name"
  }
}

# Nets in the detail stage's last router violations are routed again too.
set drc_nets {}
set report [open $build_dir/$eco_drc]
foreach line [split [read $report] "\n"] {
  if {[string match "*srcs:*" $line]} {
    foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
      if {[lsearch -exact $drc_nets $name] < 0} {
        lappend drc_nets $name
      }
    }
  }
}
close $report
puts "nets in router violations: [llength $drc_nets] ([join $drc_nets {, }])"

if {[violations] || [llength $drc_nets] > 0 || [llength $clock_splits] > 0 || [llength $clock_sizes] > 0
    || [llength $clock_moves] > 0 || [llength $signal_sizes] > 0} {
  # Cells as they stand before the repair, by name: master and location; and each net's pins.
  array set before {}
  foreach inst [$block getInsts] {
    set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    return [lsort $pins]
  }
  array set pins_before {}
  foreach net [$block getNets] {
    set pins_before([$net getName]) [net_pins $net]
  }

  remove_fillers
  est::set_parasitics_src placement
  set cells_before [llength [$block getInsts]]
  fix_clocks
  # New nets are estimated from their placement, which read short around the macros in the
  # route stage (transitions of 1.0 to 1.45 ns at tone-model macro pins with a limit of
  # 0.6 ns after two rounds), so slew and capacitance are repaired with a margin of 20%.
  # The repair's buffers are sg13g2_buf_4 or larger, and never delay cells. The repair counts a
  # net's antenna diodes as fanout (the sign-off command counts them as capacitance), so a small
  # buffer that it picks can leave the routed wire and the diodes added later over the 1 ns
  # slew limit, and with the small buffers barred it would take delay cells as fanout buffers.
  set repair_dont_use {sg13g2_buf_1 sg13g2_buf_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
  set_dont_use $repair_dont_use
  repair_design -slew_margin 20 -cap_margin 20
  unset_dont_use $repair_dont_use
  repair_timing -setup -setup_margin 0.05 -repair_tns 100 -max_passes 5 -skip_gate_cloning
  source [file join [file dirname [info script]] rebuffer_chains.tcl]
  remove_rebuffer_chains "eco" -setup_margin 0.05 -skip_gate_cloning
  repair_timing -hold -hold_margin 0.08

  # New and resized cells are legalized; a neighbour that moves has its nets routed again
  # below. (With every other cell locked, legalization left resized flops over their
  # neighbours: DPL-0033.)
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists before($name)] || [lindex $before($name) 0] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    }
  }
  detailed_placement
  check_placement -verbose
  puts "repair on extracted wires: [llength $changed] new or resized cells, [expr {[llength [$block getInsts]] - $cells_before}] added"

  # Every net on a pin of a new, resized or moved cell, and every net whose pins changed,
  # loses its wires and is routed again (DRT-0206 otherwise: 17 nets with a pin unvisited).
  array set nets {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists before($name)] && [lindex $before($name) 0] eq [[$inst getMaster] getName]
        && [lindex $before($name) 1] eq [$inst getLocation]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        set nets([$net getName]) $net
      }
    }
  }
  # Nets whose pins changed without a cell changing: pin swaps, removed buffers.
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {![info exists pins_before($name)] || $pins_before($name) ne [net_pins $net]} {
      set nets($name) $net
    }
  }
  foreach name $drc_nets {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      set nets($name) $net
    }
  }
  foreach {name net} [array get nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "nets to route again: [array size nets]"

  # Clock nets routed again here route without the clock wiring rule. On a net that keeps it,
  # global routing can drop the rule for congestion and then stop at GRT-0183 (heap underflow)
  # in the antenna round.
  set rule_nets {}
  foreach {name net} [array get nets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
      lappend rule_nets $name
    }
  }
  puts "nets routed again without the clock wiring rule: [llength $rule_nets] ([join [lsort $rule_nets] {, }])"
  # Global routing gives the new nets their guides. It runs on the whole design: incremental
  # global routing (global_route -start_incremental ahead of the repair) stopped the repair
  # with GRT-0703 on this database. Nets that keep their wires keep them in detailed routing.
  # On the release run's database this global route ended with congestion (GRT-0116), while
  # the nets that keep their wires keep them anyway; the changed nets take its guides as
  # they are, and detailed routing has to clear what they cross.
  global_route -congestion_iterations 50 -congestion_report_file $build_dir/congestion_$eco_output.rpt \
    -allow_congestion
  detailed_route -output_drc $build_dir/${eco_output}_drc.rpt -drc_report_iter_step 10 -verbose 1
  set antenna_nets [check_antennas -report_file $build_dir/${eco_output}_antennas.rpt]
  puts "antenna violations after the ECO route: $antenna_nets nets"

  # ANTENNAS
  # The diode round accepts the congestion that the ECO's global route leaves: without
  # -allow_congestion the detailed routing after it stopped at DRT-0352 in the release run.
  # On that run's ECO database one such round took its 27 antenna nets to none, with no
  # router violation.
  set round 0
  while {$antenna_nets > 0 && $round < 3} {
    incr round
    repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30 -allow_congestion
    detailed_placement
    check_placement -verbose
    global_connect
    detailed_route -output_drc $build_dir/${eco_output}_drc.rpt -drc_report_iter_step 10 -verbose 1
    set antenna_nets [check_antennas -report_file $build_dir/${eco_output}_antennas.rpt]
    puts "antenna violations after repair round $round: $antenna_nets nets"
  }
  filler_placement $fill_masters
  global_connect
  check_placement -verbose
  if {![design_is_routed]} {
    error "design has unrouted nets after the ECO"
  }
  set violations 0
  set report [open $build_dir/${eco_output}_drc.rpt]
  foreach line [split [read $report] "\n"] {
    if {[string match "violation type:*" $line]} {
      incr violations
    }
  }
  close $report
  puts "detailed route violations after the ECO: $violations"
  puts "eco stage: [expr {[clock seconds] - $start}] s"
  write_db $build_dir/$eco_output.odb
} else {
  puts "nothing to repair: $eco_input.odb passes through"
  # The copy keeps routed.odb's date, which is older than the stage's stamp, so make would
  # run the stage again for every later target; the copy is dated now.
  file copy -force $build_dir/$eco_input.odb $build_dir/$eco_output.odb
  # The next pass reads this pass's router report, which is its input's.
  file copy -force $build_dir/$eco_drc $build_dir/${eco_output}_drc.rpt
  file mtime $build_dir/$eco_output.odb [clock seconds]
}
