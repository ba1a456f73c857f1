read_db $::env(RESULTS_DIR)/2_2_floorplan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr { double([$core xMin]) / $dbu }]
set core_y0 [expr { double([$core yMin]) / $dbu }]
set core_x1 [expr { double([$core xMax]) / $dbu }]
set core_y1 [expr { double([$core yMax]) / $dbu }]
set site_width 0.054
set row_height 0.27

# keep-out and row limits
set halo 2.16
set min_segment 15.0
set macro_top_gap 16.0

# macros in lane order
source $::env(DESIGN_DIR)/lanes.tcl
set macros [lane_macros $block]
set lanes [llength $macros]
set master [[lindex $macros 0] getMaster]
set macro_width [expr { double([$master getWidth]) / $dbu }]
set macro_height [expr { double([$master getHeight]) / $dbu }]

# lane of each cell
# synthesis renames gates, so a gate goes with the lane that it connects to most
set lane_of {}
set unnamed {}
foreach inst [$block getInsts] {
  if { [regexp {^g_lane\\?\[([0-9]+)\\?\]} [$inst getName] -> lane] } {
    dict set lane_of $inst $lane
  } elseif { [string index [$inst getName] 0] eq "_" } {
    lappend unnamed $inst
  } else {
    dict set lane_of $inst top
  }
}
for { set pass 0 } { $pass < 4 } { incr pass } {
  set left {}
  foreach inst $unnamed {
    set votes {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 32 } {
        continue
      }
      foreach neighbour [$net getITerms] {
        set other [$neighbour getInst]
        if { [dict exists $lane_of $other] } {
          dict incr votes [dict get $lane_of $other]
        }
      }
    }
    if { [dict size $votes] == 0 } {
      lappend left $inst
      continue
    }
    set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
    dict set lane_of $inst $best
  }
  set unnamed $left
}

# cell area by lane
set lane_area [lrepeat $lanes 0.0]
set west_area 0.0
foreach inst [$block getInsts] {
  set cell [$inst getMaster]
  if { [$cell isBlock] } {
    continue
  }
  set area [expr { double([$cell getWidth]) * [$cell getHeight] / $dbu / $dbu }]
  set lane top
  if { [dict exists $lane_of $inst] } {
    set lane [dict get $lane_of $inst]
  }
  if { $lane eq "top" } {
    set west_area [expr { $west_area + $area }]
  } else {
    lset lane_area $lane [expr { [lindex $lane_area $lane] + $area }]
  }
}

# content of each channel
set channels [expr { ($lanes + 1) / 2 }]
set contents [list $west_area]
for { set c 0 } { $c < $channels } { incr c } {
  set area [lindex $lane_area [expr { 2 * $c }]]
  if { 2 * $c + 1 < $lanes } {
    set area [expr { $area + [lindex $lane_area [expr { 2 * $c + 1 }]] }]
  }
  lappend contents $area
}

# band widths by content
set free_width [expr { $core_x1 - $core_x0 - $lanes * $macro_width }]
set minimum [list [expr { $site_width * ceil(($min_segment + $halo) / $site_width) }]]
for { set c 0 } { $c < $channels } { incr c } {
  lappend minimum [expr { $site_width * ceil(($min_segment + 2 * $halo) / $site_width) }]
}
set fixed [lrepeat [llength $contents] 0]
set widths $minimum
set changed 1
while { $changed } {
  set changed 0
  set width_left $free_width
  set area_left 0.0
  foreach area $contents is_fixed $fixed floor $minimum {
    if { $is_fixed } {
      set width_left [expr { $width_left - $floor }]
    } else {
      set area_left [expr { $area_left + $area }]
    }
  }
  for { set i 0 } { $i < [llength $contents] } { incr i } {
    if { [lindex $fixed $i] } {
      continue
    }
    set width [expr { $width_left * [lindex $contents $i] / $area_left }]
    if { $width < [lindex $minimum $i] } {
      lset fixed $i 1
      set changed 1
      break
    }
    lset widths $i $width
  }
}
set rounded {}
foreach width $widths {
  lappend rounded [expr { $site_width * floor($width / $site_width) }]
}
set widths $rounded
set spare [expr { $free_width - [tcl::mathop::+ {*}$widths] }]
if { $spare < 0 } {
  error [format "macros and bands need %.1f um more than the core width" [expr { -$spare }]]
}

# rounding to the east band
set last [expr { [llength $widths] - 1 }]
lset widths $last [expr { [lindex $widths $last] + $spare }]

# macro row on the M4 tracks
set macro_y [expr { $core_y1 - $macro_top_gap - $macro_height }]
set rows [expr { int(round(($macro_y - $core_y0) / $row_height)) }]
set step 1
while { abs(fmod(round(($core_y0 + $rows * $row_height) * 1000), 48)) > 0 } {
  incr rows $step
  set step [expr { $step > 0 ? -$step - 1 : -$step + 1 }]
}
set macro_y [expr { $core_y0 + $rows * $row_height }]

# west band | M0 | L0 L1 | M1 M2 | L2 L3 | ...
set report [open $::env(REPORTS_DIR)/macros.txt w]
set x [expr { $core_x0 + [lindex $widths 0] }]
puts $report [format "west band: %.3f um, %.1f um2 of cells" [lindex $widths 0] $west_area]
for { set l 0 } { $l < $lanes } { incr l } {
  set inst [lindex $macros $l]
  if { $l % 2 == 0 } {
    set orient MY
  } else {
    set orient R0
  }
  if { $l == $lanes - 1 && $lanes % 2 == 0 } {
    set x [expr { $core_x1 - $macro_width }]
  }
  place_macro -macro_name [$inst getName] -location [list $x $macro_y] -orientation $orient
  $inst setPlacementStatus FIRM
  set bbox [$inst getBBox]
  puts $report [format "M%d %s at %.3f %.3f, %s" $l [$inst getName] \
    [expr { double([$bbox xMin]) / $dbu }] [expr { double([$bbox yMin]) / $dbu }] [$inst getOrient]]
  set x [expr { $x + $macro_width }]
  if { $l % 2 == 0 } {
    set c [expr { $l / 2 }]
    set width [lindex $widths [expr { $c + 1 }]]
    puts $report [format "channel %d: %.3f um, %.1f um2 of cells" $c $width [lindex $contents [expr { $c + 1 }]]]
    set x [expr { $x + $width }]
  }
}
close $report
puts [exec cat $::env(REPORTS_DIR)/macros.txt]

# halos and taps
tapcell -distance $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $halo \
  -halo_width_y $halo

write_db $::env(RESULTS_DIR)/2_3_macros.odb
