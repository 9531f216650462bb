# Planted faults for the read-back of a hand-off SDC

# The sign-off helper, sourced and called
source /opt/signoff/sdc.tcl
create_clock -name clk -period 888.8 [get_ports clk]
set_input_delay {*}[at_mean_arrival clk] -max 445 [get_ports egress_valid]

# A misspelt port
set_input_delay 445 -clock clk [get_ports egress_vaild]

# A reference pin that the final netlist does not have
set_output_delay 356 -clock clk -reference_pin [get_pins {u_lane_register/CLK}] [get_ports {lane_valid[0]}]
