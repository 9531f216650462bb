// Ingress of the transmit group. A beat accepted from the egress bus is registered, checked against
// the port's enable, credits and frame state, and passed on in the next cycle to the staging buffer,
// which writes it into the port's ring, and to the frame stage, which may take it straight from there.
// The FCS is folded a whole beat per cycle and finished over the two cycles after the last beat, and a
// credit is returned whenever a port's free ring space covers one more credit than the sender holds.
// A port whose ring and sender's credits together hold four fifths of its allowance is ready for the
// frame stage to start a frame that is still arriving.
module ingress #(
  parameter int QUEUE_DEPTH = 16
) (
  input  logic              clk,
  input  logic              reset,

  input  logic              egress_valid,
  output logic              egress_ready,
  input  logic [319:0]      egress_data,
  input  logic [2:0]        egress_port,
  input  logic              egress_sop,
  input  logic              egress_eop,
  input  logic [5:0]        egress_empty,
  input  logic              egress_error,
  output logic              egress_credit_valid,
  output logic [2:0]        egress_credit_port,

  input  logic [5:0]        port_enable,
  input  logic [2:0]        pair_mode,
  output logic [5:0]        port_active,
  output logic [5:0]        credit_idle,
  output logic              dropped_beat,

  input  logic [5:0][7:0]   ring_count,
  input  logic [5:0][5:0]   queue_used,
  input  logic              abandon_valid,
  input  logic [2:0]        abandon_port,

  output logic              beat_valid,
  output logic [2:0]        beat_port,
  output logic [2:0]        beat_blocks,
  output logic [319:0]      beat_data,
  output logic              beat_sop,
  output logic              beat_close,
  output logic              beat_error,
  output logic [7:0]        beat_frame_blocks,
  output logic [2:0]        beat_last_bytes,

  output logic              fcs_valid,
  output logic [31:0]       fcs_value,

  output logic [5:0]        open_frame,
  output logic [5:0][2:0]   open_due,
  output logic [5:0][2:0]   open_phase,
  output logic [5:0]        open_late,
  output logic [5:0]        start_ready
);

  localparam logic [31:0] POLYNOMIAL = 32'hEDB8_8320;

  // CRC-32 of IEEE 802.3, bit 0 of byte 0 first, as a right-shifting register
  function automatic logic [31:0] crc_step(input logic [31:0] state);
    return (state >> 1) ^ (state[0] ? POLYNOMIAL : 32'd0);
  endfunction

  function automatic logic [31:0] crc_unstep(input logic [31:0] state);
    logic [30:0] shifted;
    shifted = state[30:0] ^ (state[31] ? POLYNOMIAL[30:0] : 31'd0);
    return {shifted, state[31]};
  endfunction

  // Row i: the state and data bits that feed bit i of the state after a 320-bit beat
  function automatic logic [31:0][351:0] fold_rows();
    logic [351:0][31:0] columns;
    logic [31:0][351:0] rows;
    logic [31:0] vector;
    vector = POLYNOMIAL;
    for (int bit_index = 319; bit_index >= 0; bit_index--) begin
      columns[bit_index] = vector;
      vector = crc_step(vector);
    end
    for (int state_bit = 0; state_bit < 32; state_bit++) begin
      vector = 32'd1 << state_bit;
      for (int step = 0; step < 320; step++)
        vector = crc_step(vector);
      columns[320 + state_bit] = vector;
    end
    for (int out_bit = 0; out_bit < 32; out_bit++)
      for (int column = 0; column < 352; column++)
        rows[out_bit][column] = columns[column][out_bit];
    return rows;
  endfunction

  // Row i: the state bits that feed bit i after the register is stepped back over the given bits
  function automatic logic [31:0][31:0] unwind_rows(input int steps);
    logic [31:0][31:0] rows;
    logic [31:0] vector;
    rows = '0;
    for (int state_bit = 0; state_bit < 32; state_bit++) begin
      vector = 32'd1 << state_bit;
      for (int step = 0; step < steps; step++)
        vector = crc_unstep(vector);
      for (int out_bit = 0; out_bit < 32; out_bit++)
        rows[out_bit][state_bit] = vector[out_bit];
    end
    return rows;
  endfunction

  function automatic logic [7:0][31:0][31:0] unwind_bytes();
    logic [7:0][31:0][31:0] tables;
    for (int count = 0; count < 8; count++)
      tables[count] = unwind_rows(8 * count);
    return tables;
  endfunction

  function automatic logic [4:0][31:0][31:0] unwind_words();
    logic [4:0][31:0][31:0] tables;
    for (int count = 0; count < 5; count++)
      tables[count] = unwind_rows(64 * count);
    return tables;
  endfunction

  localparam logic [31:0][351:0] FOLD = fold_rows();
  localparam logic [7:0][31:0][31:0] UNWIND_BYTES = unwind_bytes();
  localparam logic [4:0][31:0][31:0] UNWIND_WORDS = unwind_words();

  // Input register
  logic         in_valid;
  logic [319:0] in_data;
  logic [2:0]   in_port;
  logic         in_sop;
  logic         in_eop;
  logic [5:0]   in_empty;
  logic         in_error;

  assign egress_ready = !reset;

  always_ff @(posedge clk) begin
    if (reset)
      in_valid <= 1'b0;
    else
      in_valid <= egress_valid;
  end

  always_ff @(posedge clk) begin
    in_data <= egress_data;
    in_port <= egress_port;
    in_sop <= egress_sop;
    in_eop <= egress_eop;
    in_empty <= egress_empty;
    in_error <= egress_error;
  end

  always_ff @(posedge clk) begin
    if (reset)
      port_active <= '0;
    else
      port_active <= port_enable;
  end

  // Per-port frame and credit state
  logic [5:0][5:0]  held;
  logic [5:0]       discard;
  logic [5:0][7:0]  frame_blocks;
  logic [5:0]       late;
  logic [5:0][31:0] crc;

  // Beat decision
  logic [5:0] hundred;
  logic [2:0] port;
  logic       port_ok;
  logic       live;
  logic       credit_ok;
  logic       room_ok;
  logic       abandon_here;
  logic [2:0] blocks;
  logic       keep;
  logic       spend;
  logic       drop;
  logic       close;
  logic       close_error;
  logic       opens;

  always_comb begin
    port = (in_port < 3'd6) ? in_port : 3'd0;
    port_ok = in_valid && (in_port < 3'd6);
    live = port_ok && port_active[port];
    credit_ok = held[port] != 6'd0;
    room_ok = queue_used[port] < (hundred[port] ? 6'(2 * QUEUE_DEPTH) : 6'(QUEUE_DEPTH));
    abandon_here = abandon_valid && (abandon_port == port);
    blocks = in_eop ? 3'((7'd47 - {1'b0, in_empty}) >> 3) : 3'd5;

    keep = 1'b0;
    spend = 1'b0;
    drop = 1'b0;
    close = 1'b0;
    close_error = 1'b0;
    opens = 1'b0;

    if (in_valid && !live) begin
      drop = 1'b1;
    end else if (live && in_sop) begin
      // A first beat while a frame is open ends that frame with an error, and the beat is dropped
      if (open_frame[port] && !abandon_here) begin
        close = 1'b1;
        close_error = 1'b1;
        drop = 1'b1;
        spend = credit_ok;
      end else if (!credit_ok || !room_ok) begin
        // Only a sender past its credits can fill the frame queue, and its next frame is dropped
        drop = 1'b1;
      end else begin
        keep = 1'b1;
        spend = 1'b1;
        opens = 1'b1;
        close = in_eop;
        close_error = in_error;
      end
    end else if (live) begin
      if (!credit_ok) begin
        drop = 1'b1;
        close = open_frame[port] && !abandon_here;
        close_error = 1'b1;
      end else if (open_frame[port] && !abandon_here) begin
        keep = 1'b1;
        spend = 1'b1;
        close = in_eop;
        close_error = in_error;
      end else begin
        // Rest of a discarded frame, or a beat outside any frame
        spend = 1'b1;
        drop = !discard[port] && !abandon_here;
      end
    end
  end

  // Beat to the staging buffer and the frame stage
  assign beat_valid = keep;
  assign beat_port = port;
  assign beat_blocks = blocks;
  assign beat_data = in_data;
  assign beat_sop = in_sop;
  assign beat_close = close;
  assign beat_error = close_error;
  assign beat_frame_blocks = keep ? (opens ? 8'(blocks) : frame_blocks[port] + 8'(blocks)) : frame_blocks[port];
  assign beat_last_bytes = (keep && in_eop) ? 3'(-in_empty[2:0]) : 3'd0;

  always_ff @(posedge clk) begin
    if (reset)
      dropped_beat <= 1'b0;
    else
      dropped_beat <= drop;
  end

  // Beat fold: whole beat with the unused bytes of a last beat zeroed
  logic [319:0] masked;
  logic [31:0]  fold_state;
  logic [31:0]  folded;

  always_comb begin
    for (int byte_index = 0; byte_index < 40; byte_index++)
      masked[8*byte_index +: 8] = (in_eop && (6'(byte_index) >= 6'd40 - in_empty)) ? 8'd0 : in_data[8*byte_index +: 8];
    fold_state = (keep && in_sop) ? 32'hFFFF_FFFF : crc[port];
    for (int out_bit = 0; out_bit < 32; out_bit++)
      folded[out_bit] = ^({fold_state, masked} & FOLD[out_bit]);
  end

  // Finish of the FCS: the zeroed tail bytes are stepped back out of the register
  logic        finish_valid;
  logic [31:0] finish_state;
  logic [5:0]  finish_empty;
  logic [31:0] unwound_bytes;
  logic [31:0] unwound;

  always_ff @(posedge clk) begin
    if (reset)
      finish_valid <= 1'b0;
    else
      finish_valid <= close;
  end

  always_ff @(posedge clk) begin
    finish_state <= folded;
    finish_empty <= (keep && in_eop) ? in_empty : 6'd0;
  end

  always_comb begin
    for (int out_bit = 0; out_bit < 32; out_bit++)
      unwound_bytes[out_bit] = ^(finish_state & UNWIND_BYTES[finish_empty[2:0]][out_bit]);
    for (int out_bit = 0; out_bit < 32; out_bit++)
      unwound[out_bit] = ^(unwound_bytes & UNWIND_WORDS[finish_empty[5:3]][out_bit]);
  end

  assign fcs_valid = finish_valid;
  assign fcs_value = ~unwound;

  // Per-port state update
  logic [5:0]      this_beat;
  logic [5:0]      this_abandon;
  logic [5:0]      credit_eligible;
  logic            credit_pick;
  logic [2:0]      credit_next;
  logic [2:0]      last_served;
  logic [2:0]      candidate;

  always_comb begin
    for (int index = 0; index < 6; index++) begin
      hundred[index] = pair_mode[index / 2] && (index % 2 == 0);
      this_beat[index] = port_ok && (port == 3'(index));
      this_abandon[index] = abandon_valid && (abandon_port == 3'(index));
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      held <= '0;
      open_frame <= '0;
      discard <= '0;
      late <= '0;
    end else begin
      for (int index = 0; index < 6; index++) begin
        if (!port_active[index]) begin
          held[index] <= '0;
          open_frame[index] <= 1'b0;
          discard[index] <= 1'b0;
          late[index] <= 1'b0;
        end else begin
          held[index] <= held[index] + 6'(credit_pick && credit_next == 3'(index)) - 6'(this_beat[index] && spend);

          if (this_beat[index] && opens) begin
            open_frame[index] <= !close;
            discard[index] <= 1'b0;
            late[index] <= 1'b0;
          end else begin
            if ((this_beat[index] && close) || this_abandon[index])
              open_frame[index] <= 1'b0;

            if (this_beat[index] && drop && in_sop)
              discard[index] <= !in_eop;
            else if (this_abandon[index])
              discard[index] <= !(this_beat[index] && in_eop);
            else if (this_beat[index] && !keep && close)
              discard[index] <= !in_eop;
            else if (this_beat[index] && in_eop)
              discard[index] <= 1'b0;

            if (open_frame[index] && open_late[index])
              late[index] <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < 6; index++) begin
      if (this_beat[index] && keep) begin
        frame_blocks[index] <= beat_frame_blocks;
        if (!close)
          crc[index] <= folded;
      end
    end
  end

  // Beat k of a frame is due k cycles after the first, so a frame is late from the first cycle after
  // its first beat that brings none of its beats. No due count or phase is kept, and the frame stage
  // reads neither output.
  always_comb begin
    for (int index = 0; index < 6; index++)
      open_late[index] = late[index] || (open_frame[index] && !(this_beat[index] && keep));
  end
  assign open_due = '0;
  assign open_phase = '0;

  // Credit return: five blocks a credit, one credit a cycle, ports in turn
  logic [5:0][8:0] ring_size;
  logic [5:0][8:0] committed;

  always_comb begin
    for (int index = 0; index < 6; index++) begin
      ring_size[index] = hundred[index] ? 9'd210 : 9'd105;
      committed[index] = 9'(ring_count[index]) + 9'(5 * held[index]);
      credit_eligible[index] = port_enable[index] && port_active[index] &&
                               (committed[index] + 9'd5 <= ring_size[index]);
    end

    credit_pick = 1'b0;
    credit_next = 3'd0;
    for (int offset = 1; offset <= 6; offset++) begin
      candidate = 3'((int'(last_served) + offset) % 6);
      if (!credit_pick && credit_eligible[candidate]) begin
        credit_pick = 1'b1;
        credit_next = candidate;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      egress_credit_valid <= 1'b0;
      egress_credit_port <= 3'd0;
      last_served <= 3'd5;
    end else begin
      egress_credit_valid <= credit_pick;
      egress_credit_port <= credit_next;
      if (credit_pick)
        last_served <= credit_next;
    end
  end

  always_comb begin
    for (int index = 0; index < 6; index++)
      credit_idle[index] = !port_enable[index] && !(egress_credit_valid && egress_credit_port == 3'(index));
  end

  // Start readiness: ring blocks and the sender's credits cover four fifths of the allowance, 84 of 105
  // blocks for 50GbE and 168 of 210 for 100GbE. Below that the credits are still coming back, one a
  // cycle over the ports in turn, and may come more slowly than a 100GbE port's two lanes take blocks.
  // A frame that has waited needs its ring as well, which the top level adds.
  always_ff @(posedge clk) begin
    if (reset)
      start_ready <= '0;
    else
      for (int index = 0; index < 6; index++)
        start_ready[index] <= port_active[index] && committed[index] >= (hundred[index] ? 9'd168 : 9'd84);
  end

  // Credits plus occupancy stay within the ring
  for (genvar index = 0; index < 6; index++) begin : ring_check
    assert property (@(posedge clk) disable iff (reset) committed[index] <= ring_size[index]);
  end

endmodule
