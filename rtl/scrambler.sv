// Self-synchronizing scrambler x^58 + x^39 + 1 for the new frame blocks of a slot, y(n) = x(n) ^ y(n-39)
// ^ y(n-58), one or two 257-bit blocks per cycle. Each port keeps its last 58 output bits. The state for
// a slot is chosen a cycle ahead, from the port's register or straight from the slot before it when
// that slot is of the same port. Every output bit is written as one flat XOR of inputs and state bits,
// so synthesis can balance each tree.
module scrambler (
  input  logic         clk,
  input  logic         reset,
  input  logic         clear,

  input  logic [2:0]   early_port,

  input  logic         frame_valid,
  input  logic [2:0]   frame_port,
  input  logic [1:0]   data_blocks,
  input  logic [513:0] data_in,
  output logic [513:0] data_out
);

  localparam int BITS = 514;
  localparam int STATE = 58;
  localparam int HALF = 257;

  // Impulse response of 1 / (1 + D^39 + D^58)
  function automatic logic [BITS-1:0] impulse();
    logic [BITS-1:0] response;
    for (int n = 0; n < BITS; n++) begin
      response[n] = (n == 0);
      if (n >= 39)
        response[n] = response[n] ^ response[n-39];
      if (n >= 58)
        response[n] = response[n] ^ response[n-58];
    end
    return response;
  endfunction

  // Output bits from the state alone, with state bit k holding y(k-58)
  function automatic logic [BITS-1:0][STATE-1:0] state_terms();
    logic [BITS+STATE-1:0][STATE-1:0] history;
    logic [BITS-1:0][STATE-1:0] terms;
    for (int k = 0; k < STATE; k++)
      history[k] = STATE'(1) << k;
    for (int n = 0; n < BITS; n++) begin
      history[STATE+n] = history[STATE+n-39] ^ history[n];
      terms[n] = history[STATE+n];
    end
    return terms;
  endfunction

  function automatic logic [BITS-1:0] input_terms(input int n);
    logic [BITS-1:0] response;
    logic [BITS-1:0] terms;
    response = impulse();
    terms = '0;
    for (int i = 0; i <= n; i++)
      terms[i] = response[n-i];
    return terms;
  endfunction

  localparam logic [BITS-1:0][STATE-1:0] STATE_TERMS = state_terms();

  logic [STATE-1:0] port_state [6];
  logic [STATE-1:0] selected;
  logic [STATE-1:0] next_state;

  // Scrambled bits
  for (genvar n = 0; n < BITS; n++) begin : output_bit
    localparam logic [BITS-1:0] INPUT_TERMS = input_terms(n);

    assign data_out[n] = ^(data_in & INPUT_TERMS) ^ ^(selected & STATE_TERMS[n]);
  end

  always_comb begin
    case (data_blocks)
      2'd1:    next_state = data_out[HALF-1 -: STATE];
      2'd2:    next_state = data_out[BITS-1 -: STATE];
      default: next_state = selected;
    endcase
  end

  // State for the next slot
  always_ff @(posedge clk) begin
    if (frame_valid && early_port == frame_port)
      selected <= next_state;
    else
      selected <= port_state[early_port];
  end

  always_ff @(posedge clk) begin
    for (int port = 0; port < 6; port++) begin
      if (reset || clear)
        port_state[port] <= '1;
      else if (frame_valid && frame_port == 3'(port))
        port_state[port] <= next_state;
    end
  end

endmodule
