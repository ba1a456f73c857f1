read_db $::env(RESULTS_DIR)/5_2_route.odb
set ::clock_tree_built 1
source $::env(DESIGN_DIR)/corners.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M6-M7
set block [ord::get_db_block]

# extracted parasitics
# The SPEF is read into each corner on its own: read once for both, it left hold at the fast
# corner off the sign-off figure.
proc read_parasitics { name } {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/$name.spef
  }
}

proc report_slack { label } {
  set report [open $::env(REPORTS_DIR)/eco.txt a]
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    set line [format "%-7s %-4s" $label $corner]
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
  set line [format "%-7s both  pins over the slew limit %d, over the capacitance limit %d" $label \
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

# each net's pins, with the master and place of their cells
proc net_pins { block } {
  set pins {}
  foreach net [$block getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend names [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        [$inst getLocation] [$inst getOrient]]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

# parasitics of the routed database
# Extraction rewrites the wires of every net, and the router then finds close to a million
# markers in wires that it had left clean. So the routed database is extracted in a session of
# its own, and this one extracts only after its database is written.
file delete $::env(REPORTS_DIR)/eco.txt
exec env CHECK_ODB=$::env(RESULTS_DIR)/5_2_route.odb CHECK_SPEF=$::env(RESULTS_DIR)/5_2_route.spef \
  CHECK_RCX_RULES=$::env(RCX_RULES) $::env(OPENROAD_EXE) -exit -no_splash -threads $::env(NUM_CORES) \
  $::env(DESIGN_DIR)/../scripts/extract_parasitics.tcl >& $::env(LOG_DIR)/5_3_eco_extract.log
read_parasitics 5_2_route
report_slack before

# A repair reroutes across the whole die: the router's first pass over the block took 20 minutes
# for 22 nets, and a pin left without access (DRT-1231) starts it again. So the routed database
# is edited only where it misses setup at a corner, or has less hold than the goal of
# ECO_HOLD_GOAL (or misses slew or capacitance, where their repair is on); the margins apply to
# that repair.
set missed 0
foreach corner {slow fast} {
  foreach {side goal} [list max 0 min [expr { $::env(ECO_HOLD_GOAL) * 1e-12 }]] {
    if { [sta::worst_slack_scene [sta::find_scene $corner] $side] < $goal } {
      set missed 1
    }
  }
}
# The slew and capacitance repair is off unless ECO_REPAIR_ELECTRICAL is 1: on the database of
# run rc2 its route did not converge (runs/eco.rst, run eco-slew), so a miss of those limits is
# reported here and left to the sign-off's electrical check.
set electrical [expr { [sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] }]
if { $electrical > 0 && $::env(ECO_REPAIR_ELECTRICAL) } {
  set missed 1
} elseif { $electrical > 0 } {
  set report [open $::env(REPORTS_DIR)/eco.txt a]
  puts $report "slew or capacitance missed on $electrical pins: not repaired, ECO_REPAIR_ELECTRICAL is 0"
  close $report
}
if { !$missed } {
  set report [open $::env(REPORTS_DIR)/eco.txt a]
  puts $report "setup met and hold at least $::env(ECO_HOLD_GOAL) ps at both corners, nothing else to repair: the routed database is kept as it is"
  close $report
  puts [exec cat $::env(REPORTS_DIR)/eco.txt]
  write_db $::env(RESULTS_DIR)/5_3_eco.odb
  exec cp $::env(RESULTS_DIR)/5_2_route.spef $::env(RESULTS_DIR)/5_3_eco.spef
  exit
}
set hold_before [hold_buffers $block]
set pins_before [net_pins $block]
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# slew and capacitance, then hold, then setup
# The slew repair keeps a margin below the limit, because the new wires are estimated, not
# extracted: in run rc2 a scan-enable net of 106 um, repaired on global-route estimates, came
# out of the extraction at 325.9 ps against 320 at FF.
# The parasitics source stays at placement, as corners.tcl left it, so edited nets get Steiner
# estimates and the others keep their extracted values. Hold repair stops with RSZ-3009 at the
# registers that the port delays refer to, so they are released for it and kept again for setup
# repair, which could resize them.
global_route -start_incremental
if { $electrical > 0 && $::env(ECO_REPAIR_ELECTRICAL) } {
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN) -verbose
}
unset_dont_touch $::reference_cells
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
set_dont_touch $::reference_cells
repair_timing -setup -setup_margin 0 -skip_pin_swap -verbose

# legalise new and resized cells only
set locked {}
set edited 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName] } {
    incr edited
  } elseif { [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# wires of every net whose pins changed or moved
set changed {}
dict for {name pins} [net_pins $block] {
  if { [dict exists $pins_before $name] && [dict get $pins_before $name] eq $pins } {
    continue
  }
  set wire [[$block findNet $name] getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
  dict set changed $name 1
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

set hold_after [hold_buffers $block]
set report [open $::env(REPORTS_DIR)/eco.txt a]
puts $report "cells new or resized: $edited, nets routed again: [dict size $changed]"
puts $report "hold buffers: $hold_before before, $hold_after after, [expr { $hold_after - $hold_before }] added"
close $report

if { $edited == 0 && [dict size $changed] == 0 } {
  puts "nothing to repair"
  write_db $::env(RESULTS_DIR)/5_3_eco.odb
  exec cp $::env(RESULTS_DIR)/5_2_route.spef $::env(RESULTS_DIR)/5_3_eco.spef
  exit
}

# detailed route
# A new cell can leave a pin of an untouched net beside it without an access point, and the
# router then stops with DRT-1231. That net loses its wires too and the route starts again.
set attempts 0
while { 1 } {
  utl::teeStringBegin
  set failed [catch {
    detailed_route -output_drc $::env(REPORTS_DIR)/5_3_eco_drc.rpt -drc_report_iter_step 5 -verbose 1
  } message]
  set output [utl::teeStringEnd]
  set stranded [regexp -all -inline {Pin (\S+) does not have access point} "$output\n$message"]
  if { !$failed } {
    break
  }
  if { [incr attempts] > 3 || [llength $stranded] == 0 } {
    error $message
  }
  foreach {line pin} $stranded {
    regexp {^(.*)/([^/]+)$} $pin -> inst_name term_name
    set inst [$block findInst $inst_name]
    if { $inst eq "NULL" } {
      set inst [$block findInst [string map {\\ {}} $inst_name]]
    }
    set net [[$inst findITerm $term_name] getNet]
    puts "unrouting [$net getName] for $pin"
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
}
set markers [drt::detailed_route_num_drvs]
set report [open $::env(REPORTS_DIR)/eco.txt a]
puts $report "router markers: $markers, DRT-1231 restarts: $attempts"
close $report

write_db $::env(RESULTS_DIR)/5_3_eco.odb

# parasitics of the result
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_3_eco.spef
read_parasitics 5_3_eco
report_slack after
puts [exec cat $::env(REPORTS_DIR)/eco.txt]
if { $markers > 0 } {
  error "$markers router markers remain after the ECO route"
}
