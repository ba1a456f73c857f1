read_db $::env(CHECK_ODB)
source $::env(DESIGN_DIR)/lanes.tcl
source $::env(DESIGN_DIR)/clock_domains.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]
set failures 0

proc check { name ok figure } {
  global failures
  if { $ok } {
    puts "ok   $name: $figure"
  } else {
    puts "FAIL $name: $figure"
    incr failures
  }
}

proc box_um { block box } {
  return [list [microns $block [$box xMin]] [microns $block [$box yMin]] [microns $block [$box xMax]] [microns $block [$box yMax]]]
}

set halo 2.16
set min_segment 15.0
set tolerance 0.01
lassign [box_um $block [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
lassign [box_um $block [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
set core_width [expr { $core_x1 - $core_x0 }]
set core_height [expr { $core_y1 - $core_y0 }]

# outline, frozen at RTL freeze
check "core outline" [expr { abs($core_width - 292.14) < $tolerance && abs($core_height - 146.07) < $tolerance }] \
  [format "%.3f x %.3f um (frozen 292.140 x 146.070)" $core_width $core_height]
set die_width [expr { $die_x1 - $die_x0 }]
set die_height [expr { $die_y1 - $die_y0 }]
check "die outline" [expr { abs($die_width - 296.46) < $tolerance && abs($die_height - 148.23) < $tolerance }] \
  [format "%.3f x %.3f um (frozen 296.460 x 148.230)" $die_width $die_height]

# utilization at the floorplan, measured on the frozen outline
set floorplan_report [file join $::env(REPORTS_DIR) floorplan.txt]
if { ![regexp {utilization at floorplan: ([0-9.]+)%} [exec cat $floorplan_report] -> floorplan_utilization] } {
  puts "FAIL input: no utilization in $floorplan_report"
  exit 1
}
check "utilization at floorplan, scan netlist and macros over the core" \
  [expr { abs($floorplan_utilization - 54.0) <= 1.0 }] "$floorplan_utilization% (target 54%)"

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } else {
    set cell_area [expr { $cell_area + $area }]
  }
}
set placed_utilization [expr { 100.0 * ($cell_area + $macro_area) / ($core_width * $core_height) }]
check "utilization placed, cells, taps and macros over the core" [expr { $placed_utilization <= 62.0 }] \
  [format "%.1f%% (at most 62%%)" $placed_utilization]

# macros
set macros [lane_macros $block]
set lanes [llength $macros]
check "lane macros" [expr { $lanes >= 8 && $lanes <= 10 }] "$lanes fakeram_256x128"
set previous_x1 $core_x0
for { set l 0 } { $l < $lanes } { incr l } {
  set inst [lindex $macros $l]
  lassign [box_um $block [$inst getBBox]] x0 y0 x1 y1
  set want [expr { $l % 2 == 0 ? "MY" : "R0" }]
  set facing [expr { $l % 2 == 0 ? "east" : "west" }]
  check "M$l orientation" [expr { [$inst getOrient] eq $want }] "[$inst getOrient], $want turns its pins $facing"
  check "M$l placed and fixed" [expr { [$inst getPlacementStatus] in {FIRM LOCKED COVER} }] [$inst getPlacementStatus]
  check "M$l inside the core" [expr { $x0 >= $core_x0 - 1e-6 && $x1 <= $core_x1 + 1e-6 && $y0 >= $core_y0 && $y1 <= $core_y1 }] \
    [format "%.3f %.3f %.3f %.3f" $x0 $y0 $x1 $y1]
  set gap_north [expr { $core_y1 - $y1 }]
  check "M$l top edge below the north core edge" [expr { abs($gap_north - 16.0) <= 2.5 }] [format "%.2f um (about 16)" $gap_north]
  set origin [$inst getLocation]
  check "M$l pins on the M4 tracks" [expr { [lindex $origin 1] % 48 == 0 }] \
    "origin $origin dbu, y on the 48 nm M4 pitch"
  set gap [expr { $x0 - $previous_x1 }]
  if { $l == 0 } {
    check "west band" [expr { $gap >= $min_segment + $halo - $tolerance }] [format "%.2f um (row segment %.2f)" $gap [expr { $gap - $halo }]]
  } elseif { $l % 2 == 0 } {
    check "M[expr { $l - 1 }] and M$l back to back" [expr { abs($gap) < $tolerance }] [format "gap %.3f um" $gap]
  } else {
    check "channel L[expr { $l - 1 }] L$l" [expr { $gap >= $min_segment + 2 * $halo - $tolerance }] \
      [format "%.2f um (row segment %.2f)" $gap [expr { $gap - 2 * $halo }]]
  }
  set previous_x1 $x1
}
if { $lanes % 2 == 0 } {
  check "M[expr { $lanes - 1 }] flush with the east core edge" [expr { abs($core_x1 - $previous_x1) < $tolerance }] \
    [format "%.3f um from the edge" [expr { $core_x1 - $previous_x1 }]]
} else {
  set last [expr { $core_x1 - $previous_x1 }]
  check "own channel of L[expr { $lanes - 1 }]" [expr { $last >= $min_segment + $halo - $tolerance }] [format "%.2f um" $last]
}

set overlaps 0
for { set i 0 } { $i < $lanes } { incr i } {
  for { set j [expr { $i + 1 }] } { $j < $lanes } { incr j } {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if { [$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax] } {
      incr overlaps
    }
  }
}
check "macro overlaps" [expr { $overlaps == 0 }] $overlaps

# halos
set intruders {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    continue
  }
  lassign [box_um $block [$inst getBBox]] x0 y0 x1 y1
  foreach macro $macros {
    lassign [box_um $block [$macro getBBox]] mx0 my0 mx1 my1
    if { $x0 < $mx1 + $halo - $tolerance && $x1 > $mx0 - $halo + $tolerance && $y0 < $my1 + $halo - $tolerance && $y1 > $my0 - $halo + $tolerance } {
      lappend intruders [$inst getName]
    }
  }
}
check "cells inside macro halos of $halo um" [expr { [llength $intruders] == 0 }] "[llength $intruders] [lrange $intruders 0 2]"

# channel utilization
set growth $::env(CHANNEL_GROWTH)
foreach channel [lane_channels $block] {
  lassign $channel x0 y0 x1 y1 members
  set row_area 0.0
  foreach row [$block getRows] {
    lassign [box_um $block [$row getBBox]] rx0 ry0 rx1 ry1
    set width [expr { min($rx1, $x1) - max($rx0, $x0) }]
    set height [expr { min($ry1, $y1) - max($ry0, $y0) }]
    if { $width > 0 && $height > 0 } {
      set row_area [expr { $row_area + $width * $height }]
    }
  }
  set used 0.0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set x [microns $block [expr { ([$box xMin] + [$box xMax]) / 2 }]]
    set y [microns $block [expr { ([$box yMin] + [$box yMax]) / 2 }]]
    if { $x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1 && ![[$inst getMaster] isBlock] } {
      set used [expr { $used + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight] / $dbu / $dbu }]
    }
  }
  set utilization [expr { 100.0 * $used / $row_area }]
  check "channel L[join $members { L}] utilization" [expr { $utilization * $growth <= 60.0 }] \
    [format "%.1f%% placed, %.1f%% after %.2fx growth (at most 60%%)" $utilization [expr { $utilization * $growth }] $growth]
}

