# Hold buffers of a database by the kind of path they delay
set database $::env(DATABASE)
if {![file exists $database]} {
  puts "FAIL hold_report: $database is missing"
  exit 1
}
read_db $database
set block [ord::get_db_block]

# Endpoints behind a hold buffer, through further hold buffers
proc endpoints {inst} {
  set found {}
  set net [[$inst findITerm X] getNet]
  if {$net eq "NULL"} {
    error "hold buffer [$inst getName] drives nothing"
  }
  foreach bterm [$net getBTerms] {
    lappend found port
  }
  foreach iterm [$net getITerms] {
    set load [$iterm getInst]
    if {$load eq $inst || ![$iterm isInputSignal]} {
      continue
    }
    if {[string match hold* [$load getName]]} {
      set found [concat $found [endpoints $load]]
    } elseif {[[$iterm getMTerm] getName] eq "SCD"} {
      lappend found shift
    } else {
      lappend found functional
    }
  }
  return $found
}

# Source of the first hold buffer of a string
proc from_port {inst} {
  set net [[$inst findITerm A] getNet]
  if {[$net getBTermCount] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match hold* [[$iterm getInst] getName]]} {
      return [from_port [$iterm getInst]]
    }
  }
  return 0
}

set counts [dict create shift 0 functional 0 port 0 mixed 0]
set total 0
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} {
    continue
  }
  incr total
  set kinds [lsort -unique [endpoints $inst]]
  if {[from_port $inst] || "port" in $kinds} {
    dict incr counts port
  } elseif {[llength $kinds] == 1} {
    dict incr counts [lindex $kinds 0]
  } else {
    dict incr counts mixed
  }
}
puts [format "hold buffers in %s: %d" [file tail $database] $total]
dict for {kind count} $counts {
  puts [format "  %-11s %6d" $kind $count]
}
