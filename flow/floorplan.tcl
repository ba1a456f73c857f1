read_db $::env(RESULTS_DIR)/2_1_scan_swap.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# areas of the scan netlist
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } else {
    set cell_area [expr { $cell_area + $area }]
  }
}

# outline frozen at RTL freeze
# The core is given as numbers, so that a change of synthesis or repair settings cannot move it.
set row_height 0.27
set core_width $::env(CORE_WIDTH)
set core_height $::env(CORE_HEIGHT)
if { abs($core_height / $row_height - round($core_height / $row_height)) > 1e-6 } {
  error "core height $core_height um is not a whole number of rows"
}

# die margins
set margin_y [expr { 4 * $row_height }]
set margin_x [expr { 2 * $margin_y }]
set die_width [expr { $core_width + 2 * $margin_x }]
set die_height [expr { $core_height + 2 * $margin_y }]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr { $margin_x + $core_width }] [expr { $margin_y + $core_height }]]

source $::env(MAKE_TRACKS)

set report [open $::env(REPORTS_DIR)/floorplan.txt w]
puts $report [format "cell area after scan: %.1f um2" $cell_area]
puts $report [format "macro area: %.1f um2" $macro_area]
puts $report [format "core: %.3f x %.3f um" $core_width $core_height]
puts $report [format "die: %.3f x %.3f um" $die_width $die_height]
puts $report [format "utilization at floorplan: %.1f%%" [expr { 100.0 * ($cell_area + $macro_area) / ($core_width * $core_height) }]]
close $report
puts [exec cat $::env(REPORTS_DIR)/floorplan.txt]

write_db $::env(RESULTS_DIR)/2_2_floorplan.odb
