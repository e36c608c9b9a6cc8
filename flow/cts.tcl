set stage_input placed.odb
source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set start [clock seconds]

# Netlist queries
proc master {name} {
  return [[ord::get_db] findMaster $name]
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Unused cell name
proc new_name {prefix} {
  while {[[ord::get_db_block] findInst "${prefix}_$::name_counter"] ne "NULL"} {
    incr ::name_counter
  }
  return "${prefix}_$::name_counter"
}
set name_counter 0

# Insert a cell before loads
proc insert_cell {net loads master_name prefix {place ""}} {
  set block [ord::get_db_block]
  set name [new_name $prefix]
  set inst [odb::dbInst_create $block [master $master_name] $name]
  set output [odb::dbNet_create $block "${name}_net"]
  $output setSigType CLOCK
  foreach load $loads {
    $load disconnect
    $load connect $output
  }
  [$inst findITerm A] connect $net
  [$inst findITerm X] connect $output
  if {$place eq "" && [driver_of $net] ne ""} {
    set place [location [[driver_of $net] getInst]]
  } elseif {$place eq ""} {
    set place [location [[lindex $loads 0] getInst]]
  }
  $inst setLocation {*}$place
  $inst setPlacementStatus PLACED
  return $inst
}

# CONSTRAINTS
# The scan controls are left free, as in placement, so that repair also sees the shift paths.
set sdc_file [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "flow/constraints/func.sdc"}]
read_sdc $sdc_file
unset_case_analysis [get_ports {scan_en test_mode}]

# ROOT GATES AT THE CLOCK ENTRY
set clock_port [$block findBTerm core_clk]
set port_net [$clock_port getNet]
set pin_box [[lindex [$clock_port getBPins] 0] getBBox]
set entry_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set core_bottom [[$block getCoreArea] yMin]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Gates inside rfc_clock_gate
set root_gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" && [string match *.u_gate [$inst getName]]} {
    lappend root_gates $inst
  }
}
set root_gates [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $root_gates]
if {[llength $root_gates] == 0} {
  error "no root clock gates found"
}

# Rows above the clock pin, eight gates a row: the root gates, then their macro copies, then
# their enable flops, each block as many rows deep as the gates take.
set gate_rows [expr {([llength $root_gates] + 7) / 8}]
set column 0
foreach gate $root_gates {
  set x [expr {$entry_x + ($column % 8 - 4) * 12 * $dbu}]
  set y [expr {$core_bottom + (3 + $column / 8) * $row_height}]
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  incr column
}

# Each root gate's enable flop, with any buffers and inverters in between, goes beside the
# gate, so that the enable reaches the gate early in the cycle. A set-type enable flop is
# synthesized as a reset flop and an inverter.
set enable_flops 0
foreach gate $root_gates {
  lassign [$gate getLocation] x y
  set net [[$gate findITerm GATE] getNet]
  while {$net ne "NULL" && [set driver [driver_of $net]] ne ""} {
    set inst [$driver getInst]
    set flop [expr {[[$inst getMaster] findMTerm CLK] ne "NULL"}]
    if {!$flop && ![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
      break
    }
    $inst setLocation $x [expr {$y + 2 * $gate_rows * $row_height}]
    if {$flop} {
      incr enable_flops
      break
    }
    set net [[$inst findITerm A] getNet]
  }
}
puts "enable flops beside their root gates: $enable_flops of [llength $root_gates]"
if {$enable_flops < [llength $root_gates]} {
  error "[expr {[llength $root_gates] - $enable_flops}] root gates have no enable flop behind buffers and inverters"
}
set entry_place [list $entry_x [expr {$core_bottom + $row_height}]]

# MACRO CLOCK PINS
# The SRAM clock pins leave the balanced tree for a copy of their unit's root gate at the
# entry, fed ahead of every register, because a macro needs about 1 ns of input hold.
set memory_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin {A_CLK A_BIST_CLK} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    set gate [[driver_of $net] getInst]
    if {[lsearch -exact $root_gates $gate] < 0 || [[$gate findITerm CLK] getNet] ne $port_net} {
      error "[$inst getName]/$pin is not clocked by a root gate on core_clk"
    }
    $iterm disconnect
    dict lappend memory_gates [$gate getName] $iterm
  }
}