# pins
proc pin_box { block name } {
  set bterm [$block findBTerm $name]
  if { $bterm eq "NULL" } {
    return {}
  }
  set bpin [lindex [$bterm getBPins] 0]
  if { $bpin eq "" || [$bpin getPlacementStatus] eq "NONE" } {
    return {}
  }
  set box [lindex [$bpin getBoxes] 0]
  return [list [microns $block [expr { ([$box xMin] + [$box xMax]) / 2 }]] \
    [microns $block [expr { ([$box yMin] + [$box yMax]) / 2 }]] [[$box getTechLayer] getName]]
}

proc pin_edge { block name } {
  global die_x0 die_y0 die_x1 die_y1
  set place [pin_box $block $name]
  if { $place eq "" } {
    return unplaced
  }
  lassign $place x y
  if { $y > $die_y1 - 0.5 } { return north }
  if { $y < $die_y0 + 0.5 } { return south }
  if { $x < $die_x0 + 0.5 } { return west }
  if { $x > $die_x1 - 0.5 } { return east }
  return inside
}

set wrong_side {}
set pin_layers {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  switch -regexp $name {
    {^(col_data|col_valid|col_ready)} { set want north }
    {^(pix_data|pix_valid|pix_ready)} { set want south }
    default { set want west }
  }
  set edge [pin_edge $block $name]
  if { $edge ne $want } {
    lappend wrong_side "$name $edge"
  }
  set place [pin_box $block $name]
  if { $place ne "" } {
    dict set pin_layers [lindex $place 2] 1
  }
}
check "pin sides" [expr { [llength $wrong_side] == 0 }] "[llength $wrong_side] off their edge [lrange $wrong_side 0 3]"
lassign [pin_box $block clk] - clk_y
check "clk at mid-height" [expr { abs($clk_y - ($core_y0 + $core_y1) / 2.0) < 1.0 }] \
  [format "%.2f um, core middle %.2f um" $clk_y [expr { ($core_y0 + $core_y1) / 2.0 }]]

set channels [lane_channels $block]
foreach bus {col_data pix_data} {
  set bits {}
  foreach bterm [$block getBTerms] {
    if { [regexp "^${bus}\\\[(\[0-9\]+)\\\]$" [$bterm getName] -> bit] } {
      lappend bits $bit
    }
  }
  set width [expr { [llength $bits] / $lanes }]
  set misplaced {}
  set previous_x -1
  foreach bit [lsort -integer $bits] {
    set lane [expr { $bit / $width }]
    lassign [lindex $channels [expr { $lane / 2 }]] x0 - x1 - members
    set x [lindex [pin_box $block "${bus}\[$bit\]"] 0]
    if { $x eq "" || $x < $x0 || $x > $x1 || $x <= $previous_x } {
      lappend misplaced "${bus}\[$bit\]"
    }
    set previous_x $x
  }
  check "$bus over its lane channel in lane order" [expr { [llength $misplaced] == 0 }] \
    "[llength $bits] pins, $width a lane, [llength $misplaced] misplaced [lrange $misplaced 0 3]"
}

