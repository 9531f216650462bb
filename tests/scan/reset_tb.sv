// Reset of the gate-level oberalp_tx from an unknown state, then idle in function

`timescale 1ns/1ps

module reset_tb;

  localparam real CORE_PERIOD = 0.888;
  localparam real PORT_PERIOD = 4.0;
  localparam int RESET_CYCLES = 8;
  localparam int SETTLE_CYCLES = 4;
  localparam int IDLE_CYCLES = 2000;
  localparam int REPORTED = 3;

  logic          clk = 1'b0;
  logic          reg_clk = 1'b0;
  logic          rst_n = 1'b0;
  logic          reg_rst_n = 1'b0;
  wire           egress_ready;
  wire           egress_credit_valid;
  wire  [2:0]    egress_credit_port;
  wire  [5:0]    lane_valid;
  wire  [383:0]  lane_data;
  wire           reg_ack;
  wire  [31:0]   reg_rdata;
  wire  [15:0]   scan_out;

  oberalp_tx dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .reg_clk             (reg_clk),
    .reg_rst_n           (reg_rst_n),
    .egress_valid        (1'b0),
    .egress_ready        (egress_ready),
    .egress_data         (320'd0),
    .egress_port         (3'd0),
    .egress_sop          (1'b0),
    .egress_eop          (1'b0),
    .egress_empty        (6'd0),
    .egress_error        (1'b0),
    .egress_credit_valid (egress_credit_valid),
    .egress_credit_port  (egress_credit_port),
    .lane_valid          (lane_valid),
    .lane_data           (lane_data),
    .reg_req             (1'b0),
    .reg_write           (1'b0),
    .reg_addr            (8'd0),
    .reg_wdata           (32'd0),
    .reg_ack             (reg_ack),
    .reg_rdata           (reg_rdata),
    .scan_en             (1'b0),
    .scan_mode           (1'b0),
    .scan_in             (16'd0),
    .scan_out            (scan_out)
  );

  always #(CORE_PERIOD / 2) clk = !clk;
  always #(PORT_PERIOD / 2) reg_clk = !reg_clk;

  // Control outputs
  // These must be known in every cycle after reset, since a neighbour acts on them at once. The data
  // buses lane_data and reg_rdata count only beside lane_valid and reg_ack, and scan_out carries the
  // last flop of each chain, which holds data in function. These three are not checked.
  localparam int CONTROLS = 5;
  localparam string NAMES [CONTROLS] = '{"egress_ready", "egress_credit_valid", "egress_credit_port",
                                         "lane_valid", "reg_ack"};

  function automatic logic [5:0] control(int index);
    case (index)
      0: return 6'(egress_ready);
      1: return 6'(egress_credit_valid);
      2: return 6'(egress_credit_port);
      3: return lane_valid;
      default: return 6'(reg_ack);
    endcase
  endfunction

  localparam int WIDTHS [CONTROLS] = '{1, 1, 3, 6, 1};

  function automatic string shown(int index);
    logic [5:0] value = control(index);
    string text = "";
    for (int bit_index = WIDTHS[index] - 1; bit_index >= 0; bit_index--)
      text = {text, $sformatf("%b", value[bit_index])};
    return text;
  endfunction

  function automatic bit unknown(int index);
    logic [5:0] value = control(index);
    for (int bit_index = 0; bit_index < WIDTHS[index]; bit_index++)
      if (value[bit_index] !== 1'b0 && value[bit_index] !== 1'b1)
        return 1'b1;
    return 1'b0;
  endfunction

  int unknown_cycles [CONTROLS];
  int unknown_at_start;
  int failed;

  initial begin
    foreach (unknown_cycles[index])
      unknown_cycles[index] = 0;

    // Start
    // No flop is initialised, so the outputs that come from flops are unknown before the first
    // clock edge. Without that the run would prove nothing, and it fails.
    #(CORE_PERIOD / 4);
    unknown_at_start = 0;
    for (int index = 0; index < CONTROLS; index++)
      unknown_at_start += unknown(index);
    $display("%0d of %0d control outputs unknown before the first clock edge", unknown_at_start, CONTROLS);

    // Reset with both clocks running, then release away from the clock edges
    repeat (RESET_CYCLES) @(posedge reg_clk);
    @(negedge reg_clk);
    #(CORE_PERIOD / 8);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (SETTLE_CYCLES) @(posedge reg_clk);

    // Idle
    for (int cycle = 0; cycle < IDLE_CYCLES; cycle++) begin
      @(negedge clk);
      for (int index = 0; index < CONTROLS; index++) begin
        if (unknown(index)) begin
          unknown_cycles[index]++;
          if (unknown_cycles[index] <= REPORTED)
            $display("%s is unknown (%s) in idle cycle %0d", NAMES[index], shown(index), cycle);
        end
      end
    end

    // Data buses, for information only
    $display("unknown bits at the end: lane_data %0d, reg_rdata %0d, scan_out %0d",
             $countbits(lane_data, 1'bx, 1'bz), $countbits(reg_rdata, 1'bx, 1'bz),
             $countbits(scan_out, 1'bx, 1'bz));

    // Verdict
    failed = 0;
    for (int index = 0; index < CONTROLS; index++) begin
      if (unknown_cycles[index]) begin
        failed++;
        $display("%s unknown in %0d of %0d idle cycles", NAMES[index], unknown_cycles[index], IDLE_CYCLES);
      end
    end
    if (unknown_at_start == 0)
      $error("RESET FAIL: no control output was unknown before the first clock edge");
    else if (failed)
      $error("RESET FAIL: %0d of %0d control outputs unknown after reset", failed, CONTROLS);
    else
      $display("RESET PASS");
    $finish;
  end

endmodule
