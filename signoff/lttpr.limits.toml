kind = "block"
kit = "asap7"

# planned 14,000 cells of the top's own; the size check allows 1.5 times this, twice the plan
cells = 18667

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# neighbours' drivers and loads
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# receive and transmit phys
[[timing.port]]
name = ["rx_*", "tx_*", "eq_*"]
modes = ["func"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]

# aux transceiver
[[timing.port]]
name = ["aux_*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

# register port
[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# the top's share of the 2% per rail, each lane has 0.5%
[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M7"

# the specification's targets hold at the slow corner
[power]
corner = "SS"
macro_mw.fakeregfile_64x64 = 3.0

# one block every 7 cycles on every lane
[[goal]]
figure = "bench_cycles_per_block"
max = 7.0

# last receive word to first transmit word, buffers at minimum fill
[[goal]]
figure = "bench_latency_cycles"
max = 28

# outline at the frozen RTL: a 2:1 die whose rows outside lanes, macros and keep-out hold the top's own cells at 54%
[[goal]]
figure = "die_area_um2"
max = 27100
