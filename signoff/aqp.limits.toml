# Dropwort-AQP: the specification's limits for the flat block aqp

kind = "block"
kit = "asap7"
cells = 100000

[timing]
max_delay_ns = 0.8417

# Core clock 1.188 GHz in func; both clocks shift at 100 MHz
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.8417
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["clk", "ring_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# Port budgets in func
[[timing.port]]
name = ["stat_*"]
modes = ["func"]
input_ns = [0.0, 0.547]
output_ns = [0.0, 0.547]

[[timing.port]]
name = ["prop_*"]
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name = ["qp_*"]
modes = ["func"]
input_ns = [0.0, 0.340]
output_ns = [0.0, 0.340]

[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

# Port budgets in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

# Drivers and loads at every port
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[limits]
ir_drop_pct = 2

[power]
macro_mw = { fakeram_256x128 = 4.0 }

# Throughput: least lane's accepted records per two cycles, percent
[[goal]]
figure = "bench_lane_rate_pct"
min = 95

# Latency from acceptance to the last bank write, fixed at 17 cycles or fewer
[[goal]]
figure = "bench_max_latency_max_cycles"
max = 17

[[goal]]
figure = "latency_spread_cycles"
value = "bench_max_latency_max_cycles - bench_min_latency_min_cycles"
max = 0

# Outline fixed at RTL freeze: 2:1 at 53% starting utilisation, die 276.48 x 138.24 um
[[goal]]
figure = "die_area_um2"
max = 38220.6
