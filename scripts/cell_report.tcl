set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/rfc"}]
set stages [expr {[info exists ::env(STAGES)] ? $::env(STAGES) : "floorplan placed cts route_global routed eco"}]
set failures 0

# KINDS
proc kind {master} {
  switch -regexp -- $master {
    {^sg13g2_fill_|^sg13g2_decap_} { return "" }
    {^sg13g2_dlygate} { return delay }
    {^sg13g2_(buf|inv)_} { return buffer }
    {^sg13g2_tie} { return tie }
    {^sg13g2_antennanp} { return antenna }
    {^sg13g2_slgcp} { return "clock gate" }
    {^sg13g2_s?df} { return flop }
    default { return logic }
  }
}

# Cells of one database
proc cells {file} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  set result {}
  foreach inst [[[$db getChip] getBlock] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set kind [kind [$master getName]]
    if {$kind ne ""} {
      dict set result [$inst getName] $kind
    }
  }
  odb::dbDatabase_destroy $db
  return $result
}

# STAGES
set kinds {flop "clock gate" logic buffer delay tie antenna}
set rows {}
set previous {}
foreach stage $stages {
  set file $build_dir/$stage.odb
  if {![file exists $file]} {
    puts "FAIL cell_report: $file is missing"
    exit 1
  }

  # Added and removed by name
  set current [cells $file]
  set added {}
  set removed 0
  dict for {name kind} $current {
    if {![dict exists $previous $name]} {
      dict incr added $kind
    }
  }
  dict for {name kind} $previous {
    if {![dict exists $current $name]} {
      incr removed
    }
  }
  lappend rows [list $stage [dict size $current] $added $removed]
  set previous $current
}

# REPORT
puts [format "%-13s %8s  %s %8s" stage cells [join [lmap kind $kinds {format %10s $kind}] ""] removed]
foreach row $rows {
  lassign $row stage total added removed
  set columns {}
  foreach kind $kinds {
    lappend columns [format %10d [expr {[dict exists $added $kind] ? [dict get $added $kind] : 0}]]
  }
  puts [format "%-13s %8d  %s %8d" $stage $total [join $columns ""] $removed]
}
puts "The floorplan row counts the synthesized cells with scan flops; later rows count the cells each stage added by kind."
