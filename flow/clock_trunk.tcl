read_db $::env(RESULTS_DIR)/3_place.odb
source $::env(DESIGN_DIR)/corners.tcl
source $::env(DESIGN_DIR)/lanes.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [microns $block [$core xMin]]
set core_y0 [microns $block [$core yMin]]
set row_height 0.27
set site_width 0.054

proc place_cell { inst x y } {
  global block dbu core_x0 core_y0 row_height site_width
  set master [$inst getMaster]
  set x [expr { $core_x0 + $site_width * round(($x - $core_x0) / $site_width) - [$master getWidth] / 2.0 / $dbu }]
  set row [expr { int(round(($y - $core_y0) / $row_height)) }]
  set y [expr { $core_y0 + $row * $row_height }]
  $inst setOrient [expr { $row % 2 ? "MX" : "R0" }]
  $inst setLocation [expr { round($x * $dbu) }] [expr { round($y * $dbu) }]
  $inst setPlacementStatus PLACED
}

proc center_x { inst } {
  global block
  set box [$inst getBBox]
  return [microns $block [expr { ([$box xMin] + [$box xMax]) / 2 }]]
}

# trunk at the height of the clk pin
set clk_port [$block findBTerm clk]
set clk_net [$clk_port getNet]
set pin_box [$clk_port getBBox]
set trunk_y [microns $block [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]]

# taps at the west band and at each lane channel
set macros [lane_macros $block]
set west_edge [microns $block [[[lindex $macros 0] getBBox] xMin]]
set tap_x [list [expr { ($core_x0 + $west_edge) / 2.0 }]]
set tap_names [list west]
foreach channel [lane_channels $block] {
  lassign $channel x0 - x1 - members
  lappend tap_x [expr { ($x0 + $x1) / 2.0 }]
  lappend tap_names channel_[join $members _]
}

# clock sinks, macros aside; they wait on a net of their own and join the register tree
# after it is built
set sinks {}
set macro_clock [odb::dbNet_create $block clock_macros]
foreach iterm [$clk_net getITerms] {
  set inst [$iterm getInst]
  if { [[$inst getMaster] isBlock] } {
    $iterm disconnect
    $iterm connect $macro_clock
  } else {
    lappend sinks $iterm
  }
}

# driver and trunk
set driver [odb::dbInst_create $block [$db findMaster $::env(CLOCK_TRUNK_DRIVER)] clock_trunk_driver]
place_cell $driver [expr { $core_x0 + 2.0 }] $trunk_y
[$driver findITerm A] connect $clk_net
set trunk [odb::dbNet_create $block clock_trunk]
$trunk setSigType CLOCK
[$driver findITerm Y] connect $trunk

set taps {}
foreach x $tap_x name $tap_names {
  set tap [odb::dbInst_create $block [$db findMaster $::env(CLOCK_TAP_CELL)] clock_tap_$name]
  place_cell $tap $x $trunk_y
  [$tap findITerm A] connect $trunk
  set net [odb::dbNet_create $block tap_clock_$name]
  $net setSigType CLOCK
  [$tap findITerm Y] connect $net
  lappend taps $tap
}

# each sink to the tap of its lane's channel, or else to the nearest tap
# ungated registers go through a branch buffer of their own, which stands in for the clock
# gate that every other register sees, so both kinds reach the leaves at the same depth
set gated {}
set ungated {}
set channel_of_lane {}
set t 1
foreach channel [lane_channels $block] {
  foreach lane [lindex $channel 4] {
    dict set channel_of_lane $lane $t
  }
  incr t
}
foreach iterm $sinks {
  set inst [$iterm getInst]
  if { [regexp {^g_lane\\?\[([0-9]+)\\?\]} [$inst getName] -> lane] } {
    set nearest [dict get $channel_of_lane $lane]
  } else {
    set x [center_x $inst]
    set nearest 0
    for { set t 1 } { $t < [llength $taps] } { incr t } {
      if { abs($x - [lindex $tap_x $t]) < abs($x - [lindex $tap_x $nearest]) } {
        set nearest $t
      }
    }
  }
  $iterm disconnect
  if { [string match ICG* [[$inst getMaster] getName]] } {
    dict lappend gated $nearest $iterm
  } else {
    dict lappend ungated $nearest $iterm
  }
}

