// Unit test of ingress, staging buffer, waited-frame readiness and frame stage against a block-level model
`timescale 1ns/1ps

module front_tb;

  localparam int SYMBOLS = 32;
  localparam int SLOTS = (544 + SYMBOLS - 1) / SYMBOLS;
  localparam int JITTER = 3;

  logic clk = 1'b0;
  logic reset = 1'b1;
  always #0.4444 clk = !clk;

  // Design
  logic         egress_valid;
  logic         egress_ready;
  logic [319:0] egress_data;
  logic [2:0]   egress_port;
  logic         egress_sop;
  logic         egress_eop;
  logic [5:0]   egress_empty;
  logic         egress_error;
  logic         egress_credit_valid;
  logic [2:0]   egress_credit_port;

  logic [5:0]   port_enable;
  logic [2:0]   pair_mode;
  logic         group_idle;
  logic [5:0]   port_active;
  logic [5:0]   credit_idle;
  logic         dropped_beat;
  logic         errored_frame;

  logic         grant_valid;
  logic [2:0]   grant_port;
  logic [4:0]   grant_slot;
  logic         grant_marker;
  logic [3:0]   grant_blocks;
  logic         grant_last;

  logic         early_valid;
  logic [2:0]   early_port;
  logic         early_first;
  logic         frame_valid;
  logic [2:0]   frame_port;
  logic [4:0]   frame_slot;
  logic         frame_marker;
  logic         frame_last;
  logic [3:0]   frame_count;
  logic [7:0]   frame_control;
  logic [511:0] frame_payload;

  logic [5:0][7:0] ring_count;
  logic [5:0][5:0] queue_used;
  logic            abandon_valid;
  logic [2:0]      abandon_port;
  logic            beat_valid;
  logic [2:0]      beat_port;
  logic [2:0]      beat_blocks;
  logic [319:0]    beat_data;
  logic            beat_sop;
  logic            beat_close;
  logic            beat_error;
  logic [7:0]      beat_frame_blocks;
  logic [2:0]      beat_last_bytes;
  logic            fcs_valid;
  logic [31:0]     fcs_value;
  logic [5:0]      open_frame;
  logic [5:0][2:0] open_due;
  logic [5:0][2:0] open_phase;
  logic [5:0]      open_late;
  logic [5:0]      start_ready;
  logic [5:0]      frame_ready;
  logic            read_valid;
  logic [2:0]      read_port;
  logic [2:0]      read_bank;
  logic [2:0]      read_offered;
  logic [7:0]      read_visible;
  logic [319:0]    read_data;
  logic            accept_valid;
  logic [2:0]      accept_port;
  logic [2:0]      accept_blocks;
  logic [5:0]      queue_waiting;
  logic [7:0]      head_blocks;
  logic [2:0]      head_last_bytes;
  logic            head_error;
  logic            start_valid;
  logic [2:0]      start_port;
  logic [5:0]      open_started;
  logic            finish_valid;
  logic [2:0]      finish_port;
  logic            fcs_capture;
  logic [31:0]     finish_fcs;

  ingress ingress (.*);
  staging_buffer staging_buffer (.*);
  waited_ready waited_ready (.*);
  frame_stage #(.SYMBOLS(SYMBOLS), .GRANT_JITTER(JITTER)) frame_stage (.*, .start_ready(frame_ready));

  localparam int FRAMES = 2048;
  localparam int FIFO = 512;

  // Frames: contents follow from the frame number
  int          frame_size [FRAMES];
  bit          frame_mark_error [FRAMES];
  bit          frame_must_error [FRAMES];
  bit          frame_may_error [FRAMES];
  bit          frame_dropped [FRAMES];
  int          frame_eop_cycle [FRAMES];
  int          frame_line_cycle [FRAMES];
  int          frame_total;

  function automatic logic [7:0] frame_byte(input int frame, input int index);
    logic [31:0] value;
    value = 32'(frame) * 32'd2654435761 + 32'(index) * 32'd40503;
    return value[23:16] ^ value[7:0];
  endfunction

  // Reference CRC-32, one bit at a time
  function automatic logic [31:0] frame_fcs(input int frame);
    logic [31:0] state;
    logic [7:0]  data;
    logic        feedback;
    state = 32'hFFFF_FFFF;
    for (int index = 0; index < frame_size[frame]; index++) begin
      data = frame_byte(frame, index);
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        feedback = state[0] ^ data[bit_index];
        state = state >> 1;
        if (feedback)
          state = state ^ 32'hEDB8_8320;
      end
    end
    return ~state;
  endfunction

  int cycle;
  int failures;

  task automatic fail(input string message);
    failures++;
    if (failures <= 20)
      $display("FAIL cycle %0d: %s", cycle, message);
  endtask

  always @(posedge clk)
    cycle <= cycle + 1;

  // Per-port frame lists
  int send_list [6][FIFO];
  int send_head [6];
  int send_tail [6];
  int expect_list [6][FIFO];
  int expect_head [6];
  int expect_tail [6];

  function automatic int waiting_to_send(input int port);
    return send_tail[port] - send_head[port];
  endfunction

  function automatic int waiting_to_check(input int port);
    return expect_tail[port] - expect_head[port];
  endfunction

  // Test settings
  int       pause_percent;
  int       spacing_least;
  int       spacing_most;
  bit [5:0] sending;
  bit [5:0] granting;
  int       late_port;
  int       late_frame;
  int       late_gap;
  bit       late_after_start;
  int       overrun_port;
  int       error_percent;
  int       max_size;

  // Sender: one beat a cycle for the group. The beats of a frame go back to back, and the next frame,
  // of any port, starts only after the last beat of the one before. A frame starts with credits for
  // all its beats or for the port's whole allowance, and a longer frame waits for credits in mid-frame.
  int credits [6];
  int beat_index [6];
  int first_cycle [6];
  int frames_sent [6];
  int dropped_expected;
  int dropped_seen;
  int errored_seen;
  int late_beats;
  int credit_waits;
  int send_port;
  int current_port;
  int next_start;
  bit send_overrun;
  bit excused [6];

  function automatic int beat_count(input int frame);
    return (frame_size[frame] + 39) / 40;
  endfunction

  function automatic int allowance(input int port);
    return (pair_mode[port / 2] && port % 2 == 0) ? 42 : 21;
  endfunction

  function automatic bit ready_to_start(input int port);
    int frame;
    int needed;
    if (!sending[port] || waiting_to_send(port) == 0 || beat_index[port] != 0)
      return 1'b0;
    frame = send_list[port][send_head[port] % FIFO];
    needed = (beat_count(frame) < allowance(port)) ? beat_count(frame) : allowance(port);
    return credits[port] >= needed;
  endfunction

  always @(posedge clk) begin
    int best;
    int ready_ports;
    int pick;
    int frame;
    int beat;
    int last;
    bit overrun;
    bit held;
    if (reset) begin
      egress_valid <= 1'b0;
      current_port = -1;
      next_start = 0;
    end else begin
      if (egress_credit_valid)
        credits[egress_credit_port]++;

      // The beat offered last cycle was accepted at this edge
      if (egress_valid && egress_ready) begin
        frame = send_list[send_port][send_head[send_port] % FIFO];
        if (beat_index[send_port] == 0)
          first_cycle[send_port] = cycle - 1;
        if (!send_overrun)
          credits[send_port]--;
        beat_index[send_port]++;
        if (beat_index[send_port] == beat_count(frame)) begin
          frame_eop_cycle[frame] = cycle - 1;
          send_head[send_port]++;
          beat_index[send_port] = 0;
          frames_sent[send_port]++;
          current_port = -1;
          next_start = cycle + $urandom_range(spacing_most, spacing_least);
        end
      end

      // A port that stops sending leaves its frame unfinished
      if (current_port >= 0 && !sending[current_port])
        current_port = -1;

      best = -1;
      overrun = 1'b0;
      if (current_port >= 0) begin
        overrun = current_port == overrun_port && credits[current_port] == 0;
        frame = send_list[current_port][send_head[current_port] % FIFO];
        held = current_port == late_port && frames_sent[current_port] == late_frame;
        if (late_after_start)
          held = held && frame_line_cycle[frame] != 0 && cycle < frame_line_cycle[frame] + late_gap;
        else
          held = held && beat_index[current_port] == 2 && cycle < first_cycle[current_port] + 2 + late_gap;
        if (credits[current_port] <= 0 && !overrun) begin
          excused[current_port] = 1'b1;
          credit_waits++;
        end
        if ((credits[current_port] > 0 || overrun) && !held)
          best = current_port;
      end else if (cycle >= next_start && $urandom_range(99) >= pause_percent) begin
        ready_ports = 0;
        for (int port = 0; port < 6; port++)
          if (ready_to_start(port))
            ready_ports++;
        if (ready_ports > 0) begin
          pick = $urandom_range(ready_ports - 1);
          for (int port = 0; port < 6; port++)
            if (ready_to_start(port)) begin
              if (pick == 0)
                best = port;
              pick--;
            end
          current_port = best;
          excused[best] = best == late_port && frames_sent[best] == late_frame;
        end
      end

      if (best >= 0) begin
        frame = send_list[best][send_head[best] % FIFO];
        beat = beat_index[best];
        last = beat_count(frame) - 1;
        for (int byte_index = 0; byte_index < 40; byte_index++)
          egress_data[8*byte_index +: 8] <= (40 * beat + byte_index < frame_size[frame]) ?
                                            frame_byte(frame, 40 * beat + byte_index) : 8'hA5;
        egress_valid <= 1'b1;
        egress_port <= 3'(best);
        egress_sop <= beat == 0;
        egress_eop <= beat == last;
        egress_empty <= (beat == last) ? 6'(40 * (last + 1) - frame_size[frame]) : 6'd0;
        egress_error <= (beat == last) && frame_mark_error[frame];
        send_port = best;
        send_overrun = overrun;
        if (beat > 0 && cycle > first_cycle[best] + beat && !excused[best])
          late_beats++;
        if (beat == 0 && !frame_dropped[frame]) begin
          expect_list[best][expect_tail[best] % FIFO] = frame;
          expect_tail[best]++;
        end
        if (overrun) begin
          frame_must_error[frame] = 1'b1;
          dropped_expected++;
          overrun_port = -1;
          excused[best] = 1'b1;
        end
      end else begin
        egress_valid <= 1'b0;
      end
    end
  end

  // Calendar: each port's slots fall due at its lane's pace, and the oldest is granted within JITTER cycles
  int slot_index [6];
  int codeword [6];
  int pace [6];
  int due_list [6][16];
  int due_head [6];
  int due_tail [6];
  int marker_spacing;
  int max_delay;

  function automatic int blocks_of(input int port, input int slot, input bit marker);
    int first_bit;
    int end_bit;
    int blocks;
    first_bit = 10 * SYMBOLS * slot;
    end_bit = 10 * SYMBOLS * (slot + 1);
    if (end_bit > 5140)
      end_bit = 5140;
    blocks = 4 * ((end_bit + 256) / 257 - (first_bit + 256) / 257);
    if (marker) begin
      if (pair_mode[port / 2])
        blocks = (slot < 4) ? 0 : (slot == 4) ? 8 : blocks;
      else if (slot == 0)
        blocks = 4;
    end
    return blocks;
  endfunction

  always @(posedge clk) begin
    int best;
    int period;
    int due_ports;
    int pick;
    bit marker;
    if (reset) begin
      grant_valid <= 1'b0;
    end else begin
      for (int port = 0; port < 6; port++) begin
        if (!granting[port]) begin
          due_head[port] = due_tail[port];
        end else begin
          period = (pair_mode[port / 2] && port % 2 == 0) ? 1440 : 2880;
          pace[port] += 425;
          if (pace[port] >= period) begin
            pace[port] -= period;
            due_list[port][due_tail[port] % 16] = cycle;
            due_tail[port]++;
          end
        end
      end
      best = -1;
      for (int port = 0; port < 6; port++)
        if (due_tail[port] != due_head[port] &&
            (best < 0 || due_list[port][due_head[port] % 16] < due_list[best][due_head[best] % 16]))
          best = port;
      // Below the delay bound the calendar may grant any due port, or none
      if (best >= 0 && cycle - due_list[best][due_head[best] % 16] < JITTER) begin
        due_ports = 0;
        for (int port = 0; port < 6; port++)
          if (due_tail[port] != due_head[port])
            due_ports++;
        pick = $urandom_range(due_ports);
        best = -1;
        for (int port = 0; port < 6; port++)
          if (due_tail[port] != due_head[port]) begin
            if (pick == 0)
              best = port;
            pick--;
          end
      end
      if (best >= 0) begin
        if (cycle - due_list[best][due_head[best] % 16] > max_delay)
          max_delay = cycle - due_list[best][due_head[best] % 16];
        due_head[best]++;
        marker = (codeword[best] % marker_spacing) == 0;
        grant_valid <= 1'b1;
        grant_port <= 3'(best);
        grant_slot <= 5'(slot_index[best]);
        grant_marker <= marker;
        grant_blocks <= 4'(blocks_of(best, slot_index[best], marker));
        grant_last <= slot_index[best] == SLOTS - 1;
        if (slot_index[best] == SLOTS - 1) begin
          slot_index[best] = 0;
          codeword[best]++;
        end else begin
          slot_index[best]++;
        end
      end else begin
        grant_valid <= 1'b0;
      end
    end
  end

  // Grants seen at the frame outputs three cycles later
  int last_grant [6];
  int distance_count [8];
  int grant_trace_port [$];
  int grant_trace_blocks [$];
  int grant_trace_cycle [$];
  bit grant_trace_alone [$];

  // A grant finds a frame's first beat alone when the beat is being written into an empty ring. No cycle
  // after that beat has passed, so the frame has not waited, whatever the port's frame before it did.
  always @(posedge clk) begin
    if (!reset && grant_valid) begin
      if (cycle - last_grant[grant_port] < 8)
        distance_count[cycle - last_grant[grant_port]]++;
      last_grant[grant_port] = cycle;
      grant_trace_port.push_back(int'(grant_port));
      grant_trace_blocks.push_back(int'(grant_blocks));
      grant_trace_cycle.push_back(cycle);
      grant_trace_alone.push_back(beat_valid && beat_sop && beat_port == grant_port && ring_count[grant_port] == 8'd0);
    end
  end

  // Earliest safe start position in a slot for a frame with five blocks at hand, found by following
  // the holdover over three codewords with five ring blocks a grant and eight blocks of room
  function automatic int first_beat_position(input int slot);
    int count;
    int held;
    bit short;
    count = blocks_of(0, slot, 1'b0);
    for (int position = 0; position < count; position++) begin
      held = 5 - (count - 1 - position);
      short = held < 0;
      for (int step = 1; step <= 3 * SLOTS && !short; step++) begin
        held = (held + 5 > 8) ? 8 : held + 5;
        if (held < blocks_of(0, (slot + step) % SLOTS, 1'b0))
          short = 1'b1;
        held -= blocks_of(0, (slot + step) % SLOTS, 1'b0);
      end
      if (!short)
        return position;
    end
    return -1;
  endfunction

  // Start positions seen for a frame on an idle port whose first beat was alone at the grant
  bit watch_starts;
  int start_seen [2][32];
  int start_count [2][32];

  // Receiver: decodes each port's blocks back into frames
  bit          in_frame [6];
  logic [7:0]  received [6][2048];
  int          received_count [6];
  int          gap_needed [6];
  int          gap_seen [6];
  int          frames_checked [6];
  int          excess_idle;
  int          error_blocks;
  int          slot_cycle;

  task automatic check_frame(input int port, input bit errored);
    int frame;
    logic [31:0] fcs;
    if (waiting_to_check(port) == 0) begin
      fail($sformatf("port %0d: frame with no frame sent", port));
      return;
    end
    frame = expect_list[port][expect_head[port] % FIFO];
    expect_head[port]++;
    frames_checked[port]++;
    if (errored) begin
      if (!frame_must_error[frame] && !frame_may_error[frame] && !frame_mark_error[frame])
        fail($sformatf("port %0d: frame %0d ended with an error block", port, frame));
      return;
    end
    if (frame_must_error[frame] || frame_mark_error[frame]) begin
      fail($sformatf("port %0d: frame %0d should have ended with an error block", port, frame));
      return;
    end
    if (received_count[port] != frame_size[frame] + 4) begin
      fail($sformatf("port %0d: frame %0d has %0d bytes, sent %0d", port, frame,
                     received_count[port], frame_size[frame] + 4));
      return;
    end
    for (int index = 0; index < frame_size[frame]; index++)
      if (received[port][index] != frame_byte(frame, index)) begin
        fail($sformatf("port %0d: frame %0d byte %0d differs", port, frame, index));
        return;
      end
    fcs = frame_fcs(frame);
    for (int index = 0; index < 4; index++)
      if (received[port][frame_size[frame] + index] != fcs[8*index +: 8])
        fail($sformatf("port %0d: frame %0d FCS byte %0d differs", port, frame, index));
  endtask

  always @(posedge clk) begin
    int port;
    int length;
    int wide;
    int started_at;
    bit alone;
    logic [63:0] block;
    if (!reset && frame_valid) begin
      port = int'(frame_port);
      alone = 1'b0;
      if (grant_trace_port.size() == 0) begin
        fail("slot without a grant");
      end else begin
        if (port != grant_trace_port[0] || int'(frame_count) != grant_trace_blocks[0] ||
            cycle - grant_trace_cycle[0] != 3)
          fail("slot out of step with the grants");
        slot_cycle = grant_trace_cycle[0];
        alone = grant_trace_alone[0];
        grant_trace_port.delete(0);
        grant_trace_blocks.delete(0);
        grant_trace_cycle.delete(0);
        grant_trace_alone.delete(0);
      end
      alone = alone && watch_starts && !in_frame[port] && gap_seen[port] >= gap_needed[port] &&
              waiting_to_check(port) == 1 && frame_count != 4'd0 && !frame_marker;
      started_at = -1;
      for (int position = 0; position < 8; position++)
        if (position >= int'(frame_count) && (frame_payload[64*position +: 64] != 64'd0 || frame_control[position]))
          fail("block beyond the slot's count is not zero");

      for (int position = 0; position < int'(frame_count); position++) begin
        block = frame_payload[64*position +: 64];
        if (!frame_control[position]) begin
          if (!in_frame[port])
            fail($sformatf("port %0d: data block outside a frame", port));
          for (int index = 0; index < 8; index++) begin
            if (received_count[port] < 2048)
              received[port][received_count[port]] = block[8*index +: 8];
            received_count[port]++;
          end
        end else if (block == 64'h1E) begin
          if (in_frame[port])
            fail($sformatf("port %0d: idle block inside a frame", port));
          gap_seen[port]++;
          if (gap_seen[port] > gap_needed[port] && waiting_to_check(port) > 0 &&
              frame_eop_cycle[expect_list[port][expect_head[port] % FIFO]] != 0 &&
              frame_eop_cycle[expect_list[port][expect_head[port] % FIFO]] + 3 <= slot_cycle)
            excess_idle++;
        end else if (block == 64'hD555_5555_5555_5578) begin
          if (in_frame[port])
            fail($sformatf("port %0d: start block inside a frame", port));
          if (gap_seen[port] < gap_needed[port])
            fail($sformatf("port %0d: gap of %0d idle blocks, %0d needed", port, gap_seen[port], gap_needed[port]));
          in_frame[port] = 1;
          received_count[port] = 0;
          if (waiting_to_check(port) > 0)
            frame_line_cycle[expect_list[port][expect_head[port] % FIFO]] = cycle;
          if (started_at < 0)
            started_at = position;
        end else if (block == {{8{7'h1E}}, 8'h1E}) begin
          error_blocks++;
          if (in_frame[port])
            check_frame(port, 1'b1);
          else
            fail($sformatf("port %0d: error block outside a frame", port));
          in_frame[port] = 0;
          gap_needed[port] = 2;
          gap_seen[port] = 0;
        end else begin
          case (block[7:0])
            8'h87: length = 0;
            8'h99: length = 1;
            8'hAA: length = 2;
            8'hB4: length = 3;
            8'hCC: length = 4;
            8'hD2: length = 5;
            8'hE1: length = 6;
            8'hFF: length = 7;
            default: length = -1;
          endcase
          if (length < 0 || !in_frame[port]) begin
            fail($sformatf("port %0d: unexpected control block %h", port, block));
          end else begin
            for (int index = 0; index < length; index++) begin
              if (received_count[port] < 2048)
                received[port][received_count[port]] = block[8*(index+1) +: 8];
              received_count[port]++;
            end
            for (int index = length + 1; index < 8; index++)
              if (block[8*index +: 8] != 8'd0)
                fail($sformatf("port %0d: terminate block not zero after its data", port));
            check_frame(port, 1'b0);
          end
          in_frame[port] = 0;
          gap_needed[port] = (length <= 3) ? 1 : 2;
          gap_seen[port] = 0;
        end
      end

      if (alone) begin
        wide = (pair_mode[port / 2] && port % 2 == 0) ? 1 : 0;
        if (started_at < 0)
          fail($sformatf("port %0d: frame on an empty ring did not start in slot %0d with its first beat", port,
                         frame_slot));
        else if (started_at != first_beat_position(int'(frame_slot)))
          fail($sformatf("port %0d: frame with its first beat alone started at position %0d of slot %0d, not %0d",
                         port, started_at, frame_slot, first_beat_position(int'(frame_slot))));
        start_seen[wide][frame_slot] = started_at;
        start_count[wide][frame_slot]++;
      end
    end

    if (!reset && early_valid) begin
      if (grant_trace_port.size() == 0)
        fail("early slot without a grant");
      else if (int'(early_port) != grant_trace_port[0] || cycle - grant_trace_cycle[0] != 2)
        fail("early slot out of step with the grants");
    end
  end

  // No unknown value on the outputs once out of reset
  always @(posedge clk) begin
    if (!reset && cycle > 3) begin
      if ($isunknown({egress_ready, egress_credit_valid, egress_credit_port, credit_idle, dropped_beat, errored_frame,
                      early_valid, frame_valid, port_active}))
        fail("unknown value on a control output");
      if (early_valid && $isunknown({early_port, early_first}))
        fail("unknown value on the early slot");
      if (frame_valid && $isunknown({frame_port, frame_slot, frame_marker, frame_last, frame_count, frame_control,
                                     frame_payload}))
        fail("unknown value in a slot's blocks");
    end
  end

  always @(posedge clk) begin
    if (!reset && dropped_beat)
      dropped_seen++;
    if (!reset && errored_frame)
      errored_seen++;
  end

  // Frame generation
  function automatic int new_frame(input int port, input int size);
    int frame;
    frame = frame_total % FRAMES;
    frame_total++;
    frame_size[frame] = size;
    frame_mark_error[frame] = 1'b0;
    frame_must_error[frame] = 1'b0;
    frame_may_error[frame] = 1'b0;
    frame_dropped[frame] = 1'b0;
    frame_eop_cycle[frame] = 0;
    frame_line_cycle[frame] = 0;
    send_list[port][send_tail[port] % FIFO] = frame;
    send_tail[port]++;
    return frame;
  endfunction

  task automatic queue_frames(input int port, input int frames, input int error_rate);
    int frame;
    int size;
    for (int index = 0; index < frames; index++) begin
      case ($urandom_range(9))
        0: size = 77;
        1: size = 80;
        2: size = 81;
        3: size = 60;
        4: size = 121 + 40 * $urandom_range(2);
        default: size = $urandom_range(60, max_size);
      endcase
      if (port == late_port && waiting_to_send(port) + frames_sent[port] == late_frame)
        size = 1000;
      frame = new_frame(port, size);
      frame_mark_error[frame] = $urandom_range(99) < error_rate;
      frame_may_error[frame] = size == 1000 && port == late_port;
    end
  endtask

  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic wait_drained(input int limit);
    int waited;
    bit busy;
    waited = 0;
    busy = 1;
    while (waited < limit && busy) begin
      busy = 0;
      for (int port = 0; port < 6; port++)
        if (waiting_to_send(port) != 0 || waiting_to_check(port) != 0)
          busy = 1;
      @(negedge clk);
      waited++;
    end
    for (int port = 0; port < 6; port++)
      if (waiting_to_send(port) != 0 || waiting_to_check(port) != 0)
        fail($sformatf("port %0d: %0d frames not sent, %0d not received", port,
                       waiting_to_send(port), waiting_to_check(port)));
  endtask

  // Bring the group up with a port map and the given ports enabled
  task automatic start_group(input logic [2:0] mode, input logic [5:0] ports);
    port_enable = '0;
    sending = '0;
    granting = '0;
    wait_cycles(4);
    group_idle = 1'b1;
    wait_cycles(2);
    pair_mode = mode;
    wait_cycles(1);
    group_idle = 1'b0;
    for (int port = 0; port < 6; port++) begin
      credits[port] = 0;
      beat_index[port] = 0;
      slot_index[port] = 0;
      codeword[port] = 0;
      pace[port] = (96 * port * 425) % (((mode[port / 2] && port % 2 == 0) ? 1440 : 2880));
      in_frame[port] = 0;
      gap_needed[port] = 0;
      gap_seen[port] = 0;
      send_head[port] = send_tail[port];
      expect_head[port] = expect_tail[port];
    end
    port_enable = ports;
    granting = ports;
    wait_cycles(200);
    for (int port = 0; port < 6; port++)
      if (ports[port] && credits[port] != ((mode[port / 2] && port % 2 == 0) ? 42 : 21))
        fail($sformatf("port %0d: %0d credits after enable", port, credits[port]));
    sending = ports;
  endtask

  function automatic logic [5:0] used_ports(input logic [2:0] mode);
    logic [5:0] ports;
    for (int port = 0; port < 6; port++)
      ports[port] = !(mode[port / 2] && port % 2 == 1);
    return ports;
  endfunction

  task automatic run_traffic(input string name, input logic [2:0] mode, input int frames, input int spacing,
                             input int pause, input int limit);
    logic [5:0] ports;
    int before_checked;
    int before_excess;
    int checked;
    ports = used_ports(mode);
    spacing_least = 0;
    spacing_most = spacing;
    pause_percent = pause;
    before_excess = excess_idle;
    before_checked = 0;
    for (int port = 0; port < 6; port++)
      before_checked += frames_checked[port];
    start_group(mode, ports);
    for (int port = 0; port < 6; port++)
      if (ports[port])
        queue_frames(port, frames * ((mode[port / 2] && port % 2 == 0) ? 2 : 1), error_percent);
    wait_drained(limit);
    checked = 0;
    for (int port = 0; port < 6; port++)
      checked += frames_checked[port];
    $display("%s: %0d frames, %0d idle blocks beyond the gap while a frame waited", name,
             checked - before_checked, excess_idle - before_excess);
  endtask

  // One port alone with short frames far apart, so that every frame finds an empty ring
  task automatic first_beat_run(input logic [2:0] mode, input int port, input int frames);
    int frame;
    start_group(mode, 6'(1 << port));
    spacing_least = 30;
    spacing_most = 70;
    pause_percent = 0;
    for (int batch = 0; batch < frames; batch += 100) begin
      for (int index = 0; index < 100; index++)
        frame = new_frame(port, $urandom_range(60, 120));
      wait_drained(10000);
    end
    spacing_least = 0;
    spacing_most = 0;
  endtask

  task automatic report_first_beat(input int wide);
    string line;
    line = "";
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (blocks_of(0, slot, 1'b0) == 0)
        line = {line, " -"};
      else if (start_count[wide][slot] == 0)
        fail($sformatf("%0sGbE: no frame found its first beat alone at a grant of slot %0d",
                       (wide != 0) ? "100" : "50", slot));
      else
        line = {line, $sformatf(" %0d", start_seen[wide][slot])};
    end
    $display("%0sGbE, first beat alone on an empty ring, start position in slots 0 to %0d:%s",
             (wide != 0) ? "100" : "50", SLOTS - 1, line);
    line = "";
    for (int slot = 0; slot < SLOTS; slot++)
      line = {line, $sformatf(" %0d", start_count[wide][slot])};
    $display("%0sGbE, frames seen by slot:%s", (wide != 0) ? "100" : "50", line);
  endtask

  initial begin
    int frame;
    int gap_from;
    cycle = 0;
    failures = 0;
    frame_total = 0;
    egress_valid = 1'b0;
    grant_valid = 1'b0;
    port_enable = '0;
    pair_mode = '0;
    group_idle = 1'b0;
    sending = '0;
    granting = '0;
    late_port = -1;
    late_frame = -1;
    late_gap = 40;
    late_after_start = 1'b1;
    overrun_port = -1;
    error_percent = 0;
    marker_spacing = 3;
    max_size = 400;
    pause_percent = 0;
    spacing_least = 0;
    spacing_most = 0;
    watch_starts = 1'b1;
    max_delay = 0;
    dropped_expected = 0;
    dropped_seen = 0;
    errored_seen = 0;
    late_beats = 0;
    credit_waits = 0;
    excess_idle = 0;
    error_blocks = 0;
    for (int port = 0; port < 6; port++) begin
      send_head[port] = 0;
      send_tail[port] = 0;
      expect_head[port] = 0;
      expect_tail[port] = 0;
      due_head[port] = 0;
      due_tail[port] = 0;
      frames_checked[port] = 0;
      frames_sent[port] = 0;
      received_count[port] = 0;
    end
    for (int wide = 0; wide < 2; wide++)
      for (int slot = 0; slot < 32; slot++) begin
        start_seen[wide][slot] = -1;
        start_count[wide][slot] = 0;
      end

    wait_cycles(5);
    reset = 1'b0;
    wait_cycles(3);

    // Backlogged traffic, senders as fast as credits allow
    run_traffic("mixed, backlogged", 3'b001, 40, 0, 0, 12000);
    run_traffic("all 100GbE, backlogged", 3'b111, 30, 0, 0, 10000);

    // Frames up to the largest size, apart so that rings run empty. A 50GbE frame of more than 21
    // beats waits for credits in mid-frame.
    max_size = 1518;
    run_traffic("all 50GbE, frames apart", 3'b000, 12, 60, 20, 30000);
    run_traffic("mixed, frames apart", 3'b010, 12, 60, 20, 30000);
    max_size = 400;

    // Frames on an empty ring, with their first beat alone at a grant of every slot index
    marker_spacing = 1000;
    first_beat_run(3'b000, 1, 1500);
    first_beat_run(3'b100, 4, 800);
    marker_spacing = 3;
    report_first_beat(0);
    report_first_beat(1);

    // Marked frames and a frame with a gap between its beats
    watch_starts = 1'b0;
    error_percent = 20;
    late_port = 3;
    late_frame = frames_sent[3] + 4;
    run_traffic("errors", 3'b001, 16, 20, 10, 12000);
    error_percent = 0;
    late_port = -1;

    // A gap of 160 cycles on an idle port once the frame's start block is on the line: the frame runs
    // dry and ends with an error block, and the rest of it is discarded. The ring holds at most 105
    // blocks, which the port takes in about 151 cycles.
    start_group(3'b000, 6'b001000);
    late_port = 3;
    late_frame = frames_sent[3];
    late_gap = 160;
    frame = new_frame(3, 1000);
    frame_must_error[frame] = 1'b1;
    queue_frames(3, 3, 0);
    wait_drained(4000);
    if (frame_line_cycle[frame] == 0 || frame_eop_cycle[frame] < frame_line_cycle[frame] + late_gap)
      fail($sformatf("port 3: frame %0d was not held %0d cycles after its start block", frame, late_gap));
    $display("late beat after the start on port 3: start block in cycle %0d, last beat in cycle %0d",
             frame_line_cycle[frame], frame_eop_cycle[frame]);

    // A gap of 40 cycles after the second beat, with no grant before the gap: the frame has waited
    // before its start, its ring of ten blocks is short of 56, and it must arrive whole. Grants come
    // back ten cycles into the gap, so a start on the credits alone would run dry.
    start_group(3'b000, 6'b001000);
    granting = '0;
    late_after_start = 1'b0;
    late_frame = frames_sent[3];
    late_gap = 40;
    frame = new_frame(3, 1000);
    queue_frames(3, 3, 0);
    while (beat_index[3] != 2)
      @(negedge clk);
    gap_from = first_cycle[3] + 2;
    wait_cycles(10);
    granting = 6'b001000;
    wait_drained(4000);
    if (frame_line_cycle[frame] == 0 || frame_line_cycle[frame] < gap_from)
      fail($sformatf("port 3: frame %0d started before its gap", frame));
    $display("late beat before the start on port 3: gap from cycle %0d, start block in cycle %0d",
             gap_from, frame_line_cycle[frame]);
    late_after_start = 1'b1;
    late_port = -1;

    // Beats to a disabled port are dropped
    start_group(3'b000, 6'b000001);
    sending = 6'b000011;
    frame = new_frame(1, 100);
    frame_dropped[frame] = 1'b1;
    credits[1] = 10;
    dropped_expected += 3;
    queue_frames(0, 4, 0);
    wait_cycles(100);
    send_head[1] = send_tail[1];
    wait_drained(4000);

    // Credit overrun: with no grants no credit comes back, and the beat beyond the credits ends its frame
    start_group(3'b000, 6'b000100);
    granting = '0;
    frame = new_frame(2, 1500);
    queue_frames(2, 3, 0);
    overrun_port = 2;
    while (overrun_port >= 0)
      @(negedge clk);
    wait_cycles(20);
    granting = 6'b000100;
    wait_drained(8000);

    // A port disabled in mid-frame ends the cut frame with an error block
    start_group(3'b000, 6'b010000);
    frame = new_frame(4, 1500);
    frame_must_error[frame] = 1'b1;
    wait_cycles(60);
    sending = '0;
    wait_cycles(4);
    port_enable = '0;
    wait_cycles(10);
    granting = '0;
    while (!credit_idle[4])
      @(negedge clk);
    send_head[4] = send_tail[4];
    beat_index[4] = 0;
    credits[4] = 0;
    wait_cycles(20);
    port_enable = 6'b010000;
    granting = 6'b010000;
    wait_cycles(60);
    if (credits[4] != 21)
      fail($sformatf("port 4: %0d credits after enabling again", credits[4]));
    sending = 6'b010000;
    queue_frames(4, 4, 0);
    wait_drained(4000);

    port_enable = '0;
    wait_cycles(10);

    $display("grants of one port 1 to 4 cycles apart: %0d, %0d, %0d, %0d", distance_count[1], distance_count[2],
             distance_count[3], distance_count[4]);
    $display("largest grant delay %0d cycles, %0d error blocks, %0d errored-frame pulses, %0d beats dropped",
             max_delay, error_blocks, errored_seen, dropped_seen);
    $display("%0d cycles in which a frame waited for a credit in mid-frame", credit_waits);
    if (dropped_seen != dropped_expected)
      fail($sformatf("%0d beats dropped, %0d expected", dropped_seen, dropped_expected));
    if (errored_seen != error_blocks)
      fail($sformatf("%0d errored-frame pulses for %0d error blocks", errored_seen, error_blocks));
    if (late_beats != 0)
      fail("the sender model missed a beat deadline");
    if (failures == 0)
      $display("front_tb PASS");
    else
      $display("front_tb FAIL (%0d)", failures);
    $finish;
  end

  // Watchdog
  initial begin
    #2000000;
    $display("front_tb FAIL (watchdog)");
    $finish;
  end

endmodule
