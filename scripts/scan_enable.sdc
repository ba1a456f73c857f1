# scan_en timed from its pin, for scripts/test_mode_figures.tcl; not a mode of the block.
# Both clocks run at the shift period with their edges at 0 at their pins, test_mode is held at 1
# as in test, and scan_en changes at 0 on the clk edge, so the setup slack at an SE pin is the
# period less the time that the pin needs between scan_en at its pin and the capture edge at the
# clock pin. Derates, drivers and loads are those of common.sdc; no uncertainty is added.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [all_inputs -no_clocks]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [get_ports {clk hclk}]
set_load 5 [all_outputs]
# held high in test, which bypasses the reset synchronisers and selects the test enables
set_case_analysis 1 [get_ports test_mode]
set_input_delay 0 -clock clk [get_ports scan_en]
