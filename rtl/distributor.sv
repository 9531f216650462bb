// Lane FIFOs and lane output registers. Each slot from the encoder is written into the FIFO of its
// port's lane, or split symbol by symbol over the two lanes of a 100GbE pair, and each running lane
// sends one 64-bit word at every tick of its pacer. A FIFO is a ring of three 160-bit units, written a
// whole unit at a time behind a clock gate and read 32 bits at a time, so that a 100GbE lane can hold
// half a word between slots.
module distributor #(
  parameter int SYMBOLS = 32
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  test_enable,

  input  logic [2:0]            pair_mode,
  input  logic                  group_idle,

  input  logic                  out_valid,
  input  logic [2:0]            out_port,
  input  logic [10*SYMBOLS-1:0] out_data,

  input  logic [5:0]            lane_send,
  output logic [5:0]            lane_valid,
  output logic [383:0]          lane_data,
  output logic                  lane_underrun
);

  // Sized for 32 symbols a slot, five words of a 50GbE lane and two and a half of a 100GbE lane. The
  // calendar grants a slot with a reserve of at most 3900, so once it lands the lane holds at most
  // (3900 + 2880 - 8 * 425 + 575) / 576, six words, which fit in fifteen half-words.
  localparam int UNITS = 3;
  localparam int UNIT_BITS = 160;
  localparam int HALVES = UNITS * 5;

  logic [5:0] short;

  for (genvar lane = 0; lane < 6; lane++) begin : lane_fifo
    localparam int EVEN_PORT = lane - lane % 2;

    logic                 wide;
    logic                 write;
    logic [UNIT_BITS-1:0] split;
    logic [UNITS-1:0]     write_unit;
    logic [HALVES-1:0]    read_half;
    logic [3:0]           level;
    logic                 pop;
    logic [31:0]          low_half;
    logic [31:0]          high_half;

    assign wide = pair_mode[lane / 2];
    assign write = out_valid && (wide ? out_port == 3'(EVEN_PORT) : out_port == 3'(lane));
    assign pop = lane_send[lane] && level >= 4'd2;
    assign short[lane] = lane_send[lane] && level < 4'd2;

    // Symbol j of a 100GbE slot goes to lane j mod 2 of the pair
    for (genvar symbol = 0; symbol < 16; symbol++) begin : symbol_split
      assign split[10*symbol +: 10] = out_data[20*symbol + 10*(lane % 2) +: 10];
    end

    // Storage
    logic [UNITS-1:0][UNIT_BITS-1:0] unit;

    for (genvar index = 0; index < UNITS; index++) begin : storage
      logic                 first;
      logic                 second;
      logic                 load;
      logic                 unit_clk;
      logic [UNIT_BITS-1:0] unit_data;
      logic [UNIT_BITS-1:0] stored;

      assign first = write_unit[index];
      assign second = write_unit[(index + UNITS - 1) % UNITS] && !wide;
      assign load = write && (first || second);

      always_comb begin
        if (wide)
          unit_data = split;
        else if (first)
          unit_data = out_data[UNIT_BITS-1:0];
        else
          unit_data = out_data[2*UNIT_BITS-1:UNIT_BITS];
      end

      clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (load),
        .test_enable (test_enable),
        .gated_clk   (unit_clk)
      );

      always_ff @(posedge unit_clk) begin
        stored <= unit_data;
      end

      assign unit[index] = stored;
    end

    // Read one word from any half-word position
    always_comb begin
      low_half = '0;
      high_half = '0;
      for (int index = 0; index < HALVES; index++) begin
        low_half = low_half | ({32{read_half[index]}} & unit[index / 5][32*(index % 5) +: 32]);
        high_half = high_half | ({32{read_half[(index + HALVES - 1) % HALVES]}} & unit[index / 5][32*(index % 5) +: 32]);
      end
    end

    // Pointers and fill level in half-words
    always_ff @(posedge clk) begin
      if (reset || group_idle) begin
        write_unit <= UNITS'(1);
        read_half <= HALVES'(1);
        level <= '0;
      end else begin
        if (write && wide)
          write_unit <= {write_unit[UNITS-2:0], write_unit[UNITS-1]};
        else if (write)
          write_unit <= {write_unit[UNITS-3:0], write_unit[UNITS-1:UNITS-2]};
        if (pop)
          read_half <= {read_half[HALVES-3:0], read_half[HALVES-1:HALVES-2]};
        level <= level + (write ? (wide ? 4'd5 : 4'd10) : 4'd0) - (pop ? 4'd2 : 4'd0);
      end
    end

    // Lane output, zero while not valid
    always_ff @(posedge clk) begin
      if (reset) begin
        lane_valid[lane] <= 1'b0;
        lane_data[64*lane +: 64] <= '0;
      end else begin
        lane_valid[lane] <= lane_send[lane];
        lane_data[64*lane +: 64] <= pop ? {high_half, low_half} : 64'd0;
      end
    end

    assert property (@(posedge clk) disable iff (reset) !short[lane]);
    assert property (@(posedge clk) disable iff (reset) write |-> {1'b0, level} - (pop ? 5'd2 : 5'd0) + (wide ? 5'd5 : 5'd10) <= 5'(HALVES));
  end

  always_ff @(posedge clk) begin
    if (reset)
      lane_underrun <= 1'b0;
    else
      lane_underrun <= |short;
  end

endmodule