# ENTRY BUFFERS
set gate_loads {}
set register_loads {}
foreach load [loads_of $port_net] {
  if {[lsearch -exact $root_gates [$load getInst]] >= 0} {
    lappend gate_loads $load
  } else {
    lappend register_loads $load
  }
}
lassign $entry_place x y
set gate_buffer [insert_cell $port_net $gate_loads sg13g2_buf_16 clock_entry $entry_place]

# The other gates and the ungated registers go in groups by place, each behind a buffer of its
# own at the entry and with a tree of its own: those within 700 um of the entry, and the rest
# below and above 900 um. One tree over the whole L reached a register beside the pin over
# 2,575 um of trunk in release run 1.5, and latency balancing then added delay to it anyway.
set register_groups {}
foreach load $register_loads {
  lassign [location [$load getInst]] load_x load_y
  set distance [expr {(abs($load_x - $x) + abs($load_y - $y)) / double($dbu)}]
  if {$distance <= 700} {
    dict lappend register_groups near $load
  } elseif {$load_y < 900 * $dbu} {
    dict lappend register_groups lower $load
  } else {
    dict lappend register_groups upper $load
  }
}
set register_buffers {}
set offset 24
foreach group {near lower upper} {
  if {[dict exists $register_groups $group]} {
    set loads [dict get $register_groups $group]
    lappend register_buffers [insert_cell $port_net $loads sg13g2_buf_16 clock_entry [list [expr {$x + $offset * $dbu}] $y]]
    puts "ungated group $group: [llength $loads] loads"
    incr offset 12
  }
}
set memory_buffer [insert_cell $port_net {} sg13g2_buf_8 clock_entry [list [expr {$x - 24 * $dbu}] $y]]
set gate_net [[$gate_buffer findITerm X] getNet]
set memory_net [[$memory_buffer findITerm X] getNet]

# Macro copies of root gates
set memory_copies {}
dict for {gate_name pins} $memory_gates {
  set gate [$block findInst $gate_name]
  set copy [odb::dbInst_create $block [master sg13g2_slgcp_1] "${gate_name}_memory"]
  set net [odb::dbNet_create $block "[[[$gate findITerm GCLK] getNet] getName]_memory"]
  $net setSigType CLOCK
  foreach pin {GATE SCE} {
    [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
  }
  [$copy findITerm CLK] connect $memory_net
  [$copy findITerm GCLK] connect $net
  foreach iterm $pins {
    $iterm connect $net
  }
  lassign [$gate getLocation] x y
  $copy setLocation $x [expr {$y + $gate_rows * $row_height}]
  $copy setPlacementStatus PLACED
  lappend memory_copies $copy
}

# Each gate at the entry drives its tree through a strong buffer beside it, because the gate
# is weak and its tree starts far away. A root gate that feeds other root gates (the output
# gate feeds the lane gates) drives those directly, so that they stay at the entry too.
set entry_nets [list $port_net $gate_net $memory_net]
set register_entry_nets [list $port_net $gate_net]
set spur_nets {}
foreach gate [concat $root_gates $memory_copies] {
  set net [[$gate findITerm GCLK] getNet]
  set others {}
  foreach load [loads_of $net] {
    if {[lsearch -exact $root_gates [$load getInst]] < 0} {
      lappend others $load
    }
  }
  set buffer [insert_cell $net $others sg13g2_buf_16 clock_entry [location $gate]]
  lappend entry_nets $net
  if {[lsearch -exact $memory_copies $gate] >= 0} {
    lappend spur_nets [[$buffer findITerm X] getNet]
  } else {
    lappend register_entry_nets $net
  }
}
detailed_placement

# MACRO SPURS
# Each macro copy drives its macros over one repeated spur, which visits the macros nearest
# first, so that no macro waits on a balanced tree: the farthest macro clock pin sets the
# register insertion (macro lead). Every macro's two clock pins get a buffer of their own
# beside them, because in release run 1.2 the tree's long leaf wires gave the arm B macros
# 0.776 ns at A_CLK and A_BIST_CLK against their Liberty limit of 0.595 ns.
set spur_spacing [expr {400 * $dbu}]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_boxes [$inst getBBox]
  }
}

