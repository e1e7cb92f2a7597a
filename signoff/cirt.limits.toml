# cirt: limits from the specification (Statement of Work, Targets)
kind = "block"
kit = "ihp-sg13g2"

# about 32,000 placed instances are planned, and the ceiling is twice that
cells = 64000

[limits]
# 2% per rail at 1.25 times full load is 1.6% at the full-load workload
ir_drop_pct = 1.6

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[decks]
density = true

[timing]
# crossings and asynchronous inputs are bounded by one core period
max_delay_ns = 8.68

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc = "nom"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"

# clocks
[[timing.clock]]
name = "clk_core"
modes = ["func", "mbist"]
period_ns = 8.68
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "win_clk"
modes = ["func", "mbist"]
period_ns = 13.02
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "clk_rpt"
modes = ["func", "mbist"]
period_ns = 17.36
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "rpt_clk"
modes = ["func", "mbist"]
period_ns = 17.36
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "ring_clk"
modes = ["func", "mbist"]
period_ns = 100.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

# input port, west
[[timing.port]]
name = "win_valid"
modes = ["func", "mbist"]
input_ns = [1.0, 5.9]
driver = "sg13g2_buf_4"
against = "pin"

[[timing.port]]
name = "win_data*"
modes = ["func", "mbist"]
input_ns = [1.0, 5.9]
driver = "sg13g2_buf_4"
against = "pin"

# report port, east
[[timing.port]]
name = "rpt_valid"
modes = ["func", "mbist"]
output_ns = [0.0, 7.8]
load_ff = 10000
against = "pin"

[[timing.port]]
name = "rpt_data*"
modes = ["func", "mbist"]
output_ns = [0.0, 7.8]
load_ff = 10000
against = "pin"

# register ring, north
[[timing.port]]
name = "ring_din"
modes = ["func", "mbist"]
input_ns = [0.0, 40.0]
driver = "sg13g2_buf_4"
against = "pin"

[[timing.port]]
name = "ring_dout"
modes = ["func", "mbist"]
output_ns = [0.0, 40.0]
load_ff = 10000
against = "pin"

# every other port and mode: board driver and load
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10000

# one lane updates every 72 core cycles (capacity run)
[[goal]]
figure = "bench_update_cycles"
max = 72

# last input word to first report byte, nothing else in flight
[[goal]]
figure = "bench_latency_cycles"
max = 200

# outline at RTL freeze: 53% core utilization of the frozen RTL's cells and the eleven SRAMs gives a core of
# 2,469.60 x 2,472.12 um in a die of 3,195.36 x 3,197.88 um
[[goal]]
figure = "die_area_um2"
max = 10220000
