kind = "block"
kit = "ihp-sg13g2"

# Twice the planned 29,000 cells, since synthesis settings alone move the count by half
cells = 58000

[limits]
# 2% at 1.25 times peak power is 1.6% at the peak workload, since static drop scales with current
ir_drop_pct = 1.6

[routing]
# TopMetal2 belongs to the chip
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

[power]
corner = "slow_1p08V_125C"

# CLOCKS
[[timing.clock]]
name = "core_clk"
modes = ["func", "bist"]
period_ns = 9.645
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "ring_clk"
modes = ["func", "bist"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "ring_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.6]

# INGRESS FROM THE DEMAPPER
[[timing.port]]
name = "ingress*"
modes = ["func", "bist"]
input_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 20

# EGRESS TO THE CHANNEL SWITCH
[[timing.port]]
name = "egress*"
modes = ["func", "bist"]
output_ns = [0.0, 4.6]
driver = "sg13g2_buf_4"
load_ff = 20

# EVENT STREAM
[[timing.port]]
name = "event*"
modes = ["func", "bist"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "sg13g2_buf_4"
load_ff = 20

# REGISTER RING
[[timing.port]]
name = "ring_in*"
modes = ["func", "bist"]
input_ns = [0.0, 9.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "ring_out*"
modes = ["func", "bist"]
output_ns = [0.0, 9.0]
driver = "sg13g2_buf_4"
load_ff = 20

# GOALS
# One byte per cycle per engine is 829.44 Mb/s
[[goal]]
figure = "bench_throughput_mbps"
min = 829

# The channel switch's fixed alignment allows 7 cycles from ingress byte to egress byte
[[goal]]
figure = "bench_max_latency_cycles"
max = 7

# All sixteen macros: eight 512x32, four 512x16 and four 1024x32
[[goal]]
figure = "macro_area_um2"
min = 2615000

# The outline fixed at RTL freeze: a 4:1 core of 5,244 by 1,311.66 um holds the 3.54 mm2 of macros and placed
# cells at 51.4%, within a point of the 52% target, and the die with its margins is 6.98 mm2
[[goal]]
figure = "die_area_um2"
max = 6990000
