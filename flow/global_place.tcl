read_db $::env(RESULTS_DIR)/2_floorplan.odb
source $::env(DESIGN_DIR)/rc.tcl

# synthesis buffers out, then timing-driven placement
remove_buffers
global_placement -timing_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1
estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $::env(RESULTS_DIR)/3_1_global_place.odb
