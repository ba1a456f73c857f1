read_db $::env(RESULTS_DIR)/4_cts.odb
set ::clock_tree_built 1
source $::env(DESIGN_DIR)/corners.tcl
set_propagated_clock [all_clocks]

# the trunk's rule on every clock net between buffers, as the clock estimates assume
set block [ord::get_db_block]
set rule [$block findNonDefaultRule clock_double_width]
set wide 0
foreach net [$block getNets] {
  set driver ""
  set buffers_only 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isOutputSignal] } {
      set driver [$inst getName]
    } elseif { ![string match BUF* [[$inst getMaster] getName]] } {
      set buffers_only 0
    }
  }
  if { $buffers_only && [regexp {^(clkbuf_|clock_)} $driver] } {
    $net setNonDefaultRule $rule
    incr wide
  }
}
puts "clock nets at double width: $wide"

# signals on M2 to M7; the trunk and the upper tree levels on M6 and M7, leaf nets anywhere
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M6-M7
pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt -congestion_iterations 50 \
  -critical_nets_percentage 0 -verbose
report_wire_length -net clock_trunk -global_route -verbose

# repair on the global routes
# Slew and setup are repaired again on the routed wire lengths, each followed by legalisation
# and an incremental route of the nets that it touched. Hold is left to the clock tree stage's
# margin: hold repair on global-route parasitics made no progress in 13 minutes on 3,300
# endpoints.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_repair_design.rpt

estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_pin_swap
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_repair_timing.rpt
write_guides $::env(RESULTS_DIR)/route.guide
write_db $::env(RESULTS_DIR)/5_1_grt.odb
