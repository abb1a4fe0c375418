include = ["signoff/lane.limits.toml", "signoff/lane_common.toml"]
design = "designs/lane_eco.json"

# The netlist of the patched RTL stands as the synthesis result, so that
# equiv compares the ECO's layout with the change itself.
[files]
synth = "build/flow/lane_eco/results/asap7/lane/base/1_2_yosys.v"
odb = "build/flow/lane_eco/results/asap7/lane/base/6_final.odb"
gds = "build/flow/lane_eco/results/asap7/lane/base/6_final.gds"

[frozen]
start = "build/flow/lane/results/asap7/lane/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["u_eb/*"]
reason = "the change lies in the elastic buffer, whose dead gates the ECO removes; new cells are placed in its gaps and every other cell stays where it was"

[[mutants.keep]]
module = "sram_64x64"
reason = "not changed by the ECO; the lane's own sign-off draws its mutants"

[[mutants.keep]]
module = "clock_gate"
reason = "not changed by the ECO; the lane's own sign-off draws its mutants"

[[mutants.keep]]
module = "rx_gearbox"
reason = "not changed by the ECO; the lane's own sign-off draws its mutants"

[[mutants.keep]]
module = "block_lock"
reason = "not changed by the ECO; the lane's own sign-off draws its mutants"

[[mutants.keep]]
module = "descrambler"
reason = "not changed by the ECO; the lane's own sign-off draws its mutants"

[[mutants.keep]]
module = "scrambler"
reason = "not changed by the ECO; the lane's own sign-off draws its mutants"

[[mutants.keep]]
module = "tx_gearbox"
reason = "not changed by the ECO; the lane's own sign-off draws its mutants"

[[mutants.keep]]
module = "lane_status"
reason = "not changed by the ECO; the lane's own sign-off draws its mutants"
