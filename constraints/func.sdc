# core clock
create_clock -name clk -period 889 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# fabric clock
create_clock -name hclk -period 4000 [get_ports hclk]
set_clock_uncertainty -setup 120 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# shared by both modes
# ORFS also reads copies of this file from its results folder, so the shared
# file is looked for beside SDC_FILE and under the working folder too.
set shared [file join [file dirname [file normalize [info script]]] common.sdc]
if {![file exists $shared] && [info exists ::env(SDC_FILE)]} {
    set shared [file join [file dirname [file normalize $::env(SDC_FILE)]] common.sdc]
}
if {![file exists $shared]} {
    set shared constraints/common.sdc
}
source $shared

# test_mode and scan_en are held low outside test, which makes the reset bypass,
# the scan muxes and the clock gates' test enables static in this mode.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival clk]
set fabric_reference [at_mean_arrival hclk]

# The readout and the ISP clock their registers 350 ps after the clock pin at SS
# (requirements, clock insertion delay), and the delays count from the mean
# arrival at this block's registers, which is earlier. readout_offset is the
# difference at SS, rounded up (at least 350 ps less the mean arrival, which
# check-port-skew measures), and stands at every corner. It is added where it
# makes the check harder: to the setup budgets of the column bus and pix_ready,
# and to the hold side of col_ready and the pixel bus. Input hold and output
# setup stay at the mean arrival, which is the harder frame for them.
set readout_offset 50

# column bus
set_input_delay {*}$core_reference -max [expr {355 + $readout_offset}] [get_ports {col_valid col_data[*]}]
set_input_delay {*}$core_reference -min 0 [get_ports {col_valid col_data[*]}]
set_output_delay {*}$core_reference -max 400 [get_ports col_ready]
set_output_delay {*}$core_reference -min [expr {-$readout_offset}] [get_ports col_ready]

# pixel bus
set_output_delay {*}$core_reference -max 400 [get_ports {pix_valid pix_data[*]}]
set_output_delay {*}$core_reference -min [expr {-$readout_offset}] [get_ports {pix_valid pix_data[*]}]
set_input_delay {*}$core_reference -max [expr {445 + $readout_offset}] [get_ports pix_ready]
set_input_delay {*}$core_reference -min 0 [get_ports pix_ready]

# ahb-lite
set ahb_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hready hwdata[*]}]
set ahb_outputs [get_ports {hrdata[*] hreadyout hresp}]
set_input_delay {*}$fabric_reference -max 2200 $ahb_inputs
set_input_delay {*}$fabric_reference -min 0 $ahb_inputs
set_output_delay {*}$fabric_reference -max 2200 $ahb_outputs
set_output_delay {*}$fabric_reference -min 0 $ahb_outputs

# test ports, half a period
set_input_delay {*}$core_reference -max 444.5 [get_ports {test_mode scan_en}]
set_input_delay {*}$core_reference -min 0 [get_ports {test_mode scan_en}]
set_input_delay {*}$core_reference -max 444.5 [scan_ports clk scan_in]
set_input_delay {*}$core_reference -min 0 [scan_ports clk scan_in]
set_output_delay {*}$core_reference -max 444.5 [scan_ports clk scan_out]
set_output_delay {*}$core_reference -min 0 [scan_ports clk scan_out]
set_input_delay {*}$fabric_reference -max 2000 [scan_ports hclk scan_in]
set_input_delay {*}$fabric_reference -min 0 [scan_ports hclk scan_in]
set_output_delay {*}$fabric_reference -max 2000 [scan_ports hclk scan_out]
set_output_delay {*}$fabric_reference -min 0 [scan_ports hclk scan_out]
