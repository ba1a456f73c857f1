read_db $::env(RESULTS_DIR)/$::env(REPORT_STAGE).odb
set ::clock_tree_built 1
source $::env(DESIGN_DIR)/corners.tcl
source $::env(DESIGN_DIR)/clock_report.tcl
set_propagated_clock [all_clocks]

# parasitics of the stage: placement estimate, global routes or extraction
switch $::env(REPORT_PARASITICS) {
  placement {
    estimate_parasitics -placement
  }
  global_route {
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M6-M7
    pin_access
    global_route -congestion_iterations 50 -critical_nets_percentage 0
    estimate_parasitics -global_routing
  }
  extraction {
    # The extraction is read back through a SPEF, into each corner on its own. The timer does not
    # see extract_parasitics, so the figures had stayed on the placement estimate of corners.tcl.
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(RESULTS_DIR)/$::env(REPORT_STAGE).spef
    foreach corner {slow fast} {
      read_spef -corner $corner $::env(RESULTS_DIR)/$::env(REPORT_STAGE).spef
    }
  }
}

# cells, fillers and taps apart
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set cell_area 0.0
set fixed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  if { [$master isBlock] || [string match TAPCELL* [$master getName]] } {
    set fixed_area [expr { $fixed_area + $area }]
  } elseif { ![regexp {^(FILLER|DECAP)} [$master getName]] } {
    incr cells
    set cell_area [expr { $cell_area + $area }]
  }
}
set core [$block getCoreArea]
set core_area [expr { double([$core dx]) * [$core dy] / $dbu / $dbu }]

set name $::env(REPORT_STAGE)
set report [open $::env(REPORTS_DIR)/timing_$name.txt w]
puts $report "source: flow/report_timing.tcl on $name.odb, $::env(REPORT_PARASITICS) parasitics"
puts $report [format "cells: %d, %.1f um2; utilization with taps and macros %.1f%%" $cells $cell_area \
  [expr { 100.0 * ($cell_area + $fixed_area) / $core_area }]]
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  puts $report [format "%s: setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps" $corner \
    [expr { 1e12 * [sta::worst_slack_scene $scene max] }] [expr { 1e12 * [sta::total_negative_slack_scene_cmd $scene max] }] \
    [expr { 1e12 * [sta::worst_slack_scene $scene min] }] [expr { 1e12 * [sta::total_negative_slack_scene_cmd $scene min] }]]
}
close $report
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
  > $::env(REPORTS_DIR)/timing_${name}_setup.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
  > $::env(REPORTS_DIR)/timing_${name}_hold.txt

report_clock_tree $::env(REPORTS_DIR)/clock_tree_$name.txt
exec cat $::env(REPORTS_DIR)/clock_tree_$name.txt >> $::env(REPORTS_DIR)/timing_$name.txt
puts [exec cat $::env(REPORTS_DIR)/timing_$name.txt]
