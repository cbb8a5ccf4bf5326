kind = "block"
kit = "ihp-sg13g2"

# about 75,000 cells at LAGS = 2, from trial synthesis; synthesis settings
# alone move the count by half
cells = 150000

[limits]
# 2.0% at 1.25 times the functional workload's power, and static drop is linear in current
ir_drop_pct = 1.6

[power]
mode = "func"
corner = "slow_1p08V_125C"
workload = "test=sustained"

[routing]
top_layer = "Metal5"

[decks]
density = true

[timing]
# spi_cs_n reaches the core synchronizer up to 16 ns (40% of spi_sclk) after
# its clock edge, and its bound must include that external delay
max_delay_ns = 20

# clocks
[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["shift_clk*"]
modes = ["shift"]
period_ns = 40

[[timing.clock]]
name = ["spi_sclk"]
modes = ["func", "mbist"]
period_ns = 40

[[timing.clock]]
name = ["clk", "lane*_clk", "out_clk"]
period_ns = 10

# lane ports
[[timing.port]]
name = ["lane*_data*"]
modes = ["func", "mbist"]
input_ns = [1.0, 4.5]
against = "pin"

# symbol output
[[timing.port]]
name = ["out_data*", "out_valid"]
modes = ["func", "mbist"]
output_ns = [0.0, 4.0]
against = "pin"

# spi
[[timing.port]]
name = ["spi_mosi", "spi_cs_n"]
modes = ["func", "mbist"]
input_pct = [0, 40]
against = "pin"

[[timing.port]]
name = ["spi_miso"]
modes = ["func", "mbist"]
output_pct = [0, 40]
against = "pin"

# status, and every port in capture and shift
[[timing.port]]
name = ["*"]
modes = ["func", "mbist", "capture", "shift"]
input_pct = [0, 20]
output_pct = [0, 20]
against = "mean"
driver = "sg13g2_buf_4"
load_ff = 10000

# sustained run, four lanes at 2 Msym/s
[[goal]]
figure = "bench_symbol_cycles"
max = 50.1

[[goal]]
figure = "bench_symbols_lost"
max = 0

# outline at RTL freeze: a 2,950 um square die, 52% core utilization
[[goal]]
figure = "die_area_um2"
max = 8702500