# Points of a leg, across first or up first
proc leg_points {x y tap_x tap_y steps across_first} {
  set points {}
  set dx [expr {$tap_x - $x}]
  set dy [expr {$tap_y - $y}]
  set length [expr {abs($dx) + abs($dy)}]
  set first [expr {$across_first ? abs($dx) : abs($dy)}]
  for {set step 1} {$step < $steps} {incr step} {
    set along [expr {$length * $step / $steps}]
    if {$along <= $first} {
      set part $along
      set rest 0
    } else {
      set part $first
      set rest [expr {$along - $first}]
    }
    if {$across_first} {
      lappend points [list [expr {$x + ($dx < 0 ? -$part : $part)}] [expr {$y + ($dy < 0 ? -$rest : $rest)}]]
    } else {
      lappend points [list [expr {$x + ($dx < 0 ? -$rest : $rest)}] [expr {$y + ($dy < 0 ? -$part : $part)}]]
    }
  }
  return $points
}

proc on_macro {x y} {
  foreach box $::macro_boxes {
    if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
      return $box
    }
  }
  return ""
}

# A repeater that still falls on a macro goes to the macro's nearest edge inside the core.
proc off_macros {x y} {
  set box [on_macro $x $y]
  if {$box eq ""} {
    return [list $x $y]
  }
  set core [[ord::get_db_block] getCoreArea]
  set margin [expr {5 * $::dbu}]
  set moves {}
  foreach {distance new_x new_y} [list \
      [expr {$x - [$box xMin]}] [expr {[$box xMin] - $margin}] $y \
      [expr {[$box xMax] - $x}] [expr {[$box xMax] + $margin}] $y \
      [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $margin}] \
      [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $margin}]] {
    if {$new_x > [$core xMin] && $new_x < [$core xMax] && $new_y > [$core yMin] && $new_y < [$core yMax]} {
      lappend moves [list $distance $new_x $new_y]
    }
  }
  if {[llength $moves] == 0} {
    return [list $x $y]
  }
  return [lrange [lindex [lsort -integer -index 0 $moves] 0] 1 2]
}

set spur_repeaters 0
set macro_clock_buffers 0
foreach net $spur_nets {
  set taps {}
  set macros {}
  foreach load [loads_of $net] {
    dict lappend macros [[$load getInst] getName] $load
  }
  dict for {name pins} $macros {
    set sum_x 0
    set sum_y 0
    foreach iterm $pins {
      lassign [$iterm getAvgXY] found pin_x pin_y
      set sum_x [expr {$sum_x + $pin_x}]
      set sum_y [expr {$sum_y + $pin_y}]
      $iterm disconnect
    }
    lappend taps [list [expr {round($sum_x / [llength $pins])}] [expr {round($sum_y / [llength $pins])}] $pins]
  }
  lassign [location [[driver_of $net] getInst]] x y
  while {[llength $taps] > 0} {
    set nearest 0
    set least ""
    for {set index 0} {$index < [llength $taps]} {incr index} {
      lassign [lindex $taps $index] tap_x tap_y
      set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
      if {$least eq "" || $distance < $least} {
        set least $distance
        set nearest $index
      }
    }
    lassign [lindex $taps $nearest] tap_x tap_y pins
    set taps [lreplace $taps $nearest $nearest]

    # Repeaters along the leg, on the bend that crosses fewer macros
    set steps [expr {int(ceil(double($least) / $spur_spacing))}]
    set best ""
    foreach across_first {1 0} {
      set points [leg_points $x $y $tap_x $tap_y $steps $across_first]
      set covered 0
      foreach point $points {
        if {[on_macro {*}$point] ne ""} {
          incr covered
        }
      }
      if {$best eq "" || $covered < $best} {
        set best $covered
        set leg $points
      }
    }
    foreach point $leg {
      set repeater [insert_cell $net {} sg13g2_buf_8 clock_spur [off_macros {*}$point]]
      set net [[$repeater findITerm X] getNet]
      incr spur_repeaters
    }
    set buffer [insert_cell $net {} sg13g2_buf_4 clock_macro [list $tap_x $tap_y]]
    foreach iterm $pins {
      $iterm connect [[$buffer findITerm X] getNet]
    }
    incr macro_clock_buffers
    set x $tap_x
    set y $tap_y
  }
}
puts "macro spurs: [llength $spur_nets], $spur_repeaters repeaters, $macro_clock_buffers macro clock pin buffers"
detailed_placement

