# on-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# The SRAM has only a typical timing view, so its delays are derated by 10% each
# way in place of the cells' 5%, and its setup and hold checks are made 10%
# larger.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]
set_timing_derate -early -cell_check 1.10 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_check 1.10 [get_lib_cells */fakeram_256x128]

# port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [all_inputs -no_clocks]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [get_ports {clk hclk}]
set_load 5 [all_outputs]

# resets
# rst_n and hresetn are asynchronous to both clocks, and outside test_mode only
# the first flop of each reset_sync samples its pin. A zero input delay gives
# each pin a launch clock, so that its flops count as constrained. The bound of
# one core period of path delay then replaces the setup check, and the hold
# check is dropped because no clock edge really launches the pin.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock hclk [get_ports hresetn]
set_max_delay 889 -ignore_clock_latency -from [get_ports {rst_n hresetn}]
set_false_path -hold -from [get_ports {rst_n hresetn}]

# clock crossings
# clk and hclk are asynchronous. Every crossing enters through a sync_2ff, and
# crossing data is held by its sender until the receiver has seen the
# synchronised toggle, at least two receiver cycles later. Each crossing path is
# bounded to one period of the faster clock, as data path delay without clock
# latency, and the hold check, which has no meaning between unrelated edges, is
# dropped.
set_max_delay 889 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_max_delay 889 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]

# Each chain runs on one clock, so a scan port takes the clock of the registers
# that it reaches. Ports of an unstitched chain reach none and stay on clk.
proc scan_ports {clock bus} {
    set fabric [lmap cell [all_registers -clock hclk -cells] {get_full_name $cell}]
    set found {}
    foreach port [get_ports -quiet "$bus\[*\]"] {
        if {$bus eq "scan_in"} {
            set cells [get_fanout -from $port -flat -only_cells]
        } else {
            set cells [get_fanin -to $port -flat -only_cells]
        }
        set chain_clock clk
        foreach cell $cells {
            if {[get_full_name $cell] in $fabric} {
                set chain_clock hclk
            }
        }
        if {$chain_clock eq $clock} {
            lappend found $port
        }
    }
    return $found
}
