foreach name {VIEW_ODB VIEW_SPEF VIEW_LIBS VIEW_CORNER} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    puts "FAIL input: $name is not set"
    exit 1
  }
}
foreach path [list $::env(VIEW_ODB) $::env(VIEW_SPEF) {*}$::env(VIEW_LIBS)] {
  if { ![file exists $path] } {
    puts "FAIL input: $path is missing"
    exit 1
  }
}

# one corner per session; with both loaded, the fast model took its clock-to-output arcs from the slow corner
foreach library $::env(VIEW_LIBS) {
  read_liberty $library
}
read_db $::env(VIEW_ODB)
read_spef $::env(VIEW_SPEF)
puts "input: $::env(VIEW_ODB), corner $::env(VIEW_CORNER), [llength $::env(VIEW_LIBS)] Liberty files"

# a SPEF of another layout leaves many drivers bare
with_output_to_variable annotation { report_parasitic_annotation }
if { ![regexp {Found (\d+) unannotated drivers} $annotation -> bare] } {
  puts "FAIL parasitics: unparsed annotation report"
  exit 1
}
set nets [llength [[ord::get_db_block] getNets]]
puts "parasitics: $::env(VIEW_SPEF), $bare of $nets nets without"
if { $bare > 0.05 * $nets } {
  puts "FAIL parasitics: $::env(VIEW_SPEF) does not fit $::env(VIEW_ODB)"
  exit 1
}

set ::clock_tree_built 1

# rising clk arrival at a register clock pin, early and late, in ps
proc clock_arrival { pin clock_name } {
  set vertex [lindex [$pin vertices] 0]
  set early ""
  set late ""
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while { [$paths has_next] } {
      set path [$paths next]
      if { ![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop} [$path tag] -> clock] || $clock ne $clock_name } {
        continue
      }
      set time [sta::time_sta_ui [$path arrival]]
      if { $side eq "min" } {
        set early [expr { $early eq "" ? $time : min($early, $time) }]
      } else {
        set late [expr { $late eq "" ? $time : max($late, $time) }]
      }
    }
    $paths finish
  }
  return [list $early $late]
}

# registers at the column and pixel ports, as check-port-skew counts them
proc port_registers {} {
  set clock_pins {}
  foreach pin [all_registers -clock clk -clock_pins] {
    dict set clock_pins [get_full_name [get_cells -of_objects $pin]] $pin
  }
  set inputs [get_ports {col_valid col_data[*] pix_ready}]
  set outputs [get_ports {col_ready pix_valid pix_data[*]}]
  set pins {}
  foreach cell [concat \
    [get_fanout -from $inputs -endpoints_only -flat -only_cells -trace_arcs enabled] \
    [get_fanin -to $outputs -startpoints_only -flat -only_cells -trace_arcs enabled]] {
    set name [get_full_name $cell]
    if { [dict exists $clock_pins $name] } {
      dict set pins $name [dict get $clock_pins $name]
    }
  }
  return [dict values $pins]
}

# worst setup and hold slack through each port, in ps
proc write_port_slacks { file_name } {
  set channel [open $file_name w]
  foreach port [lsort -dictionary [lmap port [get_ports *] { get_full_name $port }]] {
    if { $port in {clk hclk} } {
      continue
    }
    set object [get_ports $port]
    puts $channel [format "%-16s %s %s" $port [get_property $object slack_max] [get_property $object slack_min]]
  }
  close $channel
}

# late rising clk arrival at the port registers and at every register
proc write_clock_figures { file_name } {
  set corner [string tolower $::env(VIEW_CORNER)]
  set arrivals [lmap pin [port_registers] { get_property $pin arrival_max_rise }]
  set sum 0.0
  foreach arrival $arrivals {
    set sum [expr { $sum + $arrival }]
  }
  set latest 0.0
  foreach pin [all_registers -clock clk -clock_pins] {
    set latest [expr { max($latest, [get_property $pin arrival_max_rise]) }]
  }
  set channel [open $file_name w]
  puts $channel [format "FIGURE port_registers_%s %d" $corner [llength $arrivals]]
  puts $channel [format "FIGURE port_insertion_max_%s_ps %.1f" $corner [tcl::mathfunc::max {*}$arrivals]]
  puts $channel [format "FIGURE port_insertion_min_%s_ps %.1f" $corner [tcl::mathfunc::min {*}$arrivals]]
  puts $channel [format "FIGURE port_insertion_mean_%s_ps %.1f" $corner [expr { $sum / [llength $arrivals] }]]
  puts $channel [format "FIGURE insertion_max_%s_ps %.1f" $corner $latest]
  close $channel
  puts [exec cat $file_name]
}
