# Bridgton-ESS, low-power revision of the compact derivative at 130 GBd: the specification's limits (one level, flat)

kind = "block"
kit = "asap7"
# ceiling: twice the corrected estimate of 26,000 standard cells at n = 16
cells = 52000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# power on the workload of the locked testbench, as for release 3.1
[power]
macro_mw = { sram_1r1w_64x64_2clk = 1.5, sram_1r1w_128x64 = 2.5 }
mode = "func"
corner = "SS"
workload = "test=workload,seed=1"
from_ns = "traffic_start_ns"
to_ns = "traffic_end_ns"

# clocks: functional mode first, then scan shift at 100 MHz
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.984
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.010, 0.120]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.120]

# port budgets by interface
[[timing.port]]
name = ["in_*"]
modes = ["func"]
input_ns = [0.0, 0.390]
output_ns = [0.0, 0.390]

[[timing.port]]
name = ["out_*"]
modes = ["func"]
input_ns = [0.0, 0.440]
output_ns = [0.0, 0.440]

[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# drive and load at every port
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# throughput and latency from the testbench's workload run
[[goal]]
figure = "bench_window_rate_pct"
min = 100.0

[[goal]]
figure = "bench_block_latency_cycles"
max = 96

# outline of the compact derivative, which this revision keeps:
# 154.656 x 96.660 um (14,949 um2)
[[goal]]
figure = "die_area_um2"
min = 14940.0
max = 14960.0

# power on the workload at SS: at most 46.8 mW, against 48.58 mW in release
# 3.1, of which the macros' fixed share is 34.0 mW
[[goal]]
figure = "power_mw"
max = 46.8
