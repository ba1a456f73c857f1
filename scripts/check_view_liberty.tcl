foreach name {VIEW_LIB VIEW_LAYOUT VIEW_PINS VIEW_CORNER VIEW_FIGURES} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    puts "FAIL input: $name is not set"
    exit 1
  }
}
foreach name {VIEW_LIB VIEW_LAYOUT VIEW_PINS} {
  if { ![file exists $::env($name)] } {
    puts "FAIL input: $::env($name) is missing"
    exit 1
  }
}
set corner [string tolower $::env(VIEW_CORNER)]
set failures 0

# one corner per run; with both read as corners of one session, the fast corner took the slow arcs
read_liberty $::env(VIEW_LIB)
set library [file rootname [file tail $::env(VIEW_LIB)]]
if { [llength [get_lib_cells -quiet $library/hdr_stitch]] != 1 } {
  puts "FAIL $library: no cell hdr_stitch"
  exit 1
}
puts "liberty: $::env(VIEW_LIB)"

# signal pins as in the layout
set expected {}
foreach line [split [string trim [exec cat $::env(VIEW_PINS)]] \n] {
  if { [llength $line] == 8 && [lindex $line 2] ni {POWER GROUND} } {
    dict set expected [lindex $line 0] [lindex $line 1]
  }
}
set pins [get_lib_pins $library/hdr_stitch/*]
set all [lmap pin $pins { get_name $pin }]
set names {}
foreach pin $pins name $all {
  if { [lsearch -glob $all "$name\\\[*"] >= 0 } {
    continue
  }
  lappend names $name
  if { ![dict exists $expected $name] } {
    puts "FAIL $library: pin $name is not in the layout"
    incr failures
  } elseif { [get_property $pin direction] ne [dict get $expected $name] } {
    puts "FAIL $library: $name is [get_property $pin direction], [dict get $expected $name] in the layout"
    incr failures
  }
}
set missing [expr { [dict size $expected] - [llength [lsort -unique $names]] }]
if { $missing != 0 } {
  puts "FAIL $library: $missing layout pins missing"
  incr failures
}
puts "pins: [llength $names] signal pins"

# supplies as pg pins, the die's area, and the clock tree of clk
set channel [open $::env(VIEW_LIB)]
set text [read $channel]
close $channel
lassign [lsearch -inline -index 0 [split [exec cat $::env(VIEW_PINS)] \n] die] - width height
set die_area [expr { double($width) * $height / 1e6 }]
if { ![regexp {\n    area : ([0-9.]+);} $text -> area] || abs($area - $die_area) > 0.01 } {
  puts "FAIL $library: cell area [expr { [info exists area] ? $area : {missing} }], die [format %.3f $die_area] um2"
  incr failures
}
foreach {name type} {VDD primary_power VSS primary_ground} {
  if { ![regexp [format {pg_pin\("%s"\) \{[^\}]*pg_type : %s;} $name $type] $text] } {
    puts "FAIL $library: $name is no $type pg pin"
    incr failures
  }
}
set figures [open $::env(VIEW_FIGURES) w]
foreach kind {min max} {
  set pattern [format {pin\("clk"\) \{.*?timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $kind]
  if { ![regexp $pattern $text -> value] } {
    puts "FAIL $library: no ${kind}_clock_tree_path on clk"
    incr failures
    continue
  }
  puts $figures [format "FIGURE model_clk_tree_%s_%s_ps %.1f" $kind $corner $value]
}

# clk to pix_data[0] through the model, against the layout
set netlist [file join [file dirname $::env(VIEW_FIGURES)] ${library}_top.v]
set channel [open $netlist w]
puts $channel "module views_top (input clk, output \[159:0\] pix);"
puts $channel "  hdr_stitch u_block (.clk(clk), .pix_data(pix));"
puts $channel "endmodule"
close $channel
read_verilog $netlist
link_design views_top
create_clock -name clk -period 889 [get_ports clk]
set_propagated_clock [all_clocks]
set_load 5 [get_ports {pix[0]}]
set_output_delay 0 -clock clk [get_ports {pix[0]}]
with_output_to_variable report { report_checks -to [get_ports {pix[0]}] -path_delay max -digits 2 }
if { ![regexp {([-0-9.]+)\s+data arrival time} $report -> arrival] } {
  puts "FAIL $library: no path from clk to pix_data\[0\] through the model"
  exit 1
}
lassign [exec cat $::env(VIEW_LAYOUT)] - layout register insertion
puts $figures [format "FIGURE model_clk_to_pix_data0_%s_ps %.1f" $corner $arrival]
close $figures
puts [exec cat $::env(VIEW_FIGURES)]
puts [format "%s: clk to pix_data\[0\] %.1f ps in the model, %.1f ps on the layout, of which %.1f ps clock at %s" \
  $corner $arrival $layout $insertion $register]
if { abs($arrival - $layout) > 2.0 } {
  puts "FAIL $library: the model differs from the layout by more than 2 ps"
  incr failures
}

# a fast corner below the slow one
if { [info exists ::env(VIEW_SLOWER)] && $::env(VIEW_SLOWER) ne "" } {
  if { ![regexp {model_clk_to_pix_data0_\S+ ([0-9.]+)} [exec cat $::env(VIEW_SLOWER)] -> slower] } {
    puts "FAIL input: no clk to pix_data figure in $::env(VIEW_SLOWER)"
    exit 1
  }
  if { $arrival >= $slower } {
    puts [format "FAIL %s: clk to pix_data\[0\] %.1f ps, not below %.1f ps of the slower corner" $library $arrival $slower]
    incr failures
  }
}

if { $failures > 0 } {
  puts "liberty view $corner: FAIL"
  exit 1
}
puts "liberty view $corner: PASS"
