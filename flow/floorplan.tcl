set stage_input synth.v
source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

# OUTLINE
# The box edge is fixed at RTL freeze from the synthesized area at 53% over the L.
set box_size [expr {[info exists ::env(BOX_UM)] ? $::env(BOX_UM) : 2553.0}]

foreach lib [[ord::get_db] getLibs] {
  if {[$lib findSite CoreSite] ne "NULL"} {
    set site [$lib findSite CoreSite]
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set margin_x [expr {21 * $site_width}]
set margin_y [expr {3 * $row_height}]

set half_sites [expr {round(($box_size - 2 * $margin_x) / (2 * $site_width))}]
set half_rows [expr {round(($box_size - 2 * $margin_y) / (2 * $row_height))}]
set die_width [expr {2 * $margin_x + 2 * $half_sites * $site_width}]
set die_height [expr {2 * $margin_y + 2 * $half_rows * $row_height}]
set notch_x [expr {$margin_x + $half_sites * $site_width}]
set notch_y [expr {$margin_y + $half_rows * $row_height}]
set core_right [expr {$die_width - $margin_x}]
set core_top [expr {$die_height - $margin_y}]

# Core area on the L
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width 0 $die_width $die_height 0 $die_height] \
  -core_area [list $margin_x $margin_y $core_right $margin_y $core_right $notch_y \
                $notch_x $notch_y $notch_x $core_top $margin_x $core_top]
routing_setup

# NOTCH KEEP-OUT
create_blockage -region [list $notch_x $notch_y $die_width $die_height]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
    [expr {round($notch_x * $dbu)}] [expr {round($notch_y * $dbu)}] \
    [expr {round($die_width * $dbu)}] [expr {round($die_height * $dbu)}]
}

# The row just below the notch ends at the notch's corner, because its VDD rail lies on the
# notch edge, where the keep-out leaves it without a via. In the release run the cells there
# were cut off from VDD (grid and LVS: 1,336 pins), and a placement blockage would still
# leave the rail and its fill cells without supply.
set top_row_y [expr {round(($notch_y - $row_height) * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[lindex [$row getOrigin] 1] != $top_row_y || [$box xMax] <= round($notch_x * $dbu)} {
    continue
  }
  set row_site [$row getSite]
  set row_x [$box xMin]
  set row_orient [$row getOrient]
  set kept_sites [expr {(round($notch_x * $dbu) - $row_x) / [$row_site getWidth]}]
  set row_name [$row getName]
  odb::dbRow_destroy $row
  if {$kept_sites > 0} {
    odb::dbRow_create $block $row_name $row_site $row_x $top_row_y $row_orient HORIZONTAL \
      $kept_sites [$row_site getWidth]
  }
}

# MACRO GROUPS
set macro_groups {
  arm_a  RM_IHPSG13_1P_512x64_c2_bm_bist *arm_a*
  arm_b  RM_IHPSG13_1P_512x64_c2_bm_bist *arm_b*
  tone   RM_IHPSG13_1P_256x64_c2_bm_bist *
  kernel RM_IHPSG13_1P_512x32_c2_bm_bist *
  window RM_IHPSG13_1P_256x32_c2_bm_bist *
}
set group_sizes {arm_a 5 arm_b 5 tone 2 kernel 1 window 1}

# Members by master and name
set grouped {}
foreach {group master pattern} $macro_groups {
  set names {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend names [$inst getName]
    }
  }
  set names [lsort -dictionary $names]
  if {[llength $names] != [dict get $group_sizes $group]} {
    error "macro group $group: found [llength $names] instances of $master matching $pattern"
  }
  dict set macros $group $names
  lappend grouped {*}$names
}

# No macro outside a group
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [lsearch -exact $grouped [$inst getName]] < 0} {
    error "macro [$inst getName] belongs to no group"
  }
}

proc macro_size {name} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# MACRO PLACEMENT
# Each stack starts flush with a core edge and alternates R0 (pins down) with MX (pins up),
# so that pin edges face each other across a shared channel and backs meet across a narrow gap.
set pin_channel [expr {16 * $row_height}]
set back_gap [expr {3 * $row_height}]
set shared_channel_least 90.0
set halo 10.0

# Macro slots in whole rows
proc slot_height {name} {
  return [expr {ceil([lindex [macro_size $name] 1] / $::row_height - 1e-6) * $::row_height}]
}