# TREE NETS
set tree_nets {}
set pending [list [[$block findBTerm afe_clk] getNet]]
foreach net $register_entry_nets {
  foreach load [loads_of $net] {
    set output [[$load getInst] findITerm [expr {[[$load getMTerm] getName] eq "CLK" ? "GCLK" : "X"}]]
    if {$output ne "NULL" && [$output getNet] ne "NULL" && [lsearch -exact $entry_nets [$output getNet]] < 0} {
      lappend pending [$output getNet]
    }
  }
}
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[lsearch -exact $tree_nets $net] >= 0} {
    continue
  }
  lappend tree_nets $net
  foreach load [loads_of $net] {
    if {[[[$load getInst] getMaster] getName] eq "sg13g2_slgcp_1" && [[$load getMTerm] getName] eq "CLK"} {
      lappend pending [[[$load getInst] findITerm GCLK] getNet]
    }
  }
}
set tree_names {}
foreach net $tree_nets {
  lappend tree_names [$net getName]
}
puts "clock entry: [llength $root_gates] root gates, [llength $memory_copies] macro gates, [llength $tree_nets] tree nets"

# CLOCK TREE
# Places of the entry cells
set entry_cells {}
foreach inst [$block getInsts] {
  if {[string match clock_entry_* [$inst getName]] || [string match *.u_gate [$inst getName]] \
      || [string match *.u_gate_memory [$inst getName]]} {
    lappend entry_cells $inst [$inst getLocation]
  }
}

# Leaf clusters hold at most 8 sinks, because the Liberty fanout limit of 8 binds the tree too.
# The tree builder's own choice was sg13g2_buf_16 at every level of release run 1.3 (2,511
# cells, 113,899 um2), so leaves take sg13g2_buf_4 and the levels above sg13g2_buf_8, at most
# 400 um apart. Dummy loads are left out, because they only add switched capacitance (612
# cells in release run 1.3).
clock_tree_synthesis -clk_nets [join $tree_names " "] \
  -root_buf sg13g2_buf_8 -tree_buf sg13g2_buf_8 -buf_list {sg13g2_buf_4 sg13g2_buf_8} \
  -sink_clustering_buffer sg13g2_buf_4 -sink_clustering_enable -sink_clustering_size 8 \
  -distance_between_buffers 400 -dont_use_dummy_load -apply_ndr none

# The tree builder moves each tree's driver to the tree's root, so the entry cells go back in
# place and their long wires to the roots are buffered.
foreach {inst place} $entry_cells {
  $inst setLocation {*}$place
}

# BRANCH FANOUT
# The tree builder's first branch point can drive 16 buffers, against the Liberty fanout limit
# of 8 (clkbuf_0__34431_ in the release run). Such a buffer's loads are split by position into
# groups of 8 at most, each behind a buffer of its own size, which adds one level to every
# branch below it alike.
set split_buffers 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm X] getNet]
  set loads [loads_of $net]
  if {[llength $loads] <= 8} {
    continue
  }
  set placed {}
  foreach load $loads {
    lappend placed [list $load {*}[location [$load getInst]]]
  }
  set placed [lsort -integer -index 1 $placed]
  set groups [expr {([llength $placed] + 7) / 8}]
  set size [expr {([llength $placed] + $groups - 1) / $groups}]
  for {set first 0} {$first < [llength $placed]} {incr first $size} {
    set group [lrange $placed $first [expr {$first + $size - 1}]]
    set sum_x 0
    set sum_y 0
    foreach load $group {
      set sum_x [expr {$sum_x + [lindex $load 1]}]
      set sum_y [expr {$sum_y + [lindex $load 2]}]
    }
    set centre [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
    insert_cell $net [lmap load $group {lindex $load 0}] [[$inst getMaster] getName] clock_split $centre
    incr split_buffers
  }
}
puts "branch buffers for fanout: $split_buffers"
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Long clock wires take sg13g2_buf_8 at most 400 um apart, as the trees do. The repair's own
# choice, sg13g2_buf_16, runs in every cycle on the trunk at twice the input capacitance.
set_dont_use sg13g2_buf_16
repair_clock_nets -max_wire_length 400
unset_dont_use sg13g2_buf_16
detailed_placement
estimate_parasitics -placement
puts "clock tree: [expr {[clock seconds] - $start}] s"

