read_db $::env(RESULTS_DIR)/4_1_trunk.odb
source $::env(DESIGN_DIR)/corners.tcl

set block [ord::get_db_block]

# nets below the taps: the taps, the ungated branches, every clock gate output and hclk
set tap_nets {}
set leaf_nets {}
foreach net [$block getNets] {
  if { [string match tap_clock_* [$net getName]] } {
    lappend tap_nets [$net getName]
  } elseif { [string match branch_clock_* [$net getName]] } {
    lappend leaf_nets [$net getName]
  }
}
foreach inst [$block getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] } {
    lappend leaf_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
lappend leaf_nets [[[$block findBTerm hclk] getNet] getName]

# clock gates drive the first level of their tree once its root buffer is bypassed
set gate_master [[ord::get_db] findMaster $::env(CLOCK_GATE_CELL)]
foreach inst [$block getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] } {
    $inst swapMaster $gate_master
  }
}

# a buffer beside each clock gate
# The global router takes a clock net with a register or clock-gate clock pin on it for a leaf
# and routes it as a signal, mostly on M2 and M3. The nets of the tap trees ran long to their
# clock gates that way, up to 65 ps at SS where the estimate had them on M6. With a buffer in
# front of every gate, the tap trees end on buffers and are routed on M6 and M7.
set feed_master [[ord::get_db] findMaster $::env(CLOCK_FEED_CELL)]
set feeds 0
foreach inst [$block getInsts] {
  if { ![string match ICG* [[$inst getMaster] getName]] } {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  set tap_net [$clock_pin getNet]
  set feed [odb::dbInst_create $block $feed_master clock_feed_$feeds]
  lassign [$inst getLocation] x y
  $feed setLocation $x $y
  $feed setPlacementStatus PLACED
  set net [odb::dbNet_create $block feed_clock_$feeds]
  $net setSigType CLOCK
  $clock_pin disconnect
  $clock_pin connect $net
  [$feed findITerm A] connect $tap_net
  [$feed findITerm Y] connect $net
  incr feeds
}
puts "clock gate feed buffers: $feeds"
detailed_placement

clock_tree_synthesis -clk_nets [join [concat $tap_nets $leaf_nets]] \
  -buf_list $::env(CTS_BUF_LIST) \
  -root_buf $::env(CTS_ROOT_BUF) \
  -sink_clustering_enable \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -dont_use_dummy_load
set tree_nets [concat $tap_nets $leaf_nets]

# the tree builder puts a root buffer behind every listed driver; behind a tap, a branch
# buffer or a clock gate it only adds a stage, so the driver takes its loads. The buffers are
# bypassed in the database: their names hold escaped brackets that the timer's name lookup misses.
proc bypass_buffer { inst } {
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm Y] getNet]
  foreach iterm [$output_net getITerms] {
    if { [[$iterm getInst] getName] ne [$inst getName] } {
      $iterm disconnect
      $iterm connect $input_net
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
}

set roots {}
foreach name $tree_nets {
  set net [$block findNet $name]
  if { [llength [$net getBTerms]] > 0 } {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  if { [llength $loads] == 1 && [string match clkbuf_0_* [[[lindex $loads 0] getInst] getName]] } {
    lappend roots [[lindex $loads 0] getInst]
  }
}
foreach inst $roots {
  bypass_buffer $inst
}
set left 0
foreach inst [$block getInsts] {
  if { [string match clkbuf_0_* [$inst getName]] } {
    set net [[$inst findITerm A] getNet]
    if { [llength [$net getBTerms]] == 0 } {
      incr left
    }
  }
}
if { $left > 0 } {
  error "$left root buffers behind a tap, a branch buffer or a clock gate are left"
}
puts "root buffers bypassed: [llength $roots]"

# the tree builder moves the gates' buffers into its clusters; each goes back beside its gate
foreach inst [$block getInsts] {
  if { [string match clock_feed_* [$inst getName]] } {
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if { [$iterm isInputSignal] } {
        lassign [[$iterm getInst] getLocation] x y
        $inst setLocation $x $y
      }
    }
  }
}

# far registers
# The tree builder's clusters can take a register from well outside their diameter: one leaf net
# ran 61 um on M3 to a single register, whose clock pin then saw 65 ps of slew at TT. Such a
# register moves to the leaf net of the same branch whose driver is nearest to it.
proc leaf_nets { net } {
  set leaves {}
  set registers 0
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [string match BUF* [[$inst getMaster] getName]] } {
      lappend leaves {*}[leaf_nets [[$inst findITerm Y] getNet]]
    } elseif { [is_register $inst] } {
      set registers 1
    }
  }
  if { $registers } {
    lappend leaves $net
  }
  return $leaves
}

