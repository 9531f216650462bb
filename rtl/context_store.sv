// Per-port context of the transcoder residue and the parity state, each in a bank of seven 32x46
// register files with one entry per port. For each slot it chooses the source of both fields from the
// distance to the port's previous slot: the loop's feedback at 1, the bypass at 2 and 3, the context
// read from 4 on, and zero at codeword start. Select lines, bypass and context are registered a cycle
// before the loop that uses them.
module context_store #(
  parameter int SYMBOLS = 32,
  parameter int RESIDUE_BITS = largest_residue(SYMBOLS)
) (
  input  logic                    clk,
  input  logic                    reset,

  input  logic                    slot_valid,
  input  logic [2:0]              slot_port,
  input  logic                    slot_first,

  output logic                    residue_select_feedback,
  output logic                    residue_select_bypass,
  output logic                    residue_select_context,
  output logic [RESIDUE_BITS-1:0] residue_bypass,
  output logic [RESIDUE_BITS-1:0] residue_context,
  input  logic [RESIDUE_BITS-1:0] residue_state,

  output logic [3:0]              parity_select_feedback,
  output logic [3:0]              parity_select_bypass,
  output logic [3:0]              parity_select_context,
  output logic [299:0]            parity_bypass,
  output logic [299:0]            parity_context,
  input  logic [299:0]            parity_state
);

  localparam int BANK_BITS = 7 * 46;

  // Largest residue at a slot start, when each slot takes whole 257-bit blocks until it has its data
  function automatic int largest_residue(input int symbols);
    int slots;
    int residue;
    int largest;
    slots = (544 + symbols - 1) / symbols;
    residue = 0;
    largest = 0;
    for (int slot = 0; slot < slots - 1; slot++) begin
      while (residue < 10 * symbols)
        residue = residue + 257;
      residue = residue - 10 * symbols;
      if (residue > largest)
        largest = residue;
    end
    return largest;
  endfunction

  // Descriptor pipeline, index = cycles after the grant
  logic [7:3] stage_valid;
  logic [4:3] stage_first;
  logic [7:3][2:0] stage_port;

  always_ff @(posedge clk) begin
    if (reset)
      stage_valid <= '0;
    else
      stage_valid <= {stage_valid[6:3], slot_valid};
  end

  always_ff @(posedge clk) begin
    stage_first <= {stage_first[3], slot_first};
    stage_port[3] <= slot_port;
    for (int k = 4; k <= 7; k++)
      stage_port[k] <= stage_port[k-1];
  end

  // Residue, read at G+2 and written at G+5
  logic                    residue_continues;
  logic [3:1]              residue_near;
  logic [RESIDUE_BITS-1:0] residue_state_delayed;
  logic [BANK_BITS-1:0]    residue_read_data;
  logic [BANK_BITS-1:0]    residue_write_data;
  logic [BANK_BITS-RESIDUE_BITS-1:0] residue_unused;
  logic [RESIDUE_BITS-1:0] residue_context_read;

  assign residue_continues = stage_valid[3] & ~stage_first[3];
  for (genvar d = 1; d <= 3; d++) begin : residue_distance
    assign residue_near[d] = stage_valid[3+d] & (stage_port[3+d] == stage_port[3]);
  end

  always_ff @(posedge clk) begin
    residue_select_feedback <= residue_continues & residue_near[1];
    residue_select_bypass <= residue_continues & ~residue_near[1] & (residue_near[2] | residue_near[3]);
    residue_select_context <= residue_continues & ~|residue_near;
    residue_state_delayed <= residue_state;
    residue_bypass <= residue_near[2] ? residue_state : residue_state_delayed;
    residue_context <= residue_context_read;
  end

  // Residue bit i lies in bank i mod 7, so that every bank holds a share of the word
  for (genvar i = 0; i < BANK_BITS; i++) begin : residue_spread
    localparam int BANK_BIT = 46 * (i % 7) + i / 7;
    if (i < RESIDUE_BITS) begin : used
      assign residue_write_data[BANK_BIT] = residue_state[i];
      assign residue_context_read[i] = residue_read_data[BANK_BIT];
    end else begin : unused
      assign residue_write_data[BANK_BIT] = 1'b0;
      assign residue_unused[i - RESIDUE_BITS] = residue_read_data[BANK_BIT];
    end
  end

  for (genvar m = 0; m < 7; m++) begin : residue_bank
    sram_2p_32x46 memory (
      .clk,
      .read_enable(slot_valid),
      .read_address({2'b00, slot_port}),
      .read_data(residue_read_data[46*m +: 46]),
      .write_enable(stage_valid[5]),
      .write_address({2'b00, stage_port[5]}),
      .write_data(residue_write_data[46*m +: 46]),
      .write_mask({46{1'b1}})
    );
  end

  // Parity state, read at G+3 and written at G+6
  logic                 parity_continues;
  logic [3:1]           parity_near;
  logic [299:0]         parity_state_delayed;
  logic [BANK_BITS-1:0] parity_read_data;
  logic [BANK_BITS-1:0] parity_write_data;
  logic [BANK_BITS-301:0] parity_unused;

  assign parity_continues = stage_valid[4] & ~stage_first[4];
  for (genvar d = 1; d <= 3; d++) begin : parity_distance
    assign parity_near[d] = stage_valid[4+d] & (stage_port[4+d] == stage_port[4]);
  end

  // One register of each select line for every copy of the encoder's state register
  always_ff @(posedge clk) begin
    parity_select_feedback <= {4{parity_continues & parity_near[1]}};
    parity_select_bypass <= {4{parity_continues & ~parity_near[1] & (parity_near[2] | parity_near[3])}};
    parity_select_context <= {4{parity_continues & ~|parity_near}};
    parity_state_delayed <= parity_state;
    parity_bypass <= parity_near[2] ? parity_state : parity_state_delayed;
    parity_context <= parity_read_data[299:0];
  end

  assign parity_write_data = BANK_BITS'(parity_state);
  assign parity_unused = parity_read_data[BANK_BITS-1:300];

  for (genvar m = 0; m < 7; m++) begin : parity_bank
    sram_2p_32x46 memory (
      .clk,
      .read_enable(stage_valid[3]),
      .read_address({2'b00, stage_port[3]}),
      .read_data(parity_read_data[46*m +: 46]),
      .write_enable(stage_valid[6]),
      .write_address({2'b00, stage_port[6]}),
      .write_data(parity_write_data[46*m +: 46]),
      .write_mask({46{1'b1}})
    );
  end

endmodule
