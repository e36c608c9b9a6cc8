set stage_input gplaced.odb
source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set start [clock seconds]

# CONSTRAINTS
# As in global placement, scan_en and test_mode are set free until the reports.
set sdc_file [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "flow/constraints/func.sdc"}]
read_sdc $sdc_file
unset_case_analysis [get_ports {scan_en test_mode}]

# REPAIR
estimate_parasitics -placement
buffer_ports
repair_design

# TIE CELLS
# Synthesis leaves one tie cell of each kind. Its loads are shared out by the location of
# their pins, up to the Liberty fanout limit of 8 a cell within a square of 40 um, each new
# cell at the centre of its loads; a tie cell for each load would add over 5,000 cells.
# Macro pins, whose transition limit is 0.38 to 0.6 ns, take 4 a cell: in the release run a
# tie cell placed from the macro's centre fed 8 write-mask pins at 0.90 ns. Ports stay on
# the original cell.
set tie_bin 40.0
set tie_fanout 8
set tie_macro_fanout 4
proc share_ties {master_name pin_name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $master_name]
  set created 0
  foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $master} {
      continue
    }
    set net [[$inst findITerm $pin_name] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set bins {}
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] eq $inst} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      set fanout [expr {[[$iterm getInst] isBlock] ? $::tie_macro_fanout : $::tie_fanout}]
      set key [expr {int($x / ($::tie_bin * $dbu))}],[expr {int($y / ($::tie_bin * $dbu))}],$fanout
      dict lappend bins $key [list $iterm $x $y]
    }
    dict for {key loads} $bins {
      set fanout [lindex [split $key ,] 2]
      set loads [lsort -integer -index 1 $loads]
      for {set first 0} {$first < [llength $loads]} {incr first $fanout} {
        set group [lrange $loads $first [expr {$first + $fanout - 1}]]
        set sum_x 0
        set sum_y 0
        foreach load $group {
          set sum_x [expr {$sum_x + [lindex $load 1]}]
          set sum_y [expr {$sum_y + [lindex $load 2]}]
        }
        set name "tie_[string range $master_name 7 end]_$created"
        set tie [odb::dbInst_create $block $master $name]
        set tie_net [odb::dbNet_create $block "${name}_net"]
        [$tie findITerm $pin_name] connect $tie_net
        foreach load $group {
          set iterm [lindex $load 0]
          $iterm disconnect
          $iterm connect $tie_net
        }
        $tie setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
        $tie setPlacementStatus PLACED
        incr created
      }
    }
    if {[$net getBTermCount] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
    }
  }
  puts "$master_name: $created cells"
}
share_ties sg13g2_tielo L_LO
share_ties sg13g2_tiehi L_HI
global_connect

# DETAILED PLACEMENT
# Global placement leaves a few cells deep in the notch, which has no rows, so the
# displacement limit spans the notch.
set die [$block getDieArea]
set notch_reach [expr {int(ceil(max([$die dx], [$die dy]) / 2.0 / $dbu))}]
detailed_placement -max_displacement [list $notch_reach $notch_reach]

# TIMING REPAIR
# Repair buffers drive long wires from small cells, which costs over 2 ns on the paths
# that cross the L, so setup is repaired once the cells are legal.
read_sdc $sdc_file
estimate_parasitics -placement
repair_timing -setup -repair_tns 20

# Repair strings rebuffer cells into chains of dozens on side paths, which spread out on
# legalization and then cost more than they saved, so chained ones are taken out again.
set chained {}
foreach inst [$block getInsts] {
  if {![string match rebuffer* [$inst getName]]} {
    continue
  }
  set neighbours {}
  foreach iterm [concat [[[$inst findITerm A] getNet] getITerms] [[[$inst findITerm X] getNet] getITerms]] {
    if {[$iterm getInst] ne $inst} {
      lappend neighbours [[$iterm getInst] getName]
    }
  }
  if {[lsearch -glob $neighbours rebuffer*] >= 0} {
    lappend chained [$inst getName]
  }
}
puts "chained rebuffer cells removed: [llength $chained]"
# remove_buffers with no argument would strip every buffer.
if {$chained ne ""} {
  remove_buffers {*}$chained
  # Setup is repaired once more without new buffers, because in release run 1.2 the removal
  # alone took the worst setup slack from -1.053 to -1.560 ns.
  estimate_parasitics -placement
  repair_timing -setup -repair_tns 20 -skip_buffering
}
estimate_parasitics -placement
repair_design

# MACRO INPUT BUFFERS
# Every macro input gets a buffer beside its pins, one for each net and macro, so that no
# macro pin shares a net with a long wire. In release run 1.1, pins fed from 159 um by a
# small repair buffer read up to 1.155 ns against their 0.595 ns limit, and write-data pins
# on nets that also ran down the stack to other loads up to 0.97 ns; repair on placement
# estimates saw neither. The net from the buffer to the pins is held from repair, so that
# the buffer is never removed. The buffer itself stays free, because repair must still
# buffer its input (RSZ-3006 at the route stage with the buffer held).
set pin_buffers 0
foreach macro [$block getInsts] {
  if {![$macro isBlock]} {
    continue
  }
  set pins {}
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [string match *CLK* [[$iterm getMTerm] getName]]} {
      continue
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq "" || [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    dict lappend pins [$net getName] [list $iterm $pin_x $pin_y]
  }
  dict for {net_name loads} $pins {
    set net [$block findNet $net_name]
    set name "macro_input_$pin_buffers"

    # Sized for the pins' 0.595 ns limit less the repair's 20% margin over a short wire
    set load_count [llength $loads]
    set buffer_master [expr {$load_count == 1 ? "sg13g2_buf_1" : ($load_count <= 4 ? "sg13g2_buf_2" : "sg13g2_buf_4")}]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_master] $name]
    set output [odb::dbNet_create $block "${name}_net"]
    set sum_x 0
    set sum_y 0
    foreach load $loads {
      lassign $load iterm pin_x pin_y
      $iterm disconnect
      $iterm connect $output
      set sum_x [expr {$sum_x + $pin_x}]
      set sum_y [expr {$sum_y + $pin_y}]
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    $buffer setLocation [expr {round($sum_x / $load_count)}] [expr {round($sum_y / $load_count)}]
    $buffer setPlacementStatus PLACED
    $output setDoNotTouch 1
    incr pin_buffers
  }
}
puts "macro input buffers: $pin_buffers"
global_connect
detailed_placement
optimize_mirroring
check_placement -verbose
puts "placement: [expr {[clock seconds] - $start}] s"

# REPORTS
estimate_parasitics -placement
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators
puts [format "worst setup slack, slow corner: %.3f ns" [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]]
puts [format "total negative setup slack, slow corner: %.3f ns" [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene slow] max]]]
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap input_pin fanout} -digits 3

write_db $build_dir/placed.odb
write_verilog $build_dir/placed.v
