// Shared sizes, slot tables, marker codes and register addresses of oberalp_tx
package oberalp_pkg;

  localparam int SYMBOLS = 32;
  localparam int CODEWORD_SYMBOLS = 544;
  localparam int DATA_SYMBOLS = 514;
  localparam int CODEWORD_DATA_BITS = 10 * DATA_SYMBOLS;
  localparam int BLOCK_BITS = 257;

  // Slot tables
  function automatic int slots(input int symbols);
    return (CODEWORD_SYMBOLS + symbols - 1) / symbols;
  endfunction

  function automatic int slot_start_bit(input int symbols, input int slot);
    return 10 * symbols * slot;
  endfunction

  function automatic int slot_end_bit(input int symbols, input int slot);
    int end_bit;
    end_bit = 10 * symbols * (slot + 1);
    if (end_bit > CODEWORD_DATA_BITS)
      end_bit = CODEWORD_DATA_BITS;
    return end_bit;
  endfunction

  function automatic int blocks_taken(input int bits);
    return (bits + BLOCK_BITS - 1) / BLOCK_BITS;
  endfunction

  function automatic int first_block(input int symbols, input int slot);
    return blocks_taken(slot_start_bit(symbols, slot));
  endfunction

  function automatic int new_blocks(input int symbols, input int slot);
    return blocks_taken(slot_end_bit(symbols, slot)) - first_block(symbols, slot);
  endfunction

  function automatic int residue_bits(input int symbols, input int slot);
    if (slot >= slots(symbols))
      return 0;
    return BLOCK_BITS * first_block(symbols, slot) - slot_start_bit(symbols, slot);
  endfunction

  function automatic int largest_residue(input int symbols);
    int largest;
    largest = 0;
    for (int slot = 0; slot < slots(symbols); slot++)
      if (residue_bits(symbols, slot) > largest)
        largest = residue_bits(symbols, slot);
    return largest;
  endfunction

  // Marker blocks
  function automatic int marker_group_blocks(input logic wide);
    return wide ? 5 : 1;
  endfunction

  function automatic int marker_blocks_in_slot(input int symbols, input int slot, input logic wide);
    int first;
    int last;
    first = first_block(symbols, slot);
    last = first + new_blocks(symbols, slot);
    if (last > marker_group_blocks(wide))
      last = marker_group_blocks(wide);
    return (last > first) ? last - first : 0;
  endfunction

  function automatic int frame_blocks_in_slot(input int symbols, input int slot, input logic marker, input logic wide);
    int blocks;
    blocks = new_blocks(symbols, slot);
    if (marker)
      blocks = blocks - marker_blocks_in_slot(symbols, slot, wide);
    return 4 * blocks;
  endfunction

  // M0, M1, M2 of markers 0 to 19, M0 in the low byte
  localparam logic [19:0][23:0] MARKER_CODES = '{
    24'hE5F0C0, 24'h2A665F, 24'hB7D6AD, 24'h4C31C4, 24'hCD3635,
    24'hCAC783, 24'hBDF81A, 24'hB2B95C, 24'h5591B9, 24'h996CFD,
    24'hFBC968, 24'h7624A0, 24'h66457B, 24'h264A9A, 24'hC214DD,
    24'h0907F5, 24'h7B954D, 24'hE84B59, 24'h8E719D, 24'h2168C1
  };

  function automatic logic [63:0] marker_word(input int index);
    logic [23:0] code;
    code = MARKER_CODES[index];
    return {8'hFF, ~code, 8'h00, code};
  endfunction

  // Marker group block, markers in order and then zero pad bits
  function automatic logic [BLOCK_BITS-1:0] marker_block(input logic wide, input int index);
    logic [5*BLOCK_BITS-1:0] group;
    int markers;
    group = '0;
    markers = wide ? 20 : 4;
    for (int j = 0; j < markers; j++)
      group[64*j +: 64] = marker_word(j);
    return group[BLOCK_BITS*index +: BLOCK_BITS];
  endfunction

  // Register word addresses (byte address bits 7 to 2)
  localparam logic [5:0] ADDRESS_ID = 6'h00;
  localparam logic [5:0] ADDRESS_PORT_MAP = 6'h01;
  localparam logic [5:0] ADDRESS_PORT_ENABLE = 6'h02;
  localparam logic [5:0] ADDRESS_MARKER_SPACING = 6'h03;
  localparam logic [5:0] ADDRESS_PORT_COMMAND = 6'h04;
  localparam logic [5:0] ADDRESS_STATUS = 6'h05;
  localparam logic [5:0] ADDRESS_DROPPED_BEATS = 6'h06;
  localparam logic [5:0] ADDRESS_ERRORED_FRAMES = 6'h07;

  localparam logic [31:0] BLOCK_ID = 32'h4F545831;
  localparam logic [15:0] MARKER_SPACING_RESET = 16'd4096;

endpackage
