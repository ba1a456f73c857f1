read_db $::env(RESULTS_DIR)/3_2_scan_stitch.odb
source $::env(DESIGN_DIR)/rc.tcl
estimate_parasitics -placement

# port buffers and electrical repair
# the test inputs leave case analysis meanwhile, or scan_en keeps its 15,000 loads on one buffer
set test_inputs [get_ports {scan_en test_mode}]
unset_case_analysis $test_inputs
buffer_ports
repair_design
set_case_analysis 0 $test_inputs
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_pin_swap

detailed_placement
optimize_mirroring
check_placement -verbose

# supplies of the new buffers
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $::env(RESULTS_DIR)/3_place.odb
exec cp $::env(RESULTS_DIR)/2_floorplan.sdc $::env(RESULTS_DIR)/3_place.sdc
