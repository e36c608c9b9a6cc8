set mode $::env(MODE)
set corner $::env(CORNER)
set views_dir $::env(VIEWS_DIR)
set work_dir $::env(VIEWS_CHECK_DIR)
set sdc $work_dir/top_${mode}_$corner.sdc
set failures 0
source [file join [file dirname [info script]] views_interface.tcl]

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

proc listed {items} {
  set shown [lrange $items 0 7]
  if {[llength $items] > 8} {
    lappend shown "and [expr {[llength $items] - 8}] more"
  }
  return [join $shown {, }]
}

# Corner and input files
set cell_corners {slow slow_1p08V_125C fast fast_1p32V_m40C}
if {![dict exists $cell_corners $corner]} {
  stop "no corner $corner"
}
foreach file [list $views_dir/rfc.lef $views_dir/rfc_$corner.lib $sdc] {
  if {![file readable $file]} {
    stop "cannot read $file"
  }
}

# VIEWS
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
read_lef $views_dir/rfc.lef
read_liberty $platform_dir/lib/sg13g2_stdcell_[dict get $cell_corners $corner].lib
read_liberty $views_dir/rfc_$corner.lib
set master [[ord::get_db] findMaster rfc]
set model [get_lib_cells -quiet rfc_$corner/rfc]
if {$master eq "NULL" || $model eq ""} {
  stop "no block rfc in the abstract or the model"
}

# TOP NETLIST
# Bus widths from the abstract
set widths {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$mterm getName]
  set direction [string tolower [$mterm getIoType]]
  if {[regexp {^(.+)\[(\d+)\]$} $name -> bus bit]} {
    if {![dict exists $widths $bus] || $bit + 1 > [lindex [dict get $widths $bus] 1]} {
      dict set widths $bus [list $direction [expr {$bit + 1}]]
    }
  } else {
    dict set widths $name [list $direction 0]
  }
}

# Top module around the block
set netlist $work_dir/rfc_top.v
set output [open $netlist w]
puts $output "module rfc_top ([join [dict keys $widths] {, }]);"
dict for {name entry} $widths {
  lassign $entry direction width
  puts $output [expr {$width ? "  $direction \[[expr {$width - 1}]:0\] $name;" : "  $direction $name;"}]
}
set connections {}
dict for {name entry} $widths {
  lappend connections ".$name\($name\)"
}
puts $output "  rfc u_rfc ([join $connections {, }]);"
puts $output "endmodule"
close $output
read_verilog $netlist
if {[catch {link_design rfc_top} message]} {
  stop "link_design rfc_top with the block's views: $message"
}

# ABSTRACT AGAINST MODEL
# Abstract pins in the model
set differ {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$mterm getName]
  set port [get_lib_pins -quiet rfc_$corner/rfc/$name]
  if {$port eq ""} {
    lappend differ "$name not in the model"
  } elseif {[get_property $port direction] ne [string tolower [$mterm getIoType]]} {
    lappend differ "$name [string tolower [$mterm getIoType]] in the abstract, [get_property $port direction] in the model"
  }
}

# Model pins in the abstract
set model_pins {}
foreach port [get_lib_pins rfc_$corner/rfc/*] {
  set bits [expr {[$port is_bus] ? [get_lib_pins rfc_$corner/rfc/[get_name $port]\[*\]] : [list $port]}]
  foreach bit $bits {
    dict set model_pins [get_name $bit] 1
  }
}
foreach name [dict keys $model_pins] {
  if {[$master findMTerm $name] eq "NULL"} {
    lappend differ "$name not in the abstract"
  }
}
check [expr {$differ eq ""}] "abstract and model of corner $corner have the same [dict size $model_pins] pins ([listed $differ])"

# CONSTRAINTS
# Warnings while reading count
set ::sdc_warnings {}
rename ::sta::sta_warn ::sta::sta_warn_reported
proc ::sta::sta_warn {id message} {
  lappend ::sdc_warnings "STA-$id $message"
  ::sta::sta_warn_reported $id $message
}
set status [catch {read_sdc $sdc} message]
rename ::sta::sta_warn {}
rename ::sta::sta_warn_reported ::sta::sta_warn

# Clocks are propagated, so that the model's arcs keep the block's own insertion delay. With
# ideal clocks OpenSTA takes the model's earliest tree path off a setup check and its latest
# off a hold check, which credits up to the whole spread of the tree.
set_propagated_clock [all_clocks]
check [expr {!$status && $::sdc_warnings eq ""}] \
  "outside delays of mode $mode read at the top ([expr {$status ? $message : [listed $::sdc_warnings]}])"

# PORT PATHS
set clock_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_sources [get_full_name $source] [get_name $clock]
  }
}
# Launch clock of a path
proc launch_clock {path_end} {
  if {![regexp {^\S+ \S+ \S+ (\S+) } [[$path_end path] tag] -> clock]} {
    return ""
  }
  return $clock
}

# Paths of every timed port
set unchecked {}
set crossed {}
set missed {}
set worst {max {} min {}}
set ports_timed 0
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[dict exists $clock_sources $name] || $name in $constant_outputs || [sta::pin_case_logic_value [sta::get_port_pin $port]] in {0 1}} {
    continue
  }
  set direction [get_property $port direction]
  incr ports_timed
  set bounded_only 0
  foreach side {max min} {
    if {$direction eq "input"} {
      set paths [find_timing_paths -from $port -path_delay $side -unconstrained -group_path_count 1000]
    } else {
      set paths [find_timing_paths -to $port -path_delay $side -unconstrained -group_path_count 1000]
    }
    set constrained {}
    foreach path $paths {
      if {![$path is_unconstrained]} {
        lappend constrained $path
      }
    }

    # An asynchronous reset is bounded by set_max_delay and has no hold check.
    if {![llength $constrained]} {
      if {!($side eq "min" && $bounded_only)} {
        lappend unchecked "$name $side"
      }
      continue
    }
    set bounded_only 1
    foreach path $constrained {
      if {![$path is_path_delay]} {
        set bounded_only 0
        set launch [launch_clock $path]
        set target [get_name [$path target_clk]]
        if {$launch ne $target} {
          lappend crossed "$name launched by [expr {$launch eq "" ? "no clock" : $launch}], captured by $target"
        }
      }
      set slack_ns [sta::time_sta_ui [$path slack]]
      if {$slack_ns < 0} {
        lappend missed [format "%s %s %.3f ns" $name $side $slack_ns]
      }
      if {[dict get $worst $side] eq "" || $slack_ns < [lindex [dict get $worst $side] 0]} {
        dict set worst $side [list [format %.3f $slack_ns] $name]
      }
    }
  }
}
check [expr {$unchecked eq ""}] "each of $ports_timed ports reaches a check of the model in mode $mode ([llength $unchecked] do not: [listed $unchecked])"
check [expr {$crossed eq ""}] "each port timed on the clock of its own delay ([listed $crossed])"
check [expr {$missed eq ""}] [format "budgets met at the top, corner %s, mode %s: worst setup %s, hold %s ([listed $missed])" \
  $corner $mode [join [dict get $worst max] { ns at }] [join [dict get $worst min] { ns at }]]

# VERDICT
puts "$failures failed"
exit [expr {$failures > 0}]
