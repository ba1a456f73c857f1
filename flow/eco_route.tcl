# Post-route ECO, second session of round ECO_ROUND: detailed route of the nets that the repair
# (flow/eco.tcl) left without wires, with every other wire held. This is the method of ECO 1 (eco/route.tcl), which
# routed 13 hold buffers on release 1.3's routed database in trial eco-held; the flow's earlier
# ECO route over the whole die did not converge in time on that database (runs/release-1.3.rst).
set round $::env(ECO_ROUND)
read_db $::env(RESULTS_DIR)/5_3_eco${round}_grt.odb
source $::env(PLATFORM_TCL)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M6-M7
set block [ord::get_db_block]

# held nets released by an earlier attempt, routed again with the new ones
set release_file $::env(RESULTS_DIR)/5_3_eco${round}_release.txt
set released {}
if { [file exists $release_file] } {
  foreach name [split [string trim [exec cat $release_file]] "\n"] {
    set net [$block findNet $name]
    odb::dbWire_destroy [$net getWire]
    dict set released $name [$net getSigType]
  }
}

# nets to route: those that lost their wires at the hold step, and the released ones
set routed_here {}
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL" } {
    continue
  }
  if { [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 } {
    lappend routed_here $net
  }
}
puts "nets to route: [llength $routed_here]"
if { [llength $routed_here] == 0 } {
  set report [open $::env(REPORTS_DIR)/eco${round}_route.txt w]
  puts $report "nets routed 0: the repair left every net with its wires"
  close $report
  write_db $::env(RESULTS_DIR)/5_3_eco${round}_route.odb
  exit
}
set list [open $::env(REPORTS_DIR)/eco${round}_routed_nets.txt w]
puts $list [join [lsort [lmap net $routed_here { $net getName }]] "\n"]
close $list

# The access points that the full route stored are dropped, and the router computes them
# afresh. With them in place it crashed in its final write (updateDbAccessPoints) once the held
# nets were special.
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    $iterm clearPrefAccessPoints
  }
}
foreach access_point [$block getAccessPoints] {
  odb::dbAccessPoint_destroy $access_point
}


# hold every other wire as special wiring
# The routed database read back into the router holds about 700 markers of the router's own
# rules (end-of-line keep-out and spacing at wire ends on M2 and M3) that the full route did not
# have in memory and that the DRC deck does not find. Every repair pass rips up the nets at
# those markers across the die, so an ECO route never converged. Special wiring is fixed to the
# router: it is neither checked against itself nor ripped up, and the new wires are still
# checked against it. Each held wire is detached from its net while the route runs and attached
# again afterwards, so the held nets keep their wires exactly. Their global routes are put aside
# meanwhile, because the router rejects guides on special nets (DRT-0218).
#
# The path iterator leaves out the router's patches (RECT beside a point), and the decoder gives
# them to Tcl without their size, so they are read from a DEF of the held wires. Without them a
# new wire came out at corner spacing to a patch of a held net.
write_def $::env(RESULTS_DIR)/5_3_eco${round}_held.def
if { ![regexp {UNITS DISTANCE MICRONS (\d+)} [exec head -20 $::env(RESULTS_DIR)/5_3_eco${round}_held.def] -> units] || \
     $units != [$block getDbUnitsPerMicron] } {
  error "5_3_eco${round}_held.def is not in database units"
}
set patches {}
set patch_count 0
foreach line [split [exec awk {/^NETS /{nets=1} /^END NETS/{nets=0} nets && /^    - /{net=$2} nets && / RECT /{print net, $0}} \
    $::env(RESULTS_DIR)/5_3_eco${round}_held.def] "\n"] {
  if { ![regexp {^(\S+) .*(M\d+) (?:TAPER )?\( (-?\d+) (-?\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)} $line -> \
      name layer x y x0 y0 x1 y1] } {
    error "unparsed patch in 5_3_eco${round}_held.def: $line"
  }
  dict lappend patches $name [list $layer [expr { $x + $x0 }] [expr { $y + $y0 }] [expr { $x + $x1 }] [expr { $y + $y1 }]]
  incr patch_count
}
file delete $::env(RESULTS_DIR)/5_3_eco${round}_held.def

set held {}
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if { [$net isSpecial] || $wire eq "NULL" } {
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  while { [$paths getNextPath $path] } {
    while { [$paths getNextShape $path_shape] } {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if { [$shape isVia] } {
        set via [$shape getTechVia]
        if { $via eq "NULL" } {
          set via [$shape getVia]
        }
        set box [$via getBBox]
        odb::dbSBox_create $swire $via [expr { [$shape xMin] - [$box xMin] }] \
          [expr { [$shape yMin] - [$box yMin] }] COREWIRE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
          [$shape xMax] [$shape yMax] COREWIRE
      }
    }
  }

  if { [dict exists $patches [$net getName]] } {
    foreach patch [dict get $patches [$net getName]] {
      lassign $patch layer x0 y0 x1 y1
      odb::dbSBox_create $swire [[ord::get_db_tech] findLayer $layer] $x0 $y0 $x1 $y1 COREWIRE
    }
  }
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
  }
  $wire detach
  $net clearGuides
  $net setSpecial
  dict set held [$net getName] [list $net $wire $swire $guides]
}
puts "nets held: [dict size $held], with $patch_count patches"

