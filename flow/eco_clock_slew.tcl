# Post-route ECO: clock pins over ECO_CLOCK_SLEW_LIMIT (ps) at TT, in a timing session of their
# own (scripts/timing_session.tcl with the TT views of the platform's SS list). The sign-off
# judges clock-pin slew at TT, a corner that the flow's sessions do not load. Each line of
# ECO_CLOCK_SLEW_OUT is a clock net, its worst pin and that pin's slew, worst first.
source [file join [file dirname [info script]] .. scripts timing_session.tcl]

set pins [all_registers -clock_pins]
set gates [get_cells -quiet -filter "ref_name =~ ICG*"]
if { [llength $gates] > 0 } {
  set pins [concat $pins [get_pins -of_objects $gates -filter "direction == input && name == CLK"]]
}
set worst {}
set count 0
foreach pin $pins {
  set slew [expr { max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) }]
  if { ![string is double -strict $slew] } {
    puts "FAIL clock slew: no slew at [get_full_name $pin]"
    exit 1
  }
  if { $slew <= $::env(ECO_CLOCK_SLEW_LIMIT) } {
    continue
  }
  incr count
  set net [get_full_name [get_nets -of_objects $pin]]
  if { ![dict exists $worst $net] || [lindex [dict get $worst $net] 1] < $slew } {
    dict set worst $net [list [get_full_name $pin] $slew]
  }
}
set rows {}
dict for {net entry} $worst {
  lappend rows [list $net {*}$entry]
}
set channel [open $::env(ECO_CLOCK_SLEW_OUT) w]
foreach row [lsort -real -decreasing -index 2 $rows] {
  lassign $row net pin slew
  puts $channel [format "%s %s %.1f" $net $pin $slew]
}
close $channel
puts [format "clock pins over %s ps at TT: %d of %d, on %d nets" $::env(ECO_CLOCK_SLEW_LIMIT) $count [llength $pins] [dict size $worst]]
