# Interference excision front end, flight revision after the parts-derating ECO.
# Figures from the requirements: slow corner 1.08 V 125 C with 5% OCV, hold also at fast.
kind = "block"
kit = "ihp-sg13g2"

# Planned size about 105,000 cells; the ceiling is twice that.
cells = 210000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_slew_ns = 0.75
max_delay_ns = 7.692

# Clocks by mode
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 7.692
uncertainty_ns = [0.06, 0.23]

[[timing.clock]]
name = "clk_pkt"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.06, 0.23]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.06, 0.23]

# Channelizer port, clk_core
[[timing.port]]
name = "chan_*"
modes = ["func"]
input_ns = [0.0, 2.7]
output_ns = [0.0, 2.7]
driver = "sg13g2_buf_2"
load_ff = 20

# Result port, clk_pkt
[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]
driver = "sg13g2_buf_2"
load_ff = 20

# Scan ports in shift, a quarter of the 40 ns shift period outside
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_2"
load_ff = 20

# One sample every 20 cycles sustained, measured by the workload run
[[goal]]
figure = "bench_cycles_per_1k_samples"
max = 20000

# Result within 8,192 cycles of the window's last sample, measured by the latency run
[[goal]]
figure = "bench_result_latency_cycles"
max = 8192

# Outline of the frozen RTL at 62% starting utilization, 3060.48 x 2358.72 um
[[goal]]
figure = "die_area_um2"
max = 7219000
