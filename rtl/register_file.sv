// Registers in the core domain. When the synchronized request of the register port rises, its fields are
// taken into this domain, the access is made in the next cycle, and the acknowledge is raised with the
// read word held behind it until the request falls. No access is made while the core is in reset.
module register_file
  import oberalp_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        test_enable,

  input  logic        request,
  input  logic        request_write,
  input  logic [5:0]  request_address,
  input  logic [31:0] request_data,
  output logic        acknowledge,
  output logic [31:0] read_data,

  output logic [5:0]  port_enable,
  output logic [2:0]  pair_mode,
  output logic        group_idle,
  output logic [15:0] marker_spacing,
  output logic [5:0]  restart_request,
  output logic        restart_strobe,

  input  logic [5:0]  credit_idle,
  input  logic        dropped_beat,
  input  logic        errored_frame,
  input  logic [5:0]  port_running,
  input  logic        lane_underrun
);

  logic        requested;
  logic        captured;
  logic        access;
  logic        write;
  logic        access_write;
  logic [5:0]  access_address;
  logic [31:0] access_data;

  sync_2ff u_request_sync (
    .clk     (clk),
    .reset_n (!reset),
    .d       (request),
    .q       (requested)
  );

  // The request fields are stable once the synchronized request is seen. Taking them into registers
  // first ends the crossing there rather than behind the address decode.
  always_ff @(posedge clk) begin
    if (requested && !captured && !acknowledge) begin
      access_write <= request_write;
      access_address <= request_address;
      access_data <= request_data;
    end
  end

  assign access = captured && !acknowledge;
  assign write = access && access_write;

  always_ff @(posedge clk) begin
    if (reset) begin
      captured <= 1'b0;
      acknowledge <= 1'b0;
    end else if (!requested) begin
      captured <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      captured <= 1'b1;
      if (access)
        acknowledge <= 1'b1;
    end
  end

  // Configuration registers
  logic       config_clk;
  logic [5:0] enable;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (write || reset),
    .test_enable (test_enable),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (reset) begin
      pair_mode <= '0;
      enable <= '0;
      marker_spacing <= MARKER_SPACING_RESET;
      restart_request <= '0;
    end else begin
      case (access_address)
        ADDRESS_PORT_MAP: begin
          if (group_idle)
            pair_mode <= access_data[2:0];
        end
        ADDRESS_PORT_ENABLE: enable <= access_data[5:0];
        ADDRESS_MARKER_SPACING: marker_spacing <= access_data[15:0];
        ADDRESS_PORT_COMMAND: restart_request <= access_data[5:0];
        default: ;
      endcase
    end
  end

  // The odd port of a 100GbE pair is unused
  for (genvar port = 0; port < 6; port++) begin : port_use
    if (port % 2 == 0) begin : even
      assign port_enable[port] = enable[port];
    end else begin : odd
      assign port_enable[port] = enable[port] && !pair_mode[port / 2];
    end
  end

  // Status, events and counters
  logic        status_write;
  logic        map_refused;
  logic        underrun_seen;
  logic [15:0] dropped_count;
  logic [15:0] errored_count;
  logic [31:0] status;

  assign status_write = write && access_address == ADDRESS_STATUS;

  always_ff @(posedge clk) begin
    if (reset) begin
      group_idle <= 1'b1;
      map_refused <= 1'b0;
      underrun_seen <= 1'b0;
      restart_strobe <= 1'b0;
    end else begin
      group_idle <= port_enable == '0 && port_running == '0;
      map_refused <= (map_refused && !(status_write && access_data[17])) || (write && access_address == ADDRESS_PORT_MAP && !group_idle);
      underrun_seen <= (underrun_seen && !(status_write && access_data[18])) || lane_underrun;
      restart_strobe <= write && access_address == ADDRESS_PORT_COMMAND;
    end
  end

  // A write clears a counter and wins over an event in the same cycle
  always_ff @(posedge clk) begin
    if (reset || (write && access_address == ADDRESS_DROPPED_BEATS))
      dropped_count <= '0;
    else if (dropped_beat && dropped_count != 16'hFFFF)
      dropped_count <= dropped_count + 16'd1;
  end

  always_ff @(posedge clk) begin
    if (reset || (write && access_address == ADDRESS_ERRORED_FRAMES))
      errored_count <= '0;
    else if (errored_frame && errored_count != 16'hFFFF)
      errored_count <= errored_count + 16'd1;
  end

  assign status = {13'd0, underrun_seen, map_refused, group_idle, 2'd0, credit_idle, 2'd0, port_running};

  // Read word, held for the register port while the acknowledge is high
  always_ff @(posedge clk) begin
    if (access) begin
      case (access_address)
        ADDRESS_ID:             read_data <= BLOCK_ID;
        ADDRESS_PORT_MAP:       read_data <= {29'd0, pair_mode};
        ADDRESS_PORT_ENABLE:    read_data <= {26'd0, enable};
        ADDRESS_MARKER_SPACING: read_data <= {16'd0, marker_spacing};
        ADDRESS_STATUS:         read_data <= status;
        ADDRESS_DROPPED_BEATS:  read_data <= {16'd0, dropped_count};
        ADDRESS_ERRORED_FRAMES: read_data <= {16'd0, errored_count};
        default:                read_data <= '0;
      endcase
    end
  end

  assert property (@(posedge clk) disable iff (reset) $rose(acknowledge) |-> requested);

endmodule
