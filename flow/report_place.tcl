read_db $::env(RESULTS_DIR)/3_place.odb
source $::env(DESIGN_DIR)/rc.tcl
source $::env(DESIGN_DIR)/lanes.tcl
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [microns $block [$core xMin]]
set core_y0 [microns $block [$core yMin]]
set core_x1 [microns $block [$core xMax]]
set core_y1 [microns $block [$core yMax]]
set summary [open $::env(REPORTS_DIR)/place_summary.txt w]

proc note { line } {
  global summary
  puts $summary $line
  puts $line
}

# cells and macros
set cells 0
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } elseif { [string match TAPCELL* [$master getName]] } {
    set tap_area [expr { $tap_area + $area }]
  } else {
    incr cells
    set cell_area [expr { $cell_area + $area }]
    if { [string match *_SL [$master getName]] } {
      incr slvt
    }
  }
}
set core_area [expr { ($core_x1 - $core_x0) * ($core_y1 - $core_y0) }]
note "source: flow/report_place.tcl on [file tail $::env(RESULTS_DIR)]/3_place.odb"
note [format "core: %.3f x %.3f um (%.1f um2)" [expr { $core_x1 - $core_x0 }] [expr { $core_y1 - $core_y0 }] $core_area]
note [format "cells: %d, %.1f um2, SLVT %d (%.1f%%)" $cells $cell_area $slvt [expr { 100.0 * $slvt / $cells }]]
note [format "taps and end caps: %.1f um2, macros: %.1f um2" $tap_area $macro_area]
note [exec grep "cell area" $::env(REPORTS_DIR)/scan_swap.txt]
note [format "utilization, cells, taps and macros over the core: %.1f%%" [expr { 100.0 * ($cell_area + $tap_area + $macro_area) / $core_area }]]

# band utilization
proc band_utilization { block x0 y0 x1 y1 } {
  set dbu [$block getDbUnitsPerMicron]
  set row_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set width [expr { min([microns $block [$box xMax]], $x1) - max([microns $block [$box xMin]], $x0) }]
    set height [expr { min([microns $block [$box yMax]], $y1) - max([microns $block [$box yMin]], $y0) }]
    if { $width > 0 && $height > 0 } {
      set row_area [expr { $row_area + $width * $height }]
    }
  }
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] } {
      continue
    }
    set box [$inst getBBox]
    set x [microns $block [expr { ([$box xMin] + [$box xMax]) / 2 }]]
    set y [microns $block [expr { ([$box yMin] + [$box yMax]) / 2 }]]
    if { $x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1 } {
      set used [expr { $used + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
    }
  }
  if { $row_area == 0 } {
    return 0.0
  }
  return [expr { 100.0 * $used / $row_area }]
}

set channels [lane_channels $block]
set macro_y0 [lindex $channels 0 1]
set macro_y1 [lindex $channels 0 3]
set first_macro [microns $block [[[lindex [lane_macros $block] 0] getBBox] xMin]]
note [format "west band: %.1f um wide, %.1f%%" [expr { $first_macro - $core_x0 }] \
  [band_utilization $block $core_x0 $macro_y0 $first_macro $macro_y1]]
foreach channel $channels {
  lassign $channel x0 y0 x1 y1 members
  note [format "channel L%s: %.1f um wide, %.1f%%" [join $members " L"] [expr { $x1 - $x0 }] \
    [band_utilization $block $x0 $y0 $x1 $y1]]
}
note [format "north band: %.1f um high, %.1f%%" [expr { $core_y1 - $macro_y1 }] \
  [band_utilization $block $core_x0 $macro_y1 $core_x1 $core_y1]]
note [format "south band: %.1f um high, %.1f%%" [expr { $macro_y0 - $core_y0 }] \
  [band_utilization $block $core_x0 $core_y0 $core_x1 $macro_y0]]

# setup at SS
set ps 1e12
note [format "WNS: %.1f ps, TNS: %.1f ps (func, SS, placement parasitics)" \
  [expr { $ps * [sta::worst_slack_cmd max] }] [expr { $ps * [sta::total_negative_slack_cmd max] }]]
foreach clock [all_clocks] {
  set ends [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1 -path_group [get_name $clock]]
  if { [llength $ends] > 0 } {
    note [format "  worst slack to %s: %.1f ps" [get_name $clock] [expr { $ps * [[lindex $ends 0] slack] }]]
  }
}

sta::redirect_string_begin
check_setup -unconstrained_endpoints -verbose
set setup_messages [sta::redirect_string_end]
set unconstrained 0
regexp {There (?:is|are) ([0-9]+) unconstrained endpoint} $setup_messages -> unconstrained
note "unconstrained endpoints: $unconstrained"
if { $unconstrained > 0 } {
  puts $setup_messages
}

# near-critical endpoints by register
set groups {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 50] {
  set end_pin [get_full_name [[$path_end path] pin]]
  set start_pin [get_full_name [[[$path_end path] start_path] pin]]
  set key [regsub -all {\\?\[[0-9]+\\?\]} [regsub {\$.*$|/[A-Z]+$} $end_pin ""] {[*]}]
  set from [regsub -all {\\?\[[0-9]+\\?\]} [regsub {\$.*$|/[A-Z]+$} $start_pin ""] {[*]}]
  set slack [expr { $ps * [$path_end slack] }]
  if { ![dict exists $groups $key] } {
    dict set groups $key [list 0 $slack $from]
  }
  lassign [dict get $groups $key] count worst worst_from
  if { $slack < $worst } {
    set worst $slack
    set worst_from $from
  }
  dict set groups $key [list [incr count] $worst $worst_from]
}
note "endpoints under 50 ps of slack by register: count, worst slack (ps), worst start"
set rows {}
dict for {key value} $groups {
  lappend rows [list $key {*}$value]
}
foreach row [lrange [lsort -real -index 2 $rows] 0 39] {
  lassign $row key count worst from
  note [format "  %-50s %5d %8.1f  from %s" $key $count $worst $from]
}
close $summary

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
  > $::env(REPORTS_DIR)/place_worst_paths.txt

write_def $::env(RESULTS_DIR)/3_place.def

if { $unconstrained > 0 } {
  error "$unconstrained unconstrained endpoints"
}
