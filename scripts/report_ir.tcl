set build_dir $::env(BUILD_DIR)
set reports_dir $::env(REPORTS_DIR)
set activity $::env(ACTIVITY)
set window $::env(WINDOW)
set database $build_dir/final.odb
set parasitics $build_dir/final_slow.spef
set taps_file $build_dir/taps.txt
set sdc flow/constraints/func.sdc
set scope rfc_power_top/bench/dut
set report $reports_dir/ir_drop.rpt
set supply 1.08
set scale 1.25
set budget_pct 2.0

# Failures
proc stop {message} {
  puts "FAIL report_ir: $message"
  exit 1
}

foreach file [list $database $parasitics $taps_file $sdc $activity] {
  if {![file readable $file]} {
    stop "cannot read $file"
  }
}

# VIEWS AND ACTIVITY
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_liberty $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach master {512x64 256x64 512x32 256x32} {
  read_liberty $sram_dir/lib/RM_IHPSG13_1P_${master}_c2_bm_bist_slow_1p08V_125C.lib
}
read_db $database
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $parasitics
sta::redirect_string_begin
set status [catch {read_saif -scope $scope $activity} message]
set text [sta::redirect_string_end]
if {$status} {
  stop "read_saif $activity: $message"
}
if {![regexp {Annotated (\d+) pin activities} $text -> annotated]} {
  stop "read_saif reported no annotation: [string trim $text]"
}
lassign [sta::design_power [sta::parse_scene_or_default {}]] internal switching leakage total

# TAPS
# Each tap is taken as a source the width of a TopMetal1 strap.
set tap_size 4.0
set input [open $taps_file]
set taps {}
foreach line [split [string trim [read $input]] "\n"] {
  if {![regexp {^sources\.(\S+)\s*=\s*\[(.*)\]\s*$} $line -> net points]} {
    stop "unparsed line in $taps_file: $line"
  }
  foreach {match layer x y} [regexp -all -inline {\["([^"]+)",\s*([-0-9.]+),\s*([-0-9.]+)\]} $points] {
    dict lappend taps $net [list $x $y]
  }
}
close $input

# DROP PER RAIL
# The grid is analysed at full load only, because it is linear and the drop at 1.25 times
# full-load power is the full-load drop scaled by 1.25.
set rows {}
foreach {net source_voltage} [list VDD $supply VSS 0.0] {
  if {![dict exists $taps $net] || [llength [dict get $taps $net]] != 5} {
    stop "$taps_file does not give five taps for $net"
  }
  set sources $reports_dir/ir_$net.sources
  set output [open $sources w]
  foreach point [dict get $taps $net] {
    lassign $point x y
    puts $output "$x, $y, $tap_size, $source_voltage"
  }
  close $output

  # Analysis
  set voltages $reports_dir/ir_$net.voltages.csv
  set_pdnsim_net_voltage -net $net -voltage $source_voltage
  analyze_power_grid -net $net -vsrc $sources -voltage_file $voltages

  # Worst pin
  set input [open $voltages]
  gets $input header
  if {$header ne "Instance,Terminal,Layer,X location,Y location,Voltage"} {
    stop "unexpected header in $voltages: $header"
  }
  set worst 0.0
  set worst_pin ""
  set pins 0
  while {[gets $input line] >= 0} {
    set fields [split $line ,]
    if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
      stop "unparsed line in $voltages: $line"
    }
    incr pins
    set drop [expr {abs([lindex $fields 5] - $source_voltage)}]
    if {$drop > $worst} {
      set worst $drop
      set worst_pin "[lindex $fields 0]/[lindex $fields 1] ([lindex $fields 3], [lindex $fields 4])"
    }
  }
  close $input
  if {$pins == 0} {
    stop "no supply pin in $voltages"
  }
  lappend rows [list $net $pins $worst $worst_pin]
}

# REPORT
set output [open $report w]
puts $output "Static IR drop per rail, the project's own report (not the sign-off command's ir check)"
puts $output ""
puts $output "database     $database"
puts $output "parasitics   $parasitics"
puts $output "corner       slow_1p08V_125C, supply $supply V, mode func ($sdc)"
puts $output "workload     full: $window"
puts $output "activity     $activity ($annotated pins annotated)"
puts $output [format "power        %.3f mW at full load, clocks propagated (internal %.3f, switching %.3f, leakage %.3f)" \
  [expr {$total * 1e3}] [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}]]
puts $output "sources      five taps a rail from $taps_file, each a $tap_size um square on the TopMetal1 strap"
puts $output ""
puts $output [format "%-5s %7s %12s %9s %18s %9s   %s" rail pins "full (mV)" "full %" "x$scale (mV)" "x$scale %" "worst pin"]
foreach row $rows {
  lassign $row net pins worst worst_pin
  puts $output [format "%-5s %7d %12.2f %8.3f%% %18.2f %8.3f%%   %s" $net $pins [expr {$worst * 1e3}] \
    [expr {100.0 * $worst / $supply}] [expr {$scale * $worst * 1e3}] [expr {100.0 * $scale * $worst / $supply}] $worst_pin]
}
puts $output ""
puts $output "The block's share of the chip's drop budget is $budget_pct% per rail at $scale times full-load power."
puts $output "The drop in the chip's TopMetal2 up to the taps is not included and adds to these figures."
close $output
puts "report_ir: $report"