# routing layers
set top_signal [$tech findLayer $::env(MAX_ROUTING_LAYER)]
check "signal routing layers" [expr { $::env(MAX_ROUTING_LAYER) eq "M7" && [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel] >= 1 }] \
  "$::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER)"
set high_pins {}
foreach layer [dict keys $pin_layers] {
  if { [[$tech findLayer $layer] getRoutingLevel] > [$top_signal getRoutingLevel] } {
    lappend high_pins $layer
  }
}
check "signal pin layers" [expr { [llength $high_pins] == 0 }] "[lsort [dict keys $pin_layers]]"
set supply_layers {}
foreach net {VDD VSS} {
  foreach bterm [[$block findNet $net] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict set supply_layers [[$box getTechLayer] getName] 1
      }
    }
  }
}
check "supply pins on M9" [expr { [dict keys $supply_layers] eq "M9" }] "[dict keys $supply_layers]"
set high_wires 0
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL" } {
    continue
  }
  foreach shape [odb::getWireShapes [$net getWire]] {
    if { [[$shape getTechLayer] getRoutingLevel] > [$top_signal getRoutingLevel] } {
      incr high_wires
    }
  }
}
check "signal wires above $::env(MAX_ROUTING_LAYER)" [expr { $high_wires == 0 }] $high_wires

# supplies
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL" } {
      incr floating
    }
  }
}
check "supply pins on no net" [expr { $floating == 0 }] $floating
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
foreach net {VDD VSS} {
  set failed [catch { check_power_grid -net $net } message]
  check "$net grid reaches every supply pin" [expr { !$failed }] [expr { $failed ? $message : "connected" }]
}

# scan chains
proc next_scan_pins { net } {
  set found {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[$inst getMaster] getName]] } {
      lappend found [list register $inst]
    } elseif { [single_input $inst] ne "NULL" && ![is_register $inst] } {
      lappend found {*}[next_scan_pins [output_net $inst]]
    }
  }
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] eq "OUTPUT" } {
      lappend found [list port [$bterm getName]]
    }
  }
  return $found
}

set registers {}
foreach inst [$block getInsts] {
  if { [is_register $inst] } {
    lappend registers $inst
  }
}
set first [first_stages $registers $::env(RESET_PORTS)]
set chained {}
set chain_count 0
set problems {}
set lengths {}
foreach bterm [$block getBTerms] {
  if { ![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index] } {
    continue
  }
  incr chain_count
  set domains {}
  set length 0
  set pins [next_scan_pins [$bterm getNet]]
  set last ""
  while { 1 } {
    set registers_next [lsearch -all -inline -index 0 $pins register]
    if { [llength $registers_next] != 1 } {
      break
    }
    set last [lindex $registers_next 0 1]
    if { [dict exists $chained $last] } {
      lappend problems "chain $index loops at [$last getName]"
      break
    }
    dict set chained $last 1
    dict set domains [clock_domain $last] 1
    incr length
    set pins [next_scan_pins [[$last findITerm QN] getNet]]
  }
  lappend lengths $length
  set ports [lsearch -all -inline -index 0 $pins port]
  if { [lsearch -exact -index 1 $ports "scan_out\[$index\]"] < 0 } {
    lappend problems "chain $index does not reach scan_out\[$index\]"
  }
  if { $length > $::env(SCAN_MAX_LENGTH) } {
    lappend problems "chain $index holds $length registers"
  }
  if { [dict size $domains] != 1 } {
    lappend problems "chain $index mixes [dict keys $domains]"
  }
  if { $last ne "" && [dict exists $first $last] } {
    lappend problems "chain $index ends on the first synchroniser stage [$last getName]"
  }
}
set scan_registers 0
set unchained 0
foreach inst $registers {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    incr scan_registers
  } else {
    lappend problems "[$inst getName] is not a scan register"
  }
  if { ![dict exists $chained $inst] } {
    incr unchained
  }
}
check "scan chains" [expr { $chain_count > 0 && [llength $problems] == 0 && $unchained == 0 }] \
  "$chain_count chains, lengths [lsort -integer $lengths] (at most $::env(SCAN_MAX_LENGTH)), $scan_registers scan registers, $unchained outside any chain, [dict size $first] synchroniser first stages; [lrange $problems 0 3]"

if { $failures > 0 } {
  puts "FAIL check_floorplan: $failures failures on [file tail $::env(CHECK_ODB)]"
  exit 1
}
puts "check_floorplan: all checks passed on [file tail $::env(CHECK_ODB)]"
