if { ![file exists $::env(CHECK_ODB)] } {
  puts "FAIL input: $::env(CHECK_ODB) is missing"
  exit 1
}
read_db $::env(CHECK_ODB)

# extraction reads only routed wires, so an unrouted layout would pass with no parasitics
set routed 0
set nets 0
foreach net [[ord::get_db_block] getNets] {
  if { [$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2 } {
    continue
  }
  incr nets
  if { [$net getWire] ne "NULL" } {
    incr routed
  }
}
puts "routed nets: $routed of $nets"
if { $routed < 0.99 * $nets } {
  puts "FAIL parasitics: $::env(CHECK_ODB) is not routed"
  exit 1
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(CHECK_RCX_RULES)
file mkdir [file dirname $::env(CHECK_SPEF)]
write_spef $::env(CHECK_SPEF)
