// Register-port handshake on reg_clk. A request is passed to the core domain as a level with its fields
// held beside it, and completes when the core's acknowledge comes back through a synchronizer. A new
// request is passed on only after the acknowledge of the last one has fallen, which also covers a
// request made right after reg_rst_n abandoned an open one.
module register_port (
  input  logic        clk,
  input  logic        reset,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic        request,
  output logic        request_write,
  output logic [5:0]  request_address,
  output logic [31:0] request_data,
  input  logic        acknowledge,
  input  logic [31:0] acknowledge_data
);

  logic acknowledged;

  sync_2ff u_acknowledge_sync (
    .clk     (clk),
    .reset_n (!reset),
    .d       (acknowledge),
    .q       (acknowledged)
  );

  // Handshake
  always_ff @(posedge clk) begin
    if (reset) begin
      request <= 1'b0;
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else if (!request) begin
      if (reg_req && !acknowledged)
        request <= 1'b1;
    end else if (!reg_ack) begin
      if (acknowledged) begin
        reg_ack <= 1'b1;
        reg_rdata <= request_write ? 32'd0 : acknowledge_data;
      end
    end else if (!reg_req) begin
      request <= 1'b0;
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end
  end

  // Request fields, held while the request is open
  always_ff @(posedge clk) begin
    if (!request && reg_req && !acknowledged) begin
      request_write <= reg_write;
      request_address <= reg_addr[7:2];
      request_data <= reg_wdata;
    end
  end

  assert property (@(posedge clk) disable iff (reset) $rose(reg_ack) |-> request);

endmodule