# An arm's free height goes two parts to the last macro's channel and three to each shared
# channel. A shared channel carries far less than twice the nets of one pin edge, because
# facing macros share their address and write data.
set arm_height [expr {$core_top - $notch_y}]
set arm_slot [slot_height [lindex [dict get $macros arm_a] 0]]
set arm_free [expr {$arm_height - 5 * $arm_slot - 2 * $back_gap}]
set last_channel [expr {max($pin_channel, [snap_down [expr {$arm_free / 4}] $row_height])}]
set shared_channel [snap_down [expr {($arm_free - $last_channel) / 2}] $row_height]
if {$shared_channel < $shared_channel_least} {
  error "box of $box_size um leaves shared channels of $shared_channel um"
}

# One stack of macros
proc place_stack {names x edge direction first_orient shared back_gap} {
  set orient $first_orient
  set channels {}
  foreach name $names {
    set width [lindex [macro_size $name] 0]
    set slot [slot_height $name]
    set kind [expr {(($direction eq "down") == ($orient eq "R0")) ? "shared" : "back"}]
    set gap [expr {($kind eq "shared") ? $shared : $back_gap}]
    if {$direction eq "down"} {
      set y [expr {$edge - $slot}]
      set next [expr {$y - $gap}]
      set channel [list $x $next [expr {$x + $width}] $y]
    } else {
      set y $edge
      set next [expr {$y + $slot + $gap}]
      set channel [list $x [expr {$y + $slot}] [expr {$x + $width}] $next]
    }
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
    lappend channels $kind $channel
    set orient [expr {($orient eq "R0") ? "MX" : "R0"}]
    set edge $next
  }
  return [lrange $channels 0 end-2]
}

# Arm A, upper left
set arm_a_top_first [lreverse [dict get $macros arm_a]]
set channels [place_stack $arm_a_top_first $margin_x $core_top down R0 $shared_channel $back_gap]

# Arm B, lower right
set arm_b_width [lindex [macro_size [lindex [dict get $macros arm_b] 0]] 0]
set arm_b_x [snap_down [expr {$core_right - $arm_b_width}] $site_width]
lappend channels {*}[place_stack [dict get $macros arm_b] $arm_b_x $margin_y up MX $shared_channel $back_gap]

# Tone and kernel macros
# Each of these macros faces down into a channel of its own that opens to the logic on the
# right, because the two tone macros' pins facing one channel left the BIST and address nets
# there with slow edges.
set ll_channel [snap_down 150.0 $row_height]
set edge [expr {$notch_y - $pin_channel}]
set ll_channels {}
foreach name [concat [dict get $macros tone] [dict get $macros kernel]] {
  set y [expr {$edge - [slot_height $name]}]
  place_macro -macro_name $name -location [list $margin_x $y] -orientation R0 -exact
  set edge [expr {$y - $ll_channel}]
  lappend ll_channels [list $margin_x $edge [expr {$margin_x + [lindex [macro_size $name] 0]}] $y]
}

# Window table above the outputs
set output_clearance 150.0
set window [lindex [dict get $macros window] 0]
lassign [macro_size $window] window_width window_height
set window_x [snap_down [expr {$notch_x - $window_width}] $site_width]
set window_y [expr {$margin_y + round($output_clearance / $row_height) * $row_height}]
place_macro -macro_name $window -location [list $window_x $window_y] -orientation MX -exact

# HALOS AND CHANNELS
cut_rows -halo_width_x $halo -halo_width_y $halo

# Shared channels get soft blockages, which repair buffers may still use, because global
# routing overflows at the mouths of channels that the placer fills with logic.
foreach {kind channel} $channels {
  if {$kind eq "shared"} {
    create_blockage -region $channel -soft
  }
}

# The tone macros' channels are blocked too, while the kernel's stays open to the logic below.
# With logic in them, global routing overflowed 635 times over the held macro and at the
# channels' mouths (run record: Clock tree and floorplan trials for closure).
foreach channel [lrange $ll_channels 0 1] {
  create_blockage -region $channel -soft
}

