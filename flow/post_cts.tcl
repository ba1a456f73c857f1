read_db $::env(RESULTS_DIR)/4_3_scan_restitch.odb

# port budgets count from the mean clock arrival of the built tree
set ::clock_tree_built 1
source $::env(DESIGN_DIR)/corners.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# setup at SS, then hold at FF
# The hold margin here covers most of what hold loses at FF between the placement estimates
# and the global routes (3,300 endpoints by up to 19 ps at a margin of 5 ps). A margin of 25 ps
# ran out of buffers (RSZ-0060) after 17,175.
repair_design
repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_pin_swap

# Hold repair stops with RSZ-3009 where a path ends at a register that is kept as it is, so the
# registers that the port delays refer to are released for it.
unset_dont_touch $::reference_cells
repair_timing -hold -hold_margin $::env(CTS_HOLD_SLACK_MARGIN) -allow_setup_violations

detailed_placement
write_db $::env(RESULTS_DIR)/4_cts.odb
check_placement -verbose