proc distance { a b } {
  lassign $a ax ay
  lassign $b bx by
  return [expr { abs($ax - $bx) + abs($ay - $by) }]
}

source $::env(DESIGN_DIR)/clock_domains.tcl
set reach [expr { $::env(CLOCK_LEAF_REACH) * [$block getDbUnitsPerMicron] }]
set far 0
set moved 0
foreach name $tree_nets {
  set leaves [leaf_nets [$block findNet $name]]
  set drivers {}
  foreach leaf $leaves {
    dict set drivers $leaf [[[driver_of $leaf] getInst] getLocation]
  }
  foreach leaf $leaves {
    foreach iterm [$leaf getITerms] {
      if { ![$iterm isInputSignal] || ![is_register [$iterm getInst]] } {
        continue
      }
      set place [[$iterm getInst] getLocation]
      set own [distance $place [dict get $drivers $leaf]]
      if { $own <= $reach } {
        continue
      }
      incr far
      set best $leaf
      set best_distance $own
      dict for {other driver} $drivers {
        if { [set d [distance $place $driver]] < $best_distance } {
          set best $other
          set best_distance $d
        }
      }
      if { $best ne $leaf } {
        $iterm disconnect
        $iterm connect $best
        incr moved
      }
    }
  }
}
puts "registers beyond [expr { $::env(CLOCK_LEAF_REACH) }] um of their leaf driver: $far, $moved moved to a nearer leaf of their branch"

set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement

# balance of the gated and ungated branches
# The tree builder balances each listed net on its own, so branches behind small gates arrive
# early. Every branch root (a clock gate or a branch buffer) that arrives earlier than most gets
# pad buffers between it and its loads until it lags the target by less than half a pad.
source $::env(DESIGN_DIR)/clock_report.tcl

proc branch_registers { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [string match BUF* [[$inst getMaster] getName]] } {
      lappend pins {*}[branch_registers [[$inst findITerm Y] getNet]]
    } else {
      lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
  return $pins
}

proc branch_arrival { root } {
  set sum 0.0
  set pins [branch_registers [[$root findITerm [expr { [string match ICG* [[$root getMaster] getName]] ? "GCLK" : "Y" }]] getNet]]
  foreach pin $pins {
    set sum [expr { $sum + [dict get [clock_arrival $pin] clk slow max] }]
  }
  return [expr { $sum / [llength $pins] }]
}

proc pad_branch { root index } {
  set output [$root findITerm [expr { [string match ICG* [[$root getMaster] getName]] ? "GCLK" : "Y" }]]
  lassign [$root getLocation] x y
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  insert_buffer -buffer_cell $::env(CLOCK_BRANCH_PAD_CELL) -net [get_nets [[$output getNet] getName]] \
    -location [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]] -buffer_name clock_balance_$index \
    -net_name balance_clock_$index
}

set roots {}
foreach inst [$block getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] || [string match clock_branch_* [$inst getName]] } {
    lappend roots $inst
  }
}
# Each pad comes out about 1.1 ps slower on the global routes than in the placement estimate. On
# the west branch, which takes 17 pads, that made its registers the latest of the block, 19 ps
# past the target, so the estimate is corrected by the pads a branch already has.
set pads 0
set root_pads {}
for { set round 0 } { $round < 3 } { incr round } {
  sta::worst_slack_cmd max
  set arrivals {}
  foreach root $roots {
    set behind [expr { [dict exists $root_pads $root] ? [dict get $root_pads $root] : 0 }]
    dict set arrivals $root [expr { [branch_arrival $root] + $behind * $::env(CLOCK_BRANCH_PAD_ERROR) }]
  }
  set sorted [lsort -real [dict values $arrivals]]
  set target [lindex $sorted [expr { int($::env(CLOCK_BRANCH_TARGET) / 100.0 * ([llength $sorted] - 1)) }]]
  set padded 0
  dict for {root arrival} $arrivals {
    set count [expr { int(round(($target - $arrival) / $::env(CLOCK_BRANCH_PAD_DELAY))) }]
    for { set p 0 } { $p < $count } { incr p } {
      incr pads
      pad_branch $root $pads
      dict incr root_pads $root
      incr padded
    }
  }
  puts [format "round %d: target %.1f ps, spread %.1f to %.1f ps, %d pads added" $round $target \
    [lindex $sorted 0] [lindex $sorted end] $padded]
  if { $padded == 0 } {
    break
  }
  detailed_placement
  estimate_parasitics -placement
}

