read_db $::env(RESULTS_DIR)/5_1_grt.odb
source $::env(PLATFORM_TCL)

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M6-M7
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze.log \
  -drc_report_iter_step 5 \
  -verbose 1

# the kit has no antenna rules, so this finds nothing by construction
check_antennas -report_file $::env(REPORTS_DIR)/antennas.txt

write_db $::env(RESULTS_DIR)/5_2_route.odb
