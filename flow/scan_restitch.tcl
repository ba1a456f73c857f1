read_db $::env(RESULTS_DIR)/4_2_cts.odb
source $::env(DESIGN_DIR)/clock_domains.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set max_length $::env(SCAN_MAX_LENGTH)
set scan_inputs [bus_ports $block scan_in]
set scan_outputs [bus_ports $block scan_out]

proc lane_of { inst } {
  if { [regexp {^g_lane\\?\[([0-9]+)\\?\]} [$inst getName] -> lane] } {
    return $lane
  }
  return -1
}

# registers of a clock net in tree order
# Registers on the net come first, then the subtrees below it, in lane order; within a lane each
# next register or subtree is the one nearest to where the chain stands. Chain neighbours then
# share a leaf net or hang on sibling nets, so the shift path sees the skew between leaves of one
# branch at most.
proc tree_members { net } {
  global members_of
  if { [info exists members_of($net)] } {
    return $members_of($net)
  }
  set registers {}
  set subtrees {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [string match SDFH* [[$inst getMaster] getName]] } {
      if { [[$iterm getMTerm] getName] eq "CLK" } {
        lappend registers $inst
      }
    } elseif { ![[$inst getMaster] isBlock] && [set below [output_net $inst]] ne "NULL" } {
      tree_members $below
      if { [llength [all_registers $below]] > 0 } {
        lappend subtrees $below
      }
    }
  }
  set members_of($net) [list $registers $subtrees]
  return $members_of($net)
}

proc all_registers { net } {
  lassign [tree_members $net] registers subtrees
  foreach subtree $subtrees {
    lappend registers {*}[all_registers $subtree]
  }
  return $registers
}

proc nearest { candidates here } {
  set best ""
  foreach candidate $candidates {
    lassign $candidate key x y
    set d [expr { abs($x - [lindex $here 0]) + abs($y - [lindex $here 1]) }]
    if { $best eq "" || $d < $best_distance } {
      set best $candidate
      set best_distance $d
    }
  }
  return $best
}

proc tree_order { net here_name } {
  upvar $here_name here
  lassign [tree_members $net] registers subtrees
  set order {}
  set left {}
  foreach register $registers {
    lappend left [list $register {*}[$register getLocation]]
  }
  while { [llength $left] > 0 } {
    set next [nearest $left $here]
    lappend order [lindex $next 0]
    set here [lrange $next 1 2]
    set left [lsearch -all -inline -not -exact $left $next]
  }
  set by_lane {}
  foreach subtree $subtrees {
    set lanes {}
    set sum_x 0.0
    set sum_y 0.0
    set members [all_registers $subtree]
    foreach member $members {
      lappend lanes [lane_of $member]
      lassign [$member getLocation] x y
      set sum_x [expr { $sum_x + $x }]
      set sum_y [expr { $sum_y + $y }]
    }
    set count [llength $members]
    dict lappend by_lane [tcl::mathfunc::min {*}$lanes] [list $subtree [expr { $sum_x / $count }] [expr { $sum_y / $count }]]
  }
  foreach lane [lsort -integer [dict keys $by_lane]] {
    set left [dict get $by_lane $lane]
    while { [llength $left] > 0 } {
      set next [nearest $left $here]
      lappend order {*}[tree_order [lindex $next 0] here]
      set left [lsearch -all -inline -not -exact $left $next]
    }
  }
  return $order
}

# the old chains, for the report
proc chain_of { bterm } {
  set chain {}
  set net [$bterm getNet]
  while { $net ne "NULL" } {
    set next NULL
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [[$iterm getMTerm] getName] eq "SI" } {
        lappend chain $inst
        set next [[$inst findITerm QN] getNet]
        break
      } elseif { [string match BUF* [[$inst getMaster] getName]] } {
        set next [output_net $inst]
        break
      }
    }
    set net $next
  }
  return $chain
}

proc leaf_changes { chain } {
  set changes 0
  set length 0.0
  for { set i 1 } { $i < [llength $chain] } { incr i } {
    set before [lindex $chain [expr { $i - 1 }]]
    set after [lindex $chain $i]
    if { [[$before findITerm CLK] getNet] ne [[$after findITerm CLK] getNet] } {
      incr changes
    }
    lassign [$before getLocation] x0 y0
    lassign [$after getLocation] x1 y1
    set length [expr { $length + abs($x1 - $x0) + abs($y1 - $y0) }]
  }
  return [list $changes $length]
}

