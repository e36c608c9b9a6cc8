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
set band_height 100.0
proc band_order {flops} {
  set keyed {}
  foreach flop $flops {
    set inst [lindex $flop 0]
    lassign [$inst getLocation] x y
    set band [expr {int($y / ($::band_height * $::dbu))}]
    set key [expr {($band % 2) ? -$x : $x}]
    lappend keyed [list $band $key $flop]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# Equal chains per clock
set chains {}
set core_flops [band_order [lsearch -all -inline -index 1 $scan_flops core_clk]]
set afe_flops [band_order [lsearch -all -inline -index 1 $scan_flops afe_clk]]
if {[llength $core_flops] + [llength $afe_flops] != [llength $scan_flops]} {
  error "scan flops on a clock other than core_clk or afe_clk"
}
set core_chains 7
set length [expr {int(ceil(double([llength $core_flops]) / $core_chains))}]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  lappend chains [lrange $core_flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
}
lappend chains $afe_flops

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
