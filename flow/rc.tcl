source $::env(PLATFORM_TCL)
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}

# constraints
utl::teeStringBegin
read_sdc $::env(RESULTS_DIR)/2_floorplan.sdc
set sdc_messages [utl::teeStringEnd]
set missing [regexp -all -line {^\[WARNING STA-0(349|351|361|363|366|471|473)\].*$} $sdc_messages]
if { $missing > 0 } {
  error "$missing constraints name objects that the netlist lacks"
}
set_dont_use $::env(DONT_USE_CELLS)

source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# clock wires on M5, where the platform's default assumes 51 ohm/um
set_wire_rc -clock -layer M5

source $::env(FASTROUTE_TCL)
