# one mode at one corner per session, as the sign-off times them
foreach library $::env(ECO_LIBS) {
  read_liberty $library
}
read_db $::env(ECO_ODB)
read_spef $::env(ECO_SPEF)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

set line [format "%-5s %-2s" $::env(ECO_MODE) $::env(ECO_CORNER)]
foreach side {max min} {
  with_output_to_variable ends [list report_checks -path_delay $side -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 5 -format end]
  append line [format "  %s WNS %7.1f ps, endpoints below 5 ps %4d" [dict get {max setup min hold} $side] \
    [expr { 1e12 * [sta::worst_slack_scene [lindex [sta::scenes] 0] $side] }] [regexp -all {\((MET|VIOLATED)\)} $ends]]
}
set report [open $::env(ECO_REPORT) a]
puts $report $line
close $report
puts $line

report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1 > $::env(ECO_PATHS)
report_checks -path_delay min -group_path_count 3 -fields {fanout cap slew} -digits 1 >> $::env(ECO_PATHS)
