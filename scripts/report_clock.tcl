set stage_input [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "cts.odb"}]
source [file join [file dirname [info script]] .. flow setup.tcl]

set block [ord::get_db_block]
set corners {slow fast}

# CONSTRAINTS AND PARASITICS
set ::clock_tree_built 1
read_sdc flow/constraints/func.sdc
set_propagated_clock [all_clocks]
set spef_files {}
foreach corner $corners {
  set spef [file join $build_dir [file rootname $stage_input]_$corner.spef]
  if {[file exists $spef]} {
    lappend spef_files $corner $spef
  }
}
if {[llength $spef_files] == 2 * [llength $corners]} {
  foreach {corner spef} $spef_files {
    read_spef -corner $corner $spef
  }
  set parasitics "extracted"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
sta::worst_slack_cmd max

# Clock latency at a pin
proc latency {pin clock corner side} {
  set found ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> path_corner path_clock]
        && $path_corner eq $corner && $path_clock eq $clock} {
      set time [expr {[$path arrival] * 1e9}]
      set found [expr {$found eq "" ? $time : ($side eq "max" ? max($found, $time) : min($found, $time))}]
    }
  }
  $paths finish
  return $found
}

# Earliest, mean and latest
proc summary {values} {
  set values [lsort -real $values]
  set total 0.0
  foreach value $values {
    set total [expr {$total + $value}]
  }
  return [list [lindex $values 0] [expr {$total / [llength $values]}] [lindex $values end]]
}

# REGISTERS
set registers {}
foreach pin [sta::all_registers -clock_pins] {
  set master [[[$pin instance] cell] name]
  if {$master ne "sg13g2_slgcp_1" && ![string match RM_* $master]} {
    lappend registers $pin
  }
}
puts "Clock latency at register clock pins, rising edge, parasitics $parasitics"
puts [format "%-10s %-6s %9s %9s %9s %9s %9s" clock corner registers earliest mean latest skew]
foreach clock {core_clk afe_clk} {
  foreach corner $corners {
    set values {}
    foreach pin $registers {
      set time [latency $pin $clock $corner max]
      if {$time ne ""} {
        lappend values $time
        set register_latency($clock,$corner,[sta::get_full_name $pin]) $time
      }
    }
    if {[llength $values] == 0} {
      error "no register is clocked by $clock"
    }
    lassign [summary $values] earliest mean latest
    set clock_mean($clock,$corner) $mean
    puts [format "%-10s %-6s %9d %9.3f %9.3f %9.3f %9.3f" $clock $corner [llength $values] $earliest $mean $latest \
      [expr {$latest - $earliest}]]
  }
}

# MACROS
# Lead is the earliest latency of the registers that drive the macro or take its read data,
# less the macro clock pin's, both late and at the same corner.
puts ""
puts "Macro clock pins against the registers around each macro"
puts [format "%-46s %-10s %-6s %9s %9s %9s %9s" macro pin corner latency registers earliest lead]
set least_lead ""
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }

  # Registers around the macro
  set name [$inst getName]
  set inputs {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [get_pins -quiet "$name/[[$iterm getMTerm] getName]"]
    if {$pin eq ""} {
      continue
    }
    if {[$iterm isInputSignal] && ![string match *CLK [[$iterm getMTerm] getName]]} {
      lappend inputs $pin
    } elseif {[$iterm isOutputSignal]} {
      lappend outputs $pin
    }
  }
  set around {}
  foreach pin [concat [get_fanin -to $inputs -startpoints_only -flat] [get_fanout -from $outputs -endpoints_only -flat]] {
    if {![$pin is_top_level_port]} {
      lappend around "[sta::get_full_name [$pin instance]]/CLK"
    }
  }
  set around [lsort -unique $around]

  # Lead of each clock pin
  foreach pin_name {A_CLK A_BIST_CLK} {
    set pin [get_pins "$name/$pin_name"]
    foreach corner $corners {
      set macro [latency $pin core_clk $corner max]
      set times {}
      foreach register $around {
        if {[info exists register_latency(core_clk,$corner,$register)]} {
          lappend times $register_latency(core_clk,$corner,$register)
        }
      }
      if {$macro eq "" || [llength $times] == 0} {
        error "$name/$pin_name: no clock arrival or no register around it at $corner"
      }
      set earliest [lindex [summary $times] 0]
      set lead [expr {$earliest - $macro}]
      if {$corner eq "slow"} {
        set least_lead [expr {$least_lead eq "" ? $lead : min($least_lead, $lead)}]
      }
      puts [format "%-46s %-10s %-6s %9.3f %9d %9.3f %9.3f" $name $pin_name $corner $macro [llength $times] $earliest $lead]
    }
  }
}
puts ""

# VERDICT
# Every macro clock pin must lead the registers around it by at least 1.1 ns.
set lead_wanted 1.1
if {$least_lead eq ""} {
  puts "FAIL report_clock: no macro clock lead measured"
  exit 1
}
puts [format "least macro lead at the slow corner: %.3f ns (at least %.1f ns wanted)" $least_lead $lead_wanted]
if {$least_lead < $lead_wanted} {
  puts "FAIL report_clock: least macro lead [format %.3f $least_lead] ns"
  exit 1
}
puts "PASS report_clock"
