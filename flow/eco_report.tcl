# Post-route ECO, third session of round ECO_ROUND: the routed result extracted and timed at both
# corners, then written as the round's database
set round $::env(ECO_ROUND)
read_db $::env(RESULTS_DIR)/5_3_eco${round}_route.odb
set ::clock_tree_built 1
source $::env(DESIGN_DIR)/corners.tcl
set_propagated_clock [all_clocks]
source $::env(DESIGN_DIR)/eco_slack.tcl

extract_apart $::env(RESULTS_DIR)/5_3_eco${round}_route.odb $::env(RESULTS_DIR)/5_3_eco${round}.spef \
  $::env(LOG_DIR)/5_3_eco${round}_extract_result.log
read_parasitics $::env(RESULTS_DIR)/5_3_eco${round}.spef
report_slack after
clock_slew_apart $::env(RESULTS_DIR)/5_3_eco${round}_route.odb $::env(RESULTS_DIR)/5_3_eco${round}.spef \
  $::env(REPORTS_DIR)/eco${round}_clock_slew_result.txt $::env(LOG_DIR)/5_3_eco${round}_clock_slew_result.log
set report [open $::eco_report a]
puts $report [string trim [exec cat $::env(REPORTS_DIR)/eco${round}_route.txt]]
close $report
puts [exec cat $::eco_report]
write_db $::env(RESULTS_DIR)/5_3_eco${round}.odb
