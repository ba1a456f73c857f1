source [file join [file dirname [info script]] timing_session.tcl]

set limit $::env(CHECK_INSERTION_LIMIT_PS)
set failures 0

# clock pins by clock
set clocked {}
foreach clock {clk hclk} {
  set rows {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set kind [expr { [get_property $cell is_memory] ? "macro" : "flop" }]
    set arrival [get_property $pin arrival_max_rise]
    if { ![string is double -strict $arrival] || abs($arrival) > 1e6 } {
      puts "FAIL $clock: no arrival at [get_full_name $pin]"
      incr failures
      continue
    }
    lappend rows [list [get_full_name $pin] $arrival $kind]
    dict set clocked [get_full_name $pin] $clock
  }
  dict set arrivals $clock [lsort -real -decreasing -index 1 $rows]
}

# every register on one of the two clocks
set unclocked {}
foreach pin [all_registers -clock_pins] {
  if { ![dict exists $clocked [get_full_name $pin]] } {
    lappend unclocked [get_full_name $pin]
  }
}
if { [llength $unclocked] > 0 } {
  puts "FAIL [llength $unclocked] register clock pins on neither clk nor hclk, first [lindex $unclocked 0]"
  incr failures
}

foreach clock {clk hclk} {
  set rows [dict get $arrivals $clock]
  set flops 0
  set macros 0
  set worst_flop 0.0
  set worst_macro 0.0
  foreach row $rows {
    lassign $row pin arrival kind
    if { $kind eq "macro" } {
      incr macros
      set worst_macro [expr { max($worst_macro, $arrival) }]
    } else {
      incr flops
      set worst_flop [expr { max($worst_flop, $arrival) }]
    }
  }
  puts "$clock: latest rising arrival at [llength $rows] clock pins ($flops flops, $macros macros), late derate"
  if { [llength $rows] == 0 } {
    puts "FAIL $clock reaches no register"
    incr failures
    continue
  }
  foreach row [lrange $rows 0 9] {
    lassign $row pin arrival kind
    puts [format "  %7.1f ps  %-5s  %s" $arrival $kind $pin]
  }
  set worst [lindex $rows 0 1]

  if { $clock eq "clk" } {
    puts [format "FIGURE insertion_delay_ps %.1f" $worst]
    puts [format "FIGURE insertion_delay_flop_ps %.1f" $worst_flop]
    puts [format "FIGURE insertion_delay_macro_ps %.1f" $worst_macro]
    set over 0
    foreach row $rows {
      if { [lindex $row 1] > $limit } {
        incr over
      }
    }
    if { $over > 0 } {
      puts [format "FAIL clk insertion delay %.1f ps over %s ps at %s, %d of %d pins over" \
        $worst $limit [lindex $rows 0 0] $over [llength $rows]]
      incr failures
    } else {
      puts [format "ok   clk insertion delay %.1f ps, at most %s ps" $worst $limit]
    }
  } else {
    puts [format "FIGURE insertion_delay_hclk_ps %.1f" $worst]
  }
}

if { $failures > 0 } {
  puts "clock insertion: FAIL"
  exit 1
}
puts "clock insertion: PASS"