set old_changes 0
set old_length 0.0
set old_lanes 0
foreach port $scan_inputs {
  set chain [chain_of $port]
  lassign [leaf_changes $chain] changes length
  incr old_changes $changes
  set old_length [expr { $old_length + $length }]
  set lanes {}
  foreach inst $chain {
    dict set lanes [lane_of $inst] 1
  }
  incr old_lanes [expr { [dict size $lanes] > 1 }]
}

# every scan register once, in tree order from each clock port
set registers {}
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    lappend registers $inst
  }
}
set order {}
foreach port $::env(CLOCK_PORTS) {
  set here {0 0}
  lappend order {*}[tree_order [[$block findBTerm $port] getNet] here]
}
if { [llength [lsort -unique $order]] != [llength $order] || [llength $order] != [llength $registers] } {
  error "the clock trees reach [llength [lsort -unique $order]] scan registers once and [llength $order] in all, of [llength $registers]"
}

# synchroniser pairs stay adjacent
set first [first_stages $registers $::env(RESET_PORTS)]
set follower {}
set followers {}
dict for {inst unused} $first {
  set next [second_stage $inst]
  if { $next ne "NULL" && ![dict exists $first $next] } {
    dict set follower $inst $next
    dict set followers $next 1
  }
}

# groups: each domain, and in clk the lanes of one clock tap
# The 22 chains of at most 800 registers leave too few for three in each lane, so the two lanes
# that share a channel and its tap share their chains.
set groups {}
foreach inst $order {
  if { [dict exists $followers $inst] } {
    continue
  }
  set domain [clock_domain $inst]
  set lane [lane_of $inst]
  set group [expr { $lane < 0 ? "$domain core" : "$domain lanes_[expr { $lane / 2 * 2 }]_[expr { $lane / 2 * 2 + 1 }]" }]
  set unit [list $inst]
  if { [dict exists $follower $inst] } {
    lappend unit [dict get $follower $inst]
  }
  dict lappend groups $group $unit
}

set chains {}
set needed 0
dict for {group units} $groups {
  set count [llength [concat {*}$units]]
  dict set chains $group [expr { int(ceil(double($count) / $max_length)) }]
  incr needed [dict get $chains $group]
}
if { $needed > [llength $scan_inputs] } {
  error "$needed chains are needed for at most $max_length registers each, the ports give [llength $scan_inputs]"
}
for { set spare [expr { [llength $scan_inputs] - $needed }] } { $spare > 0 } { incr spare -1 } {
  set longest ""
  set longest_length 0
  dict for {group units} $groups {
    set length [expr { double([llength [concat {*}$units]]) / [dict get $chains $group] }]
    if { $length > $longest_length } {
      set longest $group
      set longest_length $length
    }
  }
  dict incr chains $longest
}

# chain heads and tails through the port buffers
set heads {}
foreach port $scan_inputs {
  set net [$port getNet]
  while { 1 } {
    set loads {}
    foreach iterm [$net getITerms] {
      if { ![$iterm isOutputSignal] } {
        lappend loads $iterm
      }
    }
    if { [llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]] } {
      set net [output_net [[lindex $loads 0] getInst]]
    } else {
      break
    }
  }
  lappend heads $net
}

# A buffer on the way back from scan_out is followed only while its output serves the scan_out
# path alone. Repair can put the last register's other loads on the same buffer, and moving that
# buffer to the new last register changed the function of 11 registers in the first run.
proc load_count { net } {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] } {
      incr count
    }
  }
  return $count
}

set tails {}
foreach port $scan_outputs {
  set sink $port
  set net [$port getNet]
  while { [load_count $net] == 1 && [set driver [driver_of $net]] ne "NULL" \
    && [string match BUF* [[[$driver getInst] getMaster] getName]] } {
    set sink [[$driver getInst] findITerm A]
    set net [$sink getNet]
  }
  lappend tails $sink
}

# the driver of every pin outside the scan path, to be held against the result
proc functional_drivers { block } {
  set drivers {}
  foreach net [$block getNets] {
    set driver [driver_of $net]
    set source [expr { $driver eq "NULL" ? [join [lmap port [$net getBTerms] { $port getName }]] \
      : "[[$driver getInst] getName]/[[$driver getMTerm] getName]" }]
    foreach iterm [$net getITerms] {
      if { ![$iterm isOutputSignal] && [[$iterm getMTerm] getName] ne "SI" } {
        dict set drivers "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $source
      }
    }
    foreach port [$net getBTerms] {
      if { [$port getIoType] eq "OUTPUT" && ![string match scan_out* [$port getName]] } {
        dict set drivers [$port getName] $source
      }
    }
  }
  return $drivers
}
set drivers_before [functional_drivers $block]
set scan_out_path {}
foreach sink $tails {
  if { [lsearch -exact $scan_outputs $sink] < 0 } {
    dict set scan_out_path "[[$sink getInst] getName]/[[$sink getMTerm] getName]" 1
  }
}

