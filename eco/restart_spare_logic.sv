// New logic of the restart revision, as the metal-only ECO builds it from the base's spare cells.
// Each input is a net of the base layout, and registers are read at QN, since the kit's flops have
// no Q. Synthesis maps each module onto the spare kinds alone (flow/spare_kinds.txt); the ECO
// (flow/eco.tcl) binds its ports to the base's nets by these names, puts the gates of each module on
// the spares of its own region, and moves every clear pin of a port or lane to its own clear. The
// logic of each region is built there, so that no path leaves a region and comes back.

// Register file: the restart register's data, decided in the cycle that loads the access registers
module restart_request_logic
  import oberalp_pkg::*;
(
  input  logic       core_reset_n,
  input  logic       requested_n,
  input  logic       captured_n,
  input  logic       acknowledge_n,
  input  logic       request_write_n,
  input  logic [5:0] request_address_n,
  input  logic [5:0] request_data_n,
  output logic [5:0] restart_next
);

  logic command;

  assign command = core_reset_n && !requested_n && captured_n && acknowledge_n && !request_write_n
    && ~request_address_n == ADDRESS_PORT_COMMAND;
  assign restart_next = command ? ~request_data_n : '0;

endmodule

// Calendar: the clears of each port's codeword fields and of its half-word phase, low while they act,
// as group_idle_n, and each port's restart while it is stopped, for the lanes. Bits 2p and 2p+1 of
// state_n are the state of port p, stopped when both are low.
module restart_calendar_logic (
  input  logic        group_idle_n,
  input  logic [11:0] state_n,
  input  logic [5:0]  restart_n,
  output logic [5:0]  calendar_clear_n,
  output logic [2:0]  half_clear_n,
  output logic [5:0]  stopped_restart
);

  for (genvar port = 0; port < 6; port++) begin : ports
    assign calendar_clear_n[port] = group_idle_n && restart_n[port];
    assign stopped_restart[port] = !restart_n[port] && state_n[2 * port] && state_n[2 * port + 1];
  end

  for (genvar pair = 0; pair < 3; pair++) begin : pairs
    assign half_clear_n[pair] = group_idle_n && !stopped_restart[2 * pair];
  end

endmodule

// Distributor: the clear of each lane's pointers, from the restart of the lane's owner while that
// port is stopped. An odd lane belongs to the even port of its pair in 100GbE mode.
module restart_lane_logic (
  input  logic       group_idle_n,
  input  logic [2:0] pair_mode_n,
  input  logic [5:0] stopped_restart,
  output logic [5:0] lane_clear_n
);

  for (genvar pair = 0; pair < 3; pair++) begin : pairs
    assign lane_clear_n[2 * pair] = group_idle_n && !stopped_restart[2 * pair];
    assign lane_clear_n[2 * pair + 1] = group_idle_n
      && !(pair_mode_n[pair] ? stopped_restart[2 * pair + 1] : stopped_restart[2 * pair]);
  end

endmodule
