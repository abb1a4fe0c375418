[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/lttpr_func.sdc", "constraints/lttpr_scan.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lttpr_shift.sdc", "constraints/lttpr_scan.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after placement; the top's scan_out bits are tied low in the RTL"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "reg_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each synchronized in its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset_sync.sync_rst_n", "u_reg_port.acknowledge", "u_reg_port.request"]
reason = "the register port's four-phase request and acknowledge, and the synchronized core reset that the register port reads, each into a two-flop synchronizer of the other clock"

[[crossing]]
scheme = "reset"
from = ["u_reg_reset_sync.sync_rst_n"]
reason = "the synchronized register reset, which reaches the core domain only through its own reset synchronizer"

[[crossing]]
scheme = "other"
from = ["u_reg_port.access_address"]
to = ["u_repeater_regs.select"]
reason = "the register decode is registered every cycle from the held address, which is steady from before the request; the decode is used only under the access pulse that follows the request's synchronizer, at least two cycles later"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.access_wdata", "u_reg_port.access_write", "u_reg_port.core_rdata"]
reason = "address, write data and read data are held steady from before the request until after the acknowledge, and are taken only under the synchronized request or acknowledge"

[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "addresses are byte addresses of 32-bit registers, and the register port ignores bits 1 to 0"

# scan ports: the top keeps 60% of the period for the route to a lane's
# scan pins, and 40% stands outside
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.376]
output_ns = [0.0, 0.376]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]
