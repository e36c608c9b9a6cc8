set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/rfc"}]
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "routed"}]
set output_dir [expr {[info exists ::env(CALIBRATION_DIR)] ? $::env(CALIBRATION_DIR) : "$build_dir/rc_calibration"}]
set sdc flow/constraints/func.sdc
set path_count 100
set layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set cuts {Via1 Via2 Via3 Via4}

proc stop {message} {
  puts "FAIL rc_calibration: $message"
  exit 1
}

foreach file [list $build_dir/$stage.odb $build_dir/${stage}_slow.spef $build_dir/${stage}_fast.spef $sdc] {
  if {![file readable $file]} {
    stop "cannot read $file"
  }
}
file mkdir $output_dir

set stage_input $stage.odb
source flow/setup.tcl
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set slow_scene [sta::find_scene slow]

# CONSTRAINTS
# Mode func with the scan controls left free, as the flow's stages repair it.
set ::clock_tree_built 1
read_sdc $sdc
unset_case_analysis [get_ports {scan_en test_mode}]
set_propagated_clock [all_clocks]
suppress_message STA 1010

# Names are compared without escapes, because the SPEF escapes brackets that the database
# keeps bare in port nets.
proc key {name} {
  return [string map {\\ {}} $name]
}

# ROUTED WIRES
# Length per layer (um) and cuts per via layer of every routed net. Patches (RECT) are
# left out.
set level_of {}
foreach name $layers {
  dict set level_of [$tech findLayer $name] [lsearch $layers $name]
}
set decoder [odb::dbWireDecoder]
array set routed {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [set wire [$net getWire]] eq "NULL"} {
    continue
  }
  set lengths {0 0 0 0 0}
  set vias {0 0 0 0}
  set level 0
  set x ""
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_PATH || $opcode == $odb::dbWireDecoder_JUNCTION
        || $opcode == $odb::dbWireDecoder_SHORT || $opcode == $odb::dbWireDecoder_VWIRE} {
      set level [dict get $level_of [$decoder getLayer]]
      set x ""
    } elseif {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
      if {$opcode == $odb::dbWireDecoder_POINT} {
        lassign [$decoder getPoint] next_x next_y
      } else {
        lassign [$decoder getPoint_ext] next_x next_y
      }
      if {$x ne ""} {
        lset lengths $level [expr {[lindex $lengths $level] + abs($next_x - $x) + abs($next_y - $y)}]
      }
      set x $next_x
      set y $next_y
    } elseif {$opcode == $odb::dbWireDecoder_VIA || $opcode == $odb::dbWireDecoder_TECH_VIA} {
      set via [expr {$opcode == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
      set bottom [dict get $level_of [$via getBottomLayer]]
      set top [dict get $level_of [$via getTopLayer]]
      lset vias $bottom [expr {[lindex $vias $bottom] + 1}]
      set level [expr {$level == $bottom ? $top : $bottom}]
    }
  }
  set routed([key [$net getName]]) [list [lmap length $lengths {expr {double($length) / $dbu}}] $vias]
}
puts "routed wires: [array size routed] nets"

