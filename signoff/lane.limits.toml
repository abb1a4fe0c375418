kind = "block"
kit = "asap7"

# planned 22,000 cells; the size check allows 1.5 times this, twice the plan
cells = 29334

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# the lane's share of the 2% per rail, the top has 1.5%
[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M5"

# the specification's targets hold at the slow corner
[power]
corner = "SS"
macro_mw.fakeregfile_64x64 = 3.0

# outline at the frozen RTL: rows at 54% of the synthesized cells, scan flops counted, and the two macros with halos
[[goal]]
figure = "die_area_um2"
max = 4292.4