# unstitch, and remove the buffers that served only the old scan nets
set old_nets {}
foreach inst $registers {
  set iterm [$inst findITerm SI]
  if { [set net [$iterm getNet]] ne "NULL" } {
    dict set old_nets $net 1
    $iterm disconnect
  }
}
foreach sink $tails {
  $sink disconnect
}
set removed 0
set pending [dict keys $old_nets]
while { [llength $pending] > 0 } {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if { [lsearch -exact $heads $net] >= 0 || [llength [$net getBTerms]] > 0 } {
    continue
  }
  set driver [driver_of $net]
  set loads [expr { [llength [$net getITerms]] - ($driver ne "NULL") }]
  if { $loads > 0 || $driver eq "NULL" || ![regexp {^(BUF|INV|HB)} [[[$driver getInst] getMaster] getName]] } {
    continue
  }
  set buffer [$driver getInst]
  set input_net [[single_input $buffer] getNet]
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
  incr removed
  lappend pending $input_net
}

# stitch in tree order
set chain_index 0
set new_changes 0
set new_length 0.0
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $report "chain domain length first last"
foreach group [lsort [dict keys $groups]] {
  set domain [lindex $group 0]
  set order [concat {*}[dict get $groups $group]]
  set total [llength $order]
  set group_chains [dict get $chains $group]
  set start 0
  for { set c 0 } { $c < $group_chains } { incr c } {
    set end [expr { int(round(double($total) * ($c + 1) / $group_chains)) }]
    if { [dict exists $follower [lindex $order [expr { $end - 1 }]]] } {
      incr end
    }
    set chain [lrange $order $start [expr { $end - 1 }]]
    set start $end
    if { [dict exists $first [lindex $chain end]] } {
      set chain [linsert [lrange $chain 0 end-1] 0 [lindex $chain end]]
    }

    set net [lindex $heads $chain_index]
    foreach inst $chain {
      [$inst findITerm SI] connect $net
      set net [[$inst findITerm QN] getNet]
      if { $net eq "NULL" } {
        set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
        [$inst findITerm QN] connect $net
      }
    }
    [lindex $tails $chain_index] connect $net

    lassign [leaf_changes $chain] changes length
    incr new_changes $changes
    set new_length [expr { $new_length + $length }]
    puts $report "$chain_index $domain [llength $chain] [[lindex $chain 0] getName] [[lindex $chain end] getName]"
    incr chain_index
  }
}
puts $report "synchroniser first stages, each followed by its second stage:"
dict for {inst unused} $first {
  set next [expr { [dict exists $follower $inst] ? [[dict get $follower $inst] getName] : "none" }]
  puts $report "  [$inst getName] -> $next"
}
close $report

set changed {}
dict for {pin source} [functional_drivers $block] {
  if { [dict exists $drivers_before $pin] && [dict get $drivers_before $pin] ne $source \
    && ![dict exists $scan_out_path $pin] } {
    lappend changed "$pin from [dict get $drivers_before $pin] to $source"
  }
}
if { [llength $changed] > 0 } {
  error "[llength $changed] pins outside the scan path changed their driver, first [lindex $changed 0]"
}

set summary [open $::env(REPORTS_DIR)/scan_restitch.txt w]
puts $summary [format "placement order: %d hops between leaf nets, %.0f um between neighbours, %d chains over more than one lane" \
  $old_changes [expr { $old_length / $dbu }] $old_lanes]
puts $summary [format "tree order: %d hops between leaf nets, %.0f um between neighbours" $new_changes [expr { $new_length / $dbu }]]
puts $summary "scan buffers removed: $removed"
dict for {group count} $chains {
  puts $summary "$group: $count chains, [llength [concat {*}[dict get $groups $group]]] registers"
}
close $summary
puts [exec cat $::env(REPORTS_DIR)/scan_restitch.txt]
puts [exec cat $::env(REPORTS_DIR)/scan_chains.txt]

write_db $::env(RESULTS_DIR)/4_3_scan_restitch.odb