# EXTRACTED TOTALS
# Wire capacitance (pF) from each net's *D_NET total, coupling included, and resistance
# (ohm) as the sum of its resistors, which for a tree is its whole wire and via resistance.
proc spef_totals {file} {
  set channel [open $file]
  set names {}
  set totals {}
  set section ""
  while {[gets $channel line] >= 0} {
    set word [lindex [split $line] 0]
    switch -- $word {
      *NAME_MAP - *PORTS - *CONN - *CAP {
        set section $word
      }
      *D_NET {
        set section ""
        set index [lindex $line 1]
        set net [key [expr {[dict exists $names $index] ? [dict get $names $index] : $index}]]
        set capacitance [lindex $line 2]
        set resistance 0.0
      }
      *RES {
        set section *RES
      }
      *END {
        dict set totals $net [list $capacitance $resistance]
        set section ""
      }
      default {
        if {$section eq "*NAME_MAP" && [string match {\**} $word]} {
          dict set names $word [lindex [split $line] 1]
        } elseif {$section eq "*RES" && $line ne ""} {
          set resistance [expr {$resistance + [lindex $line 3]}]
        }
      }
    }
  }
  close $channel
  return $totals
}
set extracted(slow) [spef_totals $build_dir/${stage}_slow.spef]
set extracted(fast) [spef_totals $build_dir/${stage}_fast.spef]
puts "extracted nets: [dict size $extracted(slow)] slow, [dict size $extracted(fast)] fast"
foreach corner {slow fast} {
  set missing [llength [lmap name [array names routed] {
    if {[dict exists $extracted($corner) $name]} continue
    set name
  }]]
  if {$missing > 0} {
    stop "$missing routed nets are missing from ${stage}_$corner.spef"
  }
}

# PLACEMENT ESTIMATE LENGTHS
# With 1 ohm and 1 fF per micron the placement estimate gives each net's Steiner length, and
# a second estimate with 2 fF on clock wires shows which nets it takes for clock nets.
set_wire_rc -signal -resistance 1e-3 -capacitance 1e-3
set_wire_rc -clock -resistance 1e-3 -capacitance 1e-3
estimate_parasitics -placement
array set steiner {}
foreach net [get_nets *] {
  set steiner([key [get_full_name $net]]) [expr {[$net wire_capacitance $slow_scene max] * 1e15}]
}
set_wire_rc -clock -resistance 1e-3 -capacitance 2e-3
estimate_parasitics -placement
set clock_nets {}
foreach net [get_nets *] {
  set name [key [get_full_name $net]]
  if {[$net wire_capacitance $slow_scene max] * 1e15 > 1.5 * $steiner($name) + 1e-6} {
    dict set clock_nets $name 1
  }
}
source $platform_dir/setRC.tcl

