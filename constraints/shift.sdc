# Scan shift mode of oberalp_tx: both clocks come from the tester at 100 MHz, in phase, and scan
# enable is high. Times are in ps and capacitances in fF, the units of the kit's libraries.

source /opt/signoff/sdc.tcl

# Clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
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
# Shifting: every scan flop takes its scan input, the clock gates are open, and the resets come
# straight from the reset pins.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# clk: every port but the register port, 4 ns each way for the tester
set core_edge [at_mean_arrival clk]
set core_inputs [get_ports {egress_valid egress_data* egress_port* egress_sop egress_eop egress_empty* egress_error scan_in*}]
set core_outputs [get_ports {egress_ready egress_credit_valid egress_credit_port* lane_valid* lane_data* scan_out*}]
set_input_delay {*}$core_edge -max 4000 $core_inputs
set_input_delay {*}$core_edge -min 0 $core_inputs
set_output_delay {*}$core_edge -max 4000 $core_outputs
set_output_delay {*}$core_edge -min 0 $core_outputs

# reg_clk: register port, 4 ns each way for the tester
set port_edge [at_mean_arrival reg_clk]
set register_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$port_edge -max 4000 $register_inputs
set_input_delay {*}$port_edge -min 0 $register_inputs
set_output_delay {*}$port_edge -max 4000 $register_outputs
set_output_delay {*}$port_edge -min 0 $register_outputs

# Crossings of the register-port handshake
# These carry no scan data, and the functional crossing stays asynchronous in every mode: each path
# is held to one core cycle of the functional mode, with no hold relation between the clocks.
set request_registers [get_cells {u_register_port.request*}]
set_max_delay -ignore_clock_latency 888.8 -from $request_registers -to [get_clocks clk]
set_false_path -hold -from $request_registers -to [get_clocks clk]
set acknowledge_registers [get_cells {u_register_file.acknowledge* u_register_file.read_data*}]
set_max_delay -ignore_clock_latency 888.8 -from $acknowledge_registers -to [get_clocks reg_clk]
set_false_path -hold -from $acknowledge_registers -to [get_clocks reg_clk]

# Resets
# In shift the resets come straight from their pins, and the tester holds both released while it
# clocks; it moves them only with the clocks stopped. The pins are asynchronous here, so each path is
# held to the tester's 4 ns and has no hold or removal relation to either clock. The input delay only
# gives the pins a clock.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock reg_clk 0 [get_ports reg_rst_n]
set_max_delay -ignore_clock_latency 4000 -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]
# A reset pin also reaches egress_ready and reg_ack through the reset logic. The tester strobes those
# outputs a shift period after it moves the reset, so the path has 4 ns beside the output's own 4 ns.
set_max_delay -ignore_clock_latency 8000 -from [get_ports {rst_n reg_rst_n}] -to [all_outputs]
