// Frame stage: turns each port's ring blocks into the 66-bit blocks of its granted slots. At the grant
// the ring read is issued and the inputs that do not depend on the port's frame state are prepared; a
// cycle later the slot's schedule (end of the current frame, gap, start of the next) is decided as
// counts and the accepted blocks land in the port's holdover, eight blocks at their ring index modulo
// eight. The blocks are assembled from the holdover in the cycle after that.
module frame_stage #(
  // At 34 symbols a slot takes 5.3 ring blocks on average, more than one read a grant returns, so
  // the start rule keeps long frames waiting; the ring reads are sized for 32.
  parameter int SYMBOLS = 32,
  // Largest delay of a grant after its lane-paced time, in cycles. The start rule holds for any delay
  // while the sender keeps a frame's beats back to back, so no table depends on it.
  parameter int GRANT_JITTER = 3
) (
  input  logic              clk,
  input  logic              reset,

  input  logic              grant_valid,
  input  logic [2:0]        grant_port,
  input  logic [4:0]        grant_slot,
  input  logic              grant_marker,
  input  logic [3:0]        grant_blocks,
  input  logic              grant_last,

  input  logic [5:0]        port_active,
  input  logic [2:0]        pair_mode,
  input  logic              group_idle,

  input  logic              beat_valid,
  input  logic [2:0]        beat_port,
  input  logic [2:0]        beat_blocks,
  input  logic              beat_sop,
  input  logic              beat_close,
  input  logic              beat_error,
  input  logic [7:0]        beat_frame_blocks,
  input  logic [2:0]        beat_last_bytes,
  input  logic [5:0]        open_frame,
  input  logic [5:0][2:0]   open_due,
  input  logic [5:0][2:0]   open_phase,
  input  logic [5:0]        open_late,
  input  logic [5:0]        start_ready,
  output logic              abandon_valid,
  output logic [2:0]        abandon_port,

  output logic              read_valid,
  output logic [2:0]        read_port,
  input  logic [2:0]        read_bank,
  input  logic [2:0]        read_offered,
  input  logic [7:0]        read_visible,
  input  logic [319:0]      read_data,
  output logic              accept_valid,
  output logic [2:0]        accept_port,
  output logic [2:0]        accept_blocks,

  input  logic [5:0]        queue_waiting,
  input  logic [7:0]        head_blocks,
  input  logic [2:0]        head_last_bytes,
  input  logic              head_error,
  output logic              start_valid,
  output logic [2:0]        start_port,
  output logic [5:0]        open_started,
  output logic              finish_valid,
  output logic [2:0]        finish_port,
  output logic              fcs_capture,
  input  logic [31:0]       finish_fcs,

  output logic              early_valid,
  output logic [2:0]        early_port,
  output logic              early_first,

  output logic              frame_valid,
  output logic [2:0]        frame_port,
  output logic [4:0]        frame_slot,
  output logic              frame_marker,
  output logic              frame_last,
  output logic [3:0]        frame_count,
  output logic [7:0]        frame_control,
  output logic [511:0]      frame_payload,

  output logic              errored_frame
);

  localparam int SLOTS = (544 + SYMBOLS - 1) / SYMBOLS;
  localparam int HORIZON = 3 * SLOTS;

  // Blocks per slot: four for each 257-bit block that the slot's data completes
  function automatic int slot_blocks(input int slot);
    int first_bit;
    int end_bit;
    first_bit = 10 * SYMBOLS * slot;
    end_bit = 10 * SYMBOLS * (slot + 1);
    if (end_bit > 5140)
      end_bit = 5140;
    return 4 * ((end_bit + 256) / 257 - (first_bit + 256) / 257);
  endfunction

  // Least margin of five reads a grant over the demand of the slots after the given one
  function automatic int read_floor(input int slot, input int slots);
    int least;
    int demand;
    least = 0;
    demand = 0;
    for (int count = 1; count <= slots; count++) begin
      demand += slot_blocks((slot + count) % SLOTS);
      if (5 * count - demand < least)
        least = 5 * count - demand;
    end
    return least;
  endfunction

  // Start rule. A frame whose start block is at position p of a slot of c blocks sends D = c - 1 - p
  // data blocks there, and the next n slots take C(n) more (marker slots take fewer, which only
  // helps). Reads give at most five ring blocks a grant, so with X blocks of the frame at hand now,
  // n grants later at most X + 5n are at hand: D <= X + min over n of (5n - C(n)).
  // The sender delivers a frame's beats back to back, one a cycle, until the frame first waits for a
  // credit, and grants of one port are at least a cycle apart. With K beats of the frame accepted by
  // this grant, grant n finds K + n beats or more, 5K + 5n blocks, while X <= 5K since no more than K
  // beats can have arrived. The beats thus keep ahead of the reads, and the read bound is the only one
  // for a frame still arriving, whatever the calendar's grant delay. Such a frame starts only when
  // ingress finds the port ready: its ring and the sender's credits hold four fifths of the allowance,
  // so the sender of a frame that has not waited holds the credits that fill the ring back to back, and
  // when the frame waits for a credit the ring holds nearly that much. A frame that has already waited
  // may spend each credit it holds up to 64 cycles after its count, so for it the port is ready only
  // when the ring itself holds the blocks that the port can be granted until those beats are in (56 at
  // 50GbE, 100 at 100GbE). Credits then come back as the line takes blocks, and the 64 cycles that a
  // later beat may follow its credit (interface, Egress bus) take at most 45 blocks of a 50GbE ring and
  // 89 of a 100GbE ring. Below four fifths the allowance is still coming back, one
  // credit a cycle over the ports in turn, which can be slower than a 100GbE port's two lanes take
  // blocks, so the frame waits until it is whole or the port is ready. At 32 symbols a frame on an
  // empty ring with its first beat alone (X = 5) starts at position 2 of a slot of eight blocks, at
  // position 1 of slots 3, 7 and 11, and at position 0 of the other slots of four.
  // A queued frame, whose length is known, counts only the reads up to its last block, and its last
  // block is kept out of the start slot so that the frame ends in a later slot. The start block goes
  // at the first free position that meets the bounds, and the frame waits for a later slot where none
  // does. A frame with a gap between its beats can still run dry, and the assertion on running dry
  // checks that ingress saw it late.
  // The table below holds, by slot index, slot size (0, 4 or 8 blocks), blocks at hand and horizon (the
  // whole one, the next one to three slots, or none for a queued frame all at hand), whether the read
  // bound lets a start fit in the slot, the earliest position and the holdover left after the start.
  function automatic logic [31:0][3:0][8:0][4:0][8:0] start_table();
    logic [31:0][3:0][8:0][4:0][8:0] table_value;
    for (int slot = 0; slot < 32; slot++)
      for (int size = 0; size < 4; size++)
        for (int hand = 0; hand <= 8; hand++)
          for (int reach = 0; reach <= 4; reach++) begin
            int margin;
            int bound;
            margin = (reach == 0 || slot >= SLOTS) ? 0 : read_floor(slot, (reach == 4) ? HORIZON : reach);
            bound = 4 * size - 1 - hand - margin;
            table_value[slot][size][hand][reach][8] = slot < SLOTS && size < 3 && bound < 4 * size;
            table_value[slot][size][hand][reach][7:4] = (bound < 0) ? 4'd0 : 4'(bound);
            table_value[slot][size][hand][reach][3:0] = (bound < 0) ? 4'(hand + 1 - 4 * size) : 4'(-margin);
          end
    return table_value;
  endfunction

  localparam logic [31:0][3:0][8:0][4:0][8:0] START_TABLE = start_table();

  localparam logic [2:0] KIND_NONE = 3'd0;
  localparam logic [2:0] KIND_IDLE = 3'd1;
  localparam logic [2:0] KIND_START = 3'd2;
  localparam logic [2:0] KIND_DATA = 3'd3;
  localparam logic [2:0] KIND_LAST = 3'd4;
  localparam logic [2:0] KIND_TERMINATE = 3'd5;
  localparam logic [2:0] KIND_ERROR = 3'd6;

  localparam logic [63:0] IDLE_BLOCK = 64'h0000_0000_0000_001E;
  localparam logic [63:0] START_BLOCK = 64'hD555_5555_5555_5578;
  localparam logic [63:0] ERROR_BLOCK = {{8{7'h1E}}, 8'h1E};

  // Per-port frame state, written by the schedule step
  logic [5:0][3:0] held;
  logic [5:0][2:0] read_index;
  logic [5:0][2:0] head_index;
  logic [5:0]      started;
  logic [5:0]      open_current;
  logic [5:0]      discarding;
  logic [5:0]      cut;
  logic [5:0][1:0] gap_left;
  logic [5:0][7:0] consumed;
  logic [5:0][7:0] drop_left;
  logic [5:0]      current_late;
  logic [5:0][7:0] current_blocks;
  logic [5:0][2:0] current_last_bytes;
  logic [5:0]      current_error;

  // Schedule step signals
  logic       continued;
  logic [3:0] now_held;
  logic [2:0] now_read_index;
  logic [2:0] now_head_index;
  logic       now_started;
  logic       now_open;
  logic       now_discarding;
  logic       now_cut;
  logic [1:0] now_gap;
  logic [7:0] now_consumed;
  logic [7:0] now_drop_left;
  logic [3:0] count;
  logic [3:0] space;
  logic [3:0] reads;
  logic [3:0] obtainable;
  logic       known;
  logic       closes;
  logic [7:0] left_base;
  logic [7:0] left_exact;
  logic [4:0] left_small;
  logic [3:0] left;
  logic [2:0] end_last;
  logic       end_error;
  logic       end_late;
  logic       end_ring;
  logic [3:0] line_left;
  logic       running;
  logic       ends;
  logic       dry;
  logic       lead_error;
  logic [3:0] current_data;
  logic [3:0] current_consumed;
  logic [2:0] end_kind;
  logic       last_block;
  logic [3:0] first_free;
  logic [1:0] gap_after;
  logic       may_start;
  logic [3:0] at_hand;
  logic       start_here;
  logic [3:0] start_position;
  logic [3:0] new_data;
  logic [3:0] held_after;
  logic [2:0] consumed_now;
  logic       close_now;
  logic [7:0] stage_blocks;

  // Grant step: ring read, and the slot's inputs that do not depend on the port's frame state
  logic [2:0]      port;
  logic            granted;
  logic            close_here;
  logic            sop_here;
  logic            current_running;
  logic            next_open;
  logic            next_closes;
  logic [2:0]      next_last;
  logic            next_end_ring;
  logic [8:0][3:0] start_at;
  logic [8:0]      start_fits;
  logic [8:0][3:0] start_held;
  logic signed [9:0] queued_bound;
  logic              queued_fits;
  logic [8:0][4:0][8:0] slot_starts;

  assign port = grant_port & {1'b1, !grant_port[2], 1'b1};
  assign granted = grant_valid && (grant_port < 3'd6);
  assign close_here = beat_close && beat_port == port;
  assign sop_here = beat_valid && beat_sop && beat_port == port;
  assign current_running = started[port] && open_current[port];

  always_comb begin
    next_open = (open_frame[port] && !current_running) || sop_here;
    next_closes = !queue_waiting[port] && next_open && close_here && !current_running;
    next_last = queue_waiting[port] ? head_last_bytes : beat_last_bytes;
    next_end_ring = (next_last != 3'd0) && (next_last <= 3'd3);

    // For each count of blocks at hand after the current frame: the earliest start position, whether
    // it fits in the slot, and the holdover left after a start there. The read bounds of each horizon
    // depend on the grant alone, and the queued frame's length only picks one of them.
    queued_bound = 10'(grant_blocks) - 10'(head_blocks) + 10'(next_end_ring);
    queued_fits = !queue_waiting[port] || queued_bound < $signed(10'(grant_blocks));

    slot_starts = START_TABLE[grant_slot][grant_blocks[3:2]];
    for (int hand = 0; hand <= 8; hand++) begin
      logic [4:0] horizon;
      logic [3:0] bound;
      logic       bound_fits;
      logic [3:0] held_start;
      horizon[4] = !queue_waiting[port] || head_blocks > 8'(hand + 20);
      horizon[3] = !horizon[4] && head_blocks > 8'(hand + 15);
      horizon[2] = !horizon[4] && !horizon[3] && head_blocks > 8'(hand + 10);
      horizon[1] = !horizon[4] && !horizon[3] && !horizon[2] && head_blocks > 8'(hand + 5);
      horizon[0] = !horizon[4] && !horizon[3] && !horizon[2] && !horizon[1];
      bound = '0;
      bound_fits = 1'b0;
      held_start = '0;
      for (int reach = 0; reach <= 4; reach++) begin
        bound_fits = bound_fits | (slot_starts[hand][reach][8] && horizon[reach]);
        bound = bound | (slot_starts[hand][reach][7:4] & {4{horizon[reach]}});
        held_start = held_start | (slot_starts[hand][reach][3:0] & {4{horizon[reach]}});
      end
      if (queue_waiting[port] && queued_bound > $signed(10'(bound))) begin
        bound = queued_bound[3:0];
        held_start = 4'(hand) + 4'd1 + 4'(next_end_ring) - head_blocks[3:0];
      end
      start_fits[hand] = bound_fits && queued_fits;
      start_at[hand] = bound;
      start_held[hand] = held_start;
    end
  end

  assign read_valid = granted && port_active[port];
  assign read_port = port;

  // Slot one cycle after the grant
  logic            step_valid;
  logic [2:0]      step_port;
  logic [4:0]      step_slot;
  logic            step_marker;
  logic            step_last;
  logic [3:0]      step_count;
  logic            step_active;
  logic            step_continued;
  logic [3:0]      step_adjust;
  logic            step_known;
  logic            step_closes;
  logic [7:0]      step_left_base;
  logic [4:0]      step_left_small;
  logic [3:0]      step_visible_small;
  logic [2:0]      step_end_last;
  logic            step_end_error;
  logic            step_end_late;
  logic [2:0]      step_offered;
  logic [7:0]      step_visible;
  logic [2:0]      step_bank;
  logic [3:0]      step_held;
  logic [2:0]      step_read_index;
  logic [2:0]      step_head_index;
  logic            step_started;
  logic            step_open;
  logic            step_discarding;
  logic            step_cut;
  logic [1:0]      step_gap;
  logic [7:0]      step_consumed;
  logic [7:0]      step_drop_left;
  logic            step_next_exists;
  logic            step_next_queued;
  logic            step_next_closes;
  logic [7:0]      step_next_total;
  logic [2:0]      step_next_last;
  logic            step_next_error;
  logic            step_ready;
  logic [8:0][3:0] step_start_at;
  logic [8:0]      step_start_fits;
  logic [8:0][3:0] step_start_held;

  always_ff @(posedge clk) begin
    if (reset)
      step_valid <= 1'b0;
    else
      step_valid <= grant_valid;
  end

  // Per-port state after the slot in the schedule step now, for a slot of the same port granted now
  logic       follows;
  logic [3:0] result_held;
  logic [2:0] result_read_index;
  logic [2:0] result_head_index;
  logic       result_started;
  logic       result_open;
  logic       result_discarding;
  logic       result_cut;
  logic [1:0] result_gap;
  logic [7:0] result_consumed;
  logic [7:0] result_drop_left;

  assign follows = step_valid && step_port == port;

  always_ff @(posedge clk) begin
    step_port <= port;
    step_slot <= grant_slot;
    step_marker <= grant_marker;
    step_last <= grant_last;
    step_count <= grant_valid ? grant_blocks : 4'd0;
    step_active <= granted && port_active[port];
    step_continued <= follows && start_here;
    step_adjust <= (follows && start_here) ? new_data : (follows ? current_consumed : 4'd0);
    step_offered <= read_offered;
    step_visible <= read_visible;
    step_visible_small <= (read_visible > 8'd15) ? 4'd15 : read_visible[3:0];
    step_bank <= read_bank;
    step_held <= follows ? result_held : held[port];
    step_read_index <= follows ? result_read_index : read_index[port];
    step_head_index <= follows ? result_head_index : head_index[port];
    step_started <= follows ? result_started : started[port];
    step_open <= follows ? result_open : (open_current[port] && !close_here);
    step_discarding <= follows ? result_discarding : discarding[port];
    step_cut <= follows ? result_cut : cut[port];
    step_gap <= follows ? result_gap : gap_left[port];
    step_consumed <= follows ? result_consumed : consumed[port];
    step_drop_left <= follows ? result_drop_left : drop_left[port];
    if (follows && start_here) begin
      step_known <= queue_waiting[port] || next_closes;
      step_closes <= next_closes;
      step_left_base <= head_blocks;
      step_left_small <= (head_blocks > 8'd31) ? 5'd31 : head_blocks[4:0];
      step_end_last <= next_last;
      step_end_error <= queue_waiting[port] ? head_error : beat_error;
      step_end_late <= !queue_waiting[port] && open_late[port];
    end else begin
      step_known <= (started[port] && !open_current[port]) || (current_running && close_here);
      step_closes <= current_running && close_here;
      step_left_base <= current_blocks[port] - consumed[port];
      step_left_small <= (current_blocks[port] - consumed[port] > 8'd31) ? 5'd31
                                                                       : 5'(current_blocks[port] - consumed[port]);
      step_end_last <= current_running ? beat_last_bytes : current_last_bytes[port];
      step_end_error <= current_running ? beat_error : current_error[port];
      step_end_late <= current_running ? open_late[port] : current_late[port];
    end
    step_next_exists <= queue_waiting[port] || next_open;
    step_next_queued <= queue_waiting[port];
    step_next_closes <= next_closes;
    step_next_total <= head_blocks;
    step_next_last <= next_last;
    step_next_error <= queue_waiting[port] ? head_error : beat_error;
    step_ready <= start_ready[port];
    step_start_at <= start_at;
    step_start_fits <= start_fits;
    step_start_held <= start_held;
  end

  // Schedule step. A slot one cycle after the port's last slot has that slot's results in its
  // registers; if that slot started a frame, the frame comes from the grant step's next frame and no
  // other may start.
  always_comb begin
    continued = step_continued;
    now_held = step_held;
    now_read_index = step_read_index;
    now_head_index = step_head_index;
    now_started = step_started;
    now_open = step_open;
    now_discarding = step_discarding;
    now_cut = step_cut;
    now_gap = step_gap;
    now_consumed = step_consumed;
    now_drop_left = step_drop_left;
    count = step_count;

    // Blocks at hand: the holdover and the offered ring blocks it has room for
    space = 4'd8 - now_held;
    reads = (4'(step_offered) < space) ? 4'(step_offered) : space;
    if (!step_active)
      reads = 4'd0;
    obtainable = now_held + reads;

    // Current frame; while it is still arriving every block beyond the holdover head is its own
    known = step_known;
    closes = step_closes;
    end_last = step_end_last;
    end_error = step_end_error;
    end_late = step_end_late;
    left_base = step_left_base - 8'(step_adjust);
    left_exact = closes ? 8'(now_held) + step_visible : left_base;
    if (closes)
      left_small = 5'(8'(now_held) + step_visible_small);
    else
      left_small = step_left_small - 5'(step_adjust);
    left = (left_small > 5'd15) ? 4'd15 : left_small[3:0];
    end_ring = (end_last != 3'd0) && (end_last <= 3'd3);
    line_left = left - 4'(end_ring);
    running = now_started && !now_discarding;
    ends = step_active && running && known && (line_left < count);
    dry = step_active && running && (ends ? (obtainable < left) : (obtainable < count));
    lead_error = (count != 4'd0) && (step_active ? now_cut : (now_cut || now_started));

    current_data = 4'd0;
    current_consumed = 4'd0;
    if (step_active) begin
      if (dry) begin
        current_data = obtainable;
        current_consumed = obtainable;
      end else if (ends) begin
        current_data = line_left;
        current_consumed = left;
      end else if (running) begin
        current_data = count;
        current_consumed = count;
      end else if (now_discarding) begin
        current_consumed = (8'(obtainable) < now_drop_left) ? obtainable : now_drop_left[3:0];
      end
    end

    end_kind = KIND_NONE;
    if (dry || (ends && end_error))
      end_kind = KIND_ERROR;
    else if (ends)
      end_kind = KIND_TERMINATE;
    last_block = step_active && known && !dry && (end_last >= 3'd4) && running &&
                 ((ends && line_left != 4'd0) || (!ends && line_left == count && count != 4'd0));

    // Gap: one idle block after a terminate block with at most three data bytes, else two
    if (lead_error)
      first_free = 4'd3;
    else if (ends || dry)
      first_free = current_data + ((end_kind == KIND_TERMINATE && end_last >= 3'd4) ? 4'd2 : 4'd3);
    else if (!now_started || now_discarding)
      first_free = 4'(now_gap);
    else
      first_free = 4'd15;
    gap_after = (first_free > count && first_free != 4'd15) ? 2'(first_free - count) : 2'd0;

    // Start of the next frame, at the earliest position the start rule allows
    may_start = step_active && step_next_exists && !dry && !now_discarding && (!now_started || ends) &&
                !continued && first_free < count && (step_next_queued || step_next_closes || step_ready);
    at_hand = obtainable - current_consumed;
    start_here = may_start && step_start_fits[at_hand];
    start_position = 4'd8;
    new_data = 4'd0;
    held_after = at_hand;
    if (start_here) begin
      if (step_start_at[at_hand] >= first_free) begin
        start_position = step_start_at[at_hand];
        held_after = step_start_held[at_hand];
      end else begin
        start_position = first_free;
        held_after = at_hand + 4'd1 - count + first_free;
      end
      new_data = count - 4'd1 - start_position;
      gap_after = 2'd0;
    end
    consumed_now = 3'(obtainable - held_after);

    close_now = beat_close && beat_port == step_port;
    stage_blocks = (beat_valid && beat_port == step_port) ? 8'(beat_blocks) : 8'd0;
  end

  assign accept_valid = step_valid && step_active && reads != 4'd0;
  assign accept_port = step_port;
  assign accept_blocks = reads[2:0];
  assign start_valid = step_valid && start_here && (step_next_queued || step_next_closes);
  assign start_port = step_port;
  assign finish_valid = step_valid && step_active && (ends || dry) && (known || (dry && close_now));
  assign finish_port = step_port;
  assign fcs_capture = step_valid && step_active && (last_block || end_kind == KIND_TERMINATE);

  always_comb begin
    for (int index = 0; index < 6; index++)
      open_started[index] = (started[index] && open_current[index]) ||
                            (step_valid && start_here && !(step_next_queued || step_next_closes) &&
                             step_port == 3'(index));
  end

  // Per-port state update
  logic [5:0][3:0] held_next;
  logic [5:0][2:0] read_index_next;
  logic [5:0][2:0] head_index_next;
  logic [5:0]      started_next;
  logic [5:0]      open_next;
  logic [5:0]      discarding_next;
  logic [5:0]      cut_next;
  logic [5:0][1:0] gap_next;
  logic [5:0][7:0] consumed_next;
  logic [5:0][7:0] drop_left_next;
  logic [5:0]      late_next;
  logic [5:0][7:0] blocks_next;
  logic [5:0][2:0] last_bytes_next;
  logic [5:0]      error_next;

  always_comb begin
    for (int index = 0; index < 6; index++) begin
      logic this_step;
      logic this_close;
      this_step = step_valid && step_port == 3'(index);
      this_close = beat_close && beat_port == 3'(index);
      held_next[index] = held[index];
      read_index_next[index] = read_index[index];
      head_index_next[index] = head_index[index];
      started_next[index] = started[index];
      open_next[index] = open_current[index];
      discarding_next[index] = discarding[index];
      cut_next[index] = cut[index];
      gap_next[index] = gap_left[index];
      consumed_next[index] = consumed[index];
      drop_left_next[index] = drop_left[index];
      late_next[index] = current_late[index];
      blocks_next[index] = current_blocks[index];
      last_bytes_next[index] = current_last_bytes[index];
      error_next[index] = current_error[index];

      if (this_step) begin
        held_next[index] = held_after;
        read_index_next[index] = now_read_index + reads[2:0];
        head_index_next[index] = now_head_index + consumed_now;
        started_next[index] = now_started;
        open_next[index] = now_open;
        discarding_next[index] = now_discarding;
        cut_next[index] = now_cut && !lead_error;
        gap_next[index] = gap_after;
        consumed_next[index] = now_consumed;
        drop_left_next[index] = now_drop_left;
        if (start_here) begin
          started_next[index] = 1'b1;
          open_next[index] = !(step_next_queued || step_next_closes);
          discarding_next[index] = 1'b0;
          consumed_next[index] = 8'(new_data);
          late_next[index] = 1'b0;
          blocks_next[index] = step_next_queued ? step_next_total : 8'(now_held) + step_visible - 8'(current_consumed);
          last_bytes_next[index] = step_next_last;
          error_next[index] = step_next_error;
        end else if (dry) begin
          // The rest of a frame that ran dry is read and dropped
          started_next[index] = 1'b1;
          open_next[index] = 1'b0;
          discarding_next[index] = 1'b1;
          drop_left_next[index] = (known ? left_exact : 8'(now_held) + step_visible + stage_blocks) - 8'(current_data);
        end else if (ends) begin
          started_next[index] = 1'b0;
          open_next[index] = 1'b0;
        end else if (now_discarding) begin
          drop_left_next[index] = now_drop_left - 8'(current_consumed);
          if (now_drop_left == 8'(current_consumed)) begin
            started_next[index] = 1'b0;
            discarding_next[index] = 1'b0;
          end
        end else if (running) begin
          consumed_next[index] = now_consumed + 8'(current_data);
        end
      end

      // A frame on the line that closes now is complete from the next cycle
      if (this_close && open_next[index]) begin
        open_next[index] = 1'b0;
        late_next[index] = open_late[index];
        blocks_next[index] = beat_frame_blocks;
        last_bytes_next[index] = beat_last_bytes;
        error_next[index] = beat_error;
      end

      if (!port_active[index]) begin
        cut_next[index] = cut_next[index] || started_next[index];
        held_next[index] = 4'd0;
        read_index_next[index] = 3'd0;
        head_index_next[index] = 3'd0;
        started_next[index] = 1'b0;
        open_next[index] = 1'b0;
        discarding_next[index] = 1'b0;
        gap_next[index] = 2'd0;
      end
      if (group_idle)
        cut_next[index] = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      held <= '0;
      read_index <= '0;
      head_index <= '0;
      started <= '0;
      open_current <= '0;
      discarding <= '0;
      cut <= '0;
      gap_left <= '0;
      current_late <= '0;
    end else begin
      held <= held_next;
      read_index <= read_index_next;
      head_index <= head_index_next;
      started <= started_next;
      open_current <= open_next;
      discarding <= discarding_next;
      cut <= cut_next;
      gap_left <= gap_next;
      current_late <= late_next;
    end
  end

  always_ff @(posedge clk) begin
    consumed <= consumed_next;
    drop_left <= drop_left_next;
    current_blocks <= blocks_next;
    current_last_bytes <= last_bytes_next;
    current_error <= error_next;
  end

  // The slot's results, for a slot of the same port granted now
  assign result_held = held_next[step_port];
  assign result_read_index = read_index_next[step_port];
  assign result_head_index = head_index_next[step_port];
  assign result_started = started_next[step_port];
  assign result_open = open_next[step_port];
  assign result_discarding = discarding_next[step_port];
  assign result_cut = cut_next[step_port];
  assign result_gap = gap_next[step_port];
  assign result_consumed = consumed_next[step_port];
  assign result_drop_left = drop_left_next[step_port];

  // Ingress drops the rest of a frame that ran dry while still arriving
  always_ff @(posedge clk) begin
    if (reset) begin
      abandon_valid <= 1'b0;
      errored_frame <= 1'b0;
    end else begin
      abandon_valid <= step_valid && dry && !known && !close_now;
      errored_frame <= step_valid && (lead_error || end_kind == KIND_ERROR);
    end
  end

  always_ff @(posedge clk)
    abandon_port <= step_port;

  // Accepted ring blocks into the holdover, at their ring index modulo eight
  logic [5:0][7:0][63:0] holdover;
  logic [7:0]            arriving;
  logic [7:0][63:0]      arriving_block;

  always_comb begin
    for (int position = 0; position < 8; position++) begin
      logic [2:0] offset;
      logic [3:0] bank_sum;
      logic [2:0] bank;
      offset = 3'(position) - now_read_index;
      bank_sum = {1'b0, step_bank} + {1'b0, offset};
      bank = (bank_sum >= 4'd5) ? 3'(bank_sum - 4'd5) : bank_sum[2:0];
      if (offset >= 3'd5)
        bank = 3'd0;
      arriving[position] = step_valid && (4'(offset) < reads);
      arriving_block[position] = read_data[64*bank +: 64];
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < 6; index++)
      for (int position = 0; position < 8; position++)
        if (arriving[position] && step_port == 3'(index))
          holdover[index][position] <= arriving_block[position];
  end

  // Slot two cycles after the grant
  logic       slot_valid;
  logic [2:0] slot_port;
  logic [4:0] slot_slot;
  logic       slot_marker;
  logic       slot_last;
  logic [3:0] slot_count;
  logic       slot_lead_error;
  logic [3:0] slot_current_data;
  logic [2:0] slot_end_kind;
  logic       slot_end_ring;
  logic       slot_last_block;
  logic [2:0] slot_end_last;
  logic [3:0] slot_start;
  logic [3:0] slot_new_base;
  logic [2:0] slot_head;

  always_ff @(posedge clk) begin
    if (reset)
      slot_valid <= 1'b0;
    else
      slot_valid <= step_valid;
  end

  always_ff @(posedge clk) begin
    slot_port <= step_port;
    slot_slot <= step_slot;
    slot_marker <= step_marker;
    slot_last <= step_last;
    slot_count <= count;
    slot_lead_error <= lead_error;
    slot_current_data <= lead_error ? 4'd0 : current_data;
    slot_end_kind <= lead_error ? KIND_NONE : end_kind;
    slot_end_ring <= end_ring && end_kind == KIND_TERMINATE;
    slot_last_block <= last_block;
    slot_end_last <= end_last;
    slot_start <= start_position;
    slot_new_base <= current_consumed;
    slot_head <= now_head_index;
  end

  assign early_valid = slot_valid;
  assign early_port = slot_port;
  assign early_first = slot_slot == 5'd0;

  // Block kinds, holdover positions and byte sources of the slot
  logic [7:0][2:0] kind;
  logic [7:0][7:0] source;
  logic [7:0][2:0] last_select;
  logic [7:0][2:0] end_select;
  logic [7:0]      end_type;

  always_comb begin
    for (int position = 0; position < 8; position++) begin
      logic [2:0] index;
      index = 3'(position);
      if (4'(position) >= slot_count)
        kind[position] = KIND_NONE;
      else if (slot_lead_error && position == 0)
        kind[position] = KIND_ERROR;
      else if (4'(position) < slot_current_data)
        kind[position] = (slot_last_block && 4'(position) == slot_current_data - 4'd1) ? KIND_LAST : KIND_DATA;
      else if (4'(position) == slot_current_data && slot_end_kind != KIND_NONE)
        kind[position] = slot_end_kind;
      else if (4'(position) < slot_start)
        kind[position] = KIND_IDLE;
      else if (4'(position) == slot_start)
        kind[position] = KIND_START;
      else begin
        kind[position] = KIND_DATA;
        index = 3'(slot_new_base + 4'(position) - slot_start - 4'd1);
      end
      source[position] = 8'd1 << (slot_head + index);
    end

    // Frame bytes, then FCS bytes, in the last data block and in the terminate block
    for (int byte_index = 0; byte_index < 8; byte_index++) begin
      logic [3:0] ring_bytes;
      logic [3:0] fcs_index;
      if (3'(byte_index) < slot_end_last)
        last_select[byte_index] = 3'd1;
      else
        last_select[byte_index] = 3'd4 + 3'(3'(byte_index) - slot_end_last);

      ring_bytes = slot_end_ring ? 4'(slot_end_last) : 4'd0;
      fcs_index = 4'(byte_index) - 4'd1 - ring_bytes;
      if (slot_end_last >= 3'd5)
        fcs_index = fcs_index + 4'd8 - 4'(slot_end_last);
      else if (slot_end_last == 3'd4)
        fcs_index = 4'd4;
      if (byte_index == 0)
        end_select[byte_index] = 3'd0;
      else if (4'(byte_index - 1) < ring_bytes)
        end_select[byte_index] = 3'd2;
      else if (fcs_index <= 4'd3)
        end_select[byte_index] = 3'd4 + fcs_index[2:0];
      else
        end_select[byte_index] = 3'd0;
    end

    case (3'(slot_end_last + 3'd4))
      3'd0: end_type = 8'h87;
      3'd1: end_type = 8'h99;
      3'd2: end_type = 8'hAA;
      3'd3: end_type = 8'hB4;
      3'd4: end_type = 8'hCC;
      3'd5: end_type = 8'hD2;
      3'd6: end_type = 8'hE1;
      default: end_type = 8'hFF;
    endcase
  end

  // Block assembly
  logic [7:0][63:0] port_holdover;
  logic [7:0][63:0] payload_next;
  logic [7:0]       control_next;

  assign port_holdover = holdover[(slot_port < 3'd6) ? slot_port : 3'd0];

  always_comb begin
    for (int position = 0; position < 8; position++) begin
      logic [63:0] block;
      logic [63:0] last_data;
      logic [63:0] end_data;
      block = '0;
      for (int entry = 0; entry < 8; entry++)
        block = block | (port_holdover[entry] & {64{source[position][entry]}});

      for (int byte_index = 0; byte_index < 8; byte_index++) begin
        case (last_select[byte_index])
          3'd1: last_data[8*byte_index +: 8] = block[8*byte_index +: 8];
          3'd4: last_data[8*byte_index +: 8] = finish_fcs[7:0];
          3'd5: last_data[8*byte_index +: 8] = finish_fcs[15:8];
          3'd6: last_data[8*byte_index +: 8] = finish_fcs[23:16];
          3'd7: last_data[8*byte_index +: 8] = finish_fcs[31:24];
          default: last_data[8*byte_index +: 8] = 8'd0;
        endcase
      end

      end_data[7:0] = end_type;
      for (int byte_index = 1; byte_index < 8; byte_index++) begin
        case (end_select[byte_index])
          3'd2: end_data[8*byte_index +: 8] = block[8*(byte_index-1) +: 8];
          3'd4: end_data[8*byte_index +: 8] = finish_fcs[7:0];
          3'd5: end_data[8*byte_index +: 8] = finish_fcs[15:8];
          3'd6: end_data[8*byte_index +: 8] = finish_fcs[23:16];
          3'd7: end_data[8*byte_index +: 8] = finish_fcs[31:24];
          default: end_data[8*byte_index +: 8] = 8'd0;
        endcase
      end

      case (kind[position])
        KIND_IDLE: payload_next[position] = IDLE_BLOCK;
        KIND_START: payload_next[position] = START_BLOCK;
        KIND_DATA: payload_next[position] = block;
        KIND_LAST: payload_next[position] = last_data;
        KIND_TERMINATE: payload_next[position] = end_data;
        KIND_ERROR: payload_next[position] = ERROR_BLOCK;
        default: payload_next[position] = '0;
      endcase
      control_next[position] = (kind[position] != KIND_NONE) && (kind[position] != KIND_DATA)
                               && (kind[position] != KIND_LAST);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      frame_valid <= 1'b0;
      frame_control <= '0;
    end else begin
      frame_valid <= slot_valid;
      frame_control <= control_next;
    end
  end

  always_ff @(posedge clk) begin
    frame_port <= slot_port;
    frame_slot <= slot_slot;
    frame_marker <= slot_marker;
    frame_last <= slot_last;
    frame_count <= slot_count;
    frame_payload <= payload_next;
  end

  // Holdover never overflows, and a frame whose sender keeps to the beat rule never runs dry
  assert property (@(posedge clk) disable iff (reset) step_valid |-> obtainable <= 4'd8);
  assert property (@(posedge clk) disable iff (reset) step_valid |-> current_consumed <= obtainable);
  assert property (@(posedge clk) disable iff (reset) (step_valid && dry) |-> end_late);

endmodule