# LATENCY BALANCING
# Early registers get delay until every register of a clock has the latency of the latest
# (slow corner, late, rising). Each tree is built on its own, so registers behind fewer gate
# levels or nearer the entry clock early.
proc is_register_clock {iterm} {
  set master [[$iterm getInst] getMaster]
  return [expr {[[$iterm getMTerm] getName] eq "CLK" && ![$master isBlock] && [$master getName] ne "sg13g2_slgcp_1"}]
}

# Clock net beyond a load
proc clock_output {iterm} {
  set inst [$iterm getInst]
  set name [[$inst getMaster] getName]
  if {$name eq "sg13g2_slgcp_1" && [[$iterm getMTerm] getName] eq "CLK"} {
    return [[$inst findITerm GCLK] getNet]
  }
  if {[regexp {^sg13g2_(buf|dlygate)} $name]} {
    return [[$inst findITerm X] getNet]
  }
  return ""
}

# Registers below a net
proc clock_sinks {net} {
  set sinks {}
  foreach load [loads_of $net] {
    if {[is_register_clock $load]} {
      lappend sinks $load
    } else {
      set output [clock_output $load]
      if {$output ne "" && $output ne "NULL"} {
        lappend sinks {*}[clock_sinks $output]
      }
    }
  }
  return $sinks
}

proc pin_latency {iterm} {
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  return [expr {$path eq "NULL" ? "" : [$path arrival] * 1e9}]
}

# Latency of every sink
proc time_sinks {sinks} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  array unset ::latency
  set latencies {}
  foreach sink $sinks {
    set latency [pin_latency $sink]
    if {$latency ne ""} {
      set ::latency($sink) $latency
      lappend latencies $latency
    }
  }
  set latencies [lsort -real $latencies]
  return [list [lindex $latencies 0] [lindex $latencies end]]
}

# Extra delay a load needs
proc load_need {iterm target} {
  if {[is_register_clock $iterm]} {
    return [expr {[info exists ::latency($iterm)] ? $target - $::latency($iterm) : ""}]
  }
  set output [clock_output $iterm]
  if {$output eq "" || $output eq "NULL"} {
    return ""
  }
  return [net_need $output $target]
}

proc net_need {net target} {
  set least ""
  foreach load [loads_of $net] {
    set need [load_need $load $target]
    if {$need ne "" && ($least eq "" || $need < $least)} {
      set least $need
    }
  }
  return $least
}

# Delay chain ahead of loads
proc add_delay {net loads delay} {
  set leaves 1
  foreach load $loads {
    if {![is_register_clock $load]} {
      set leaves 0
    }
  }
  # A leaf's buffer goes to the centre of its registers, because at the driver it sat 280 um
  # from the root gates' enable flops in the release run, whose clock pins then read 223 ps
  # of slew.
  if {$delay < 0.4 && $leaves && [llength $loads] <= 8} {
    set sum_x 0
    set sum_y 0
    foreach load $loads {
      lassign [location [$load getInst]] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set centre [list [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]]
    insert_cell $net $loads sg13g2_buf_4 clock_delay $centre
    incr ::delay_cells
    return 0.17
  }
  set last [insert_cell $net $loads sg13g2_buf_8 clock_delay]
  set added 0.14
  set first $last
  foreach {master step} {sg13g2_dlygate4sd3_1 0.6 sg13g2_dlygate4sd1_1 0.21 sg13g2_buf_2 0.095} {
    while {$delay - $added >= $step - 0.04} {
      set first [insert_cell $net [list [$first findITerm A]] $master clock_delay]
      set added [expr {$added + $step}]
      incr ::delay_cells
    }
  }
  incr ::delay_cells
  return $added
}

# Delay goes behind a clock gate, where it stops with its registers' clock but leaves the
# gate's enable that much less of the cycle. The first layout put it ahead, where it runs in
# every cycle, and its 1,235 delay cells took 2.5 mW at idle (run record: First layout of the
# full design).
proc balance {net target added least} {
  set need [net_need $net $target]
  if {$need ne "" && $need - $added >= $least} {
    set loads [loads_of $net]
    set added [expr {$added + [add_delay $net $loads [expr {$need - $added}]]}]
    set net [[lindex $loads 0] getNet]
  }
  set early {}
  set need ""
  foreach load [loads_of $net] {
    if {[is_register_clock $load]} {
      set extra [load_need $load $target]
      if {$extra ne "" && $extra - $added >= $least} {
        lappend early $load
        set need [expr {$need eq "" ? $extra : min($need, $extra)}]
      }
    } else {
      set output [clock_output $load]
      if {$output eq "" || $output eq "NULL"} {
        continue
      }
      balance $output $target $added $least
    }
  }
  if {[llength $early] > 0} {
    add_delay $net $early [expr {$need - $added}]
  }
}

# Two passes per clock. A third pass at 0.1 ns took 330 delay cells for 0.07 ns less spread
# on release run 1.3's placement, which timing repair covers at a smaller cost.
set delay_cells 0
foreach clock_name {core_clk afe_clk} {
  set root [[$block findBTerm $clock_name] getNet]
  set sinks [clock_sinks $root]
  lassign [time_sinks $sinks] earliest latest
  puts [format "%s: %d registers, latency %.3f to %.3f ns" $clock_name [llength $sinks] $earliest $latest]
  foreach least {0.3 0.15} {
    balance $root $latest 0 $least
    lassign [time_sinks $sinks] earliest latest
    puts [format "%s: latency %.3f to %.3f ns after a pass, %d delay cells in all" $clock_name $earliest $latest $delay_cells]
  }
}

# MACRO CLOCK OFFSET
proc macro_latest {} {
  set latest 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      foreach pin {A_CLK A_BIST_CLK} {
        set latest [expr {max($latest, [pin_latency [$inst findITerm $pin]])}]
      }
    }
  }
  return $latest
}

