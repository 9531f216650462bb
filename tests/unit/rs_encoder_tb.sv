// Encoder unit test against a serial reference encoder
module rs_encoder_tb #(
  parameter int SYMBOLS = 32
);

  localparam int PARITY = 30;
  localparam int MESSAGE = 514;
  localparam int SLOTS = (544 + SYMBOLS - 1) / SYMBOLS;
  localparam int LAST_DATA = MESSAGE - (SLOTS - 1) * SYMBOLS;
  localparam int DATA_BITS = 10 * SYMBOLS;
  localparam int PORTS = 6;
  localparam int CODEWORDS = 12;
  localparam int CYCLE_LIMIT = 100000;

  typedef logic [9:0] symbol_t;
  typedef logic [PARITY-1:0][9:0] remainder_t;

  logic                 clk;
  logic                 slot_valid;
  logic [2:0]           slot_port;
  logic                 slot_last;
  logic [DATA_BITS-1:0] slot_data;
  logic [3:0]           select_feedback;
  logic [3:0]           select_bypass;
  logic [3:0]           select_context;
  logic [299:0]         parity_bypass;
  logic [299:0]         parity_context;
  logic [299:0]         parity_state;
  logic                 out_valid;
  logic [2:0]           out_port;
  logic [DATA_BITS-1:0] out_data;

  rs_encoder #(
    .SYMBOLS(SYMBOLS)
  ) dut (
    .clk,
    .slot_valid,
    .slot_port,
    .slot_last,
    .slot_data,
    .select_feedback,
    .select_bypass,
    .select_context,
    .parity_bypass,
    .parity_context,
    .parity_state,
    .out_valid,
    .out_port,
    .out_data
  );

  initial clk = 1'b0;
  always #1 clk = ~clk;

  // Reference arithmetic by log and antilog tables
  int antilog [1023];
  int logarithm [1024];
  symbol_t generator [PARITY+1];

  function automatic symbol_t gf_product(symbol_t a, symbol_t b);
    if (a == 0 || b == 0)
      return 0;
    return symbol_t'(antilog[(logarithm[a] + logarithm[b]) % 1023]);
  endfunction

  function automatic remainder_t serial_step(remainder_t remainder, symbol_t message_symbol);
    symbol_t feedback;
    feedback = message_symbol ^ remainder[PARITY-1];
    for (int k = PARITY - 1; k > 0; k--)
      remainder[k] = remainder[k-1] ^ gf_product(feedback, generator[k]);
    remainder[0] = gf_product(feedback, generator[0]);
    return remainder;
  endfunction

  task automatic build_reference();
    int value;
    value = 1;
    for (int i = 0; i < 1023; i++) begin
      antilog[i] = value;
      logarithm[value] = i;
      value = value << 1;
      if ((value & 'h400) != 0)
        value = value ^ 'h409;
    end

    for (int k = 0; k <= PARITY; k++)
      generator[k] = 0;
    generator[0] = 1;
    for (int i = 0; i < PARITY; i++) begin
      for (int k = PARITY; k > 0; k--)
        generator[k] = generator[k-1] ^ gf_product(generator[k], symbol_t'(antilog[i]));
      generator[0] = gf_product(generator[0], symbol_t'(antilog[i]));
    end
  endtask

  // Per-port codeword state
  symbol_t    message [PORTS][MESSAGE];
  int         slot_index [PORTS];
  int         codewords_done [PORTS];
  remainder_t expected_remainder [PORTS];
  remainder_t stored_remainder [PORTS];

  // Slot sent in the previous cycle, checked in this one
  logic                 previous_valid;
  int                   previous_port;
  int                   previous_slot;
  logic                 previous_last;
  logic [DATA_BITS-1:0] previous_expected;

  int errors;
  int cycles;
  int slots_sent;
  int source_count [4];
  logic known_answer_seen;

  task automatic fail(string what);
    errors++;
    if (errors <= 10)
      $display("ERROR cycle %0d: %s", cycles, what);
  endtask

  // Outputs of the slot sent in the previous cycle
  task automatic check_previous();
    if (out_valid !== previous_valid) begin
      fail($sformatf("out_valid %b, expected %b", out_valid, previous_valid));
      return;
    end
    if (!previous_valid)
      return;
    if (out_port !== 3'(previous_port))
      fail($sformatf("out_port %0d, expected %0d", out_port, previous_port));
    if (out_data !== previous_expected)
      fail($sformatf("port %0d: out_data differs in slot %0d", previous_port, previous_slot));
    if (previous_last)
      return;
    if (parity_state !== expected_remainder[previous_port])
      fail($sformatf("port %0d: remainder differs after slot %0d", previous_port, previous_slot));
    stored_remainder[previous_port] = parity_state;
  endtask

  // One slot of a port for the coming edge, with source 0 for zero, 1 feedback, 2 bypass and 3 context
  task automatic send_slot(int port, bit known_answer);
    int slot;
    int source;
    int first;
    int count;
    logic [DATA_BITS-1:0] data;
    logic [DATA_BITS-1:0] expected;

    slot = slot_index[port];
    if (slot == 0) begin
      for (int j = 0; j < MESSAGE; j++)
        message[port][j] = known_answer ? symbol_t'(MESSAGE - j) : symbol_t'($urandom_range(1023));
      expected_remainder[port] = '0;
    end
    first = slot * SYMBOLS;
    count = (slot == SLOTS - 1) ? LAST_DATA : SYMBOLS;

    for (int j = 0; j < SYMBOLS; j++)
      data[10*j +: 10] = (j < count) ? message[port][first + j] : symbol_t'($urandom_range(1023));
    for (int j = 0; j < count; j++)
      expected_remainder[port] = serial_step(expected_remainder[port], message[port][first + j]);
    expected = data;
    if (slot == SLOTS - 1) begin
      for (int j = 0; j < PARITY; j++)
        expected[10*(LAST_DATA + j) +: 10] = expected_remainder[port][PARITY-1-j];
    end

    if (slot == 0)
      source = 0;
    else if (previous_valid && previous_port == port)
      source = 1;
    else
      source = 2 + int'($urandom_range(1));
    source_count[source]++;

    slot_valid = 1'b1;
    slot_port = 3'(port);
    slot_last = (slot == SLOTS - 1);
    slot_data = data;
    select_feedback = {4{source == 1}};
    select_bypass = {4{source == 2}};
    select_context = {4{source == 3}};
    parity_bypass = (source == 2) ? stored_remainder[port] : random_state();
    parity_context = (source == 3) ? stored_remainder[port] : random_state();

    previous_valid = 1'b1;
    previous_port = port;
    previous_slot = slot;
    previous_last = slot_last;
    previous_expected = expected;
    slots_sent++;

    if (slot == SLOTS - 1) begin
      slot_index[port] = 0;
      codewords_done[port]++;
    end else begin
      slot_index[port] = slot + 1;
    end
  endtask

  function automatic logic [299:0] random_state();
    logic [299:0] value;
    for (int i = 0; i < 10; i++)
      value[30*i +: 30] = 30'($urandom);
    return value;
  endfunction

  task automatic send_idle();
    slot_valid = 1'b0;
    slot_port = 3'($urandom_range(7));
    slot_last = 1'($urandom_range(1));
    slot_data = '0;
    for (int i = 0; i < SYMBOLS; i++)
      slot_data[10*i +: 10] = symbol_t'($urandom_range(1023));
    select_feedback = 4'($urandom_range(15));
    select_bypass = 4'($urandom_range(15));
    select_context = 4'($urandom_range(15));
    parity_bypass = random_state();
    parity_context = random_state();
    previous_valid = 1'b0;
  endtask

  task automatic next_cycle();
    @(negedge clk);
    cycles++;
    check_previous();
  endtask

  function automatic bit all_done();
    for (int p = 0; p < PORTS; p++) begin
      if (codewords_done[p] < CODEWORDS)
        return 0;
    end
    return 1;
  endfunction

  // Known-answer codeword, message 514, 513, ..., 1
  task automatic known_answer();
    remainder_t remainder;
    remainder = '0;
    for (int j = 0; j < MESSAGE; j++)
      remainder = serial_step(remainder, symbol_t'(MESSAGE - j));
    if (remainder[29] != 15 || remainder[28] != 807 || remainder[1] != 661 || remainder[0] != 827)
      fail($sformatf("serial reference gives %0d, %0d, ..., %0d, %0d", remainder[29], remainder[28], remainder[1], remainder[0]));

    for (int slot = 0; slot < SLOTS; slot++) begin
      next_cycle();
      send_slot(0, 1'b1);
    end
    next_cycle();
    send_idle();
    if (out_data[10*LAST_DATA +: 20] !== {10'd807, 10'd15} || out_data[DATA_BITS-20 +: 20] !== {10'd827, 10'd661})
      fail("known-answer parity differs");
    else
      known_answer_seen = 1'b1;
  endtask

  // Random codewords on six ports, interleaved
  task automatic random_traffic();
    int port;
    int choice;
    port = 0;
    while (!all_done() && cycles < CYCLE_LIMIT) begin
      next_cycle();
      choice = $urandom_range(99);
      if (choice < 15) begin
        send_idle();
      end else begin
        if (choice >= 50 || codewords_done[port] >= CODEWORDS) begin
          do
            port = $urandom_range(PORTS - 1);
          while (codewords_done[port] >= CODEWORDS);
        end
        send_slot(port, 1'b0);
      end
    end
    next_cycle();
    send_idle();
    next_cycle();
  endtask

  initial begin
    errors = 0;
    cycles = 0;
    slots_sent = 0;
    known_answer_seen = 1'b0;
    for (int s = 0; s < 4; s++)
      source_count[s] = 0;
    for (int p = 0; p < PORTS; p++) begin
      slot_index[p] = 0;
      codewords_done[p] = 0;
    end
    build_reference();
    send_idle();
    repeat (2)
      next_cycle();

    known_answer();
    for (int p = 0; p < PORTS; p++)
      codewords_done[p] = 0;
    random_traffic();

    if (!all_done())
      fail("traffic did not finish");
    for (int s = 0; s < 4; s++) begin
      if (source_count[s] < 20)
        fail($sformatf("source %0d used only %0d times", s, source_count[s]));
    end

    $display("slots %0d, codewords %0d, sources zero %0d feedback %0d bypass %0d context %0d",
             slots_sent, PORTS * CODEWORDS + 1, source_count[0], source_count[1], source_count[2], source_count[3]);
    if (errors == 0 && known_answer_seen)
      $display("rs_encoder_tb SYMBOLS=%0d PASS", SYMBOLS);
    else
      $display("rs_encoder_tb SYMBOLS=%0d FAIL (%0d errors)", SYMBOLS, errors);
    $finish;
  end

endmodule