set report [open $::env(REPORTS_DIR)/clock_trunk.txt w]
puts $report [format "trunk at y %.3f um, driver %s at x %.3f um" $trunk_y [[$driver getMaster] getName] [center_x $driver]]
for { set t 0 } { $t < [llength $taps] } { incr t } {
  set tap [lindex $taps $t]
  set tap_net [[$tap findITerm Y] getNet]
  set gates [expr { [dict exists $gated $t] ? [dict get $gated $t] : {} }]
  foreach iterm $gates {
    $iterm connect $tap_net
  }
  set registers [expr { [dict exists $ungated $t] ? [dict get $ungated $t] : {} }]
  if { [llength $registers] > 0 } {
    set name [lindex $tap_names $t]
    set branch [odb::dbInst_create $block [$db findMaster $::env(CLOCK_BRANCH_CELL)] clock_branch_$name]
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $registers {
      set box [[$iterm getInst] getBBox]
      set sum_x [expr { $sum_x + [microns $block [expr { ([$box xMin] + [$box xMax]) / 2 }]] }]
      set sum_y [expr { $sum_y + [microns $block [expr { ([$box yMin] + [$box yMax]) / 2 }]] }]
    }
    place_cell $branch [expr { $sum_x / [llength $registers] }] [expr { $sum_y / [llength $registers] }]
    [$branch findITerm A] connect $tap_net
    set net [odb::dbNet_create $block branch_clock_$name]
    $net setSigType CLOCK
    [$branch findITerm Y] connect $net
    foreach iterm $registers {
      $iterm connect $net
    }
  }
  puts $report [format "tap %-16s x %.3f um: %d clock gates, %d ungated registers" \
    [lindex $tap_names $t] [center_x $tap] [llength $gates] [llength $registers]]
}
close $report
puts [exec cat $::env(REPORTS_DIR)/clock_trunk.txt]

# wide trunk
# The deck forbids an even multiple of the minimum width on M6 and M7 (M6.W.3, M7.W.3), and the
# width table allows 0.032, 0.16, 0.288 um and up. The trunk takes 0.16 um there and the default
# width below M6. The rule keeps the default spacing: with the wide wire's 0.072 um in it, the
# global router stopped on a negative edge usage (GRT-0228), and the detailed router applies
# the spacing table to the wide wire anyway.
set tech [$db getTech]
set widths {}
set spacings {}
foreach layer {M2 M3 M4 M5 M6 M7} {
  set tech_layer [$tech findLayer $layer]
  set width [expr { double([$tech_layer getWidth]) / $dbu }]
  lappend widths $layer [expr { $layer in {M6 M7} ? 0.16 : $width }]
  lappend spacings $layer [expr { double([$tech_layer getSpacing]) / $dbu }]
}
create_ndr -name clock_trunk_wide -width $widths -spacing $spacings
assign_ndr -ndr clock_trunk_wide -net clock_trunk

# padding of the nearer taps
# The trunk's delay to each tap is an Elmore sum on M6 at the rule's width, and each nearer tap
# gets as many whole pad buffers as fit in its lag behind the farthest tap. A pad too many would
# make that tap the latest, and its lanes' port registers with it.
set scene [sta::find_scene slow]
set m6 [$tech findLayer M6]
set trunk_width [[[$block findNonDefaultRule clock_trunk_wide] getLayerRule $m6] getWidth]
set ohm_per_um [expr { [est::layer_resistance $m6 $scene] * 1e-6 * [$m6 getWidth] / $trunk_width }]
set farad_per_um [expr { [est::layer_capacitance $m6 $scene] * 1e-6 }]
set tap_pin [get_lib_pins -of_objects [get_lib_cells */$::env(CLOCK_TAP_CELL)] -filter "direction==input"]
set pin_farad [expr { [get_property [lindex $tap_pin 0] capacitance] * 1e-15 }]
set points [concat [center_x $driver] $tap_x]
set end_x [lindex $points end]
set elmore {}
set delay 0.0
for { set t 0 } { $t < [llength $tap_x] } { incr t } {
  set length [expr { [lindex $points [expr { $t + 1 }]] - [lindex $points $t] }]
  set beyond [expr { $end_x - [lindex $points [expr { $t + 1 }]] }]
  set load [expr { $farad_per_um * ($length / 2.0 + $beyond) + $pin_farad * ([llength $tap_x] - $t) }]
  set delay [expr { $delay + $ohm_per_um * $length * $load * 1e12 }]
  lappend elmore $delay
}
set latest [tcl::mathfunc::max {*}$elmore]

set pad_master [$db findMaster $::env(CLOCK_PAD_CELL)]
set trunk_report {}
foreach tap $taps wire $elmore name $tap_names {
  set pads [expr { int(($latest - $wire) / $::env(CLOCK_PAD_DELAY)) }]
  set head $tap
  for { set p 1 } { $p <= $pads } { incr p } {
    set pad [odb::dbInst_create $block $pad_master clock_pad_${name}_$p]
    lassign [$tap getLocation] x y
    $pad setLocation [expr { $x - $p * [$pad_master getWidth] }] $y
    $pad setOrient [$tap getOrient]
    $pad setPlacementStatus PLACED
    [$head findITerm A] disconnect
    set net [odb::dbNet_create $block pad_clock_${name}_$p]
    $net setSigType CLOCK
    [$pad findITerm Y] connect $net
    [$head findITerm A] connect $net
    [$pad findITerm A] connect $trunk
    set head $pad
  }
  lappend trunk_report [format "tap %-16s trunk %.1f ps (Elmore, M6 at the rule's width), %d pads" $name $wire $pads]
}

detailed_placement
foreach inst [concat $driver $taps] {
  $inst setPlacementStatus FIRM
}
check_placement -verbose

set report [open $::env(REPORTS_DIR)/clock_trunk.txt a]
puts $report [join $trunk_report "\n"]
close $report
puts [join $trunk_report "\n"]

write_db $::env(RESULTS_DIR)/4_1_trunk.odb