# A held wire can cross a pin of a new cell where the router must reach it. The held nets at
# the markers that a route leaves are then written to the release list, and the stage starts
# again from its input with them released. Released in the same session, their global routes
# no longer reached their pins (DRT-0218).
detailed_route -output_drc $::env(REPORTS_DIR)/eco${round}_route_drc.rpt -drc_report_iter_step 1 \
  -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) -verbose 1
set markers [drt::detailed_route_num_drvs]
if { $markers > 0 } {
  set text [exec cat $::env(REPORTS_DIR)/eco${round}_route_drc.rpt]
  # clock nets are released only where no other held net is at a marker, to keep the tree's wires
  set names {}
  set clock_names {}
  foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
    foreach candidate [list $name [string map {\\ {}} $name]] {
      if { ![dict exists $held $candidate] || $candidate in [concat $names $clock_names] } {
        continue
      }
      if { [[lindex [dict get $held $candidate] 0] getSigType] eq "CLOCK" } {
        lappend clock_names $candidate
      } else {
        lappend names $candidate
      }
    }
  }
  if { [llength $names] == 0 } {
    set names $clock_names
  }
  if { [llength $names] > 0 } {
    set list [open $release_file a]
    puts $list [join $names "\n"]
    close $list
    exec touch $::env(RESULTS_DIR)/5_3_eco${round}_route.again
    error "ECO route: $markers markers; [llength $names] held nets at them released for the next attempt"
  }
}

# held wires back on their nets
set replaced 0
dict for {name entry} $held {
  lassign $entry net wire swire guides
  odb::dbSWire_destroy $swire
  $net clearSpecial
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr replaced
  }
  $wire attach $net
  foreach guide $guides {
    lassign $guide layer via_layer x0 y0 x1 y1 congested on_term jumper
    set copy [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
    $copy setIsConnectedToTerm $on_term
    $copy setIsJumper $jumper
  }
}

set unrouted 0
foreach net $routed_here {
  if { [$net getWire] eq "NULL" } {
    incr unrouted
  }
}
set report [open $::env(REPORTS_DIR)/eco${round}_route.txt w]
set clock_nets [llength [lsearch -all [dict values $released] CLOCK]]
puts $report "nets routed [llength $routed_here] ([dict size $released] of them released, $clock_nets clock nets), left without wires $unrouted, held [dict size $held]"
puts $report "released: [dict keys $released]"
puts $report "router markers $markers"
puts $report "held nets that the router gave wires of their own, taken off again: $replaced"
close $report
puts [exec cat $::env(REPORTS_DIR)/eco${round}_route.txt]
write_db $::env(RESULTS_DIR)/5_3_eco${round}_route.odb
if { $markers > 0 || $unrouted > 0 } {
  error "ECO route: $markers markers, $unrouted nets without wires"
}
