# Sign-off of oberalp_tx, the restart revision: the patched RTL, built by an ECO on the base layout
include = "signoff/oberalp_tx.limits.toml"
design = "$restart/src/design.json"
# Time-outs of every check, as multiples of the check's own. With the units that the patch leaves
# alone synthesized apart, the equivalence sweep proves this revision in about two minutes, as it does
# the base, so the base's patience serves.
patience = 3

[vars]
restart = "build/restart"

[files]
synth = "$restart/synth/oberalp_tx.v"
def = "$restart/final/oberalp_tx.def"
gds = "$restart/final/oberalp_tx.gds"

# The ECO is a metal-only change of the base's final layout: spares take the new logic, base cells
# that it frees are disconnected in place, and only wires and vias change. The cells and their
# places, the fill, ports, pin shapes and their order, the outline and the clock tree stay.
[frozen]
start = "build/flow/final/oberalp_tx.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "base_layers"]

# A fresh codeword's first lane word after the restart's access, at most 18 cycles by the specification
[[goal]]
figure = "bench_restart_first_word_cycles"
max = 18

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "nets_rerouted"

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

# Faults
# A restart that leaves one of the fields uncleared must fail the testbench. Each patch plants it in
# the frozen RTL or in the restart patch, and the patched copy is made again.
[[fault]]
patch = "tests/faults/restart_residue.patch"
build = "make restart-src"
fails = "bench"

[[fault]]
patch = "tests/faults/restart_parity.patch"
build = "make restart-src"
fails = "bench"

[[fault]]
patch = "tests/faults/restart_marker.patch"
build = "make restart-src"
fails = "bench"
