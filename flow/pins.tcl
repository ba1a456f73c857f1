read_db $::env(RESULTS_DIR)/2_3_macros.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x0 [expr { double([$die xMin]) / $dbu }]
set die_y0 [expr { double([$die yMin]) / $dbu }]
set die_x1 [expr { double([$die xMax]) / $dbu }]
set die_y1 [expr { double([$die yMax]) / $dbu }]
set core [$block getCoreArea]
set core_y0 [expr { double([$core yMin]) / $dbu }]
set core_y1 [expr { double([$core yMax]) / $dbu }]
set edge_layer_vertical M5
set edge_layer_horizontal M4
set pin_length 0.192
set pin_width 0.024

proc bus_pins { block bus } {
  set pins {}
  foreach bterm [$block getBTerms] {
    if { [regexp "^${bus}\\\[(\[0-9\]+)\\\]$" [$bterm getName] -> bit] } {
      lappend pins [list $bit [$bterm getName]]
    }
  }
  set names {}
  foreach pin [lsort -integer -index 0 $pins] {
    lappend names [lindex $pin 1]
  }
  return $names
}

# pins spread along an edge
set placed {}
proc spread_pins { names edge from to } {
  global die_x0 die_y0 die_x1 die_y1 edge_layer_vertical edge_layer_horizontal pin_length pin_width placed
  set step [expr { ($to - $from) / [llength $names] }]
  set position [expr { $from + $step / 2.0 }]
  set layer $edge_layer_vertical
  set size [list $pin_width $pin_length]
  if { $edge eq "west" } {
    set position [expr { $to - $step / 2.0 }]
    set step [expr { -$step }]
    set layer $edge_layer_horizontal
    set size [list $pin_length $pin_width]
  }
  foreach name $names {
    switch $edge {
      north { set location [list $position $die_y1] }
      south { set location [list $position $die_y0] }
      west { set location [list $die_x0 $position] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    lappend placed $name
    set position [expr { $position + $step }]
  }
}

# lane buses over their channels
source $::env(DESIGN_DIR)/lanes.tcl
set macros [lane_macros $block]
set lanes [llength $macros]
foreach channel [lane_channels $block] {
  lassign $channel west - east - members
  set middle [expr { ($west + $east) / 2.0 }]
  if { [llength $members] == 1 } {
    set span([lindex $members 0]) [list $west $east]
  } else {
    set span([lindex $members 0]) [list $west $middle]
    set span([lindex $members 1]) [list $middle $east]
  }
}

set col_data [bus_pins $block col_data]
set pix_data [bus_pins $block pix_data]
set col_width [expr { [llength $col_data] / $lanes }]
set pix_width [expr { [llength $pix_data] / $lanes }]
for { set l 0 } { $l < $lanes } { incr l } {
  lassign $span($l) west east
  spread_pins [lrange $col_data [expr { $l * $col_width }] [expr { ($l + 1) * $col_width - 1 }]] north $west $east
  spread_pins [lrange $pix_data [expr { $l * $pix_width }] [expr { ($l + 1) * $pix_width - 1 }]] south $west $east
}

# handshakes
set pair [expr { 2 * (($lanes - 1) / 4) + 1 }]
set pair_x0 [microns $block [[[lindex $macros $pair] getBBox] xMin]]
set pair_x1 [microns $block [[[lindex $macros [expr { $pair + 1 }]] getBBox] xMax]]
spread_pins {col_valid col_ready} north $pair_x0 $pair_x1
spread_pins {pix_valid pix_ready} south $pair_x0 $pair_x1

# west edge
set middle [expr { ($core_y0 + $core_y1) / 2.0 }]
set ahb [list hclk hresetn hsel {*}[bus_pins $block haddr] {*}[bus_pins $block htrans] hwrite \
  {*}[bus_pins $block hsize] hready {*}[bus_pins $block hwdata] {*}[bus_pins $block hrdata] hreadyout hresp]
set test [list rst_n scan_en test_mode {*}[bus_pins $block scan_in] {*}[bus_pins $block scan_out]]
spread_pins $ahb west [expr { $middle + 1.0 }] [expr { $core_y1 - 1.0 }]
place_pin -pin_name clk -layer $edge_layer_horizontal -location [list $die_x0 $middle] \
  -pin_size [list $pin_length $pin_width] -force_to_die_boundary
lappend placed clk
spread_pins $test west [expr { $core_y0 + 1.0 }] [expr { $middle - 1.0 }]

set missing {}
foreach bterm [$block getBTerms] {
  if { [lsearch -exact $placed [$bterm getName]] < 0 } {
    lappend missing [$bterm getName]
  }
}
if { [llength $missing] > 0 } {
  error "ports without a place on an edge: $missing"
}

write_db $::env(RESULTS_DIR)/2_4_pins.odb
