source $::env(PLATFORM_TCL)

# slow and fast corners, the macro's one view in both
define_corners slow fast
foreach lib [concat $::env(WC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty -corner slow $lib
}
foreach lib [concat $::env(BC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty -corner fast [string map {_SS_ _FF_} $lib]
}
set_dont_use $::env(DONT_USE_CELLS)

source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Clock nets between buffers are routed on M6 and M7, so they are estimated as M6 in place of the
# platform's 51 ohm/um. The trunk is wider still, and its own delay is computed at the clock
# stage. Nets into registers and clock gates are estimated as signal wires.
set m6 [[ord::get_db_tech] findLayer M6]
set scene [lindex [sta::scenes] 0]
set_wire_rc -clock -resistance [expr { [est::layer_resistance $m6 $scene] * 1e-9 }] \
  -capacitance [expr { [est::layer_capacitance $m6 $scene] * 1e9 }]
source $::env(FASTROUTE_TCL)

# constraints
# once the tree is built the port budgets refer to the mean clock arrival, which needs parasitics
if { ![info exists ::clock_tree_built] } {
  set ::clock_tree_built 0
}
if { $::clock_tree_built } {
  estimate_parasitics -placement
}
utl::teeStringBegin
read_sdc [file normalize $::env(DESIGN_DIR)/../constraints/func.sdc]
set sdc_messages [utl::teeStringEnd]
set missing [regexp -all -line {^\[WARNING STA-0(349|351|361|363|366|471|473)\].*$} $sdc_messages]
if { $missing > 0 } {
  error "$missing constraints name objects that the netlist lacks"
}

# The port delays refer to the clock pin of the register nearest the mean arrival. Resizing that
# register deletes the pin under them and crashes the timer later, so it is kept as it is.
set ::reference_cells {}
if { [array exists ::clock_arrival::chosen] } {
  foreach key [array names ::clock_arrival::chosen] {
    puts "port delays of [lindex [split $key ,] 0] refer to [get_full_name $::clock_arrival::chosen($key)]"
    lappend ::reference_cells [get_cells -of_objects $::clock_arrival::chosen($key)]
  }
  set_dont_touch $::reference_cells
}