# Insertion follows from the macro lead. Delay cells go ahead of the root gates and the
# ungated buffer, as one chain on the register side of the entry, until every macro clock pin
# leads the earliest core_clk register by 1.5 ns. A macro needs at least 1.1 ns at the slow
# corner (about half as much at the fast corner), and the rest is margin for routing, which
# took 0.29 ns of the lead in release run 1.3. A larger lead turns into hold misses on the
# macro read data at the fast corner, so the chain grows in small steps.
set least_lead 1.5
set core_sinks [clock_sinks $port_net]
set register_side [list [$gate_buffer findITerm A]]
foreach buffer $register_buffers {
  lappend register_side [$buffer findITerm A]
}
set side_net $port_net
set lead_cells 0
while 1 {
  lassign [time_sinks $core_sinks] earliest latest
  set macro_latency [macro_latest]
  set lead [expr {$earliest - $macro_latency}]
  puts [format "core_clk: registers %.3f to %.3f ns, latest macro clock pin %.3f ns, lead %.3f ns" \
    $earliest $latest $macro_latency $lead]
  if {$lead >= $least_lead} {
    break
  }
  set cell [insert_cell $side_net $register_side sg13g2_dlygate4sd1_1 clock_delay $entry_place]
  set side_net [[$cell findITerm X] getNet]
  incr lead_cells
}
puts "lead chain: $lead_cells delay cells"
puts "clock tree balanced: [expr {[clock seconds] - $start}] s"
detailed_placement

# TIMING REPAIR
# Slack at both corners
proc report_slack {label} {
  foreach corner {slow fast} {
    puts [format "%s, %s corner: worst setup slack %.3f ns, total %.3f ns, worst hold slack %.3f ns" $label $corner \
      [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] max]] \
      [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]]]
  }
}

# Port delays count from the mean register latency once the tree is built, so the
# constraints are read again.
set ::clock_tree_built 1
read_sdc $sdc_file
unset_case_analysis [get_ports {scan_en test_mode}]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_slack "clock tree"

# Slew, capacitance and fanout are repaired first, because moving the clock gates to their
# registers stretched the test-enable nets past the transition limit.
set cells_before [llength [$block getInsts]]
repair_design
repair_timing -setup -repair_tns 100 -max_passes 5

# Chains of rebuffer cells that setup repair strings on a side path are removed, and setup is
# repaired again without new buffering, because such chains fail timing themselves.
set chained {}
foreach inst [$block getInsts] {
  if {[string match rebuffer* [$inst getName]]} {
    set loads [loads_of [[$inst findITerm X] getNet]]
    if {[llength $loads] == 1 && [string match rebuffer* [[[lindex $loads 0] getInst] getName]]} {
      lappend chained [$inst getName]
    }
  }
}
puts "rebuffer chains: [llength $chained] cells removed"
if {[llength $chained] > 0} {
  remove_buffers {*}$chained
  estimate_parasitics -placement
  repair_timing -setup -repair_tns 100 -max_passes 5 -skip_buffering
}

