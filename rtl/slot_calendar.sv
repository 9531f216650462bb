// Slot calendar. Six lane pacers tick 425 times in every 576 cycles, and each port keeps the time until
// its lanes run dry, counting its words in the lane FIFOs and in flight. Each cycle the port that runs
// dry first among those inside the grant window is granted a slot, so that the slot lands about one
// word before the lane needs it. A port starts a codeword stream at a word count that is a multiple of
// five, keeps its slot index, codeword count and marker flag between grants, and drains when disabled.
module slot_calendar
  import oberalp_pkg::*;
#(
  parameter int SYMBOLS = oberalp_pkg::SYMBOLS
) (
  input  logic        clk,
  input  logic        reset,

  input  logic [5:0]  port_enable,
  input  logic [2:0]  pair_mode,
  input  logic        group_idle,
  input  logic [15:0] marker_spacing,

  output logic        grant_valid,
  output logic [2:0]  grant_port,
  output logic [4:0]  grant_slot,
  output logic        grant_marker,
  output logic [3:0]  grant_blocks,
  output logic        grant_last,

  output logic [5:0]  lane_send,
  output logic [5:0]  port_running
);

  localparam int SLOTS = slots(SYMBOLS);

  // The lane arithmetic assumes 32 symbols a slot, five words of a 50GbE lane and two and a half of a
  // 100GbE lane. A pacer's phase advances 425 a cycle and a word takes 576, so a tick is due when the
  // phase is 151 or more.
  localparam int CYCLE_STEP = 425;
  localparam int WORD_STEP = 576;
  localparam int TICK_PHASE = WORD_STEP - CYCLE_STEP;

  // Each port keeps reserve = 576 * words - phase, where words counts the whole words per lane in its
  // FIFO and in flight, so the reserve falls by 425 every cycle and measures the time until the lanes run
  // dry. A grant decided in cycle c can be read from the lane FIFO in cycle c + 8, which is in time
  // exactly when the reserve is 2825 or more at the grant. The window of 3900 gives the other ports 2.5
  // cycles to be served first. No lane ran short with it in simulations of every port map with ports
  // enabled and disabled at random, and a slot lands one to two words ahead of its lane.
  localparam int RESERVE_BITS = 14;
  localparam logic signed [RESERVE_BITS-1:0] DEADLINE = 2825;
  localparam logic signed [RESERVE_BITS-1:0] WINDOW = 3900;
  localparam logic signed [RESERVE_BITS-1:0] ONE_CYCLE = 425;
  localparam int NARROW_SLOT = 5 * WORD_STEP;
  localparam int WIDE_SLOT_SHORT = 2 * WORD_STEP;
  localparam int WIDE_SLOT_LONG = 3 * WORD_STEP;
  localparam logic signed [RESERVE_BITS:0] NARROW_GAP = (RESERVE_BITS + 1)'(NARROW_SLOT);
  localparam logic signed [RESERVE_BITS:0] WIDE_GAP_SHORT = (RESERVE_BITS + 1)'(WIDE_SLOT_SHORT);
  localparam logic signed [RESERVE_BITS:0] WIDE_GAP_LONG = (RESERVE_BITS + 1)'(WIDE_SLOT_LONG);

  // An enabled port is armed at a start tick and counts nine words that it does not send, so that the
  // tenth tick starts the lane. Its first grant comes when the reserve has fallen from at least 4760 to
  // the window, so the slot lands after the fifth tick and before the tenth, as the start rule asks.
  localparam int ARM_WORDS = 9;
  localparam int ARM_RESERVE = ARM_WORDS * WORD_STEP + TICK_PHASE;

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] ARMED = 2'd1;
  localparam logic [1:0] SENDING = 2'd2;

  // Lane n counts its words as lane 0 does 96n cycles later, so that the start ticks of the lanes, and
  // with them their slot deadlines, stay spread over the slot period
  function automatic logic [2:0] first_count(input int lane);
    int phase;
    int ticks;
    phase = 96 * lane;
    ticks = 0;
    for (int cycle = 0; cycle < 96 * lane; cycle++) begin
      if (phase >= TICK_PHASE) begin
        ticks++;
        phase = phase - TICK_PHASE;
      end else begin
        phase = phase + CYCLE_STEP;
      end
    end
    return 3'((5 - ticks % 5) % 5);
  endfunction

  function automatic logic [SLOTS-1:0][3:0] block_table(input logic marker, input logic wide);
    logic [SLOTS-1:0][3:0] blocks;
    for (int slot = 0; slot < SLOTS; slot++)
      blocks[slot] = 4'(frame_blocks_in_slot(SYMBOLS, slot, marker, wide));
    return blocks;
  endfunction

  localparam logic [SLOTS-1:0][3:0] NARROW_BLOCKS = block_table(1'b0, 1'b0);
  localparam logic [SLOTS-1:0][3:0] NARROW_MARKER_BLOCKS = block_table(1'b1, 1'b0);
  localparam logic [SLOTS-1:0][3:0] WIDE_BLOCKS = block_table(1'b0, 1'b1);
  localparam logic [SLOTS-1:0][3:0] WIDE_MARKER_BLOCKS = block_table(1'b1, 1'b1);

  // Pacers
  logic [9:0] phase [6];
  logic [2:0] word_count [6];
  logic [5:0] tick;
  logic [5:0] start_tick;

  for (genvar lane = 0; lane < 6; lane++) begin : pacer
    assign tick[lane] = phase[lane] >= 10'(TICK_PHASE);
    assign start_tick[lane] = tick[lane] && word_count[lane] == 3'd0;

    always_ff @(posedge clk) begin
      if (reset) begin
        phase[lane] <= 10'(96 * lane);
        word_count[lane] <= first_count(lane);
      end else if (tick[lane]) begin
        phase[lane] <= phase[lane] - 10'(TICK_PHASE);
        word_count[lane] <= (word_count[lane] == 3'd4) ? 3'd0 : word_count[lane] + 3'd1;
      end else begin
        phase[lane] <= phase[lane] + 10'(CYCLE_STEP);
      end
    end
  end

  // Port state
  logic [1:0]                     state [6];
  logic [5:0]                     stopping;
  logic [5:0]                     granted;
  logic [3:0]                     countdown [6];
  logic [5:0]                     half;
  logic signed [RESERVE_BITS-1:0] reserve [6];

  logic [5:0]                     wide;
  logic [5:0]                     counting;
  logic [5:0]                     eligible;
  logic [5:0]                     win;
  logic [5:0]                     sending_now;
  logic signed [RESERVE_BITS-1:0] reserve_next [6];
  logic signed [RESERVE_BITS-1:0] reserve_granted [6];

  // Order of the reserves, kept in registers so that the grant takes only a few gates. All counting
  // reserves fall alike, so an order changes only with a grant, and the three outcomes are compared a
  // cycle ahead. After arming, a port's order is one cycle stale while it is still outside the window.
  logic [5:0]                     in_window;
  logic [5:0]                     window_idle;
  logic [5:0]                     window_granted;
  logic [5:0][5:0]                sooner;

  // A 100GbE slot adds two and a half words to each lane, taken as two or three whole words
  logic signed [RESERVE_BITS-1:0] slot_reserve [6];

  for (genvar port = 0; port < 6; port++) begin : port_reserve
    assign wide[port] = pair_mode[port / 2] && (port % 2 == 0);
    assign counting[port] = state[port] != IDLE;
    assign eligible[port] = port_enable[port] && counting[port] && !stopping[port] && in_window[port];
    assign sending_now[port] = state[port] == SENDING || (state[port] == ARMED && countdown[port] == 4'd0);
    assign port_running[port] = counting[port];

    always_comb begin
      if (!wide[port])
        slot_reserve[port] = RESERVE_BITS'(NARROW_SLOT);
      else if (half[port])
        slot_reserve[port] = RESERVE_BITS'(WIDE_SLOT_LONG);
      else
        slot_reserve[port] = RESERVE_BITS'(WIDE_SLOT_SHORT);
    end

    assign reserve_next[port] = reserve[port] - RESERVE_BITS'(CYCLE_STEP);
    assign reserve_granted[port] = reserve_next[port] + slot_reserve[port];

    // Window of the next cycle, compared on the register itself
    assign window_idle[port] = reserve[port] <= WINDOW + ONE_CYCLE;
    always_comb begin
      if (!wide[port])
        window_granted[port] = reserve[port] <= WINDOW + ONE_CYCLE - RESERVE_BITS'(NARROW_SLOT);
      else if (half[port])
        window_granted[port] = reserve[port] <= WINDOW + ONE_CYCLE - RESERVE_BITS'(WIDE_SLOT_LONG);
      else
        window_granted[port] = reserve[port] <= WINDOW + ONE_CYCLE - RESERVE_BITS'(WIDE_SLOT_SHORT);
    end

    always_ff @(posedge clk) begin
      if (reset || !counting[port])
        in_window[port] <= 1'b0;
      else
        in_window[port] <= win[port] ? window_granted[port] : window_idle[port];
    end
  end

  // The difference of two reserves is formed once and compared with the three outcomes
  for (genvar port = 0; port < 6; port++) begin : pair_order
    for (genvar other = port + 1; other < 6; other++) begin : other_order
      logic signed [RESERVE_BITS:0] difference;
      logic                         stays;
      logic                         port_granted;
      logic                         other_granted;

      assign difference = reserve[port] - reserve[other];
      assign stays = difference[RESERVE_BITS] || difference == '0;

      always_comb begin
        if (!wide[port])
          port_granted = difference <= -NARROW_GAP;
        else if (half[port])
          port_granted = difference <= -WIDE_GAP_LONG;
        else
          port_granted = difference <= -WIDE_GAP_SHORT;
      end

      always_comb begin
        if (!wide[other])
          other_granted = difference <= NARROW_GAP;
        else if (half[other])
          other_granted = difference <= WIDE_GAP_LONG;
        else
          other_granted = difference <= WIDE_GAP_SHORT;
      end

      always_ff @(posedge clk) begin
        if (win[port])
          sooner[port][other] <= port_granted;
        else if (win[other])
          sooner[port][other] <= other_granted;
        else
          sooner[port][other] <= stays;
      end

      assert property (@(posedge clk) disable iff (reset)
        in_window[port] && in_window[other] |-> sooner[port][other] == (reserve[port] <= reserve[other]));
    end
  end

  // Least reserve wins, the lower port on a tie
  always_comb begin
    for (int port = 0; port < 6; port++) begin
      win[port] = eligible[port];
      for (int other = 0; other < 6; other++) begin
        if (other > port)
          win[port] = win[port] && (!eligible[other] || sooner[port][other]);
        if (other < port)
          win[port] = win[port] && (!eligible[other] || !sooner[other][port]);
      end
    end
  end

  for (genvar port = 0; port < 6; port++) begin : port_state
    always_ff @(posedge clk) begin
      if (reset) begin
        state[port] <= IDLE;
        stopping[port] <= 1'b0;
        granted[port] <= 1'b0;
        countdown[port] <= '0;
        reserve[port] <= '0;
      end else begin
        case (state[port])
          IDLE: begin
            stopping[port] <= 1'b0;
            if (port_enable[port] && start_tick[port]) begin
              state[port] <= ARMED;
              granted[port] <= 1'b0;
              countdown[port] <= 4'(ARM_WORDS);
              reserve[port] <= RESERVE_BITS'(ARM_RESERVE) - RESERVE_BITS'(phase[port]);
            end
          end
          // A port disabled before its first grant returns to idle at once. With a slot granted, it starts
          // and drains.
          ARMED: begin
            reserve[port] <= win[port] ? reserve_granted[port] : reserve_next[port];
            if (win[port])
              granted[port] <= 1'b1;
            if (!port_enable[port])
              stopping[port] <= 1'b1;
            if ((stopping[port] || !port_enable[port]) && !granted[port])
              state[port] <= IDLE;
            else if (tick[port] && countdown[port] == 4'd0)
              state[port] <= SENDING;
            else if (tick[port])
              countdown[port] <= countdown[port] - 4'd1;
          end
          default: begin
            reserve[port] <= win[port] ? reserve_granted[port] : reserve_next[port];
            if (!port_enable[port])
              stopping[port] <= 1'b1;

            // A disabled port gets no more grants and stops once its last whole word has left. Half a
            // word of a 100GbE lane stays in the FIFO for the next slot.
            if ((stopping[port] || !port_enable[port]) && reserve[port] <= ONE_CYCLE)
              state[port] <= IDLE;
          end
        endcase
      end
    end
  end

  // The odd lane of a 100GbE pair ticks with the even lane
  for (genvar lane = 0; lane < 6; lane++) begin : lane_map
    if (lane % 2 == 0) begin : even
      assign lane_send[lane] = tick[lane] && sending_now[lane];
    end else begin : odd
      assign lane_send[lane] = pair_mode[lane / 2] ? tick[lane - 1] && sending_now[lane - 1]
                                                   : tick[lane] && sending_now[lane];
    end
  end

  // Codeword position of each port
  logic [4:0]  slot [6];
  logic [15:0] position [6];
  logic [5:0]  marker;
  logic [5:0]  following;
  logic [3:0]  blocks [6];
  logic [16:0] spacing;

  assign spacing = (marker_spacing == 16'd0) ? 17'd1 : {1'b0, marker_spacing};

  for (genvar port = 0; port < 6; port++) begin : codeword
    logic [16:0] position_next;

    assign position_next = {1'b0, position[port]} + 17'd1;

    always_comb begin
      blocks[port] = '0;
      for (int index = 0; index < SLOTS; index++) begin
        if (slot[port] == 5'(index)) begin
          case ({wide[port], marker[port]})
            2'b00:   blocks[port] = NARROW_BLOCKS[index];
            2'b01:   blocks[port] = NARROW_MARKER_BLOCKS[index];
            2'b10:   blocks[port] = WIDE_BLOCKS[index];
            default: blocks[port] = WIDE_MARKER_BLOCKS[index];
          endcase
        end
      end
    end

    // Codeword 0 carries markers, and the flag of the next codeword is decided at slot 0 of this one.
    // An idle group starts every port afresh, and the distributor empties its FIFOs at the same time.
    always_ff @(posedge clk) begin
      if (reset || group_idle) begin
        slot[port] <= '0;
        position[port] <= '0;
        marker[port] <= 1'b1;
        following[port] <= 1'b0;
        half[port] <= 1'b0;
      end else if (win[port]) begin
        half[port] <= wide[port] && !half[port];
        if (slot[port] == 5'd0)
          following[port] <= position_next >= spacing;
        if (slot[port] == 5'(SLOTS - 1)) begin
          slot[port] <= '0;
          marker[port] <= following[port];
          position[port] <= following[port] ? 16'd0 : position_next[15:0];
        end else begin
          slot[port] <= slot[port] + 5'd1;
        end
      end
    end
  end

  // Grant
  always_ff @(posedge clk) begin
    if (reset)
      grant_valid <= 1'b0;
    else
      grant_valid <= |win;
  end

  always_ff @(posedge clk) begin
    grant_port <= '0;
    grant_slot <= '0;
    grant_marker <= 1'b0;
    grant_blocks <= '0;
    grant_last <= 1'b0;
    for (int port = 0; port < 6; port++) begin
      if (win[port]) begin
        grant_port <= 3'(port);
        grant_slot <= slot[port];
        grant_marker <= marker[port];
        grant_blocks <= blocks[port];
        grant_last <= slot[port] == 5'(SLOTS - 1);
      end
    end
  end

  // Checks
  assert property (@(posedge clk) disable iff (reset) $onehot0(win));

  // Every slot lands before its lane needs it
  for (genvar port = 0; port < 6; port++) begin : check
    assert property (@(posedge clk) disable iff (reset) win[port] |-> reserve[port] >= DEADLINE);
    assert property (@(posedge clk) disable iff (reset) counting[port] |-> in_window[port] == (reserve[port] <= WINDOW));
  end

  // Distances between two grants of one port, the same for every context field
  for (genvar distance = 1; distance <= 6; distance++) begin : distance_cover
    cover property (@(posedge clk) disable iff (reset)
      grant_valid && $past(grant_valid, distance) && $past(grant_port, distance) == grant_port
      && (distance <= 1 || !($past(grant_valid, 1) && $past(grant_port, 1) == grant_port))
      && (distance <= 2 || !($past(grant_valid, 2) && $past(grant_port, 2) == grant_port))
      && (distance <= 3 || !($past(grant_valid, 3) && $past(grant_port, 3) == grant_port))
      && (distance <= 4 || !($past(grant_valid, 4) && $past(grant_port, 4) == grant_port))
      && (distance <= 5 || !($past(grant_valid, 5) && $past(grant_port, 5) == grant_port)));
  end

endmodule