# Last macros' pin channels
set arm_a_last [$block findInst [lindex [dict get $macros arm_a] 0]]
set arm_b_last [$block findInst [lindex [dict get $macros arm_b] end]]
set box_a [$arm_a_last getBBox]
set box_b [$arm_b_last getBBox]
create_blockage -soft -region [list $margin_x [expr {$notch_y - $pin_channel}] \
  [expr {double([$box_a xMax]) / $dbu}] [expr {double([$box_a yMin]) / $dbu}]]
create_blockage -soft -region [list [expr {double([$box_b xMin]) / $dbu}] \
  [expr {double([$box_b yMax]) / $dbu}] $core_right $notch_y]

# PINS
set pin_length 2.0
set pin_pitch [expr {10 * $site_width}]
set group_gap [expr {40 * $site_width}]
set track_y 0.42

# Ports by pattern
proc ports {patterns} {
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend matched [$bterm getName]
      }
    }
    if {$matched eq ""} {
      error "no port matches $pattern"
    }
    lappend names {*}[lsort -dictionary $matched]
  }
  return $names
}

# Pin row, alternating layers
proc place_row {names x y pitch side} {
  set index 0
  foreach name $names {
    set layer [lindex {Metal2 Metal4} [expr {$index % 2}]]
    set center_y [expr {($side eq "below") ? $y - $::pin_length / 2 : $y + $::pin_length / 2}]
    place_pin -pin_name $name -layer $layer -location [list $x $center_y] \
      -pin_size [list 0.2 $::pin_length]
    set x [expr {$x + $pitch}]
    incr index
  }
  return $x
}

# Clock pins under the centroid
set lower_area [expr {($core_right - $margin_x) * ($notch_y - $margin_y)}]
set upper_area [expr {($notch_x - $margin_x) * ($core_top - $notch_y)}]
set centre_x [expr {($lower_area * ($margin_x + $core_right) + $upper_area * ($margin_x + $notch_x)) \
  / (2 * ($lower_area + $upper_area))}]
set centre_x [snap_down $centre_x $site_width]

# Bottom edge
set bottom_left [ports {tone_valid tone_data* tone_ready mbist_* scan_en test_mode scan_in*}]
set bottom_right [ports {scan_out* stat_valid stat_data* stat_ready fft_valid fft_data* fft_ready}]
set side_length [expr {max([llength $bottom_left], [llength $bottom_right]) * $pin_pitch}]
set left_pitch [snap_down [expr {$side_length / [llength $bottom_left]}] $site_width]
set right_pitch [snap_down [expr {$side_length / [llength $bottom_right]}] $site_width]
set clock_x [expr {$centre_x - $pin_pitch / 2}]
place_row $bottom_left [expr {$clock_x - $group_gap - [llength $bottom_left] * $left_pitch}] 0 $left_pitch above
place_row [ports {core_clk core_rst_n}] $clock_x 0 $pin_pitch above
place_row $bottom_right [expr {$clock_x + $pin_pitch + $group_gap}] 0 $right_pitch above

# Notch edges near the corner
set corner_clearance 30.0
place_row [ports {afe_valid afe_data*}] [snap_down [expr {$notch_x + $corner_clearance}] $site_width] \
  $notch_y $pin_pitch below
set y [snap_down [expr {$notch_y + $corner_clearance}] $track_y]
foreach name [ports {afe_clk afe_rst_n}] layer {Metal3 Metal5} {
  place_pin -pin_name $name -layer $layer -location [list [expr {$notch_x - $pin_length / 2}] $y] \
    -pin_size [list $pin_length 0.2]
  set y [expr {$y + 10 * $track_y}]
}

# Every port placed
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    error "port [$bterm getName] has no place"
  }
}

# Every signal pin inside the core gets a hard blockage, because the pins on the notch edges
# reach into the last row.
set pin_keepout 1.0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    set x_low [expr {double([$box xMin]) / $dbu}]
    set y_low [expr {double([$box yMin]) / $dbu}]
    set x_high [expr {double([$box xMax]) / $dbu}]
    set y_high [expr {double([$box yMax]) / $dbu}]
    if {$x_high > $margin_x && $x_low < $core_right && $y_high > $margin_y && $y_low < $core_top} {
      create_blockage -region [list [expr {$x_low - $pin_keepout}] [expr {$y_low - $pin_keepout}] \
        [expr {$x_high + $pin_keepout}] [expr {$y_high + $pin_keepout}]]
    }
  }
}

