source [file join [file dirname [info script]] timing_session.tcl]

set window $::env(CHECK_PORT_SKEW_PS)
set corner $::env(CHECK_CORNER)

# registers on the clk ports' paths in func
set clock_pins {}
foreach pin [all_registers -clock clk -clock_pins] {
  dict set clock_pins [get_full_name [get_cells -of_objects $pin]] $pin
}
set inputs [get_ports {col_valid col_data[*] pix_ready}]
set outputs [get_ports {col_ready pix_valid pix_data[*]}]
set cells [concat \
  [get_fanout -from $inputs -endpoints_only -flat -only_cells -trace_arcs enabled] \
  [get_fanin -to $outputs -startpoints_only -flat -only_cells -trace_arcs enabled]]
set registers {}
foreach cell $cells {
  set name [get_full_name $cell]
  if { [dict exists $clock_pins $name] } {
    dict set registers $name [dict get $clock_pins $name]
  }
}
set count [dict size $registers]
puts "port registers: $count on col_valid, col_data, pix_ready, col_ready, pix_valid and pix_data"
if { $count < 2 } {
  puts "FAIL port registers: too few to compare"
  exit 1
}

# arrivals against their mean
set rows {}
set sum 0.0
dict for {name pin} $registers {
  set arrival [get_property $pin arrival_max_rise]
  if { ![string is double -strict $arrival] || abs($arrival) > 1e6 } {
    puts "FAIL no clk arrival at [get_full_name $pin]"
    exit 1
  }
  lappend rows [list $name $arrival]
  set sum [expr { $sum + $arrival }]
}
set mean [expr { $sum / $count }]
set offsets {}
foreach row $rows {
  lassign $row name arrival
  lappend offsets [list $name $arrival [expr { $arrival - $mean }]]
}
set offsets [lsort -real -decreasing -index 2 $offsets]
set earliest [lindex $offsets end]
set latest [lindex $offsets 0]
set spread [expr { [lindex $latest 1] - [lindex $earliest 1] }]
set worst [expr { max([lindex $latest 2], -[lindex $earliest 2]) }]

puts [format "%s: mean late arrival %.1f ps, earliest %.1f, latest %.1f, spread %.1f ps" \
  $corner $mean [lindex $earliest 1] [lindex $latest 1] $spread]
puts "latest:"
foreach row [lrange $offsets 0 4] {
  puts [format "  %+7.1f ps  %s" [lindex $row 2] [lindex $row 0]]
}
puts "earliest:"
foreach row [lreverse [lrange $offsets end-4 end]] {
  puts [format "  %+7.1f ps  %s" [lindex $row 2] [lindex $row 0]]
}
puts [format "FIGURE port_skew_%s_ps %.1f" [string tolower $corner] $worst]
puts [format "FIGURE port_spread_%s_ps %.1f" [string tolower $corner] $spread]
puts [format "FIGURE port_mean_arrival_%s_ps %.1f" [string tolower $corner] $mean]

set over 0
foreach row $offsets {
  if { abs([lindex $row 2]) > $window } {
    incr over
  }
}
if { $over > 0 } {
  set farthest [expr { [lindex $latest 2] >= -[lindex $earliest 2] ? [lindex $latest 0] : [lindex $earliest 0] }]
  puts [format "FAIL %s: %d of %d port registers more than %s ps from their mean, worst %.1f ps at %s" \
    $corner $over $count $window $worst $farthest]
  puts "port skew $corner: FAIL"
  exit 1
}
puts [format "ok   %s: every port register within %s ps of the mean, worst %.1f ps" $corner $window $worst]

# At SS the port budgets put the readout's and the ISP's registers readout_offset after the
# reference register of the constraints (func.sdc), which must therefore be no less than 350 ps
# less that register's late arrival.
if { $corner eq "SS" } {
  if { ![info exists ::readout_offset] || ![string is double -strict $::readout_offset] } {
    puts "FAIL readout frame: the constraints set no readout_offset"
    exit 1
  }
  set reference [lindex [at_mean_arrival clk] end]
  set reference_arrival [get_property $reference arrival_max_rise]
  if { ![string is double -strict $reference_arrival] || abs($reference_arrival) > 1e6 } {
    puts "FAIL readout frame: no clk arrival at the reference register [get_full_name $reference]"
    exit 1
  }
  set needed [expr { 350.0 - $reference_arrival }]
  puts [format "FIGURE reference_arrival_ss_ps %.1f" $reference_arrival]
  puts [format "FIGURE readout_offset_needed_ps %.1f" $needed]
  if { $::readout_offset < $needed } {
    puts [format "FAIL readout frame: readout_offset %s ps, but the reference register %s is clocked at %.1f ps, %.1f ps before 350" \
      $::readout_offset [get_full_name $reference] $reference_arrival $needed]
    exit 1
  }
  puts [format "ok   readout frame: readout_offset %s ps covers the %.1f ps from the reference register (%.1f ps) to 350 ps" \
    $::readout_offset $needed $reference_arrival]
}
puts "port skew $corner: PASS"
