// 256b/257b transcoder, marker insertion and gearbox. At G+3 the slot's 66-bit blocks become one or two
// 257-bit blocks, which are scrambled, and the marker blocks of a marker codeword take their places in
// front. At G+4 the residue of the port's previous slot and the new blocks give the slot's data bits,
// and the bits left over become the next residue. The residue length depends on the slot index alone.
module transcoder
  import oberalp_pkg::*;
#(
  parameter int SYMBOLS = oberalp_pkg::SYMBOLS,
  parameter int RESIDUE_BITS = largest_residue(SYMBOLS)
) (
  input  logic                    clk,
  input  logic                    reset,

  input  logic [2:0]              pair_mode,
  input  logic                    group_idle,
  input  logic [2:0]              early_port,

  input  logic                    frame_valid,
  input  logic [2:0]              frame_port,
  input  logic [4:0]              frame_slot,
  input  logic                    frame_marker,
  input  logic                    frame_last,
  input  logic [3:0]              frame_count,
  input  logic [7:0]              frame_control,
  input  logic [511:0]            frame_payload,

  input  logic                    residue_select_feedback,
  input  logic                    residue_select_bypass,
  input  logic                    residue_select_context,
  input  logic [RESIDUE_BITS-1:0] residue_bypass,
  input  logic [RESIDUE_BITS-1:0] residue_context,
  output logic [RESIDUE_BITS-1:0] residue_state,

  output logic                    slot_valid,
  output logic [2:0]              slot_port,
  output logic                    slot_last,
  output logic [10*SYMBOLS-1:0]   slot_data
);

  localparam int SLOTS = slots(SYMBOLS);
  localparam int DATA_BITS = 10 * SYMBOLS;
  localparam int NEW_BITS = 2 * BLOCK_BITS;

  // Four 66-bit blocks to one 257-bit block. Bit 1 + j flags block j as data, and the first control block
  // loses the high nibble of its type, bits 7 to 4, and keeps bits 3 to 0, which are sent first and
  // identify the type (IEEE 802.3 clause 91, 64B/66B to 256B/257B transcoder). Payload bit k then lands
  // on bit 5 + k up to the kept nibble of the first control block, and on bit 1 + k after it, so each
  // bit is a two-way choice.
  function automatic logic [BLOCK_BITS-1:0] transcode(input logic [3:0] control, input logic [255:0] payload);
    logic [BLOCK_BITS-1:0] block;
    logic [2:0]            early;
    logic [3:0]            first;
    logic                  data;
    logic                  data_so_far;
    data = control == 4'b0000;
    data_so_far = 1'b1;
    for (int group = 0; group < 3; group++) begin
      data_so_far = data_so_far && !control[group];
      early[group] = !data && data_so_far;
    end
    first[0] = control[0];
    for (int group = 1; group < 4; group++)
      first[group] = control[group] && early[group - 1];
    block[0] = data;
    block[4:1] = data ? payload[3:0] : ~control;
    for (int k = 0; k < 252; k++)
      block[5 + k] = ((k < 192 && early[k / 64]) || (k % 64 < 4 && first[k / 64])) ? payload[k] : payload[k + 4];
    return block;
  endfunction

  function automatic logic [SLOTS-1:0][1:0] marker_counts(input logic wide);
    logic [SLOTS-1:0][1:0] counts;
    for (int slot = 0; slot < SLOTS; slot++)
      counts[slot] = 2'(marker_blocks_in_slot(SYMBOLS, slot, wide));
    return counts;
  endfunction

  // Marker block at position `position` of each slot's new blocks, zero where there is none
  function automatic logic [SLOTS-1:0][BLOCK_BITS-1:0] marker_table(input logic wide, input int position);
    logic [SLOTS-1:0][BLOCK_BITS-1:0] table_blocks;
    for (int slot = 0; slot < SLOTS; slot++) begin
      table_blocks[slot] = '0;
      if (marker_blocks_in_slot(SYMBOLS, slot, wide) > position)
        table_blocks[slot] = marker_block(wide, first_block(SYMBOLS, slot) + position);
    end
    return table_blocks;
  endfunction

  function automatic logic [RESIDUE_BITS-1:0] low_mask(input int bits);
    logic [RESIDUE_BITS-1:0] mask;
    for (int i = 0; i < RESIDUE_BITS; i++)
      mask[i] = i < bits;
    return mask;
  endfunction

  localparam logic [SLOTS-1:0][1:0] NARROW_COUNTS = marker_counts(1'b0);
  localparam logic [SLOTS-1:0][1:0] WIDE_COUNTS = marker_counts(1'b1);
  localparam logic [SLOTS-1:0][BLOCK_BITS-1:0] NARROW_FIRST = marker_table(1'b0, 0);
  localparam logic [SLOTS-1:0][BLOCK_BITS-1:0] WIDE_FIRST = marker_table(1'b1, 0);
  localparam logic [SLOTS-1:0][BLOCK_BITS-1:0] WIDE_SECOND = marker_table(1'b1, 1);

  // Transcode and scramble (G+3)
  logic                  wide;
  logic [NEW_BITS-1:0]   transcoded;
  logic [NEW_BITS-1:0]   scrambled;
  logic [1:0]            markers;
  logic [BLOCK_BITS-1:0] marker_first;
  logic [BLOCK_BITS-1:0] marker_second;
  logic [NEW_BITS-1:0]   new_blocks_next;

  assign wide = pair_mode[frame_port[2:1]];
  assign transcoded[BLOCK_BITS-1:0] = transcode(frame_control[3:0], frame_payload[255:0]);
  assign transcoded[NEW_BITS-1:BLOCK_BITS] = transcode(frame_control[7:4], frame_payload[511:256]);

  scrambler u_scrambler (
    .clk         (clk),
    .reset       (reset),
    .clear       (group_idle),
    .early_port  (early_port),
    .frame_valid (frame_valid),
    .frame_port  (frame_port),
    .data_blocks (frame_count[3:2]),
    .data_in     (transcoded),
    .data_out    (scrambled)
  );

  always_comb begin
    markers = '0;
    marker_first = '0;
    marker_second = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (frame_slot == 5'(slot)) begin
        markers = wide ? WIDE_COUNTS[slot] : NARROW_COUNTS[slot];
        marker_first = wide ? WIDE_FIRST[slot] : NARROW_FIRST[slot];
        marker_second = WIDE_SECOND[slot];
      end
    end
    if (!frame_marker)
      markers = '0;
  end

  // Marker blocks go first, the scrambled frame blocks follow
  always_comb begin
    case (markers)
      2'd1:    new_blocks_next = {scrambled[BLOCK_BITS-1:0], marker_first};
      2'd2:    new_blocks_next = {marker_second, marker_first};
      default: new_blocks_next = scrambled;
    endcase
  end

  // Slot index decoded a cycle ahead for the gearbox
  logic                  stage_valid;
  logic [2:0]            stage_port;
  logic                  stage_last;
  logic [SLOTS-1:0]      stage_slot;
  logic [NEW_BITS-1:0]   stage_blocks;

  always_ff @(posedge clk) begin
    if (reset)
      stage_valid <= 1'b0;
    else
      stage_valid <= frame_valid;
  end

  always_ff @(posedge clk) begin
    stage_port <= frame_port;
    stage_last <= frame_last;
    stage_blocks <= new_blocks_next;
    for (int slot = 0; slot < SLOTS; slot++)
      stage_slot[slot] <= (frame_slot == 5'(slot));
  end

  // Gearbox (G+4). A residue is always used up by the slot that follows it, so the next residue comes
  // from the new blocks alone and the loop register feeds only the slot data.
  localparam int PADDED_BITS = DATA_BITS + RESIDUE_BITS;

  logic [RESIDUE_BITS-1:0]            residue_selected;
  logic [PADDED_BITS-1:0]             padded_blocks;
  logic [SLOTS-1:0][DATA_BITS-1:0]    gear_data;
  logic [SLOTS-1:0][RESIDUE_BITS-1:0] gear_residue;
  logic [DATA_BITS-1:0]               data_next;
  logic [RESIDUE_BITS-1:0]            residue_next;

  assign residue_selected = ({RESIDUE_BITS{residue_select_feedback}} & residue_state)
                          | ({RESIDUE_BITS{residue_select_bypass}} & residue_bypass)
                          | ({RESIDUE_BITS{residue_select_context}} & residue_context);

  assign padded_blocks = PADDED_BITS'(stage_blocks);

  for (genvar slot = 0; slot < SLOTS; slot++) begin : gear
    localparam int HELD = residue_bits(SYMBOLS, slot);
    localparam int LEFT = residue_bits(SYMBOLS, slot + 1);
    localparam logic [RESIDUE_BITS-1:0] LEFT_MASK = low_mask(LEFT);

    if (HELD == 0) begin : fresh
      assign gear_data[slot] = padded_blocks[DATA_BITS-1:0];
    end else begin : held
      assign gear_data[slot] = {padded_blocks[DATA_BITS-HELD-1:0], residue_selected[HELD-1:0]};
    end

    assign gear_residue[slot] = padded_blocks[DATA_BITS-HELD +: RESIDUE_BITS] & LEFT_MASK;
  end

  always_comb begin
    data_next = '0;
    residue_next = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      data_next = data_next | ({DATA_BITS{stage_slot[slot]}} & gear_data[slot]);
      residue_next = residue_next | ({RESIDUE_BITS{stage_slot[slot]}} & gear_residue[slot]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      slot_valid <= 1'b0;
    else
      slot_valid <= stage_valid;
  end

  // Residue loop register, loaded in every cycle
  always_ff @(posedge clk) begin
    slot_port <= stage_port;
    slot_last <= stage_last;
    slot_data <= data_next;
    residue_state <= residue_next;
  end

endmodule