# SYNTHESIZED AREA
# Kept for the floorplan check
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
odb::dbDoubleProperty_create $block synthesized_area_um2 [expr {$cell_area + $macro_area}]

# SCAN FLOPS
# The flops become scan flops here, because scan_replace crashes once the power grid
# exists. Chains are stitched by location after global placement.
scan_replace

# Clock gate test enable
# Each clock gate's SCE moves from its tie cell to scan_en alone, so that capture with
# test_mode set still tests the gates' own enables.
set test_enable_net [[$block findBTerm scan_en] getNet]
set gates 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    set sce [$inst findITerm SCE]
    set old_net [$sce getNet]
    $sce disconnect
    $sce connect $test_enable_net
    incr gates
    if {$old_net ne "NULL" && [$old_net getITermCount] == 1 && [$old_net getBTermCount] == 0} {
      set driver [[lindex [$old_net getITerms] 0] getInst]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $old_net
    }
  }
}
puts "clock gates on test enable: $gates"

# READ REGISTERS
# Each macro's read registers are fixed in the rows beside its pin edge, each near its own
# pin, because a 512-word read leaves about 1 ns of the cycle.
set register_rows 3
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }

  # Flops on read data pins
  set registers {}
  foreach iterm [$inst getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]]} {
      continue
    }
    set loads {}
    foreach load [[$iterm getNet] getITerms] {
      if {$load ne $iterm} {
        lappend loads $load
      }
    }
    if {[llength $loads] != 1 || [[[lindex $loads 0] getMTerm] getName] ne "D"} {
      error "[$inst getName]/[[$iterm getMTerm] getName] does not go straight to a flop"
    }
    set pin [$iterm getBBox]
    lappend registers [list [[lindex $loads 0] getInst] [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $dbu}]]
  }

  # Rows beside the pin edge
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    set first_row [expr {[snap_down [expr {[$box yMin] / double($dbu) - $halo - $margin_y}] $row_height] + $margin_y - $row_height}]
    set row_step [expr {-$row_height}]
  } else {
    set first_row [expr {ceil(([$box yMax] / double($dbu) + $halo - $margin_y) / $row_height - 1e-6) * $row_height + $margin_y}]
    set row_step $row_height
  }
  set row_ends [lrepeat $register_rows [expr {[$box xMin] / double($dbu)}]]

  # Nearest free slot
  foreach register [lsort -real -index 1 $registers] {
    lassign $register flop pin_x
    set width [expr {[[$flop getMaster] getWidth] / double($dbu)}]
    set wanted [snap_down [expr {$pin_x - $width / 2}] $site_width]
    set best ""
    for {set row 0} {$row < $register_rows} {incr row} {
      set x [expr {max($wanted, [lindex $row_ends $row])}]
      if {$best eq "" || $x < [lindex $best 1]} {
        set best [list $row $x]
      }
    }
    lassign $best row x
    set y [expr {$first_row + $row * $row_step}]
    set site_row ""
    foreach candidate [$block getRows] {
      set row_box [$candidate getBBox]
      if {[$row_box yMin] == round($y * $dbu) && [$row_box xMin] <= round($x * $dbu) && [$row_box xMax] >= round(($x + $width) * $dbu)} {
        set site_row $candidate
      }
    }
    if {$site_row eq ""} {
      error "no row for [$flop getName] at ($x, $y)"
    }
    $flop setOrient [$site_row getOrient]
    $flop setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $flop setPlacementStatus FIRM
    lset row_ends $row [expr {$x + $width}]
  }
}

# REPORT
set l_area [expr {$lower_area + $upper_area}]
set utilization [expr {($cell_area + $macro_area) / $l_area}]
puts [format "outline: box %.2f x %.2f um, notch from (%.2f, %.2f)" $die_width $die_height $notch_x $notch_y]
puts [format "channels: shared %.2f um, last macro %.2f um, back to back %.2f um" $shared_channel $last_channel $back_gap]
puts [format "synthesized area: cells %.0f um2, macros %.0f um2, L %.0f um2, utilization %.1f%%" \
  $cell_area $macro_area $l_area [expr {100 * $utilization}]]
puts [format "box for 53%%: %.0f um" [expr {sqrt(($cell_area + $macro_area) / 0.53 / 0.75) + 2 * $margin_x}]]

write_db $build_dir/floorplan.odb
