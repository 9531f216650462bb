# Functional mode of oberalp_tx. Times are in ps and capacitances in fF, the units of the kit's
# libraries.

source /opt/signoff/sdc.tcl

# Clocks
create_clock -name clk -period 888.8 [get_ports clk]
create_clock -name reg_clk -period 4000 [get_ports reg_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The register files have a typical view only, so they take twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_32x46}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_32x46}]

# Drivers and loads at every port
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Test inputs
# Scan mode selects the test paths of the reset synchronizers and is low in this mode. Scan enable
# stays free, so that the shift paths are timed and repaired with the rest.
set_case_analysis 0 [get_ports scan_mode]

# clk: egress bus, west edge
set core_edge [at_mean_arrival clk]
set egress_inputs [get_ports {egress_valid egress_data* egress_port* egress_sop egress_eop egress_empty* egress_error}]
set egress_outputs [get_ports {egress_ready egress_credit_valid egress_credit_port*}]
set_input_delay {*}$core_edge -max 445 $egress_inputs
set_input_delay {*}$core_edge -min 0 $egress_inputs
set_output_delay {*}$core_edge -max 445 $egress_outputs
set_output_delay {*}$core_edge -min 0 $egress_outputs

# clk: lanes, east edge
set_output_delay {*}$core_edge -max 356 [get_ports {lane_valid* lane_data*}]
set_output_delay {*}$core_edge -min 0 [get_ports {lane_valid* lane_data*}]

# clk: scan ports, south edge
# A fifth of the period outside the block, since scan enable must still reach every flop inside it.
set scan_inputs [get_ports {scan_en scan_in*}]
set_input_delay {*}$core_edge -max 178 $scan_inputs
set_input_delay {*}$core_edge -min 0 $scan_inputs
set_output_delay {*}$core_edge -max 178 [get_ports scan_out*]
set_output_delay {*}$core_edge -min 0 [get_ports scan_out*]

# reg_clk: register port, south edge
set port_edge [at_mean_arrival reg_clk]
set register_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$port_edge -max 1800 $register_inputs
set_input_delay {*}$port_edge -min 0 $register_inputs
set_output_delay {*}$port_edge -max 1800 $register_outputs
set_output_delay {*}$port_edge -min 0 $register_outputs

# Scan inputs into reg_clk
# Scan enable and the scan input of the chain that starts with the reg_clk registers also reach
# reg_clk registers. Both are static in this mode; each path is held to one core cycle after the
# pin's own budget, with no hold relation to reg_clk.
set_max_delay -ignore_clock_latency 1066.8 -from $scan_inputs -to [get_clocks reg_clk]
set_false_path -hold -from $scan_inputs -to [get_clocks reg_clk]

# Resets
# The input delay only gives the reset pins a clock, for the tools that ask for one. It is set against
# the plain clock, not the mean arrival at the registers, because the maximum delay below alone bounds
# these paths; against the built tree it would add the tree's latency to the reset's assertion path to
# egress_ready.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock reg_clk 0 [get_ports reg_rst_n]
# Both resets are asynchronous. Each pin reaches its synchronizer's clear pins and, through the test
# select that is low here, the reset logic behind it. The paths are held to one core cycle and have
# no hold relation, since the synchronizer releases the reset on its own clock.
set_max_delay -ignore_clock_latency 888.8 -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# Crossings of the register-port handshake
# The request level and its fields leave reg_clk registers together and are held until the request
# is acknowledged. The core reads the fields only once its two-flop synchronizer shows the request,
# at least two core cycles after the request arrived, so each path is held to one core cycle and
# has no hold relation with the launching clock.
set request_registers [get_cells {u_register_port.request*}]
set_max_delay -ignore_clock_latency 888.8 -from $request_registers -to [get_clocks clk]
set_false_path -hold -from $request_registers -to [get_clocks clk]
# The acknowledge and the read word leave core registers together on the same edge; the read word
# stays until the request falls, and the port takes it only once its synchronizer shows the
# acknowledge. Held to one core cycle, with no hold relation to reg_clk.
set acknowledge_registers [get_cells {u_register_file.acknowledge* u_register_file.read_data*}]
set_max_delay -ignore_clock_latency 888.8 -from $acknowledge_registers -to [get_clocks reg_clk]
set_false_path -hold -from $acknowledge_registers -to [get_clocks reg_clk]

# Scan chain crossing
# One chain carries the reg_clk registers, then a lockup latch on reg_clk, then clk registers. The
# latch's output reaches a clk register's scan input only in shift mode, where both clocks run as
# one; here it is held to one core cycle with no hold relation. The latch is made by the scan
# insertion after synthesis.
set lockup_latches [get_cells -quiet scan_lockup_*]
if {[llength $lockup_latches]} {
  set_max_delay -ignore_clock_latency 888.8 -from $lockup_latches -to [get_clocks clk]
  set_false_path -hold -from $lockup_latches -to [get_clocks clk]
}
