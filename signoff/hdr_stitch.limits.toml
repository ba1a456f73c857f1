kind = "block"
kit = "asap7"

# planned size 50,000 cells; ceiling at twice that
cells = 100000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# all targets at SS; each SRAM at its Liberty power, 3.0 mW at full rate
# (1.345 pJ a clock edge at 1.125 GHz), which is the requirement's figure
[power]
corner = "SS"

# clocks by mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.120]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["hclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.120]

# column readout bus
[[timing.port]]
name = ["col_valid", "col_data"]
modes = ["func"]
input_ns = [0.0, 0.355]

[[timing.port]]
name = ["col_ready"]
modes = ["func"]
output_ns = [0.0, 0.400]

# pixel bus
[[timing.port]]
name = ["pix_valid", "pix_data"]
modes = ["func"]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["pix_ready"]
modes = ["func"]
input_ns = [0.0, 0.445]

# ahb-lite
[[timing.port]]
name = ["hsel", "haddr", "htrans", "hwrite", "hsize", "hready", "hwdata", "hrdata", "hreadyout", "hresp"]
modes = ["func"]
input_ns = [0.0, 2.2]
output_ns = [0.0, 2.2]

# test ports, static in func
[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# scan shift at 100 MHz
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# drivers and loads
[[timing.port]]
name = ["clk", "hclk"]
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# throughput and latency from the workload run
[[goal]]
figure = "bench_row_cycles"
max = 512

[[goal]]
figure = "bench_latency_cycles"
max = 14

# outline fixed at RTL freeze: 296.46 x 148.23 um die, core 292.14 x 146.07 um
# at 54% of the frozen netlist after scan replacement
[[goal]]
figure = "die_area_um2"
min = 43940
max = 43950
