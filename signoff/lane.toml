include = "signoff/lane.limits.toml"
design = "designs/lane.json"

[files]
synth = "build/flow/lane/results/asap7/lane/base/1_2_yosys.v"
odb = "build/flow/lane/results/asap7/lane/base/6_final.odb"
gds = "build/flow/lane/results/asap7/lane/base/6_final.gds"

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/lane_func.sdc", "constraints/lane_scan.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lane_shift.sdc", "constraints/lane_scan.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after placement; scan_out is tied low in the RTL"

# one set of lane port budgets for all four placements: the lane keeps 35% of
# the period at the channel, and the phy ports get the top's 330 ps plus
# 130 ps of top wiring to the farthest lane pin
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["rx_data*", "rx_valid", "tx_ready", "tx_data*"]
modes = ["func"]
input_ns = [0.0, 0.46]
output_ns = [0.0, 0.46]

[[timing.port]]
name = ["eb_*", "tx_request", "tx_block*", "rst_n", "lane_seed*", "lane_enable", "tx_pattern*", "block_lock", "header_errors*", "scan_*"]
modes = ["func"]
input_ns = [0.0, 0.611]
output_ns = [0.0, 0.611]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 6.5]
output_ns = [0.0, 6.5]
