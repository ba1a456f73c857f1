foreach name {VIEW_TECH_LEF VIEW_TRACKS VIEW_LEF VIEW_PINS} {
  if { ![info exists ::env($name)] || ![file exists $::env($name)] } {
    puts "FAIL input: $name is not set or its file is missing"
    exit 1
  }
}
set failures 0
proc fail { text } {
  puts "FAIL $text"
  incr ::failures
}

read_lef $::env(VIEW_TECH_LEF)
read_lef $::env(VIEW_LEF)
set master [[ord::get_db] findMaster hdr_stitch]
if { $master eq "NULL" } {
  puts "FAIL $::env(VIEW_LEF): no hdr_stitch macro"
  exit 1
}
set tech [[ord::get_db] getTech]
puts "abstract: $::env(VIEW_LEF), [$master getType], [$master getWidth] x [$master getHeight]"

# outline and pins as in the layout
set expected {}
foreach line [split [string trim [exec cat $::env(VIEW_PINS)]] \n] {
  if { [lindex $line 0] eq "die" } {
    lassign $line - width height
    continue
  }
  lassign $line name direction use layer
  dict lappend expected $name [list $direction $use $layer {*}[lrange $line 4 7]]
}
if { [$master getType] ne "BLOCK" } {
  fail "class [$master getType], expected BLOCK"
}
if { [$master getWidth] != $width || [$master getHeight] != $height } {
  fail "size [$master getWidth] x [$master getHeight], die $width x $height"
}
set found {}
set pin_boxes {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [[$box getTechLayer] getName]
      lappend shapes [list [string tolower [$mterm getIoType]] [$mterm getSigType] $layer \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      dict lappend pin_boxes $layer [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if { ![dict exists $expected $name] } {
    fail "pin $name is not in the layout"
    continue
  }
  if { [lsort $shapes] ne [lsort [dict get $expected $name]] } {
    fail "pin $name: [lsort $shapes], layout [lsort [dict get $expected $name]]"
  }
  lappend found $name
}
foreach name [dict keys $expected] {
  if { $name ni $found } {
    fail "layout pin $name is missing"
  }
}
foreach {name use} {VDD POWER VSS GROUND} {
  set layers [lsort -unique [lmap shape [expr { [dict exists $expected $name] ? [dict get $expected $name] : {} }] { lindex $shape 2 }]]
  if { $layers ne "M9" } {
    fail "$name is on '$layers', expected M9 alone"
  }
}
puts "pins: [llength $found] of [dict size $expected]"

# obstructions: every metal of the block closed but for its pins, and clear of them by the layer's wide spacing
set cover {}
foreach box [$master getObstructions] {
  set layer [$box getTechLayer]
  set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  dict set cover [$layer getName] [expr { ([dict exists $cover [$layer getName]] ? [dict get $cover [$layer getName]] : 0) \
    + double([$box getDX]) * [$box getDY] }]
  if { [$box xMin] < 0 || [$box yMin] < 0 || [$box xMax] > $width || [$box yMax] > $height } {
    fail "obstruction $rect on [$layer getName] leaves the die"
  }
  if { ![dict exists $pin_boxes [$layer getName]] } {
    continue
  }
  set spacing [$layer getSpacing $height $height]
  foreach pin [dict get $pin_boxes [$layer getName]] {
    lassign $pin name x0 y0 x1 y1
    if { [$box xMin] < $x1 + $spacing && [$box xMax] > $x0 - $spacing && [$box yMin] < $y1 + $spacing && [$box yMax] > $y0 - $spacing } {
      fail "obstruction $rect on [$layer getName] within $spacing of pin $name"
    }
  }
}

# the pins and their margins count as covered
dict for {layer boxes} $pin_boxes {
  set tech_layer [$tech findLayer $layer]
  set margin [expr { max([$tech_layer getPitch], [$tech_layer getSpacing $height $height]) }]
  foreach pin $boxes {
    lassign $pin - x0 y0 x1 y1
    dict set cover $layer [expr { ([dict exists $cover $layer] ? [dict get $cover $layer] : 0) \
      + double($x1 - $x0 + 2 * $margin) * ($y1 - $y0 + 2 * $margin) }]
  }
}
set die_area [expr { double($width) * $height }]
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  set share [expr { [dict exists $cover $layer] ? 100.0 * [dict get $cover $layer] / $die_area : 0.0 }]
  puts [format "%s: %.2f%% of the die under obstructions, pins and their margins" $layer $share]
  if { $share < 99.9 } {
    fail "$layer: [format %.2f $share]% of the die under obstructions, pins and their margins"
  }
}

# A trial top level routes to the first and last pin of each edge and to clk, straight from its
# own edge. The block stands on a multiple of 0.576 um, which keeps the M1 to M7 tracks of both
# levels in line.
set chip [odb::dbChip_create [ord::get_db] $tech]
set top [odb::dbBlock_create $chip views_top]
set offset 20160
set top_height [expr { $height + 2 * $offset }]
$top setDieArea [odb::Rect x 0 0 [expr { $width + 2 * $offset }] $top_height]
set inst [odb::dbInst_create $top $master u_block]
$inst setLocation $offset $offset
$inst setPlacementStatus FIRM
set ends {}
foreach name [dict keys $expected] {
  lassign [lindex [dict get $expected $name] 0] - use layer x0 y0 x1 y1
  if { $use in {POWER GROUND} } {
    continue
  }
  set edge [expr { $y1 == $height ? "north" : ($y0 == 0 ? "south" : ($x0 == 0 ? "west" : "other")) }]
  set along [expr { $edge eq "west" ? $y0 : $x0 }]
  foreach side {first last} {
    if { ![dict exists $ends $edge,$side] || ($side eq "first" ? $along < [lindex [dict get $ends $edge,$side] 1] \
      : $along > [lindex [dict get $ends $edge,$side] 1]) } {
      dict set ends $edge,$side [list $name $along]
    }
  }
}
set trial [lsort -unique [concat clk [lmap {key value} $ends { lindex $value 0 }]]]
foreach name $trial {
  lassign [lindex [dict get $expected $name] 0] - - layer x0 y0 x1 y1
  set net [odb::dbNet_create $top trial_$name]
  [$inst findITerm $name] connect $net
  set bpin [odb::dbBPin_create [odb::dbBTerm_create $net trial_$name]]
  set x0 [expr { $x0 + $offset }]
  set x1 [expr { $x1 + $offset }]
  set y0 [expr { $y0 + $offset }]
  set y1 [expr { $y1 + $offset }]
  if { $x0 == $offset } {
    odb::dbBox_create $bpin [$tech findLayer $layer] 0 $y0 [expr { $x1 - $x0 }] $y1
  } elseif { $y0 == $offset } {
    odb::dbBox_create $bpin [$tech findLayer $layer] $x0 0 $x1 [expr { $y1 - $y0 }]
  } else {
    odb::dbBox_create $bpin [$tech findLayer $layer] $x0 [expr { $top_height - ($y1 - $y0) }] $x1 $top_height
  }
  $bpin setPlacementStatus PLACED
}
source $::env(VIEW_TRACKS)
set_routing_layers -signal M2-M7
if { [catch { global_route } message] || [catch { detailed_route -output_drc [file join [file dirname $::env(VIEW_PINS)] trial_route_drc.rpt] } message] } {
  fail "trial route: $message"
} else {
  set unrouted [llength [lmap net [$top getNets] { if { [$net getWire] ne "NULL" } continue; set net }]]
  set markers [llength [regexp -all -inline -line {^violation type} [exec cat [file join [file dirname $::env(VIEW_PINS)] trial_route_drc.rpt]]]]
  puts "trial route: [llength $trial] nets to [join $trial {, }], $unrouted unrouted, $markers markers"
  if { $unrouted > 0 || $markers > 0 } {
    fail "trial route: $unrouted nets unrouted, $markers markers"
  }
}

if { $failures > 0 } {
  puts "abstract view: FAIL"
  exit 1
}
puts "abstract view: PASS"
