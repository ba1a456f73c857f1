# core clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# fabric clock
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 120 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# shared by both modes
source [file dirname [file normalize [info script]]]/common.sdc

# The tester holds test_mode and scan_en high while it shifts, which selects the
# scan inputs, bypasses the reset synchronisers and opens every clock gate.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival clk]
set fabric_reference [at_mean_arrival hclk]

# core ports
set core_inputs [get_ports {col_valid col_data[*] pix_ready test_mode scan_en}]
set core_outputs [get_ports {col_ready pix_valid pix_data[*]}]
set_input_delay {*}$core_reference -max 4000 $core_inputs
set_input_delay {*}$core_reference -min 0 $core_inputs
set_output_delay {*}$core_reference -max 4000 $core_outputs
set_output_delay {*}$core_reference -min 0 $core_outputs

# ahb-lite
set ahb_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hready hwdata[*]}]
set ahb_outputs [get_ports {hrdata[*] hreadyout hresp}]
set_input_delay {*}$fabric_reference -max 4000 $ahb_inputs
set_input_delay {*}$fabric_reference -min 0 $ahb_inputs
set_output_delay {*}$fabric_reference -max 4000 $ahb_outputs
set_output_delay {*}$fabric_reference -min 0 $ahb_outputs

# scan chains
set_input_delay {*}$core_reference -max 4000 [scan_ports clk scan_in]
set_input_delay {*}$core_reference -min 0 [scan_ports clk scan_in]
set_output_delay {*}$core_reference -max 4000 [scan_ports clk scan_out]
set_output_delay {*}$core_reference -min 0 [scan_ports clk scan_out]
set_input_delay {*}$fabric_reference -max 4000 [scan_ports hclk scan_in]
set_input_delay {*}$fabric_reference -min 0 [scan_ports hclk scan_in]
set_output_delay {*}$fabric_reference -max 4000 [scan_ports hclk scan_out]
set_output_delay {*}$fabric_reference -min 0 [scan_ports hclk scan_out]