# Hold and legalization
repair_timing -hold -hold_margin 0.1
detailed_placement
optimize_mirroring
check_placement -verbose
puts "timing repair added [expr {[llength [$block getInsts]] - $cells_before}] cells"

# CLOCK WIRING
# Every clock net above the leaves (the trunk, the macro spurs and each tree's upper levels)
# takes double spacing on Metal4 and Metal5, where global routing keeps it. Leaf nets, which
# reach register clock pins or macro clock buffers' pins, keep the default rule. The rule is
# set after repair, because repair on a tree with non-default rules stopped with ODB-0445.
create_ndr -name clock_double \
  -width {Metal1 0.16 Metal2 0.2 Metal3 0.2 Metal4 0.2 Metal5 0.2} \
  -spacing {Metal1 0.18 Metal2 0.21 Metal3 0.21 Metal4 0.42 Metal5 0.42}
set clock_rule [$block findNonDefaultRule clock_double]

# Clock nets from both ports
set clock_nets {}
set pending [list $port_net [[$block findBTerm afe_clk] getNet]]
while {[llength $pending] > 0} {
  set net [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  if {[dict exists $clock_nets [$net getName]]} {
    continue
  }
  set leaf 0
  foreach load [loads_of $net] {
    set output [clock_output $load]
    if {$output ne "" && $output ne "NULL"} {
      lappend pending $output
    } elseif {[[$load getMTerm] getName] in {CLK A_CLK A_BIST_CLK}} {
      set leaf 1
    }
  }
  dict set clock_nets [$net getName] [list $net $leaf]
}
set upper 0
dict for {name entry} $clock_nets {
  lassign $entry net leaf
  if {!$leaf} {
    $net setNonDefaultRule $clock_rule
    incr upper
  }
}
puts "clock nets: [dict size $clock_nets], [expr {$upper}] above the leaves with the double-spacing rule"

# REPORTS
estimate_parasitics -placement
report_slack "clock tree after repair"
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Macro lead
lassign [time_sinks $core_sinks] earliest latest
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {[[$inst getMaster] isBlock]} {
    puts [format "macro clock pin %-50s %.3f ns" [$inst getName] [pin_latency [$inst findITerm A_CLK]]]
  }
}
puts [format "macro lead: registers %.3f to %.3f ns, latest macro clock pin %.3f ns, lead %.3f ns" \
  $earliest $latest [macro_latest] [expr {$earliest - [macro_latest]}]]

# Hold at the macro inputs
set macro_inputs {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![string match *CLK [[$iterm getMTerm] getName]]} {
      lappend macro_inputs [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
  }
}
foreach corner {slow fast} {
  puts "hold at the macro inputs, $corner corner"
  report_checks -path_delay min -to $macro_inputs -scenes $corner -format end -group_path_count 3 -digits 3
}

# Paths across the L
# Registers by part of the L: lower left, upper left (arm A) and lower right (arm B)
set notch_x [expr {[[$block getDieArea] xMax] / 2}]
set notch_y [expr {[[$block getDieArea] yMax] / 2}]
foreach part {LL UL LR} {
  set part_cells($part) {}
}
foreach pin [sta::all_registers -clock_pins] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {[$inst getMaster] eq "NULL" || [[$inst getMaster] isBlock]} {
    continue
  }
  lassign [location $inst] x y
  set part [expr {$y >= $notch_y ? "UL" : ($x >= $notch_x ? "LR" : "LL")}]
  lappend part_cells($part) [$pin instance]
}
foreach {from to} {UL LR LR UL UL LL LL UL LR LL LL LR} {
  puts "setup from $from to $to, slow corner"
  report_checks -path_delay max -from $part_cells($from) -to $part_cells($to) -scenes slow -format end \
    -group_path_count 1 -digits 3
}
report_checks -path_delay max -scenes slow -group_path_count 3 -format full_clock_expanded \
  -fields {slew cap input_pin fanout} -digits 3
report_checks -path_delay min -scenes fast -group_path_count 3 -format full_clock_expanded \
  -fields {slew cap input_pin fanout} -digits 3
puts "clock tree stage: [expr {[clock seconds] - $start}] s"

write_db $build_dir/cts.odb
write_verilog $build_dir/cts.v
