# rising clock arrival at a register pin: {corner {early late}} in ps
proc clock_arrival { pin } {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while { [$paths has_next] } {
      set path [$paths next]
      if { ![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop} [$path tag] -> corner clock] } {
        continue
      }
      dict set found $clock $corner $side [expr { 1e12 * [$path arrival] }]
    }
    $paths finish
  }
  return $found
}

# register clock pins of a clock, macros apart, each with its arrivals
proc clock_sinks { clock_name } {
  sta::worst_slack_cmd max
  set sinks {}
  foreach pin [all_registers -clock_pins -clock $clock_name] {
    set arrivals [clock_arrival $pin]
    if { [dict exists $arrivals $clock_name] } {
      dict set sinks [get_full_name $pin] [dict get $arrivals $clock_name]
    }
  }
  return $sinks
}

proc is_macro_pin { name } {
  set inst [sta::sta_to_db_inst [get_cells -of_objects [get_pins $name]]]
  return [[$inst getMaster] isBlock]
}

# registers at ports: ends of paths from data inputs, starts of paths to outputs
proc port_registers {} {
  set clock_pins {}
  foreach pin [all_registers -clock_pins] {
    dict set clock_pins [get_full_name [get_cells -of_objects $pin]] [get_full_name $pin]
  }
  set quiet {clk hclk rst_n hresetn scan_en test_mode}
  set inputs {}
  foreach port [all_inputs] {
    if { [get_name $port] ni $quiet } {
      lappend inputs $port
    }
  }
  set pins {}
  set cells [concat [get_fanout -from $inputs -endpoints_only -flat -only_cells] \
    [get_fanin -to [all_outputs] -startpoints_only -flat -only_cells]]
  foreach cell $cells {
    set name [get_full_name $cell]
    if { [dict exists $clock_pins $name] } {
      lappend pins [dict get $clock_pins $name]
    }
  }
  return [lsort -unique $pins]
}

proc report_clock_tree { file_name } {
  set report [open $file_name w]
  set ports [port_registers]
  foreach clock_name {clk hclk} {
    set sinks [clock_sinks $clock_name]
    foreach corner {slow fast} {
      set sum 0.0
      set count 0
      set worst 0.0
      set worst_pin ""
      set least 1e9
      foreach {pin arrivals} $sinks {
        if { ![dict exists $arrivals $corner] } {
          continue
        }
        set late [dict get $arrivals $corner max]
        set middle [expr { ($late + [dict get $arrivals $corner min]) / 2.0 }]
        dict set means $pin $middle
        if { $late > $worst } {
          set worst $late
          set worst_pin $pin
        }
        set least [expr { min($least, $late) }]
        if { ![is_macro_pin $pin] } {
          set sum [expr { $sum + $middle }]
          incr count
        }
      }
      set mean [expr { $sum / $count }]
      set off 0.0
      set off_pin ""
      set over 0
      set port_count 0
      foreach pin $ports {
        if { ![dict exists $means $pin] } {
          continue
        }
        incr port_count
        set distance [expr { [dict get $means $pin] - $mean }]
        if { abs($distance) > 30.0 } {
          incr over
        }
        if { abs($distance) > abs($off) } {
          set off $distance
          set off_pin $pin
        }
      }
      puts $report [format "%s %s: %d sinks, mean %.1f ps, late arrival %.1f to %.1f ps (worst %s), skew %.1f ps" \
        $clock_name $corner $count $mean $least $worst $worst_pin [expr { $worst - $least }]]
      puts $report [format "%s %s: %d port registers, farthest from the mean %+.1f ps (%s), %d beyond 30 ps" \
        $clock_name $corner $port_count $off $off_pin $over]
      set means {}
    }
  }
  close $report
  puts [exec cat $file_name]
}
