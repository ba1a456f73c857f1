read_db $::env(RESULTS_DIR)/2_4_pins.odb

# supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# M5 every 2.7 um, so that rows cut short by a macro keep-out end near a strap
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 2.16

# upper straps
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.16
add_pdn_stripe -grid core -layer M7 -width 0.288 -spacing 0.2 -pitch 10.8 -offset 5.4
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 5.4
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 10.8
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# the default via arrays break V6 spacing and the M8 to M9 via rules
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macro supply pins
# the halo is half the placement keep-out; at the full 2.16 um the VSS rail on the
# keep-out's lower edge gets no via stacks under the macros
define_pdn_grid -name macros -macro -cells fakeram_256x128 -voltage_domains CORE \
  -orient {R0 MY} -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# the platform gives M8 and M9 no resistance, which stops the grid analysis
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# grid connectivity
set block [ord::get_db_block]
set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { ($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL" } {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if { [llength $unconnected] > 0 } {
  error "[llength $unconnected] supply pins on no net, first [lindex $unconnected 0]"
}
check_power_grid -net VDD -error_file $::env(REPORTS_DIR)/grid_VDD.rpt
check_power_grid -net VSS -error_file $::env(REPORTS_DIR)/grid_VSS.rpt

write_db $::env(RESULTS_DIR)/2_floorplan.odb
exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/2_floorplan.sdc
