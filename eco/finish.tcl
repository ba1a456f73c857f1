read_db $::env(RESULTS_DIR)/7_3_route.odb
source $::env(PLATFORM_TCL)

# filler in every gap left by the hold buffers, as at the release finish
filler_placement $::env(FILLER_CELLS)
check_placement -verbose
global_connect

write_db $::env(RESULTS_DIR)/6_final.odb
write_def $::env(RESULTS_DIR)/6_final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if { [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] } {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(RESULTS_DIR)/6_final.v
