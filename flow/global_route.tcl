read_db $::env(RESULTS_DIR)/4_cts.odb
set ::clock_tree_built 1
source $::env(DESIGN_DIR)/corners.tcl
set_propagated_clock [all_clocks]

# signals on M2 to M7; the trunk and the nets between clock buffers on M6 and M7
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M6-M7
pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt -congestion_iterations 50 \
  -critical_nets_percentage 0 -verbose
report_wire_length -net clock_trunk -global_route -verbose

# repair on the global routes
# Slew, setup and hold are repaired again on the routed wire lengths, each followed by
# legalisation and an incremental route of the nets that it touched.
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

estimate_parasitics -global_routing
global_route -start_incremental
unset_dont_touch $::reference_cells
repair_timing -hold -hold_margin $::env(GRT_HOLD_SLACK_MARGIN)
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_repair_hold.rpt
write_guides $::env(RESULTS_DIR)/route.guide
write_db $::env(RESULTS_DIR)/5_1_grt.odb
