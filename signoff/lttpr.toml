include = ["signoff/lttpr.limits.toml", "signoff/lttpr_sources.toml", "signoff/lttpr_common.toml"]
design = "designs/lttpr.json"
patience = 4

[files]
synth = "build/flow/lttpr/results/asap7/lttpr/base/1_2_yosys.v"
odb = "build/flow/lttpr/results/asap7/lttpr/base/6_final.odb"
gds = "build/flow/lttpr/results/asap7/lttpr/base/6_final.gds"

[[macro]]
name = "lane"
lef = "build/flow/lane/abstract/lane.lef"
gds = "build/flow/lane/results/asap7/lane/base/6_final.gds"
lib = { slow = "build/flow/lane/abstract/lane_slow.lib", typical = "build/flow/lane/abstract/lane_typical.lib", fast = "build/flow/lane/abstract/lane_fast.lib" }
