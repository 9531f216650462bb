# Modes, port budgets outside the specification, macros, inserted scan, crossings and allowances of
# oberalp_tx, the same in every revision and outline

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Scan ports have no budget in the specification; they sit on the south edge beside the clock entry
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.178]
output_ns = [0.0, 0.178]

# Shift mode runs every clock at 10 ns; the testers' budget is 40% of the period each way
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["models/fakeregfile_32x46.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are made after synthesis, from the floorplan on"

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "both resets are asserted asynchronously and released by a synchronizer in their own domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "scan mode takes the resets straight from the pins so that the tester controls them"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.request"]
reason = "four-phase request level into the core domain"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.request_write", "u_register_port.request_address", "u_register_port.request_data"]
reason = "request fields held stable from before the request rises until the acknowledge, read under the synchronized request"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_file.acknowledge"]
reason = "four-phase acknowledge level back into the register-port domain"

[[crossing]]
scheme = "qualified"
from = ["u_register_file.read_data"]
reason = "read word held from before the acknowledge rises until the request falls, read under the synchronized acknowledge"

[[crossing]]
scheme = "static"
from = ["scan_en"]
modes = ["func"]
reason = "scan enable is held low in functional mode"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch between the reg_clk and clk parts of one scan chain"

[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]", "reg_wdata[16]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "the registers are word-addressed, and no register field takes write-data bit 16 or bits 19 to 31"
