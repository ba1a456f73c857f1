read_db $::env(RESULTS_DIR)/1_synth.odb

set db [ord::get_db]
set block [ord::get_db_block]

proc cell_area { block } {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master getType] eq "CORE" } {
      set area [expr { $area + [$master getWidth] * [$master getHeight] }]
    }
  }
  set dbu [$block getDbUnitsPerMicron]
  return [expr { $area / $dbu / $dbu }]
}

set area_before [cell_area $block]

set scan_enable_port [$block findBTerm scan_en]
if { $scan_enable_port eq "NULL" || [$scan_enable_port getNet] eq "NULL" } {
  error "scan_en is missing or drives nothing"
}
set scan_enable [$scan_enable_port getNet]

# scan swap
set swapped 0
set other_flops {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![regexp {^DFF} $master_name] } {
    continue
  }
  if { ![regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|SL|R)$} $master_name -> drive vt] } {
    lappend other_flops "[$inst getName] ($master_name)"
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]

  set name [$inst getName]
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set type [[$iterm getMTerm] getSigType]
    if { $net ne "NULL" && $type ne "POWER" && $type ne "GROUND" } {
      dict set pins [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $pins {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}

# no ASAP7 scan flop has an asynchronous set or reset, a negative edge or a Q output
if { [llength $other_flops] > 0 } {
  error "[llength $other_flops] flops have no scan twin, first [lindex $other_flops 0]"
}

set area_after [cell_area $block]
set report [open $::env(REPORTS_DIR)/scan_swap.txt w]
puts $report "scan flops: $swapped"
puts $report [format "cell area before scan: %.1f um2" $area_before]
puts $report [format "cell area after scan: %.1f um2" $area_after]
puts $report [format "scan area growth: %.1f%%" [expr { 100.0 * ($area_after / $area_before - 1.0) }]]
close $report
puts [exec cat $::env(REPORTS_DIR)/scan_swap.txt]

write_db $::env(RESULTS_DIR)/2_1_scan_swap.odb
