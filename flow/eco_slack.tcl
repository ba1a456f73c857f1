# timing procedures of the post-route ECO's sessions (flow/eco.tcl, flow/eco_report.tcl)

# this round's figures
set ::eco_report $::env(REPORTS_DIR)/eco$::env(ECO_ROUND).txt

# extracted parasitics
# The SPEF is read into each corner on its own: read once for both, it left hold at the fast
# corner off the sign-off figure.
proc read_parasitics { spef } {
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

# the database's own extraction, in a session of its own: extraction rewrites the wires of every
# net, and the router then finds close to a million markers in wires that it had left clean
proc extract_apart { odb spef log } {
  exec env CHECK_ODB=$odb CHECK_SPEF=$spef CHECK_RCX_RULES=$::env(RCX_RULES) $::env(OPENROAD_EXE) -exit \
    -no_splash -threads $::env(NUM_CORES) $::env(DESIGN_DIR)/../scripts/extract_parasitics.tcl >& $log
}

# setup and hold at both corners, with the endpoints that miss, and the slew and capacitance
# limits, as one line each in the round's report
proc report_slack { label } {
  set label "round $::env(ECO_ROUND) $label"
  set report [open $::eco_report a]
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    set line [format "%-15s %-4s" $label $corner]
    foreach {check side} {setup max hold min} {
      with_output_to_variable ends [list report_checks -path_delay $side -scenes $corner \
        -group_path_count 100000 -endpoint_path_count 1 -slack_max 0 -format end]
      append line [format "  %s WNS %6.1f ps, TNS %8.1f ps, %4d endpoints" $check \
        [expr { 1e12 * [sta::worst_slack_scene $scene $side] }] \
        [expr { 1e12 * [sta::total_negative_slack_scene_cmd $scene $side] }] [regexp -all {VIOLATED} $ends]]
    }
    puts $report $line
    puts $line
  }
  # slew and capacitance limits over both corners, as the sign-off's electrical check reads them
  set line [format "%-15s both  pins over the slew limit %d, over the capacitance limit %d" $label \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  puts $report $line
  puts $line
  close $report
}

proc hold_buffers { block } {
  set count 0
  foreach inst [$block getInsts] {
    if { [string match hold* [$inst getName]] } {
      incr count
    }
  }
  return $count
}

# clock nets with a pin over ECO_CLOCK_SLEW_LIMIT at TT on the given extraction, worst first, as
# {net pin slew} rows (flow/eco_clock_slew.tcl, in a session of its own)
proc clock_slew_apart { odb spef out log } {
  set libs {}
  foreach lib [concat $::env(WC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
    set typical [string map {_SS_ _TT_} $lib]
    if { ![file exists $typical] } {
      error "no TT view beside $lib"
    }
    lappend libs $typical
  }
  exec env CHECK_ODB=$odb CHECK_SPEF=$spef CHECK_SPEF_ORIGIN=extracted CHECK_CORNER=TT CHECK_LIBS=$libs \
    CHECK_SDC=[file normalize $::env(DESIGN_DIR)/../constraints/func.sdc] ECO_CLOCK_SLEW_OUT=$out \
    $::env(OPENROAD_EXE) -exit -no_splash -threads $::env(NUM_CORES) $::env(DESIGN_DIR)/eco_clock_slew.tcl >& $log
  set rows {}
  foreach line [split [string trim [exec cat $out]] "\n"] {
    if { $line eq "" } {
      continue
    }
    if { [llength $line] != 3 } {
      error "unparsed line in $out: $line"
    }
    lappend rows $line
  }
  set report [open $::eco_report a]
  puts $report [exec grep "^clock pins over" $log]
  foreach row [lrange $rows 0 9] {
    puts $report "  [join $row { }] ps"
  }
  close $report
  return $rows
}
