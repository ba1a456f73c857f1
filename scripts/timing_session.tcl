foreach name {CHECK_ODB CHECK_LIBS CHECK_SDC CHECK_CORNER} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    puts "FAIL input: $name is not set"
    exit 1
  }
}
foreach path [list $::env(CHECK_ODB) $::env(CHECK_SDC) {*}$::env(CHECK_LIBS)] {
  if { ![file exists $path] } {
    puts "FAIL input: $path is missing"
    exit 1
  }
}

# libraries and layout
foreach library $::env(CHECK_LIBS) {
  read_liberty $library
}
read_db $::env(CHECK_ODB)
puts "input: $::env(CHECK_ODB)"
puts "corner: $::env(CHECK_CORNER), [llength $::env(CHECK_LIBS)] Liberty files"

# parasitics
set spef [expr { [info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : "" }]
if { $spef ne "" } {
  if { ![file exists $spef] } {
    puts "FAIL input: $spef is missing"
    exit 1
  }
  read_spef $spef
  puts "parasitics: $spef, $::env(CHECK_SPEF_ORIGIN)"

  # a SPEF of another layout leaves many drivers bare
  with_output_to_variable annotation { report_parasitic_annotation }
  set nets [llength [[ord::get_db_block] getNets]]
  if { ![regexp {Found (\d+) unannotated drivers} $annotation -> bare] } {
    puts "FAIL parasitics: unparsed annotation report"
    exit 1
  }
  puts "parasitics: $bare of $nets nets without parasitics"
  if { $bare > 0.05 * $nets } {
    puts "FAIL parasitics: $spef does not fit $::env(CHECK_ODB)"
    exit 1
  }
} elseif { [info exists ::env(CHECK_PARASITICS)] && $::env(CHECK_PARASITICS) eq "placement" } {
  # an unrouted tree has nothing to extract, so this estimate serves only to try the check before routing
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
  puts "parasitics: estimated from placement with the platform's layer RC, not a sign-off figure"
} else {
  puts "FAIL input: no SPEF given, and CHECK_PARASITICS is not placement"
  exit 1
}

# constraints after the tree
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
puts "constraints: $::env(CHECK_SDC), clock_tree_built 1, clocks propagated"
