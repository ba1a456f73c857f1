# Test-mode figures for the integration notes, on the routed database at one corner: the time that
# scan_en needs from its pin to every scan flop's and clock gate's SE pin before a capture edge,
# and the registers that take data across the two clocks, which a capture pulsing both clocks on
# one edge would have to mask.
# TEST_FIGURES is scan_enable or crossings, each with scripts/scan_enable.sdc.
source [file join [file dirname [info script]] timing_session.tcl]

if { $::env(TEST_FIGURES) eq "scan_enable" } {
# scan_en timed from its pin (scripts/scan_enable.sdc): the time that an SE pin needs between
# scan_en at its pin and the capture edge at the clock pin is the period less its setup slack
set period [get_property [get_clocks clk] period]

# SE pins of the scan flops and of the clock gates, each with its worst setup slack from scan_en
set flops {}
set gates {}
foreach pin [get_pins -hierarchical */SE] {
  set cell [get_cells -of_objects $pin]
  set master [get_property [get_lib_cells -of_objects $cell] name]
  if { [string match SDF* $master] } {
    lappend flops $pin
  } elseif { [string match ICG* $master] } {
    lappend gates $pin
  }
}
puts "scan_en: [llength $flops] scan flop SE pins, [llength $gates] clock gate SE pins"
if { [llength $flops] == 0 || [llength $gates] == 0 } {
  puts "FAIL scan_en: no scan flop or no clock gate found"
  exit 1
}

# the time that the farthest of the pins needs, with its setup time and the 5% derates
proc needed { pins } {
  upvar period period
  set worst ""
  set worst_pin ""
  foreach pin $pins {
    set slack [get_property $pin slack_max]
    if { ![string is double -strict $slack] || abs($slack) > 1e6 } {
      puts "FAIL scan_en: no timed path from scan_en to [get_full_name $pin]"
      exit 1
    }
    set time [expr { $period - $slack }]
    if { $worst eq "" || $time > $worst } {
      set worst $time
      set worst_pin [get_full_name $pin]
    }
  }
  return [list $worst $worst_pin]
}
lassign [needed $flops] flop_time flop_pin
lassign [needed $gates] gate_time gate_pin
set corner [string tolower $::env(CHECK_CORNER)]
puts [format "scan_en to the farthest scan flop: %.1f ps before the capture edge (%s)" $flop_time $flop_pin]
puts [format "scan_en to the farthest clock gate: %.1f ps before the capture edge (%s)" $gate_time $gate_pin]
puts [format "FIGURE scan_enable_flop_%s_ps %.1f" $corner $flop_time]
puts [format "FIGURE scan_enable_gate_%s_ps %.1f" $corner $gate_time]
report_checks -through [get_pins $flop_pin] -from [get_ports scan_en] -path_delay max -fields {fanout cap slew} -digits 1
report_checks -through [get_pins $gate_pin] -from [get_ports scan_en] -path_delay max -fields {fanout cap slew} -digits 1

} elseif { $::env(TEST_FIGURES) eq "crossings" } {
# registers that take data from the other clock's registers, with scan_en at 0 as in a capture
set_case_analysis 0 [get_ports scan_en]
foreach {from to} {hclk clk clk hclk} {
  with_output_to_variable ends [list report_checks -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
    -group_path_count 100000 -endpoint_path_count 1 -format end]
  set registers {}
  foreach line [split $ends "\n"] {
    if { [regexp {^(\S+)/(D|SI|SE)\s} $line -> name] } {
      regsub -all {\[\d+\]} $name {[*]} group
      regsub {\$_\S+$} $group {} group
      dict incr registers $group
    }
  }
  set total 0
  dict for {group count} $registers { incr total $count }
  puts "registers on $to that take data from $from: $total"
  foreach group [lsort [dict keys $registers]] {
    puts [format "  %4d  %s" [dict get $registers $group] $group]
  }
  puts "FIGURE crossing_registers_${from}_to_${to} $total"
}
} else {
  puts "FAIL input: TEST_FIGURES is neither scan_enable nor crossings"
  exit 1
}
