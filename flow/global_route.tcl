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
# The repair skips nets behind a constant, and scan_en and test_mode are held at 0 in func, so
# the test inputs leave case analysis for the slew repair, as at placement; without that the
# scan-enable tree kept its placement wiring, and in run rc2 one clock gate's scan enable came
# out of the extraction at 325.9 ps against 320 at FF. The margin covers the global-route
# estimate, which read that pin 21 to 23% below the extraction (runs/closure.rst, Slew).
estimate_parasitics -global_routing
global_route -start_incremental
set test_inputs [get_ports {scan_en test_mode}]
unset_case_analysis $test_inputs
repair_design -slew_margin $::env(GRT_SLEW_MARGIN) -cap_margin $::env(GRT_SLEW_MARGIN)
set_case_analysis 0 $test_inputs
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
