if { ![file exists $::env(CHECK_ODB)] } {
  puts "FAIL input: $::env(CHECK_ODB) is missing"
  exit 1
}
read_db $::env(CHECK_ODB)

# fill, decap and taps have no model
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if { [$master getType] in {CORE_SPACER CORE_WELLTAP} } {
      lappend physical [$master getName]
    }
  }
}
file mkdir [file dirname $::env(CHECK_NETLIST)]
write_verilog -remove_cells $physical $::env(CHECK_NETLIST)
