# Post-route ECO, first session of its last round: endpoints that the repair rounds left under
# ECO_HOLD_GOAL on the extraction, each behind a hold buffer at its pin.
# The hold repair times the nets that it examines on placement estimates. An endpoint under the
# goal on the extraction can read above the margin there and be left as it is: in run
# release-1.3 g_lane[0].u_lane.u_stitch.entry[1] was +4.93 ps on the extraction and +12.28 ps on
# the estimate of its driver's net, which runs 65 um to a scan input, and two rounds left it.
set round $::env(ECO_ROUND)
set input $::env(ECO_INPUT)
read_db $::env(RESULTS_DIR)/$input.odb
set ::clock_tree_built 1
source $::env(DESIGN_DIR)/corners.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M6-M7
set block [ord::get_db_block]
source $::env(DESIGN_DIR)/eco_slack.tcl

# the input's extraction, written by the previous round's report session
file delete $::eco_report
read_parasitics $::env(RESULTS_DIR)/$input.spef
report_slack before

# endpoints under the goal at either corner, with their setup slack
set goal $::env(ECO_HOLD_GOAL)
set endpoints {}
foreach corner {fast slow} {
  foreach path [find_timing_paths -path_delay min -scenes $corner -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max $goal] {
    set pin [get_property $path endpoint]
    dict set endpoints [get_full_name $pin] [list $pin [get_property $path slack]]
  }
}

set master [lindex [get_lib_cells $::env(ECO_HOLD_FIX_CELL)] 0]
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] 1
}
global_route -start_incremental
set added 0
set report [open $::eco_report a]
dict for {name entry} $endpoints {
  lassign $entry pin hold
  if { [llength [get_ports -quiet $name]] > 0 } {
    puts $report "endpoint $name: a port, left to the repair rounds"
    continue
  }
  set setup_path [lindex [find_timing_paths -path_delay max -to $pin -scenes slow] 0]
  set setup [expr { $setup_path eq "" ? 1e9 : [get_property $setup_path slack] }]
  if { $setup < $::env(ECO_HOLD_FIX_SETUP_MIN) } {
    puts $report [format "endpoint %s: hold %.2f ps, setup %.1f ps under %s ps, left as it is" $name $hold $setup \
      $::env(ECO_HOLD_FIX_SETUP_MIN)]
    continue
  }
  incr added
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  lassign [$inst getLocation] x y
  set dbu [$block getDbUnitsPerMicron]
  insert_buffer -buffer_cell $master -load_pins [list $pin] -location [list [expr { double($x) / $dbu }] \
    [expr { double($y) / $dbu }]] -buffer_name eco${round}_hold_$added -net_name eco${round}_hold_net_$added
  puts $report [format "endpoint %s: hold %.2f ps, setup %.1f ps; %s in front of it" $name $hold $setup \
    $::env(ECO_HOLD_FIX_CELL)]
}
close $report

# the new buffers into free sites, every other cell held in place
set locked {}
foreach inst [$block getInsts] {
  if { [dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# the driven nets and the new nets lose their wires and are routed globally
set changed 0
foreach inst [$block getInsts] {
  if { [dict exists $start_cells [$inst getName]] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net isSpecial] } {
      continue
    }
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
      incr changed
    }
  }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco${round}.rpt
set report [open $::eco_report a]
puts $report "hold buffers added at endpoints: $added, nets whose wires were removed: $changed"
close $report
puts [exec cat $::eco_report]
write_db $::env(RESULTS_DIR)/5_3_eco${round}_grt.odb