# GLOBAL ROUTE
# The database's own route guides predate the last cell moves of the detail stage, and the
# router skips nets that have wires, so the wires are taken out in this session and the
# design is routed globally again with the route stage's layer adjustments.
foreach net [$block getNets] {
  if {![$net isSpecial] && [set wire [$net getWire]] ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set_global_routing_layer_adjustment Metal3 0.1
set_global_routing_layer_adjustment Metal5 0.05
set start [clock seconds]
global_route -congestion_iterations 50 -allow_congestion -verbose
puts "global route: [expr {[clock seconds] - $start}] s"

# Length per layer (um) of each net's global route
set tech_layers [$tech getLayers]
set layer_positions [lmap name $layers {lsearch -exact $tech_layers [$tech findLayer $name]}]
array set global {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set route [grt::route_layer_lengths $net]
  set global([key [$net getName]]) [lmap position $layer_positions {expr {double([lindex $route $position]) / $dbu}}]
}

# FIT DATA
# Signal nets set the layer and signal values and the clock nets the clock values. Every
# routed net must be estimated and globally routed too.
foreach set {global routed signal clock} {
  set rows($set) {}
}
set missing 0
foreach name [array names routed] {
  if {![info exists steiner($name)] || ![info exists global($name)]} {
    incr missing
    continue
  }
  lassign [dict get $extracted(slow) $name] slow_cap resistance
  set targets [list $slow_cap [lindex [dict get $extracted(fast) $name] 0] [expr {$resistance / 1e3}]]
  if {[dict exists $clock_nets $name]} {
    lappend rows(clock) [list $steiner($name) {} {*}$targets]
    continue
  }
  lappend rows(signal) [list $steiner($name) {} {*}$targets]
  lappend rows(global) [list $global($name) {} {*}$targets]
  lappend rows(routed) [list {*}$routed($name) {*}$targets]
}
if {$missing > 0} {
  stop "$missing routed nets are missing from the placement estimate or the global route"
}
puts "fit nets: [llength $rows(signal)] signal, [llength $rows(clock)] clock"
foreach set {routed global} {
  set totals [lrepeat [llength $layers] 0.0]
  foreach row $rows($set) {
    set totals [lmap total $totals length [lindex $row 0] {expr {$total + $length}}]
  }
  puts "$set length of signal nets (mm): [join [lmap layer $layers total $totals {format "%s %.0f" $layer [expr {$total / 1e3}]}] {, }]"
}

# Gaussian elimination, empty on a singular system
proc solve {matrix vector} {
  set size [llength $vector]
  for {set i 0} {$i < $size} {incr i} {
    lset matrix $i [concat [lindex $matrix $i] [lindex $vector $i]]
  }
  for {set column 0} {$column < $size} {incr column} {
    set pivot $column
    for {set i $column} {$i < $size} {incr i} {
      if {abs([lindex $matrix $i $column]) > abs([lindex $matrix $pivot $column])} {
        set pivot $i
      }
    }
    if {abs([lindex $matrix $pivot $column]) < 1e-12} {
      return {}
    }
    set row [lindex $matrix $pivot]
    lset matrix $pivot [lindex $matrix $column]
    lset matrix $column $row
    for {set i 0} {$i < $size} {incr i} {
      if {$i != $column} {
        set factor [expr {[lindex $matrix $i $column] / [lindex $row $column]}]
        lset matrix $i [lmap a [lindex $matrix $i] b $row {expr {$a - $factor * $b}}]
      }
    }
  }
  set solution {}
  for {set i 0} {$i < $size} {incr i} {
    lappend solution [expr {[lindex $matrix $i end] / [lindex $matrix $i $i]}]
  }
  return $solution
}

# Non-negative least squares over nets, each with its own weight. With at most nine
# unknowns every set of free coefficients is solved, and the best set without a negative
# coefficient is kept.
proc fit {samples} {
  set size [llength [lindex $samples 0 0]]
  set gram [lrepeat $size [lrepeat $size 0.0]]
  set moment [lrepeat $size 0.0]
  set square 0.0
  foreach sample $samples {
    lassign $sample regressors target weight
    for {set i 0} {$i < $size} {incr i} {
      set a [expr {$weight * [lindex $regressors $i]}]
      if {$a != 0} {
        lset moment $i [expr {[lindex $moment $i] + $a * $target}]
        for {set j 0} {$j < $size} {incr j} {
          lset gram $i $j [expr {[lindex $gram $i $j] + $a * [lindex $regressors $j]}]
        }
      }
    }
    set square [expr {$square + $weight * $target * $target}]
  }
  set best [lrepeat $size 0.0]
  set best_residual $square
  for {set mask 1} {$mask < (1 << $size)} {incr mask} {
    set free {}
    for {set i 0} {$i < $size} {incr i} {
      if {$mask & (1 << $i)} {
        lappend free $i
      }
    }
    set matrix [lmap i $free {lmap j $free {lindex $gram $i $j}}]
    set solution [solve $matrix [lmap i $free {lindex $moment $i}]]
    if {$solution eq "" || [tcl::mathfunc::min {*}$solution] < 0} {
      continue
    }
    set residual $square
    foreach i $free x $solution {
      set residual [expr {$residual - $x * [lindex $moment $i]}]
    }
    if {$residual < $best_residual} {
      set best_residual $residual
      set best [lrepeat $size 0.0]
      foreach i $free x $solution {
        lset best $i $x
      }
    }
  }
  return $best
}

# Fitted over extracted in sum, and the mean deviation of a net over the mean net
proc fit_error {samples coefficients} {
  set fitted_sum 0.0
  set target_sum 0.0
  set deviation 0.0
  foreach sample $samples {
    lassign $sample regressors target
    set value [tcl::mathop::+ 0.0 {*}[lmap a $regressors c $coefficients {expr {$a * $c}}]]
    set fitted_sum [expr {$fitted_sum + $value}]
    set target_sum [expr {$target_sum + $target}]
    set deviation [expr {$deviation + abs($value - $target)}]
  }
  return [format "sum %.3f, mean deviation %.1f%%" [expr {$fitted_sum / $target_sum}] [expr {100 * $deviation / $target_sum}]]
}

# FITS
# Layer capacitance is fitted over the global route's lengths, because estimate_parasitics
# applies it to those and the router lays far more Metal2 than detailed routing does. Layer
# and cut resistance is fitted over the routed wires, where the extraction's sheet and cut
# values come out exactly (over the global route's cuts the fit trades them against each
# other). Each net of a layer fit is weighted by the inverse of its length, as the routes
# carry their detours and their error grows with length. The placement figures are plain
# least squares, so long nets, whose detours around the macros the Steiner estimate misses,
# set them (a ratio of the sums left the worst paths 0.29 ns optimistic; run record: Wire RC
# calibration). Capacitance is fitted at each corner, because the extraction scales the
# corners apart.
proc samples {set with_cuts target} {
  set position [dict get {slow 2 fast 3 resistance 4} $target]
  set samples {}
  foreach row $::rows($set) {
    set regressors [lindex $row 0]
    set weight 1.0
    if {$set in {global routed}} {
      set length [tcl::mathop::+ 0.0 {*}$regressors]
      if {$length <= 0} {
        continue
      }
      set weight [expr {1.0 / $length}]
    }
    if {$with_cuts} {
      lappend regressors {*}[lindex $row 1]
    }
    lappend samples [list $regressors [lindex $row $position] $weight]
  }
  return $samples
}
foreach {name set with_cuts target} {
  global_cap_slow global 0 slow
  global_cap_fast global 0 fast
  routed_cap_slow routed 0 slow
  routed_cap_fast routed 0 fast
  routed_res routed 1 resistance
  signal_cap_slow signal 0 slow
  signal_cap_fast signal 0 fast
  signal_res signal 0 resistance
  clock_cap_slow clock 0 slow
  clock_cap_fast clock 0 fast
  clock_res clock 0 resistance
} {
  set samples [samples $set $with_cuts $target]
  set fitted($name) [fit $samples]
  set errors($name) [fit_error $samples $fitted($name)]
}

# Every value that goes into the flow must be positive (Metal1 keeps the platform's).
foreach name [array names fitted] {
  set values $fitted($name)
  if {[llength $values] > 1} {
    set values [lrange $values 1 end]
  }
  if {[tcl::mathfunc::min {*}$values] <= 0} {
    stop "$name has a value that is not positive: $fitted($name)"
  }
}

# STOCK VALUES
set stock_cap [lmap layer $layers {expr {[est::layer_capacitance [$tech findLayer $layer] $slow_scene] * 1e6}}]
set stock_res {}
foreach layer [concat $layers $cuts] {
  set value [expr {[est::layer_resistance [$tech findLayer $layer] $slow_scene] / 1e3}]
  lappend stock_res [expr {$layer in $layers ? $value / 1e6 : $value}]
}
foreach kind {signal clock} command {signal clk} {
  set stock($kind) [list [expr {[est::wire_${command}_capacitance $slow_scene] * 1e6}] \
    [expr {[est::wire_${command}_resistance $slow_scene] / 1e9}]]
}

puts ""
puts "FITTED VALUES ($stage.odb, ${stage}_slow.spef and ${stage}_fast.spef)"
puts [format "%-7s %12s %12s %12s %12s %12s %12s %12s" layer "C slow" "C fast" "C slow" "stock C" \
  "R" "stock R" "C/stock"]
puts [format "%-7s %12s %12s %12s %12s %12s %12s %12s" "" "global" "global" "routed" "" "routed" "" "global"]
foreach layer $layers slow $fitted(global_cap_slow) fast $fitted(global_cap_fast) \
    routed_slow $fitted(routed_cap_slow) cap $stock_cap resistance [lrange $fitted(routed_res) 0 4] \
    res [lrange $stock_res 0 4] {
  puts [format "%-7s %12.5e %12.5e %12.5e %12.5e %12.5e %12.5e %12s" $layer $slow $fast $routed_slow \
    $cap $resistance $res [expr {$cap > 1e-9 ? [format %.3f [expr {$slow / $cap}]] : "-"}]]
}
foreach cut $cuts resistance [lrange $fitted(routed_res) 5 end] res [lrange $stock_res 5 end] {
  puts [format "%-7s %12s %12s %12s %12s %12.5e %12.5e" $cut - - - - $resistance $res]
}
puts "units pF/um, kohm/um and kohm a cut"
puts "C over the global route: slow $errors(global_cap_slow); fast $errors(global_cap_fast)"
puts "C over the routed wires: slow $errors(routed_cap_slow); fast $errors(routed_cap_fast)"
puts "R over the routed wires: $errors(routed_res)"
foreach kind {signal clock} {
  puts [format "%s wire: C slow %.5e, fast %.5e pF/um (stock %.5e), R %.5e kohm/um (stock %.5e)" $kind \
    $fitted(${kind}_cap_slow) $fitted(${kind}_cap_fast) [lindex $stock($kind) 0] \
    $fitted(${kind}_res) [lindex $stock($kind) 1]]
  puts "  C slow $errors(${kind}_cap_slow); R $errors(${kind}_res)"
}

# WIRE RC FILES
# Metal1 keeps the platform's values, because global routes and routed wires use it only
# for pin access. The second file takes layer capacitance from the routed wires, for the
# comparison below. The fast corner's capacitance is the slow fit times 0.88 / 1.12, the
# extraction's corner factors, because the fast SPEFs of release run 1.1 were written at
# 0.786 of nominal instead of 0.88 (adjust_rc scales from nominal, not from the slow
# corner's adjustment).
set fast_factor [expr {0.88 / 1.12}]
foreach cap_set {global routed signal clock} {
  set written(${cap_set}_slow) $fitted(${cap_set}_cap_slow)
  set written(${cap_set}_fast) [lmap cap $fitted(${cap_set}_cap_slow) {expr {$cap * $fast_factor}}]
}
foreach file {wire_rc.tcl wire_rc_routed.tcl} cap_set {global routed} {
  set output [open $output_dir/$file w]
  foreach corner {slow fast} {
    foreach layer [lrange $layers 1 end] cap [lrange $written(${cap_set}_$corner) 1 end] \
        resistance [lrange $fitted(routed_res) 1 4] {
      puts $output [format "set_layer_rc -corner %s -layer %s -resistance %.5e -capacitance %.5e" \
        $corner $layer $resistance $cap]
    }
    foreach cut $cuts resistance [lrange $fitted(routed_res) 5 end] {
      puts $output [format "set_layer_rc -corner %s -via %s -resistance %.5e" $corner $cut $resistance]
    }
    foreach kind {signal clock} {
      puts $output [format "set_wire_rc -corner %s -%s -resistance %.5e -capacitance %.5e" \
        $corner $kind $fitted(${kind}_res) $written(${kind}_$corner)]
    }
  }
  close $output
}
puts "wire RC: $output_dir/wire_rc.tcl"

# EXTRACTED TIMING
read_spef -corner slow $build_dir/${stage}_slow.spef

proc wire_caps {} {
  set caps {}
  foreach net [get_nets *] {
    dict set caps [key [get_full_name $net]] [$net wire_capacitance $::slow_scene max]
  }
  return $caps
}

set reference_caps [wire_caps]
set paths {}
set path_nets {}
set ends [find_timing_paths -path_delay max -scenes slow -group_path_count $path_count \
  -endpoint_path_count 1 -sort_by_slack]
foreach end [lrange $ends 0 [expr {$path_count - 1}]] {
  set path [$end path]
  lappend paths [list [[$path start_path] pin] [$end pin] [$end slack]]
  foreach pin [$path pins] {
    set net [sta::Pin_net $pin]
    if {$net ne "NULL"} {
      dict set path_nets [key [get_full_name $net]] 1
    }
  }
}
if {[llength $paths] < $path_count} {
  stop "only [llength $paths] timing paths at the slow corner"
}
puts "reference: worst $path_count paths at the slow corner, [dict size $path_nets] nets on them"

# CORRELATION
# Each estimate is compared with the extraction in wire capacitance (signal nets, clock
# nets, nets of the paths) and in the slack of each path between the same two pins.
proc correlate {label} {
  set caps [wire_caps]
  foreach group {signal clock path} {
    set estimated($group) 0.0
    set reference($group) 0.0
  }
  dict for {name cap} $::reference_caps {
    if {![dict exists $caps $name]} {
      continue
    }
    set groups [expr {[dict exists $::clock_nets $name] ? "clock" : "signal"}]
    if {[dict exists $::path_nets $name]} {
      lappend groups path
    }
    foreach group $groups {
      set estimated($group) [expr {$estimated($group) + [dict get $caps $name]}]
      set reference($group) [expr {$reference($group) + $cap}]
    }
  }

  set worst 1.0
  set bias 0.0
  set spread 0.0
  set largest 0.0
  foreach path $::paths {
    lassign $path from to extracted_slack
    set end [lindex [find_timing_paths -from $from -to $to -path_delay max -scenes slow] 0]
    if {$end eq ""} {
      stop "$label: no path from [get_full_name $from] to [get_full_name $to]"
    }
    set slack [$end slack]
    set difference [expr {$slack - $extracted_slack}]
    set worst [expr {min($worst, $slack)}]
    set bias [expr {$bias + $difference}]
    set spread [expr {$spread + abs($difference)}]
    set largest [expr {max($largest, abs($difference))}]
  }
  set count [llength $::paths]
  return [format "%-31s %6.3f %6.3f %6.3f %8.3f %8.3f %8.3f %8.3f %8.3f" $label \
    [expr {$estimated(signal) / $reference(signal)}] [expr {$estimated(clock) / $reference(clock)}] \
    [expr {$estimated(path) / $reference(path)}] [expr {$worst * 1e9}] \
    [expr {[sta::worst_slack_scene $::slow_scene max] * 1e9}] \
    [expr {$bias / $count * 1e9}] [expr {$spread / $count * 1e9}] [expr {$largest * 1e9}]]
}

set table {}
lappend table [format "%-31s %6s %6s %6s %8s %8s %8s %8s %8s" parasitics "C sig" "C clk" "C path" \
  "worst" "WNS" "bias" "mean |d|" "max |d|"]
lappend table [correlate "extracted"]
foreach {source values label} {
  placement stock "placement, stock"
  placement wire_rc.tcl "placement, calibrated"
  global_routing stock "global route, stock"
  global_routing wire_rc.tcl "global route, calibrated"
  global_routing wire_rc_routed.tcl "global route, C of routed wires"
} {
  source $platform_dir/setRC.tcl
  if {$values ne "stock"} {
    source $output_dir/$values
  }
  estimate_parasitics -$source
  lappend table [correlate $label]
}

puts ""
puts "CORRELATION with ${stage}_slow.spef, worst $path_count paths, slow corner, mode func"
puts "C: estimated over extracted wire capacitance of signal nets, clock nets and the paths' nets"
puts "worst, WNS: worst slack of the paths and of the design (ns)"
puts "bias, |d|: estimated less extracted slack of each path (ns)"
set output [open $output_dir/correlation.txt w]
foreach line $table {
  puts $line
  puts $output $line
}
close $output