# macro clock pins on the ungated tree, ahead of the registers that drive them
# The lead is read at the fast corner, where it is smallest, and the nearest net of a tap or
# branch tree that gives it wins. Pads and everything behind a clock gate are left out. Each
# macro gets a buffer of its own beside its pin: its 25 fF pin and the wire to it would
# otherwise load a tree net that also drives clock gates, and slow every branch behind them.
set lead_min $::env(MACRO_CLOCK_LEAD_MIN)
set lead_max $::env(MACRO_CLOCK_LEAD_MAX)
set candidates {}
sta::worst_slack_cmd max
foreach inst [$block getInsts] {
  if { [regexp {^(clock_tap_|clock_branch_|clkbuf_.*_(tap|branch)_clock_)} [$inst getName]] } {
    set arrival [clock_arrival [get_pins [$inst getName]/Y]]
    lappend candidates [list [$inst findITerm Y] [dict get $arrival clk fast max]]
  }
}
set macro_clock [$block findNet clock_macros]
set macro_buffer [[ord::get_db] findMaster $::env(MACRO_CLOCK_CELL)]
set drivers {}
foreach iterm [$macro_clock getITerms] {
  set macro [$iterm getInst]
  set clock_pins {}
  foreach pin [get_fanin -to [get_pins -of_objects [get_cells [$macro getName]] -filter "direction==input"] -startpoints_only -flat] {
    if { [catch { get_full_name [get_cells -of_objects $pin] } cell] } {
      continue
    }
    lappend clock_pins {*}[get_pins -quiet -of_objects [get_cells $cell] -filter "name==CLK"]
  }
  set sum 0.0
  set count 0
  foreach clock_pin $clock_pins {
    set arrival [clock_arrival $clock_pin]
    if { [dict exists $arrival clk fast] } {
      set sum [expr { $sum + [dict get $arrival clk fast max] }]
      incr count
    }
  }
  dict set drivers [$macro getName] $clock_pins
  set drivers_mean [expr { $sum / $count }]
  lassign [$iterm getAvgXY] - pin_x pin_y
  set best ""
  foreach candidate $candidates {
    lassign $candidate output arrival
    set lead [expr { $drivers_mean - $arrival - $::env(MACRO_CLOCK_CELL_DELAY) }]
    lassign [[$output getInst] getLocation] x y
    set distance [expr { abs($x - $pin_x) + abs($y - $pin_y) }]
    set miss [expr { $lead < $lead_min ? $lead_min - $lead : ($lead > $lead_max ? $lead - $lead_max : 0.0) }]
    set score [list $miss $distance]
    if { $best eq "" || [lindex $score 0] < [lindex $best_score 0] \
      || ([lindex $score 0] == [lindex $best_score 0] && [lindex $score 1] < [lindex $best_score 1]) } {
      set best $output
      set best_score $score
    }
  }
  set lane [regsub -all {[^0-9]} [lindex [split [$macro getName] .] 0] ""]
  set buffer [odb::dbInst_create $block $macro_buffer clock_macro_$lane]
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block macro_clock_$lane]
  $net setSigType CLOCK
  $iterm disconnect
  $iterm connect $net
  [$buffer findITerm Y] connect $net
  [$buffer findITerm A] connect [$best getNet]
}
odb::dbNet_destroy $macro_clock
detailed_placement
estimate_parasitics -placement

sta::worst_slack_cmd max
set report [open $::env(REPORTS_DIR)/macro_clocks.txt w]
dict for {name clock_pins} $drivers {
  set sum 0.0
  foreach clock_pin $clock_pins {
    set sum [expr { $sum + [dict get [clock_arrival $clock_pin] clk fast max] }]
  }
  set pin [get_pins $name/clk]
  set lead [expr { $sum / [llength $clock_pins] - [dict get [clock_arrival $pin] clk fast max] }]
  puts $report [format "%s, %.1f ps ahead of its %d driving registers at FF" $name $lead [llength $clock_pins]]
}
close $report
puts [exec cat $::env(REPORTS_DIR)/macro_clocks.txt]

write_db $::env(RESULTS_DIR)/4_2_cts.odb
