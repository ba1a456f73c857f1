if { ![file exists $::env(CHECK_ODB)] } {
  puts "FAIL input: $::env(CHECK_ODB) is missing"
  exit 1
}
read_db $::env(CHECK_ODB)
puts "input: $::env(CHECK_ODB)"

set limit $::env(CHECK_SLVT_MAX_PCT)

# cells are the netlist's standard cells, ties and the clock tree included. Fill,
# decap and taps have no function and the macros are no standard cells, so all
# three stay out of both counts.
set cells 0
set left_out 0
set macros 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if { [$master isBlock] } {
    incr macros
  } elseif { $type in {CORE_SPACER CORE_WELLTAP} } {
    incr left_out
  } elseif { [string match CORE* $type] } {
    incr cells
    regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> flavour
    dict incr flavours $flavour
  } else {
    puts "FAIL [$inst getName]: master [$master getName] of type $type is not counted"
    exit 1
  }
}
if { $cells == 0 } {
  puts "FAIL no standard cells in $::env(CHECK_ODB)"
  exit 1
}

set slvt [expr { [dict exists $flavours SL] ? [dict get $flavours SL] : 0 }]
set share [expr { 100.0 * $slvt / $cells }]
puts "standard cells: $cells (left out: $left_out fill, decap and tap cells, $macros macros)"
dict for {flavour count} $flavours {
  puts [format "  %-3s %6d  %5.1f%%" $flavour $count [expr { 100.0 * $count / $cells }]]
}
puts [format "FIGURE slvt_cells %d" $slvt]
puts [format "FIGURE slvt_share_pct %.2f" $share]
if { $share > $limit } {
  puts [format "FAIL SLVT share %.2f%% over %s%%" $share $limit]
  puts "slvt share: FAIL"
  exit 1
}
puts [format "ok   SLVT share %.2f%%, at most %s%%" $share $limit]
puts "slvt share: PASS"
