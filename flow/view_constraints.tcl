source [file join [file dirname [info script]] view_session.tcl]

namespace eval view {
  variable root [file normalize [file join [file dirname [info script]] ..]]
  variable lines {}
  variable comments {}
  variable literals {}
  variable command ""
  variable references_noted 0
  variable references_due 0
}

proc view::emit { text } {
  variable lines
  lappend lines $text
}

# comments go out with the command that follows them, and are dropped with a command that is not written
proc view::flush_comments { keep } {
  variable comments
  if { $keep } {
    foreach line $comments {
      emit $line
    }
  }
  set comments {}
}

proc view::relative { path } {
  variable root
  set path [file normalize $path]
  if { [string first "$root/" $path] == 0 } {
    return [string range $path [string length "$root/"] end]
  }
  return $path
}

proc view::ports_text { objects original } {
  variable literals
  set word [lindex [regexp -inline {(\[get_ports (\{[^{}$]*\}|[^\s{}$\[\]]+)\]|\$\w+)\s*$} $original] 1]
  if { [string match {\[get_ports*} $word] } {
    return $word
  }
  if { [string match {$*} $word] && [dict exists $literals [string range $word 1 end]] } {
    return [dict get $literals [string range $word 1 end]]
  }
  set names [lsort -dictionary [lmap object $objects { get_full_name $object }]]
  return "\[get_ports {[join $names " "]}\]"
}

proc view::note_references {} {
  variable references_noted
  if { $references_noted } {
    return
  }
  set references_noted 1
  emit "# Port delays count from the mean clock arrival at the registers. The register nearest that mean"
  emit "# at corner $::env(VIEW_CORNER) is named below for each clock, and its early and late arrival are added to"
  emit "# the budgets, so the figures hold only with propagated clocks on this layout."
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    regexp {^([^,]+),(.*)$} $key -> clock label
    lassign [clock_arrival $::clock_arrival::chosen($key) $clock] early late
    emit [format "#   %s: %s, early %.1f ps, late %.1f ps" $clock $label $early $late]
  }
  emit "set_propagated_clock \[all_clocks\]"
  emit ""
}

proc view::clock_name { clock } {
  if { [string match {_*_p_Clock} $clock] } {
    return [get_name $clock]
  }
  return $clock
}

# port delays: a reference pin's arrival is folded into the number
proc view::capture_delay { kind args } {
  variable command
  set words $args
  set side {}
  set clock ""
  set reference ""
  set rest {}
  set delay ""
  while { [llength $words] > 1 } {
    set words [lassign $words word]
    switch -- $word {
      -clock { set words [lassign $words clock] }
      -reference_pin { set words [lassign $words reference] }
      -max - -min { lappend side [string range $word 1 end] }
      -add_delay - -clock_fall - -network_latency_included - -source_latency_included { lappend rest $word }
      -rise - -fall { error "view_constraints: $word is not handled: $command" }
      default {
        if { $delay ne "" } {
          error "view_constraints: unexpected word $word: $command"
        }
        set delay $word
      }
    }
  }
  set objects [lindex $words 0]
  ::view::original_$kind {*}$args

  if { [llength $objects] == 0 } {
    emit "# $command: no port"
    return
  }
  if { $side eq "" } {
    set side [expr { $reference eq "" ? "" : {max min} }]
  }
  set ports [ports_text $objects $command]
  foreach bound [expr { $side eq "" ? "both" : $side }] {
    set value $delay
    if { $reference ne "" } {
      note_references
      lassign [clock_arrival $reference [clock_name $clock]] early late
      if { $early eq "" || $late eq "" } {
        error "view_constraints: no [clock_name $clock] arrival at [get_full_name $reference]"
      }
      set arrival [expr { $bound eq "max" ? $late : $early }]
      set value [expr { $kind eq "input" ? $delay + $arrival : $delay - $arrival }]
    }
    set line [list set_${kind}_delay]
    if { $clock ne "" } {
      lappend line -clock [clock_name $clock]
    }
    lappend line {*}$rest {*}[expr { $bound eq "both" ? "" : "-$bound" }] [string trimright [string trimright [format %.1f $value] 0] .]
    emit "[join $line " "] $ports"
  }
}
rename ::set_input_delay ::view::original_input
rename ::set_output_delay ::view::original_output
proc ::set_input_delay { args } { ::view::capture_delay input {*}$args }
proc ::set_output_delay { args } { ::view::capture_delay output {*}$args }

# every command of the mode file and of the files it sources, run in this session; the SDC commands are written
# out, the helpers that look up the layout are run only
proc view::stream { path } {
  variable command
  variable comments
  variable literals
  set channel [open $path]
  set text [read $channel]
  close $channel
  set previous [info script]
  info script $path

  set pending ""
  foreach line [split $text \n] {
    append pending $line \n
    if { ![info complete $pending] } {
      continue
    }
    set command [string trim $pending]
    set pending ""
    if { $command eq "" } {
      flush_comments 1
      if { [lindex $::view::lines end] ne "" } {
        emit ""
      }
      continue
    }
    if { [string index $command 0] eq "#" } {
      lappend comments $command
      continue
    }
    set name [lindex [regexp -inline {^(\S+)} $command] 1]
    if { $::view::references_due && $name ne "set" } {
      set ::view::references_due 0
      note_references
    }
    switch -- $name {
      set {
        if { [regexp {^set\s+(\w+)\s+(\[get_ports \{[^{}$]*\}\])$} $command -> variable_name value] } {
          dict set literals $variable_name $value
        } else {
          flush_comments 0
        }
        if { [string match {*at_mean_arrival*} $command] } {
          set ::view::references_due 1
        }
        uplevel #0 $command
      }
      if - proc {
        flush_comments 0
        uplevel #0 $command
      }
      source {
        regexp {^source\s+(.*)$} $command -> expression
        set file [uplevel #0 [list subst $expression]]
        set inside [string match "$::view::root/*" [file normalize $file]]
        flush_comments $inside
        if { $inside } {
          stream $file
        } else {
          uplevel #0 $command
        }
      }
      set_input_delay - set_output_delay {
        flush_comments 1
        uplevel #0 $command
      }
      default {
        if { [regexp {\$|\[(scan_ports|at_mean_arrival|mean_clock_arrival)} $command] } {
          error "view_constraints: $command depends on the session"
        }
        flush_comments 1
        emit $command
        uplevel #0 $command
      }
    }
  }
  flush_comments 1
  info script $previous
}

set mode_file [file normalize $::env(VIEW_SDC)]
set ::env(SDC_FILE) $mode_file
view::emit "# generated by flow/view_constraints.tcl from [view::relative $mode_file] on the routed database, corner $::env(VIEW_CORNER); do not edit"
view::emit ""
view::stream $mode_file
if { !$::view::references_noted } {
  puts "FAIL constraints: no port delay refers to a register"
  exit 1
}
while { [lindex $::view::lines end] eq "" } {
  set ::view::lines [lrange $::view::lines 0 end-1]
}
file mkdir [file dirname $::env(VIEW_OUT)]
set channel [open $::env(VIEW_OUT).new w]
puts $channel [join $::view::lines \n]
close $channel
file rename -force $::env(VIEW_OUT).new $::env(VIEW_OUT)
puts "constraints: $::env(VIEW_OUT)"

# figures for the read-back check and the integration notes
if { [info exists ::env(VIEW_SLACKS)] } {
  write_port_slacks $::env(VIEW_SLACKS)
}
if { [info exists ::env(VIEW_FIGURES)] } {
  write_clock_figures $::env(VIEW_FIGURES)
}
