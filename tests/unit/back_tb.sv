// Unit checks of the slot calendar, lane distributor, transcoder, scrambler and register port
`timescale 1ns / 1ps

module back_tb;
  import oberalp_pkg::*;

  localparam int SLOTS = slots(SYMBOLS);
  localparam int RESIDUE_BITS = largest_residue(SYMBOLS);

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic reset = 1'b1;
  logic reg_reset = 1'b1;
  int   errors = 0;
  int   cycle = 0;

  always #0.4444 clk = ~clk;
  always #2.0 reg_clk = ~reg_clk;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(input string text);
    errors++;
    if (errors <= 20)
      $display("FAIL at cycle %0d: %s", cycle, text);
  endtask

  // ------------------------------------------------------------------------------------------------
  // Calendar and distributor, with the slot pipeline replaced by a six-cycle delay
  // ------------------------------------------------------------------------------------------------
  logic [5:0]   enable_request = '0;
  logic [5:0]   port_enable;
  logic [2:0]   pair_mode = '0;
  logic         group_idle;
  logic [15:0]  marker_spacing = 16'd3;

  logic         grant_valid;
  logic [2:0]   grant_port;
  logic [4:0]   grant_slot;
  logic         grant_marker;
  logic [3:0]   grant_blocks;
  logic         grant_last;
  logic [5:0]   lane_send;
  logic [5:0]   port_running;
  logic [5:0]   lane_valid;
  logic [383:0] lane_data;
  logic         lane_underrun;

  for (genvar port = 0; port < 6; port++) begin : enable_mask
    if (port % 2 == 0) begin : even
      assign port_enable[port] = enable_request[port];
    end else begin : odd
      assign port_enable[port] = enable_request[port] && !pair_mode[port / 2];
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      group_idle <= 1'b1;
    else
      group_idle <= port_enable == '0 && port_running == '0;
  end

  slot_calendar u_calendar (
    .clk            (clk),
    .reset          (reset),
    .port_enable    (port_enable),
    .pair_mode      (pair_mode),
    .group_idle     (group_idle),
    .marker_spacing (marker_spacing),
    .grant_valid    (grant_valid),
    .grant_port     (grant_port),
    .grant_slot     (grant_slot),
    .grant_marker   (grant_marker),
    .grant_blocks   (grant_blocks),
    .grant_last     (grant_last),
    .lane_send      (lane_send),
    .port_running   (port_running)
  );

  // Slot contents: symbol s of a port's stream since its fresh start is (s + 37 * port) mod 1024
  int           granted_slots [6];
  logic [6:1]   pipe_valid;
  logic [2:0]   pipe_port [7];
  int           pipe_base [7];
  logic [319:0] out_data;

  always_ff @(posedge clk) begin
    pipe_valid <= {pipe_valid[5:1], grant_valid && !reset};
    pipe_port[1] <= grant_port;
    pipe_base[1] <= granted_slots[grant_port] * 32;
    for (int stage = 2; stage <= 6; stage++) begin
      pipe_port[stage] <= pipe_port[stage-1];
      pipe_base[stage] <= pipe_base[stage-1];
    end
  end

  always_comb begin
    for (int symbol = 0; symbol < 32; symbol++)
      out_data[10*symbol +: 10] = 10'((pipe_base[6] + symbol + 37 * pipe_port[6]) % 1024);
  end

  distributor u_distributor (
    .clk           (clk),
    .reset         (reset),
    .test_enable   (1'b0),
    .pair_mode     (pair_mode),
    .group_idle    (group_idle),
    .out_valid     (pipe_valid[6]),
    .out_port      (pipe_port[6]),
    .out_data      (out_data),
    .lane_send     (lane_send),
    .lane_valid    (lane_valid),
    .lane_data     (lane_data),
    .lane_underrun (lane_underrun)
  );

  // Grant fields: slot order, last flag, marker codewords and block counts
  int  expected_slot [6];
  int  codeword_count [6];
  int  grants_total;
  int  grant_distance_seen [8];
  int  last_grant_cycle [6];

  always_ff @(posedge clk) begin
    if (reset || group_idle) begin
      for (int port = 0; port < 6; port++) begin
        granted_slots[port] <= 0;
        expected_slot[port] <= 0;
        codeword_count[port] <= 0;
      end
    end else if (grant_valid) begin
      automatic int port = grant_port;
      automatic logic marker_codeword = codeword_count[port] % marker_spacing == 0;
      automatic logic wide = pair_mode[port / 2];
      grants_total <= grants_total + 1;
      if (cycle - last_grant_cycle[port] <= 7)
        grant_distance_seen[cycle - last_grant_cycle[port]] <= grant_distance_seen[cycle - last_grant_cycle[port]] + 1;
      last_grant_cycle[port] <= cycle;
      granted_slots[port] <= granted_slots[port] + 1;
      if (!port_running[port])
        fail($sformatf("grant to port %0d, which is not running", port));
      if (grant_slot != 5'(expected_slot[port]))
        fail($sformatf("port %0d slot %0d, expected %0d", port, grant_slot, expected_slot[port]));
      if (grant_last != (expected_slot[port] == SLOTS - 1))
        fail("last flag");
      if (grant_marker != marker_codeword)
        fail($sformatf("port %0d codeword %0d marker flag %0b", port, codeword_count[port], grant_marker));
      if (grant_blocks != 4'(frame_blocks_in_slot(SYMBOLS, expected_slot[port], marker_codeword, wide)))
        fail($sformatf("port %0d slot %0d blocks %0d", port, grant_slot, grant_blocks));
      if (expected_slot[port] == SLOTS - 1) begin
        expected_slot[port] <= 0;
        codeword_count[port] <= codeword_count[port] + 1;
      end else begin
        expected_slot[port] <= expected_slot[port] + 1;
      end
    end
  end

  // Lane streams: symbols in order, zero data while not valid, no underrun
  logic [127:0] lane_bits [6];
  int           lane_bit_count [6];
  int           lane_symbols [6];
  int           lane_expected [6];
  int           lane_words [6];
  logic [5:0]   lane_history [1200];

  always_ff @(posedge clk) begin
    lane_history[cycle % 1200] <= lane_valid;
    if (!reset && lane_underrun)
      fail("lane underrun");
    for (int lane = 0; lane < 6; lane++) begin
      automatic logic wide = pair_mode[lane / 2];
      automatic int port = wide ? lane - lane % 2 : lane;
      automatic logic [127:0] bits = lane_bits[lane];
      automatic int count = lane_bit_count[lane];
      automatic int expected = lane_expected[lane];
      if (reset || group_idle) begin
        lane_bits[lane] <= '0;
        lane_bit_count[lane] <= 0;
        lane_symbols[lane] <= 0;
        lane_expected[lane] <= 37 * port + (wide ? lane % 2 : 0);
      end else begin
        if (!lane_valid[lane] && lane_data[64*lane +: 64] != '0)
          fail($sformatf("lane %0d data while not valid", lane));
        if (lane_valid[lane]) begin
          lane_words[lane] <= lane_words[lane] + 1;
          bits = bits | ({64'd0, lane_data[64*lane +: 64]} << count);
          count = count + 64;
          while (count >= 10) begin
            if (bits[9:0] != 10'(expected % 1024))
              fail($sformatf("lane %0d symbol %0d is %0d, expected %0d", lane, lane_symbols[lane], bits[9:0], expected % 1024));
            bits = bits >> 10;
            count = count - 10;
            expected = expected + (wide ? 2 : 1);
          end
          lane_bits[lane] <= bits;
          lane_bit_count[lane] <= count;
          lane_expected[lane] <= expected;
          lane_symbols[lane] <= lane_symbols[lane] + 1;
        end
      end
    end
  end

  // Pacer: in 576 cycles of a running lane exactly 425 words, and lane n is lane 0 delayed by 96n
  task automatic check_pacers(input logic [5:0] lanes);
    int words;
    #0.1;
    for (int lane = 0; lane < 6; lane++) begin
      if (lanes[lane]) begin
        words = 0;
        for (int back = 1; back <= 576; back++)
          words += lane_history[(cycle - back + 1200) % 1200][lane];
        if (words != 425)
          fail($sformatf("lane %0d sent %0d words in 576 cycles", lane, words));
      end
    end
    for (int lane = 1; lane < 6; lane++) begin
      if (lanes[lane] && !(lane % 2 == 1 && pair_mode[lane / 2])) begin
        for (int back = 1; back <= 100; back++) begin
          if (lane_history[(cycle - back + 1200) % 1200][lane] != lane_history[(cycle - back - 96 * lane + 1200) % 1200][0])
            fail($sformatf("lane %0d is not lane 0 delayed by %0d cycles", lane, 96 * lane));
        end
      end
    end
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_idle();
    int limit;
    limit = 0;
    while (!group_idle && limit < 2000) begin
      @(posedge clk);
      limit++;
    end
    if (!group_idle)
      fail("group did not go idle");
  endtask

  // ------------------------------------------------------------------------------------------------
  // Transcoder and scrambler against a serial model
  // ------------------------------------------------------------------------------------------------
  logic                    frame_valid = 1'b0;
  logic [2:0]              frame_port;
  logic [4:0]              frame_slot;
  logic                    frame_marker;
  logic                    frame_last;
  logic [3:0]              frame_count;
  logic [7:0]              frame_control;
  logic [511:0]            frame_payload;
  logic [2:0]              early_port;
  logic [2:0]              transcoder_mode = '0;
  logic                    select_feedback = 1'b0;
  logic                    select_bypass = 1'b0;
  logic                    select_context = 1'b0;
  logic [RESIDUE_BITS-1:0] residue_bypass;
  logic [RESIDUE_BITS-1:0] residue_context;
  logic [RESIDUE_BITS-1:0] residue_state;
  logic                    slot_valid;
  logic [2:0]              slot_port;
  logic                    slot_last;
  logic [319:0]            slot_data;

  transcoder u_transcoder (
    .clk                     (clk),
    .reset                   (reset),
    .pair_mode               (transcoder_mode),
    .group_idle              (reset),
    .early_port              (early_port),
    .frame_valid             (frame_valid),
    .frame_port              (frame_port),
    .frame_slot              (frame_slot),
    .frame_marker            (frame_marker),
    .frame_last              (frame_last),
    .frame_count             (frame_count),
    .frame_control           (frame_control),
    .frame_payload           (frame_payload),
    .residue_select_feedback (select_feedback),
    .residue_select_bypass   (select_bypass),
    .residue_select_context  (select_context),
    .residue_bypass          (residue_bypass),
    .residue_context         (residue_context),
    .residue_state           (residue_state),
    .slot_valid              (slot_valid),
    .slot_port               (slot_port),
    .slot_last               (slot_last),
    .slot_data               (slot_data)
  );

  // Serial model: one bit at a time, history[0] is the latest output
  logic [57:0] model_state [6];

  function automatic logic model_scramble(input int port, input logic bit_in);
    logic out;
    out = bit_in ^ model_state[port][38] ^ model_state[port][57];
    model_state[port] = {model_state[port][56:0], out};
    return out;
  endfunction

  // Four 66-bit blocks to one 257-bit block, written from the transcoding rule
  function automatic logic [256:0] model_transcode(input logic [3:0] control, input logic [255:0] payload);
    logic [256:0] result;
    int position;
    int first;
    if (control == 4'd0)
      return {payload, 1'b1};
    result = '0;
    for (int j = 0; j < 4; j++)
      result[1 + j] = !control[j];
    first = 0;
    while (!control[first])
      first++;
    position = 5;
    for (int i = 0; i < 256; i++) begin
      if (i / 64 != first || i % 64 < 4 || i % 64 >= 8) begin
        result[position] = payload[i];
        position++;
      end
    end
    return result;
  endfunction

  logic [5139:0] model_codeword [6];
  int            model_blocks [6];
  int            residue_sources [3];

  // Drive slots through the transcoder. Entry i is at G+3 in cycle `at[i]`: its early port goes out one
  // cycle before, its residue selects one cycle after, from a context kept here. Inputs change just after
  // the clock edge, so the design takes them at the next one.
  task automatic run_slots(input logic [2:0] mode, input logic [5:0] marker_ports, input int ports[$], input int at[$]);
    int slot_of [6];
    int previous [6];
    logic [RESIDUE_BITS-1:0] stored [6];
    int entry_slot [$];

    transcoder_mode = mode;
    for (int port = 0; port < 6; port++) begin
      slot_of[port] = 0;
      previous[port] = -100;
      model_blocks[port] = 0;
    end
    for (int index = 0; index < ports.size(); index++) begin
      entry_slot.push_back(slot_of[ports[index]]);
      slot_of[ports[index]] = (slot_of[ports[index]] + 1) % SLOTS;
    end

    for (int now = -1; now <= at[at.size() - 1] + 4; now++) begin
      @(posedge clk);
      #0.1;

      // Residue left by each slot, valid during its G+5
      for (int index = 0; index < ports.size(); index++) begin
        if (at[index] + 2 == now)
          stored[ports[index]] = residue_state;
      end

      early_port <= 3'd7;
      frame_valid <= 1'b0;
      select_feedback <= 1'b0;
      select_bypass <= 1'b0;
      select_context <= 1'b0;
      for (int index = 0; index < ports.size(); index++) begin
        automatic int port = ports[index];
        automatic int slot = entry_slot[index];
        automatic logic wide = mode[port / 2];
        automatic int markers = marker_ports[port] ? marker_blocks_in_slot(SYMBOLS, slot, wide) : 0;
        automatic int data_blocks = new_blocks(SYMBOLS, slot) - markers;

        if (at[index] == now + 1)
          early_port <= 3'(port);

        if (at[index] == now) begin
          automatic logic [7:0] control = '0;
          automatic logic [511:0] payload = '0;
          automatic logic [256:0] new_block;
          for (int block = 0; block < 4 * data_blocks; block++) begin
            control[block] = ($urandom % 3) == 0;
            payload[64*block +: 64] = {$urandom, $urandom};
          end
          frame_valid <= 1'b1;
          frame_port <= 3'(port);
          frame_slot <= 5'(slot);
          frame_marker <= marker_ports[port];
          frame_last <= slot == SLOTS - 1;
          frame_count <= 4'(4 * data_blocks);
          frame_control <= control;
          frame_payload <= payload;
          if (slot == 0)
            model_blocks[port] = 0;
          for (int block = 0; block < new_blocks(SYMBOLS, slot); block++) begin
            if (block < markers) begin
              new_block = marker_block(wide, first_block(SYMBOLS, slot) + block);
            end else begin
              if (block == markers)
                new_block = model_transcode(control[3:0], payload[255:0]);
              else
                new_block = model_transcode(control[7:4], payload[511:256]);
              for (int i = 0; i < 257; i++)
                new_block[i] = model_scramble(port, new_block[i]);
            end
            model_codeword[port][257 * model_blocks[port] +: 257] = new_block;
            model_blocks[port]++;
          end
        end

        if (at[index] + 1 == now && slot != 0) begin
          automatic int distance = at[index] - previous[port];
          if (distance == 1)
            select_feedback <= 1'b1;
          else if (distance <= 3)
            select_bypass <= 1'b1;
          else
            select_context <= 1'b1;
          residue_sources[distance == 1 ? 0 : distance <= 3 ? 1 : 2]++;
          residue_bypass <= stored[port];
          residue_context <= stored[port];
        end
        if (at[index] + 1 == now)
          previous[port] = at[index];
      end
    end
  endtask

  // Slot data checker: compare each slot with the model's codeword bits
  int checked_slots = 0;
  int check_slot_of [6];

  always @(posedge clk) begin
    if (slot_valid && !reset) begin
      automatic int port = slot_port;
      automatic int slot = check_slot_of[port];
      automatic int bits = (slot == SLOTS - 1) ? 10 * DATA_SYMBOLS - 320 * (SLOTS - 1) : 320;
      for (int b = 0; b < bits; b++) begin
        if (slot_data[b] != model_codeword[port][320 * slot + b]) begin
          fail($sformatf("port %0d slot %0d data bit %0d", port, slot, b));
          break;
        end
      end
      if (slot_last != (slot == SLOTS - 1))
        fail("slot_last");
      check_slot_of[port] <= (slot + 1) % SLOTS;
      checked_slots <= checked_slots + 1;
    end
  end

  // ------------------------------------------------------------------------------------------------
  // Register port and register file
  // ------------------------------------------------------------------------------------------------
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [7:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        request;
  logic        request_write;
  logic [5:0]  request_address;
  logic [31:0] request_data;
  logic        acknowledge;
  logic [31:0] read_data;
  logic [5:0]  file_port_enable;
  logic [2:0]  file_pair_mode;
  logic        file_group_idle;
  logic [15:0] file_marker_spacing;
  logic [5:0]  restart_request;
  logic        restart_strobe;
  logic [5:0]  file_running = '0;
  logic [5:0]  credit_idle = 6'b101010;
  logic        dropped_beat = 1'b0;
  logic        errored_frame = 1'b0;
  logic        file_underrun = 1'b0;
  int          strobes = 0;

  register_port u_register_port (
    .clk              (reg_clk),
    .reset            (reg_reset),
    .reg_req          (reg_req),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .request          (request),
    .request_write    (request_write),
    .request_address  (request_address),
    .request_data     (request_data),
    .acknowledge      (acknowledge),
    .acknowledge_data (read_data)
  );

  register_file u_register_file (
    .clk             (clk),
    .reset           (reset),
    .test_enable     (1'b0),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .acknowledge     (acknowledge),
    .read_data       (read_data),
    .port_enable     (file_port_enable),
    .pair_mode       (file_pair_mode),
    .group_idle      (file_group_idle),
    .marker_spacing  (file_marker_spacing),
    .restart_request (restart_request),
    .restart_strobe  (restart_strobe),
    .credit_idle     (credit_idle),
    .dropped_beat    (dropped_beat),
    .errored_frame   (errored_frame),
    .port_running    (file_running),
    .lane_underrun   (file_underrun)
  );

  always @(posedge clk) begin
    if (restart_strobe)
      strobes++;
  end

  logic clear_last = 1'b0;
  int   clears_while_counting = 0;

  always @(posedge clk) begin
    clear_last <= u_register_file.write && u_register_file.access_address == 6'h06 && dropped_beat;
    if (u_register_file.write && u_register_file.access_address == 6'h06 && dropped_beat)
      clears_while_counting++;
    if (clear_last && u_register_file.dropped_count != 16'd0)
      fail("a count landed in the cycle of the clear");
  end

  // reg_rdata is zero whenever reg_ack is low, and reg_ack rises only while reg_req is high
  always @(posedge reg_clk) begin
    if (!reg_reset && !reg_ack && reg_rdata != '0)
      fail("reg_rdata while reg_ack is low");
  end

  task automatic access(input logic write, input logic [7:0] address, input logic [31:0] data, output logic [31:0] result);
    int waited;
    @(posedge reg_clk);
    reg_write <= write;
    reg_addr <= address;
    reg_wdata <= data;
    reg_req <= 1'b1;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (!reg_ack && waited < 40);
    if (waited > 16)
      fail($sformatf("acknowledge took %0d reg_clk cycles", waited));
    result = reg_rdata;
    reg_req <= 1'b0;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (reg_ack && waited < 40);
    if (reg_rdata != '0)
      fail("read data left after the acknowledge");
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    access(1'b1, address, data, ignored);
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] expected, input string name);
    logic [31:0] value;
    access(1'b0, address, '0, value);
    if (value !== expected)
      fail($sformatf("%s reads %h, expected %h", name, value, expected));
  endtask

  task automatic pulse_events(input int dropped, input int errored);
    for (int index = 0; index < dropped || index < errored; index++) begin
      @(posedge clk);
      dropped_beat <= index < dropped;
      errored_frame <= index < errored;
    end
    @(posedge clk);
    dropped_beat <= 1'b0;
    errored_frame <= 1'b0;
  endtask

  task automatic register_checks();
    logic [31:0] value;

    // Reset values and identifier
    expect_register(8'h00, 32'h4F545831, "ID");
    expect_register(8'h04, 32'd0, "PORT_MAP");
    expect_register(8'h08, 32'd0, "PORT_ENABLE");
    expect_register(8'h0C, 32'd4096, "MARKER_SPACING");
    expect_register(8'h10, 32'd0, "PORT_COMMAND");
    expect_register(8'h14, 32'h0001_2A00, "STATUS");
    expect_register(8'h18, 32'd0, "DROPPED_BEATS");
    expect_register(8'h1C, 32'd0, "ERRORED_FRAMES");
    expect_register(8'h24, 32'd0, "unused address");
    expect_register(8'h03, 32'h4F545831, "ID with address bits 1 and 0 set");

    // Map while idle, then refused while a port is enabled
    write_register(8'h04, 32'h0000_0005);
    expect_register(8'h04, 32'd5, "PORT_MAP after write");
    write_register(8'h08, 32'h0000_003F);
    expect_register(8'h08, 32'h3F, "PORT_ENABLE");
    if (file_port_enable != 6'b011101)
      fail($sformatf("port_enable %b with pairs 0 and 2 at 100GbE", file_port_enable));
    write_register(8'h04, 32'h0000_0002);
    expect_register(8'h04, 32'd5, "PORT_MAP after a refused write");
    expect_register(8'h14, 32'h0002_2A00, "STATUS with the refused map write");
    write_register(8'h14, 32'h0000_0000);
    expect_register(8'h14, 32'h0002_2A00, "STATUS after writing zero");
    write_register(8'h14, 32'h0002_0000);
    expect_register(8'h14, 32'h0000_2A00, "STATUS after clearing bit 17");
    write_register(8'h08, 32'h0000_0000);

    // Marker spacing and the restart command
    write_register(8'h0C, 32'h0001_0007);
    if (file_marker_spacing != 16'd7)
      fail("marker_spacing output");
    expect_register(8'h0C, 32'd7, "MARKER_SPACING");
    write_register(8'h10, 32'h0000_0021);
    if (restart_request != 6'h21 || strobes != 1)
      fail("restart request");
    expect_register(8'h10, 32'd0, "PORT_COMMAND reads zero");

    // Running ports, underrun sticky bit
    file_running = 6'b000001;
    @(posedge clk);
    file_underrun <= 1'b1;
    @(posedge clk);
    file_underrun <= 1'b0;
    expect_register(8'h14, 32'h0004_2A01, "STATUS with a running port and an underrun");
    file_running = '0;
    write_register(8'h14, 32'h0004_0000);
    expect_register(8'h14, 32'h0001_2A00, "STATUS after clearing the underrun");

    // Counters count, clear, and saturate
    pulse_events(5, 3);
    expect_register(8'h18, 32'd5, "DROPPED_BEATS");
    expect_register(8'h1C, 32'd3, "ERRORED_FRAMES");
    write_register(8'h18, 32'd0);
    expect_register(8'h18, 32'd0, "DROPPED_BEATS after clear");
    expect_register(8'h1C, 32'd3, "ERRORED_FRAMES kept");
    pulse_events(65540, 0);
    expect_register(8'h18, 32'hFFFF, "DROPPED_BEATS saturated");

    // A counter cleared in the cycle it counts: the clear wins
    dropped_beat <= 1'b1;
    write_register(8'h18, 32'd0);
    dropped_beat <= 1'b0;
    if (clears_while_counting != 1)
      fail("no counter clear seen while counting");

    // reg_rst_n during an open request, then a request in the first cycle after it
    @(posedge reg_clk);
    reg_write <= 1'b1;
    reg_addr <= 8'h0C;
    reg_wdata <= 32'd9;
    reg_req <= 1'b1;
    @(posedge reg_clk);
    reg_reset <= 1'b1;
    reg_req <= 1'b0;
    repeat (2) @(posedge reg_clk);
    reg_reset <= 1'b0;
    expect_register(8'h00, 32'h4F545831, "ID right after the register-port reset");

    // rst_n during an open request: no acknowledge until the core is out of reset
    @(posedge reg_clk);
    reset <= 1'b1;
    reg_write <= 1'b0;
    reg_addr <= 8'h0C;
    reg_req <= 1'b1;
    repeat (30) begin
      @(posedge reg_clk);
      if (reg_ack)
        fail("acknowledge while the core is in reset");
    end
    reset <= 1'b0;
    while (!reg_ack)
      @(posedge reg_clk);
    if (reg_rdata != 32'd4096)
      fail($sformatf("read after core reset gives %0d", reg_rdata));
    reg_req <= 1'b0;
    while (reg_ack)
      @(posedge reg_clk);
  endtask

  // ------------------------------------------------------------------------------------------------
  // Calendar scenarios
  // ------------------------------------------------------------------------------------------------
  task automatic calendar_reset(input logic [2:0] mode);
    reset <= 1'b1;
    enable_request <= '0;
    pair_mode <= mode;
    repeat (4) @(posedge clk);
    reset <= 1'b0;
    @(posedge clk);
  endtask

  task automatic random_schedule(input int seed, input int length);
    int  toggle_at [6];
    void'($urandom(seed));
    for (int port = 0; port < 6; port++)
      toggle_at[port] = $urandom % 700;
    for (int step = 0; step < length; step++) begin
      @(posedge clk);
      for (int port = 0; port < 6; port++) begin
        if (step == toggle_at[port]) begin
          automatic logic turn_on = !enable_request[port];
          enable_request[port] <= turn_on;
          toggle_at[port] = step + (turn_on ? 200 + $urandom % 2500 : 1 + $urandom % 300);
        end
      end
    end
    enable_request <= '0;
    wait_idle();
  endtask

  // Scrambler alone, from its reset state with zero input
  logic [513:0] known_answer;

  scrambler u_known_answer (
    .clk         (clk),
    .reset       (reset),
    .clear       (1'b0),
    .early_port  (3'd0),
    .frame_valid (1'b0),
    .frame_port  (3'd0),
    .data_blocks (2'd1),
    .data_in     ('0),
    .data_out    (known_answer)
  );

  initial begin
    // Scrambler known answer: 128 zero bits from the reset state
    for (int port = 0; port < 6; port++)
      model_state[port] = '1;
    calendar_reset(3'b000);
    @(posedge clk);
    #0.1;
    if (known_answer[63:0] != 64'h03FFFF8000000000 || known_answer[127:64] != 64'hFFEFFFFFFFFFC000)
      fail($sformatf("scrambler known answer %h %h", known_answer[63:0], known_answer[127:64]));

    // Transcoder and scrambler: one port, slots back to back over two marker codewords
    begin
      int ports[$];
      int at[$];
      for (int index = 0; index < 2 * SLOTS; index++) begin
        ports.push_back(0);
        at.push_back(index);
      end
      run_slots(3'b000, 6'b000001, ports, at);
    end

    // Three ports at distances 1 to 7, a 100GbE port with markers among them
    begin
      int ports[$];
      int at[$];
      int now;
      int pattern [10] = '{0, 0, 2, 0, 3, 2, 0, 3, 3, 2};
      for (int port = 0; port < 6; port++)
        model_state[port] = '1;
      calendar_reset(3'b000);
      check_slot_of = '{default: 0};
      now = 0;
      for (int round = 0; round < 12; round++) begin
        for (int index = 0; index < 10; index++) begin
          ports.push_back(pattern[index]);
          at.push_back(now);
          now += (index % 4 == 3) ? 2 : 1;
        end
        now += round % 3;
      end
      run_slots(3'b001, 6'b000101, ports, at);
    end
    if (checked_slots != 2 * SLOTS + 120)
      fail($sformatf("%0d slots checked", checked_slots));
    if (residue_sources[0] == 0 || residue_sources[1] == 0 || residue_sources[2] == 0)
      fail("a residue source was never used");

    // Pacers and the calendar: all 50GbE, all 100GbE, and mixed maps
    calendar_reset(3'b000);
    enable_request <= 6'b111111;
    wait_cycles(2000);
    check_pacers(6'b111111);
    enable_request <= '0;
    wait_idle();

    calendar_reset(3'b111);
    enable_request <= 6'b000001;
    wait_cycles(137);
    enable_request <= 6'b000101;
    wait_cycles(301);
    enable_request <= 6'b010101;
    wait_cycles(1500);
    check_pacers(6'b111111);
    enable_request <= '0;
    wait_idle();

    calendar_reset(3'b010);
    enable_request <= 6'b000100;
    wait_cycles(53);
    enable_request <= 6'b110100;
    wait_cycles(211);
    enable_request <= 6'b110111;
    wait_cycles(1500);
    check_pacers(6'b111111);

    // Disable and enable again while others run: streams resume
    enable_request[4] <= 1'b0;
    wait_cycles(40);
    enable_request[4] <= 1'b1;
    enable_request[2] <= 1'b0;
    wait_cycles(400);
    enable_request[2] <= 1'b1;
    wait_cycles(600);
    enable_request <= '0;
    wait_idle();

    // Fresh start after the group went idle, with another map
    pair_mode <= 3'b101;
    wait_cycles(2);
    enable_request <= 6'b011101;
    wait_cycles(1200);
    check_pacers(6'b111111);
    enable_request <= '0;
    wait_idle();

    // Random enables and disables under every map
    for (int seed = 1; seed <= 16; seed++) begin
      calendar_reset(3'(seed % 8));
      random_schedule(seed, 3000);
    end

    // Two grants of one port in consecutive cycles need contention, which the staggered pacers make
    // rare. This schedule, found by a search, disables a 100GbE port while port 4 waits in its window.
    calendar_reset(3'b101);
    begin
      int events [9][3] = '{'{72, 3, 1}, '{285, 2, 1}, '{334, 4, 1}, '{401, 1, 0}, '{431, 1, 1},
                            '{506, 0, 1}, '{938, 0, 0}, '{959, 0, 1}, '{1300, 6, 0}};
      int start;
      start = cycle;
      for (int index = 0; index < 9; index++) begin
        while (cycle - start < events[index][0])
          @(posedge clk);
        #0.1;
        if (events[index][1] < 6)
          enable_request[events[index][1]] = events[index][2][0];
      end
    end
    enable_request <= '0;
    wait_idle();

    for (int distance = 1; distance <= 6; distance++) begin
      if (grant_distance_seen[distance] == 0)
        fail($sformatf("no two grants of one port %0d cycles apart", distance));
    end

    // Register port
    calendar_reset(3'b000);
    reg_reset <= 1'b0;
    register_checks();

    $display("grant distances 1 to 7: %0d %0d %0d %0d %0d %0d %0d", grant_distance_seen[1], grant_distance_seen[2],
             grant_distance_seen[3], grant_distance_seen[4], grant_distance_seen[5], grant_distance_seen[6], grant_distance_seen[7]);
    $display("residue sources: feedback %0d, bypass %0d, context %0d", residue_sources[0], residue_sources[1],
             residue_sources[2]);
    $display("back_tb: %0d grants, %0d transcoded slots, lane words %0d %0d %0d %0d %0d %0d", grants_total,
             checked_slots, lane_words[0], lane_words[1], lane_words[2], lane_words[3], lane_words[4], lane_words[5]);
    if (errors == 0)
      $display("PASS");
    else
      $display("FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #5ms;
    $display("FAIL: watchdog");
    $finish;
  end

endmodule
