// Parity loop of the RS(544,514) encoder. Each slot selects its port's 300-bit remainder from the
// loop's own feedback, the bypass, the context read or zero, and folds the slot's symbols into it in
// one cycle. The remainder register is kept in four copies, each with its own select lines, and each
// copy feeds the fold of a quarter of the next remainder's bits. Data symbols pass through one
// register, and in the last slot of a codeword the data symbols are followed by the 30 parity symbols.
module rs_encoder #(
  parameter int SYMBOLS = 32
) (
  input  logic                  clk,

  input  logic                  slot_valid,
  input  logic [2:0]            slot_port,
  input  logic                  slot_last,
  input  logic [10*SYMBOLS-1:0] slot_data,

  input  logic [3:0]            select_feedback,
  input  logic [3:0]            select_bypass,
  input  logic [3:0]            select_context,
  input  logic [299:0]          parity_bypass,
  input  logic [299:0]          parity_context,
  output logic [299:0]          parity_state,

  output logic                  out_valid,
  output logic [2:0]            out_port,
  output logic [10*SYMBOLS-1:0] out_data
);

  localparam int PARITY = 30;
  localparam int STATE_BITS = 10 * PARITY;
  localparam int DATA_BITS = 10 * SYMBOLS;
  localparam int SLOTS = (544 + SYMBOLS - 1) / SYMBOLS;
  localparam int LAST_DATA = 514 - (SLOTS - 1) * SYMBOLS;
  localparam int SHIFT = SYMBOLS - PARITY;
  localparam int COPIES = 4;
  localparam int SHARE = STATE_BITS / COPIES;
  localparam int POWERS = SYMBOLS + PARITY;

  // GF(2^10) with x^10 + x^3 + 1
  function automatic logic [9:0] times_alpha(input logic [9:0] value);
    return {value[8:0], 1'b0} ^ {6'b0, value[9], 2'b0, value[9]};
  endfunction

  function automatic logic [9:0] gf_multiply(input logic [9:0] a, input logic [9:0] b);
    logic [9:0] product;
    product = '0;
    for (int i = 9; i >= 0; i--) begin
      product = times_alpha(product);
      if (b[i])
        product = product ^ a;
    end
    return product;
  endfunction

  // g(x) = (x - 1)(x - a)...(x - a^29), coefficient k in element k
  function automatic logic [PARITY:0][9:0] generator();
    logic [PARITY:0][9:0] polynomial;
    logic [9:0] root;
    polynomial = '0;
    polynomial[0] = 10'd1;
    root = 10'd1;
    for (int i = 0; i < PARITY; i++) begin
      for (int k = PARITY; k > 0; k--)
        polynomial[k] = polynomial[k-1] ^ gf_multiply(polynomial[k], root);
      polynomial[0] = gf_multiply(polynomial[0], root);
      root = times_alpha(root);
    end
    return polynomial;
  endfunction

  // x^n mod g(x) for n = 0 .. POWERS-1
  function automatic logic [POWERS-1:0][PARITY-1:0][9:0] power_table();
    logic [POWERS-1:0][PARITY-1:0][9:0] powers;
    logic [PARITY:0][9:0] polynomial;
    logic [PARITY-1:0][9:0] power;
    logic [9:0] top;
    polynomial = generator();
    power = '0;
    power[0] = 10'd1;
    for (int n = 0; n < POWERS; n++) begin
      powers[n] = power;
      top = power[PARITY-1];
      for (int k = PARITY - 1; k > 0; k--)
        power[k] = power[k-1] ^ gf_multiply(top, polynomial[k]);
      power[0] = gf_multiply(top, polynomial[0]);
    end
    return powers;
  endfunction

  localparam logic [POWERS-1:0][PARITY-1:0][9:0] POWER = power_table();

  // Input bits that reach one remainder bit, where input symbol i stands for x^(first + i)
  function automatic logic [DATA_BITS-1:0] fold_row(input int first, input int count, input int remainder_bit);
    logic [DATA_BITS-1:0] row;
    logic [9:0] term;
    row = '0;
    for (int i = 0; i < count; i++) begin
      term = POWER[first + i][remainder_bit / 10];
      for (int s = 0; s < 10; s++) begin
        row[10*i + s] = term[remainder_bit % 10];
        term = times_alpha(term);
      end
    end
    return row;
  endfunction

  // Four equal copies, one for each quarter of the fold, which synthesis must not merge
  logic [COPIES-1:0][STATE_BITS-1:0] remainder;
  logic [STATE_BITS-1:0] next_remainder;
  logic [STATE_BITS-1:0] last_parity;
  logic [DATA_BITS-1:0]  data_by_power;
  logic [DATA_BITS-1:0]  last_slot_data;

  // Symbol 0 is sent first and is the highest power
  for (genvar j = 0; j < SYMBOLS; j++) begin : reverse
    assign data_by_power[10*(SYMBOLS-1-j) +: 10] = slot_data[10*j +: 10];
  end

  for (genvar c = 0; c < COPIES; c++) begin : copy
    logic [STATE_BITS-1:0] selected;
    logic [DATA_BITS-1:0]  fold_input;
    logic [STATE_BITS-1:0] last_input;

    assign selected = ({STATE_BITS{select_feedback[c]}} & remainder[c])
                    | ({STATE_BITS{select_bypass[c]}} & parity_bypass)
                    | ({STATE_BITS{select_context[c]}} & parity_context);

    // R x^SHIFT + D(x), folded as (R x^SYMBOLS + D(x) x^30) mod g(x)
    assign fold_input = data_by_power ^ {selected, {10*SHIFT{1'b0}}};

    // R + D(x) x^(30-LAST_DATA), folded as (R x^LAST_DATA + D(x) x^30) mod g(x)
    assign last_input = selected ^ {data_by_power[DATA_BITS-1 -: 10*LAST_DATA], {10*(PARITY-LAST_DATA){1'b0}}};

    for (genvar b = c * SHARE; b < (c + 1) * SHARE; b++) begin : fold
      localparam logic [DATA_BITS-1:0] ROW = fold_row(PARITY, SYMBOLS, b);
      localparam logic [DATA_BITS-1:0] LAST_ROW = fold_row(LAST_DATA, PARITY, b);

      assign next_remainder[b] = ^(fold_input & ROW);
      assign last_parity[b] = ^(last_input & LAST_ROW[STATE_BITS-1:0]);
    end
  end

  // Last slot data, then p_29 .. p_0
  assign last_slot_data[10*LAST_DATA-1:0] = slot_data[10*LAST_DATA-1:0];
  for (genvar j = 0; j < PARITY; j++) begin : parity_symbol
    assign last_slot_data[10*(LAST_DATA+j) +: 10] = last_parity[10*(PARITY-1-j) +: 10];
  end

  // The loop register loads every cycle. After a last slot it holds no remainder, and the port's
  // next slot starts from zero.
  always_ff @(posedge clk) begin
    for (int c = 0; c < COPIES; c++)
      remainder[c] <= next_remainder;
  end

  assign parity_state = remainder[0];

  always_ff @(posedge clk) begin
    out_valid <= slot_valid;
    out_port <= slot_port;
    out_data <= slot_last ? last_slot_data : slot_data;
  end

endmodule
