read_db $::env(ECO_START_ODB)
set block [ord::get_db_block]

# free sites for the new cells
# The filler of the start gives way to the hold buffers, and the finish fills the gaps again.
set start_count [llength [$block getInsts]]
remove_fillers
set filler_count [expr { $start_count - [llength [$block getInsts]] }]

set ::clock_tree_built 1
source $::env(DESIGN_DIR)/corners.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M6-M7
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_START_SPEF)
}

proc report_slack { label } {
  set report [open $::env(REPORTS_DIR)/eco1_hold.txt a]
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    set line [format "%-7s %-4s" $label $corner]
    foreach side {max min} {
      with_output_to_variable ends [list report_checks -path_delay $side -scenes $corner \
        -group_path_count 100000 -endpoint_path_count 1 -slack_max $::env(ECO1_HOLD_MARGIN) -format end]
      append line [format "  %s WNS %6.1f ps, endpoints below %s ps %4d" \
        [dict get {max setup min hold} $side] [expr { 1e12 * [sta::worst_slack_scene $scene $side] }] \
        $::env(ECO1_HOLD_MARGIN) [regexp -all {\((MET|VIOLATED)\)} $ends]]
    }
    puts $report $line
    puts $line
  }
  close $report
}

file delete $::env(REPORTS_DIR)/eco1_hold.txt
report_slack start
report_checks -path_delay min -scenes fast -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max $::env(ECO1_HOLD_MARGIN) -format end > $::env(REPORTS_DIR)/eco1_hold_start_ends.txt
report_checks -path_delay min -scenes fast -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1 > $::env(REPORTS_DIR)/eco1_hold_start_paths.txt

# start cells, places and nets
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
proc net_pins { block } {
  set pins {}
  foreach net [$block getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}
set start_pins [net_pins $block]

# hold buffers at the capture side
# Hold repair stops with RSZ-3009 at the registers that the port delays refer to, so they are
# released for it. The setup margin keeps every path that it lengthens above the setup slack of
# the start, so the ECO takes none of it.
global_route -start_incremental
unset_dont_touch $::reference_cells
repair_timing -hold -hold_margin $::env(ECO1_HOLD_MARGIN) -setup_margin $::env(ECO1_SETUP_MARGIN) -verbose
set_dont_touch $::reference_cells
if { [sta::worst_slack_scene [sta::find_scene slow] max] < 0 } {
  repair_timing -setup -setup_margin 0 -skip_pin_swap -verbose
}

# new cells into free sites, every start cell held in place
set locked {}
foreach inst [$block getInsts] {
  if { [dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# what changed
set report [open $::env(REPORTS_DIR)/eco1_cells.txt w]
set added 0
set farthest 0
set moved 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $start_cells $name] } {
    incr added
    lassign [$inst getLocation] x y
    set loads {}
    set reach 0
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
        foreach load [[$iterm getNet] getITerms] {
          if { [$load getInst] ne $inst } {
            lappend loads "[[$load getInst] getName]/[[$load getMTerm] getName]"
            lassign [[$load getInst] getLocation] load_x load_y
            set reach [expr { max($reach, abs($load_x - $x) + abs($load_y - $y)) }]
          }
        }
      }
    }
    set farthest [expr { max($farthest, $reach) }]
    puts $report [format "added %s %s at %.3f %.3f um, %.1f um from its loads %s" $name [[$inst getMaster] getName] \
      [expr { $x / 1000.0 }] [expr { $y / 1000.0 }] [expr { $reach / 1000.0 }] $loads]
    continue
  }
  lassign [dict get $start_cells $name] master location
  if { $master ne [[$inst getMaster] getName] } {
    incr resized
    puts $report "resized $name $master to [[$inst getMaster] getName]"
  }
  if { $location ne [$inst getLocation] } {
    incr moved
    puts $report "moved $name from $location to [$inst getLocation]"
  }
}
set removed [expr { [dict size $start_cells] + $added - [llength [$block getInsts]] }]
puts $report "cells added $added, resized $resized, moved $moved, removed $removed; filler cells of the start removed $filler_count"
puts $report [format "farthest new cell from its loads %.1f um (Manhattan, cell origins)" [expr { $farthest / 1000.0 }]]
close $report
write_db $::env(RESULTS_DIR)/7_1_hold.odb

# wires of every net whose pins changed, then the global routes of those nets
set changed 0
set routed_again [open $::env(REPORTS_DIR)/eco1_nets.txt w]
dict for {name pins} [net_pins $block] {
  if { [dict exists $start_pins $name] && [dict get $start_pins $name] eq $pins } {
    continue
  }
  set wire [[$block findNet $name] getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
  puts $routed_again $name
  incr changed
}
close $routed_again
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco1_congestion.rpt

report_slack placed
set report [open $::env(REPORTS_DIR)/eco1_hold.txt a]
puts $report "cells added $added, resized $resized, moved $moved; nets to route $changed"
close $report
puts [exec cat $::env(REPORTS_DIR)/eco1_hold.txt]
if { $moved > 0 } {
  error "$moved start cells moved"
}
write_db $::env(RESULTS_DIR)/7_2_grt.odb
