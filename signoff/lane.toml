include = ["signoff/lane.limits.toml", "signoff/lane_common.toml"]
design = "designs/lane.json"

[files]
synth = "build/flow/lane/results/asap7/lane/base/1_2_yosys.v"
odb = "build/flow/lane/results/asap7/lane/base/6_final.odb"
gds = "build/flow/lane/results/asap7/lane/base/6_final.gds"
