read_db $::env(RESULTS_DIR)/3_1_global_place.odb
source $::env(DESIGN_DIR)/clock_domains.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set max_length $::env(SCAN_MAX_LENGTH)
set strip_width 10.0

set scan_inputs [bus_ports $block scan_in]
set scan_outputs [bus_ports $block scan_out]
set chain_count [llength $scan_inputs]
if { $chain_count == 0 || [llength $scan_outputs] != $chain_count } {
  error "scan_in and scan_out must be buses of one width"
}

# registers by clock domain
set registers {}
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    lappend registers $inst
    dict lappend by_domain [clock_domain $inst] $inst
  }
}
foreach domain [dict keys $by_domain] {
  if { [lsearch -exact [list {*}$::env(CLOCK_PORTS)] $domain] < 0 } {
    error "[llength [dict get $by_domain $domain]] registers clocked from $domain, not from a clock port"
  }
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

# chains per domain
set chains {}
set needed 0
dict for {domain members} $by_domain {
  set count [llength $members]
  dict set chains $domain [expr { int(ceil(double($count) / $max_length)) }]
  incr needed [dict get $chains $domain]
}
if { $needed > $chain_count } {
  error "$needed chains are needed for at most $max_length registers each, the ports give $chain_count"
}
for { set spare [expr { $chain_count - $needed }] } { $spare > 0 } { incr spare -1 } {
  set longest ""
  set longest_length 0
  dict for {domain members} $by_domain {
    set length [expr { double([llength $members]) / [dict get $chains $domain] }]
    if { $length > $longest_length } {
      set longest $domain
      set longest_length $length
    }
  }
  dict incr chains $longest
}

# serpentine order, cut into chains
set chain_index 0
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $report "chain domain length first last"
foreach domain [lsort [dict keys $by_domain]] {
  set units {}
  foreach inst [dict get $by_domain $domain] {
    if { [dict exists $followers $inst] } {
      continue
    }
    lassign [$inst getLocation] x y
    set strip [expr { int($x / ($strip_width * $dbu)) }]
    if { $strip % 2 } {
      set y [expr { -$y }]
    }
    set unit [list $inst]
    if { [dict exists $follower $inst] } {
      lappend unit [dict get $follower $inst]
    }
    lappend units [list $strip $y $unit]
  }
  set units [lsort -integer -index 1 $units]
  set units [lsort -integer -index 0 $units]

  set domain_chains [dict get $chains $domain]
  set total [llength [dict get $by_domain $domain]]
  set order {}
  foreach unit $units {
    lappend order {*}[lindex $unit 2]
  }
  set start 0
  for { set c 0 } { $c < $domain_chains } { incr c } {
    set end [expr { int(round(double($total) * ($c + 1) / $domain_chains)) }]
    if { [dict exists $follower [lindex $order [expr { $end - 1 }]]] } {
      incr end
    }
    set chain [lrange $order $start [expr { $end - 1 }]]
    set start $end
    if { [dict exists $first [lindex $chain end]] } {
      set chain [linsert [lrange $chain 0 end-1] 0 [lindex $chain end]]
    }

    # scan_in, then QN of each register into SI of the next; SDFH has only QN, so the shifted data inverts at every stage
    set port [lindex $scan_inputs $chain_index]
    set net [$port getNet]
    if { $net eq "NULL" } {
      set net [odb::dbNet_create $block [$port getName]]
      $port connect $net
    }
    foreach inst $chain {
      [$inst findITerm SI] connect $net
      set net [[$inst findITerm QN] getNet]
      if { $net eq "NULL" } {
        set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
        [$inst findITerm QN] connect $net
      }
    }

    # scan_out off its tie cell
    set port [lindex $scan_outputs $chain_index]
    set tie_net [$port getNet]
    if { $tie_net ne "NULL" && [set driver [driver_of $tie_net]] ne "NULL" && ![string match TIE* [[[$driver getInst] getMaster] getName]] } {
      error "[$port getName] is driven by [[$driver getInst] getName], not by a tie cell"
    }
    $port disconnect
    $port connect $net
    if { $tie_net ne "NULL" && [llength [$tie_net getITerms]] <= 1 && [llength [$tie_net getBTerms]] == 0 } {
      foreach iterm [$tie_net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tie_net
    }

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
puts [exec cat $::env(REPORTS_DIR)/scan_chains.txt]

write_db $::env(RESULTS_DIR)/3_2_scan_stitch.odb
