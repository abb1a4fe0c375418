include = ["signoff/lttpr.limits.toml", "signoff/lttpr_sources.toml", "signoff/lttpr_common.toml"]
design = "designs/lttpr_eco.json"
patience = 4

# The top with the ECO's lane. Its database and netlist are copies of the
# top's final ones, and its GDS holds the ECO lane's layout (make
# lttpr-eco-gds). [frozen] compares the copy with the top's own database.
[files]
synth = "build/flow/lttpr/results/asap7/lttpr/base/1_2_yosys.v"
odb = "build/flow/lttpr_eco/results/asap7/lttpr/base/6_final.odb"
gds = "build/flow/lttpr_eco/results/asap7/lttpr/base/6_final.gds"

[[macro]]
name = "lane"
lef = "build/flow/lane_eco/abstract/lane.lef"
gds = "build/flow/lane_eco/results/asap7/lane/base/6_final.gds"
lib = { slow = "build/flow/lane_eco/abstract/lane_slow.lib", typical = "build/flow/lane_eco/abstract/lane_typical.lib", fast = "build/flow/lane_eco/abstract/lane_fast.lib" }
report = "build/signoff/lane_eco/report.json"

[frozen]
start = "build/flow/lttpr/results/asap7/lttpr/base/6_final.odb"
keep = ["ports", "netlist", "clock_tree", "placement", "pins", "pin_order", "outline"]
reason = "the ECO changes only the lanes' insides; the top's cells, wires, pins and outline stay as signed off, and only the lanes' views and layout are the ECO's"
