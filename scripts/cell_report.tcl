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

# Origin of an added cell, by its name and the stage that added it
proc origin {name stage} {
  switch -glob -- $name {
    tie_* { return ties }
    macro_input_* { return "macro input buffers" }
    hold* { return hold }
    clkbuf* - clkload* - clock_* { return "clock tree and delay" }
    ANTENNA* - *antenna* { return antenna }
  }
  switch -- $stage {
    placed { return "placement repair" }
    cts { return "clock tree stage repair" }
    route_global - routed { return "route repair" }
    eco { return ECO }
    default { return $stage }
  }
}

# Cells of one database
proc cells {file} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  set ::dbu [[$db getTech] getDbUnitsPerMicron]
  set ::scan_flops 0
  set ::scan_area 0
  set result {}
  foreach inst [[[$db getChip] getBlock] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set kind [kind [$master getName]]
    if {[regsub {^sg13g2_sdf} [$master getName] sg13g2_df plain_name]} {
      set plain [$db findMaster $plain_name]
      if {$plain eq "NULL"} {
        error "no plain flop for [$master getName]"
      }
      incr ::scan_flops
      set ::scan_area [expr {$::scan_area + [$master getWidth] * [$master getHeight] - [$plain getWidth] * [$plain getHeight]}]
    }
    if {$kind ne ""} {
      dict set result [$inst getName] [list $kind [expr {[$master getWidth] * [$master getHeight]}]]
    }
  }
  odb::dbDatabase_destroy $db
  return $result
}

# STAGES
set kinds {flop "clock gate" logic buffer delay tie antenna}
set rows {}
set previous {}
set origin_count {}
set origin_area {}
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
  dict for {name cell} $current {
    if {![dict exists $previous $name]} {
      lassign $cell kind area
      dict incr added $kind
      if {$stage ne [lindex $stages 0]} {
        set key [origin $name $stage]
        dict incr origin_count $key
        dict set origin_area $key [expr {[dict exists $origin_area $key] ? [dict get $origin_area $key] + $area : $area}]
      }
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

# Added cells by origin
puts ""
puts [format "%-26s %8s %12s" origin cells "area um2"]
puts [format "%-26s %8d %12.0f" "scan (flops swapped)" $scan_flops [expr {$scan_area / double($dbu * $dbu)}]]
foreach key [lsort [dict keys $origin_count]] {
  puts [format "%-26s %8d %12.0f" $key [dict get $origin_count $key] [expr {[dict get $origin_area $key] / double($dbu * $dbu)}]]
}
