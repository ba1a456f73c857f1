# Post-route ECO, first session of round ECO_ROUND: repair of the database ECO_INPUT, the routed
# database in the first round and the previous round's result after it. A round can leave an
# endpoint under the goal where a new buffer changed a net whose other loads it did not repair:
# that net is then timed on an estimate until it is routed and extracted, so the next round
# starts from the extraction of the result.
set round $::env(ECO_ROUND)
set input $::env(ECO_INPUT)
read_db $::env(RESULTS_DIR)/$input.odb
set ::clock_tree_built 1
source $::env(DESIGN_DIR)/corners.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M6-M7
set block [ord::get_db_block]

source $::env(DESIGN_DIR)/eco_slack.tcl

# each net's pins, with the master and place of their cells
proc net_pins { block } {
  set pins {}
  foreach net [$block getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend names [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        [$inst getLocation] [$inst getOrient]]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

# parasitics of the routed database, extracted in a session of their own (flow/eco_slack.tcl)
file delete $::eco_report
extract_apart $::env(RESULTS_DIR)/$input.odb $::env(RESULTS_DIR)/$input.spef $::env(LOG_DIR)/5_3_eco${round}_extract.log
read_parasitics $::env(RESULTS_DIR)/$input.spef
report_slack before
set slow_clocks [clock_slew_apart $::env(RESULTS_DIR)/$input.odb $::env(RESULTS_DIR)/$input.spef \
  $::env(REPORTS_DIR)/eco${round}_clock_slew.txt $::env(LOG_DIR)/5_3_eco${round}_clock_slew.log]

# Each edit costs a detailed route of the nets that it touches (flow/eco_route.tcl), so the
# routed database is edited only where it misses setup at a corner, has less hold than the goal of
# ECO_HOLD_GOAL, has a clock pin over ECO_CLOCK_SLEW_LIMIT at TT (or misses slew or capacitance,
# where their repair is on); the margins apply to that repair.
set missed [expr { [llength $slow_clocks] > 0 }]
foreach corner {slow fast} {
  foreach {side goal} [list max 0 min [expr { $::env(ECO_HOLD_GOAL) * 1e-12 }]] {
    if { [sta::worst_slack_scene [sta::find_scene $corner] $side] < $goal } {
      set missed 1
    }
  }
}
# The slew and capacitance repair is off unless ECO_REPAIR_ELECTRICAL is 1: on the database of
# run rc2 its route did not converge (runs/eco.rst, run eco-slew), so a miss of those limits is
# reported here and left to the sign-off's electrical check.
set electrical [expr { [sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] }]
if { $electrical > 0 && $::env(ECO_REPAIR_ELECTRICAL) } {
  set missed 1
} elseif { $electrical > 0 } {
  set report [open $::eco_report a]
  puts $report "slew or capacitance missed on $electrical pins: not repaired, ECO_REPAIR_ELECTRICAL is 0"
  close $report
}
if { !$missed } {
  set report [open $::eco_report a]
  puts $report "setup met, hold at least $::env(ECO_HOLD_GOAL) ps at both corners and no clock pin over $::env(ECO_CLOCK_SLEW_LIMIT) ps at TT, nothing else to repair: the database is kept as it is"
  close $report
  puts [exec cat $::eco_report]
  write_db $::env(RESULTS_DIR)/5_3_eco${round}_grt.odb
  exit
}
set hold_before [hold_buffers $block]
set pins_before [net_pins $block]
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# slew and capacitance, then hold, then setup
# The slew repair keeps a margin below the limit, because the new wires are estimated, not
# extracted: in run rc2 a scan-enable net of 106 um, repaired on global-route estimates, came
# out of the extraction at 325.9 ps against 320 at FF.
# The parasitics source stays at placement, as corners.tcl left it, so edited nets get Steiner
# estimates and the others keep their extracted values. Hold repair stops with RSZ-3009 at the
# registers that the port delays refer to, so they are released for it and kept again for setup
# repair, which could resize them.
global_route -start_incremental
if { $electrical > 0 && $::env(ECO_REPAIR_ELECTRICAL) } {
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN) -verbose
}
unset_dont_touch $::reference_cells
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $::env(ECO_HOLD_SETUP_MARGIN) -verbose
set_dont_touch $::reference_cells
repair_timing -setup -setup_margin 0 -skip_pin_swap -verbose

# clock nets over the slew limit
# The tree builder left some leaf nets with many sinks or with a register far from the rest: in
# run release-1.3 a leaf buffer drove 44 clock pins (79.1 ps at TT) and another a register 100 um
# away (80.7 ps). Each such net keeps the sinks of one of two groups (two-means on the sinks'
# places), and a copy of its driver, fed from the same net and placed among the other group,
# takes the rest, so both groups keep the arrival of one buffer level. The sinks changed nets
# after the hold repair, so the next round times them on the extraction.
proc place_of { inst } {
  lassign [$inst getLocation] x y
  return [list $x $y]
}
proc two_means { points } {
  # seeds: the point farthest from the first, and the point farthest from that one
  set a [lindex $points 0]
  foreach seed {0 1} {
    set best -1
    foreach point $points {
      set d [expr { abs([lindex $point 0] - [lindex $a 0]) + abs([lindex $point 1] - [lindex $a 1]) }]
      if { $d > $best } {
        set best $d
        set far $point
      }
    }
    if { $seed == 0 } {
      set a $far
    } else {
      set b $far
    }
  }
  set centres [list $a $b]
  for { set pass 0 } { $pass < 20 } { incr pass } {
    set groups {{} {}}
    foreach point $points {
      set d0 [expr { abs([lindex $point 0] - [lindex $centres 0 0]) + abs([lindex $point 1] - [lindex $centres 0 1]) }]
      set d1 [expr { abs([lindex $point 0] - [lindex $centres 1 0]) + abs([lindex $point 1] - [lindex $centres 1 1]) }]
      lset groups [expr { $d1 < $d0 }] end+1 $point
    }
    set next {}
    foreach group $groups {
      set sx 0
      set sy 0
      foreach point $group {
        set sx [expr { $sx + [lindex $point 0] }]
        set sy [expr { $sy + [lindex $point 1] }]
      }
      set n [expr { max(1, [llength $group]) }]
      lappend next [list [expr { $sx / $n }] [expr { $sy / $n }]]
    }
    if { $next eq $centres } {
      break
    }
    set centres $next
  }
  return [list $groups $centres]
}
set split_count 0
foreach row $slow_clocks {
  lassign $row name pin slew
  set net [sta::sta_to_db_net [get_nets $name]]
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    if { [$iterm getIoType] eq "OUTPUT" } {
      set driver [$iterm getInst]
    } else {
      lappend sinks $iterm
    }
  }
  if { $driver eq "" || ![string match BUF* [[$driver getMaster] getName]] || [llength $sinks] < 2 } {
    set report [open $::eco_report a]
    puts $report "clock net $name: not split (no buffer driver, or fewer than two sinks)"
    close $report
    continue
  }
  set points {}
  foreach iterm $sinks {
    lappend points [list {*}[place_of [$iterm getInst]] $iterm]
  }
  lassign [two_means $points] groups centres
  # the copy takes the group whose centre lies farther from the driver
  lassign [place_of $driver] dx dy
  set far_group 0
  set far_distance -1
  foreach group $groups centre $centres index {0 1} {
    set d [expr { abs([lindex $centre 0] - $dx) + abs([lindex $centre 1] - $dy) }]
    if { [llength $group] > 0 && $d > $far_distance } {
      set far_group $index
      set far_distance $d
    }
  }
  set moved_sinks [lindex $groups $far_group]
  if { [llength $moved_sinks] == 0 || [llength $moved_sinks] == [llength $sinks] } {
    continue
  }
  incr split_count
  set copy [odb::dbInst_create $block [$driver getMaster] eco${round}_clock_$split_count]
  lassign [lindex $centres $far_group] cx cy
  $copy setLocation [expr { round($cx) }] [expr { round($cy) }]
  $copy setPlacementStatus PLACED
  [$copy findITerm A] connect [[$driver findITerm A] getNet]
  set copy_net [odb::dbNet_create $block eco${round}_clock_net_$split_count]
  $copy_net setSigType CLOCK
  [$copy findITerm Y] connect $copy_net
  foreach point $moved_sinks {
    set iterm [lindex $point 2]
    $iterm disconnect
    $iterm connect $copy_net
  }
  set report [open $::eco_report a]
  puts $report [format "clock net %s (%s ps at %s): %d of its %d sinks to a copy of %s at %.1f %.1f um" $name $slew $pin \
    [llength $moved_sinks] [llength $sinks] [$driver getName] [expr { $cx / 1000.0 }] [expr { $cy / 1000.0 }]]
  close $report
}
global_connect

# legalise new and resized cells only
set locked {}
set edited 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName] } {
    incr edited
  } elseif { [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# wires of every net whose pins changed or moved
set changed {}
dict for {name pins} [net_pins $block] {
  if { [dict exists $pins_before $name] && [dict get $pins_before $name] eq $pins } {
    continue
  }
  set wire [[$block findNet $name] getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
  dict set changed $name 1
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco${round}.rpt

set hold_after [hold_buffers $block]
set report [open $::eco_report a]
puts $report "cells new or resized: $edited, nets routed again: [dict size $changed]"
puts $report "hold buffers: $hold_before before, $hold_after after, [expr { $hold_after - $hold_before }] added"
close $report

# the held-wire detailed route of the nets without wires follows in flow/eco_route.tcl
write_db $::env(RESULTS_DIR)/5_3_eco${round}_grt.odb
