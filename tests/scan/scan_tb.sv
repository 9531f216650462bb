// Scan shift through every chain of the gate-level oberalp_tx

`timescale 1ns/1ps

module scan_tb;

  // CHAINS, LENGTH and INVERT, written by scripts/scan_chains.py from the same netlist
  `include "scan_chains.svh"

  localparam real PERIOD = 10.0;
  localparam int EXTRA = 200;
  localparam int REPORTED = 5;

  function automatic int longest();
    int result = 0;
    foreach (LENGTH[chain])
      result = LENGTH[chain] > result ? LENGTH[chain] : result;
    return result;
  endfunction

  localparam int CYCLES = longest() + EXTRA;

  logic          clk = 1'b0;
  logic          reg_clk = 1'b0;
  logic          rst_n = 1'b1;
  logic          reg_rst_n = 1'b1;
  logic          scan_en = 1'b1;
  logic          scan_mode = 1'b1;
  logic [15:0]   scan_in = '0;
  wire  [15:0]   scan_out;
  wire           egress_ready;
  wire           egress_credit_valid;
  wire  [2:0]    egress_credit_port;
  wire  [5:0]    lane_valid;
  wire  [383:0]  lane_data;
  wire           reg_ack;
  wire  [31:0]   reg_rdata;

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
    .scan_en             (scan_en),
    .scan_mode           (scan_mode),
    .scan_in             (scan_in),
    .scan_out            (scan_out)
  );

  // Shift clocks
  // Both clocks come from the tester in phase, as in the shift constraints.
  always #(PERIOD / 2) clk = !clk;
  always #(PERIOD / 2) reg_clk = !reg_clk;

  logic [15:0] shifted [CYCLES];
  int          mismatches [CHAINS];
  int          unknown [CHAINS];
  int          compared;
  int          failed;

  // Stimulus and comparison
  // A bit is driven at the falling edge and taken at the next rising edge. scan_out is sampled a
  // quarter period before each rising edge, where the bit that went in LENGTH edges earlier has
  // passed the chain.
  initial begin
    if (CHAINS != $bits(scan_in))
      $fatal(1, "SCAN FAIL: %0d chains traced for %0d scan ports", CHAINS, $bits(scan_in));
    foreach (mismatches[chain]) begin
      mismatches[chain] = 0;
      unknown[chain] = 0;
    end
    compared = 0;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      shifted[cycle] = 16'($urandom());
      scan_in = shifted[cycle];
      #(PERIOD / 4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle < LENGTH[chain])
          continue;
        compared++;
        if (scan_out[chain] !== 1'b0 && scan_out[chain] !== 1'b1) begin
          unknown[chain]++;
          if (unknown[chain] <= REPORTED)
            $display("chain %0d: scan_out is %b in cycle %0d", chain, scan_out[chain], cycle);
        end else if (scan_out[chain] !== (shifted[cycle - LENGTH[chain]][chain] ^ INVERT[chain])) begin
          mismatches[chain]++;
          if (mismatches[chain] <= REPORTED)
            $display("chain %0d: scan_out is %b in cycle %0d, expected %b", chain, scan_out[chain], cycle,
                     shifted[cycle - LENGTH[chain]][chain] ^ INVERT[chain]);
        end
      end
    end

    // Verdict
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] || unknown[chain]) begin
        failed++;
        $display("chain %0d (%0d flops): %0d mismatches, %0d unknown bits", chain, LENGTH[chain],
                 mismatches[chain], unknown[chain]);
      end
    end
    $display("%0d chains, %0d cycles shifted, %0d bits compared", CHAINS, CYCLES, compared);
    if (failed)
      $error("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
    else
      $display("SCAN PASS");
    $finish;
  end

endmodule
