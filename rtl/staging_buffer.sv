// Staging buffer: five 128x64 banks holding one ring per port, and the frame queues. Block b of a
// ring lies in bank b mod 5, so a beat of five blocks is written, and the next five blocks of a ring
// are read, in one cycle with each bank at its own row; a lane pair's 42 rows hold two rings of 105
// blocks or one of 210. Blocks past the written ones come from the copy of the beat being written.
module staging_buffer #(
  // Frames a 50GbE port's queue holds, twice that at 100GbE. A full ring and holdover (113 blocks)
  // hold fourteen 60-byte frames of eight blocks besides the one on the line.
  parameter int QUEUE_DEPTH = 16
) (
  input  logic              clk,
  input  logic              reset,

  input  logic [5:0]        port_active,
  input  logic [2:0]        pair_mode,

  input  logic              beat_valid,
  input  logic [2:0]        beat_port,
  input  logic [2:0]        beat_blocks,
  input  logic [319:0]      beat_data,
  input  logic              beat_close,
  input  logic              beat_error,
  input  logic [7:0]        beat_frame_blocks,
  input  logic [2:0]        beat_last_bytes,
  input  logic              fcs_valid,
  input  logic [31:0]       fcs_value,

  input  logic              read_valid,
  input  logic [2:0]        read_port,
  output logic [2:0]        read_bank,
  output logic [2:0]        read_offered,
  output logic [7:0]        read_visible,
  output logic [319:0]      read_data,
  input  logic              accept_valid,
  input  logic [2:0]        accept_port,
  input  logic [2:0]        accept_blocks,
  output logic [5:0][7:0]   ring_count,

  output logic [5:0]        queue_waiting,
  output logic [5:0][5:0]   queue_used,
  output logic [7:0]        head_blocks,
  output logic [2:0]        head_last_bytes,
  output logic              head_error,
  input  logic              start_valid,
  input  logic [2:0]        start_port,
  input  logic [5:0]        open_started,
  input  logic              finish_valid,
  input  logic [2:0]        finish_port,
  input  logic              fcs_capture,
  output logic [31:0]       finish_fcs
);

  localparam int PAIR_ENTRIES = 2 * QUEUE_DEPTH;
  localparam int INDEX_BITS = $clog2(PAIR_ENTRIES);

  function automatic logic [3:0] small_count(input logic [7:0] count);
    return (count > 8'd15) ? 4'd15 : count[3:0];
  endfunction

  function automatic logic [6:0] row_after(input logic [6:0] row, input logic [6:0] first, input logic [6:0] last);
    return (row == last) ? first : row + 7'd1;
  endfunction

  // Ring geometry
  logic [5:0]      hundred;
  logic [5:0][6:0] first_row;
  logic [5:0][6:0] last_row;

  always_comb begin
    for (int index = 0; index < 6; index++) begin
      hundred[index] = pair_mode[index / 2] && (index % 2 == 0);
      first_row[index] = 7'(42 * (index / 2) + 21 * (index % 2));
      last_row[index] = first_row[index] + (hundred[index] ? 7'd41 : 7'd20);
    end
  end

  logic [5:0][6:0] write_row;
  logic [5:0][2:0] write_bank;
  logic [5:0][6:0] read_row;
  logic [5:0][2:0] read_first;

  // Bank write of the accepted beat
  logic [2:0]       write_port;
  logic [6:0]       write_next_row;
  logic [4:0]       bank_write;
  logic [4:0][6:0]  bank_write_row;
  logic [4:0][63:0] bank_write_data;

  always_comb begin
    write_port = beat_port & {1'b1, !beat_port[2], 1'b1};
    write_next_row = row_after(write_row[write_port], first_row[write_port], last_row[write_port]);
    for (int bank = 0; bank < 5; bank++) begin
      logic [2:0] offset;
      offset = (3'(bank) >= write_bank[write_port]) ? 3'(bank) - write_bank[write_port]
                                                    : 3'(bank) + 3'd5 - write_bank[write_port];
      bank_write[bank] = beat_valid && (offset < beat_blocks);
      bank_write_row[bank] = (3'(bank) < write_bank[write_port]) ? write_next_row : write_row[write_port];
      bank_write_data[bank] = beat_data[64*offset +: 64];
    end
  end

  // Bank read for a slot, after the blocks accepted in this cycle; blocks of the beat written in this
  // cycle come from its copy
  logic [2:0]       source_port;
  logic             forward;
  logic [6:0]       source_row;
  logic [2:0]       source_bank;
  logic [6:0]       source_next_row;
  logic [3:0]       forward_end;
  logic [7:0]       source_count;
  logic [8:0]       source_visible;
  logic [3:0]       source_small;
  logic [4:0]       source_offered;
  logic [5:0][3:0]  ring_small;
  logic [4:0]       bank_read;
  logic [4:0]       bank_bypass;
  logic [4:0][6:0]  bank_read_row;

  always_comb begin
    source_port = read_port & {1'b1, !read_port[2], 1'b1};
    forward = accept_valid && (accept_port == source_port);
    forward_end = {1'b0, read_first[source_port]} + (forward ? {1'b0, accept_blocks} : 4'd0);
    source_bank = (forward_end >= 4'd5) ? 3'(forward_end - 4'd5) : forward_end[2:0];
    source_row = read_row[source_port];
    if (forward_end >= 4'd5)
      source_row = row_after(read_row[source_port], first_row[source_port], last_row[source_port]);
    source_next_row = row_after(source_row, first_row[source_port], last_row[source_port]);
    source_count = ring_count[source_port] - (forward ? 8'(accept_blocks) : 8'd0);
    source_small = ring_small[source_port] - (forward ? 4'(accept_blocks) : 4'd0);
    source_visible = 9'(source_count) + ((beat_valid && write_port == source_port) ? 9'(beat_blocks) : 9'd0);
    source_offered = 5'(source_small) + ((beat_valid && write_port == source_port) ? 5'(beat_blocks) : 5'd0);
    for (int bank = 0; bank < 5; bank++) begin
      logic [2:0] offset;
      offset = (3'(bank) >= source_bank) ? 3'(bank) - source_bank : 3'(bank) + 3'd5 - source_bank;
      bank_bypass[bank] = 4'(offset) >= source_small;
      bank_read[bank] = read_valid && !bank_bypass[bank];
      bank_read_row[bank] = (3'(bank) < source_bank) ? source_next_row : source_row;
    end
  end

  assign read_bank = source_bank;
  assign read_offered = (source_offered > 5'd5) ? 3'd5 : source_offered[2:0];
  assign read_visible = (source_visible > 9'd255) ? 8'd255 : source_visible[7:0];

  logic [4:0][63:0] bank_read_data;
  logic [4:0][63:0] beat_copy;
  logic [4:0]       bypass_copy;

  for (genvar bank = 0; bank < 5; bank++) begin : banks
    sram_2p_128x64 memory (
      .clk(clk),
      .read_enable(bank_read[bank]),
      .read_address(bank_read_row[bank]),
      .read_data(bank_read_data[bank]),
      .write_enable(bank_write[bank]),
      .write_address(bank_write_row[bank]),
      .write_data(bank_write_data[bank]),
      .write_mask({64{1'b1}})
    );

    // A block is never read in the cycle it is written
    assert property (@(posedge clk) disable iff (reset)
      !(bank_read[bank] && bank_write[bank] && bank_read_row[bank] == bank_write_row[bank]));
  end

  always_ff @(posedge clk) begin
    beat_copy <= bank_write_data;
    bypass_copy <= bank_bypass;
  end

  always_comb begin
    for (int bank = 0; bank < 5; bank++)
      read_data[64*bank +: 64] = bypass_copy[bank] ? beat_copy[bank] : bank_read_data[bank];
  end

  // Ring pointers
  always_ff @(posedge clk) begin
    if (reset) begin
      for (int index = 0; index < 6; index++) begin
        write_row[index] <= first_row[index];
        read_row[index] <= first_row[index];
      end
      write_bank <= '0;
      read_first <= '0;
      ring_count <= '0;
      ring_small <= '0;
    end else begin
      for (int index = 0; index < 6; index++) begin
        logic writes;
        logic reads;
        logic [3:0] write_end;
        logic [3:0] read_end;
        logic [7:0] count_after;
        writes = beat_valid && (write_port == 3'(index));
        reads = accept_valid && (accept_port == 3'(index));
        write_end = {1'b0, write_bank[index]} + {1'b0, beat_blocks};
        read_end = {1'b0, read_first[index]} + {1'b0, accept_blocks};
        count_after = ring_count[index] + (writes ? 8'(beat_blocks) : 8'd0) - (reads ? 8'(accept_blocks) : 8'd0);

        if (!port_active[index]) begin
          write_row[index] <= first_row[index];
          read_row[index] <= first_row[index];
          write_bank[index] <= 3'd0;
          read_first[index] <= 3'd0;
          ring_count[index] <= 8'd0;
          ring_small[index] <= 4'd0;
        end else begin
          if (writes) begin
            write_bank[index] <= (write_end >= 4'd5) ? 3'(write_end - 4'd5) : write_end[2:0];
            if (write_end >= 4'd5)
              write_row[index] <= write_next_row;
          end
          if (reads) begin
            read_first[index] <= (read_end >= 4'd5) ? 3'(read_end - 4'd5) : read_end[2:0];
            if (read_end >= 4'd5)
              read_row[index] <= row_after(read_row[index], first_row[index], last_row[index]);
          end
          ring_count[index] <= count_after;
          ring_small[index] <= small_count(count_after);
        end
      end
    end
  end

  // Frame queues: a pair's entries are shared as two queues or used as one
  logic [2:0][PAIR_ENTRIES-1:0][7:0]  entry_blocks;
  logic [2:0][PAIR_ENTRIES-1:0][2:0]  entry_last_bytes;
  logic [2:0][PAIR_ENTRIES-1:0]       entry_error;
  logic [2:0][PAIR_ENTRIES-1:0][31:0] entry_fcs;

  logic [5:0][INDEX_BITS-1:0] queue_write;
  logic [5:0][INDEX_BITS-1:0] queue_start;
  logic [5:0][INDEX_BITS-1:0] queue_finish;
  logic [5:0][5:0]            queue_unstarted;

  function automatic logic [INDEX_BITS-1:0] queue_next(input logic [INDEX_BITS-1:0] pointer, input logic wide);
    logic [INDEX_BITS-1:0] limit;
    limit = wide ? INDEX_BITS'(PAIR_ENTRIES - 1) : INDEX_BITS'(QUEUE_DEPTH - 1);
    return (pointer == limit) ? '0 : pointer + 1'b1;
  endfunction

  function automatic logic [INDEX_BITS-1:0] entry_index(input int port, input logic [INDEX_BITS-1:0] pointer);
    return (port % 2 == 1) ? pointer + INDEX_BITS'(QUEUE_DEPTH) : pointer;
  endfunction

  logic [2:0]            push_port;
  logic                  push;
  logic [1:0]            fcs_pair;
  logic [INDEX_BITS-1:0] fcs_entry;

  assign push_port = write_port;
  assign push = beat_close && port_active[push_port];

  always_ff @(posedge clk) begin
    fcs_pair <= 2'(push_port / 2);
    fcs_entry <= entry_index(int'(push_port), queue_write[push_port]);
  end

  always_ff @(posedge clk) begin
    for (int pair = 0; pair < 3; pair++) begin
      if (push && int'(push_port) / 2 == pair) begin
        entry_blocks[pair][entry_index(int'(push_port), queue_write[push_port])] <= beat_frame_blocks;
        entry_last_bytes[pair][entry_index(int'(push_port), queue_write[push_port])] <= beat_last_bytes;
        entry_error[pair][entry_index(int'(push_port), queue_write[push_port])] <= beat_error;
      end
      if (fcs_valid && int'(fcs_pair) == pair)
        entry_fcs[pair][fcs_entry] <= fcs_value;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_write <= '0;
      queue_start <= '0;
      queue_finish <= '0;
      queue_used <= '0;
      queue_unstarted <= '0;
    end else begin
      for (int index = 0; index < 6; index++) begin
        logic pushes;
        logic starts;
        logic finishes;
        pushes = push && (push_port == 3'(index));
        starts = (start_valid && start_port == 3'(index)) || (pushes && open_started[index]);
        finishes = finish_valid && (finish_port == 3'(index));

        if (!port_active[index]) begin
          queue_write[index] <= '0;
          queue_start[index] <= '0;
          queue_finish[index] <= '0;
          queue_used[index] <= '0;
          queue_unstarted[index] <= '0;
        end else begin
          if (pushes)
            queue_write[index] <= queue_next(queue_write[index], hundred[index]);
          if (starts)
            queue_start[index] <= queue_next(queue_start[index], hundred[index]);
          if (finishes)
            queue_finish[index] <= queue_next(queue_finish[index], hundred[index]);
          queue_used[index] <= queue_used[index] + 6'(pushes) - 6'(finishes);
          // The start arrives late in the cycle, so it only selects between two prepared counts
          if (starts)
            queue_unstarted[index] <= queue_unstarted[index] + 6'(pushes) - 6'd1;
          else
            queue_unstarted[index] <= queue_unstarted[index] + 6'(pushes);
        end
      end
    end
  end

  always_comb begin
    for (int index = 0; index < 6; index++)
      queue_waiting[index] = queue_unstarted[index] != 6'd0;
  end

  // Oldest frame not yet started, kept per port so that the slot being granted finds it in a register
  logic [5:0][7:0] head_blocks_kept;
  logic [5:0][2:0] head_last_kept;
  logic [5:0]      head_error_kept;

  // The head after a start is prepared from the registers alone; the start only selects it
  logic [5:0][7:0] head_blocks_after;
  logic [5:0][2:0] head_last_after;
  logic [5:0]      head_error_after;
  logic [5:0][7:0] head_blocks_stay;
  logic [5:0][2:0] head_last_stay;
  logic [5:0]      head_error_stay;

  always_comb begin
    for (int index = 0; index < 6; index++) begin
      logic pushes;
      logic [INDEX_BITS-1:0] after;
      pushes = push && (push_port == 3'(index)) && !open_started[index];
      after = entry_index(index, queue_next(queue_start[index], hundred[index]));
      if (pushes && queue_unstarted[index] == 6'd1) begin
        head_blocks_after[index] = beat_frame_blocks;
        head_last_after[index] = beat_last_bytes;
        head_error_after[index] = beat_error;
      end else begin
        head_blocks_after[index] = entry_blocks[index / 2][after];
        head_last_after[index] = entry_last_bytes[index / 2][after];
        head_error_after[index] = entry_error[index / 2][after];
      end
      if (pushes && queue_unstarted[index] == 6'd0) begin
        head_blocks_stay[index] = beat_frame_blocks;
        head_last_stay[index] = beat_last_bytes;
        head_error_stay[index] = beat_error;
      end else begin
        head_blocks_stay[index] = head_blocks_kept[index];
        head_last_stay[index] = head_last_kept[index];
        head_error_stay[index] = head_error_kept[index];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < 6; index++) begin
      if (start_valid && start_port == 3'(index)) begin
        head_blocks_kept[index] <= head_blocks_after[index];
        head_last_kept[index] <= head_last_after[index];
        head_error_kept[index] <= head_error_after[index];
      end else begin
        head_blocks_kept[index] <= head_blocks_stay[index];
        head_last_kept[index] <= head_last_stay[index];
        head_error_kept[index] <= head_error_stay[index];
      end
    end
  end

  assign head_blocks = head_blocks_kept[source_port];
  assign head_last_bytes = head_last_kept[source_port];
  assign head_error = head_error_kept[source_port];

  // FCS of the frame ending in a slot, read in the cycle after its schedule
  logic [2:0]            capture_port;
  logic [1:0]            capture_pair;
  logic [INDEX_BITS-1:0] capture_entry;

  assign capture_port = (finish_port < 3'd6) ? finish_port : 3'd0;

  always_ff @(posedge clk) begin
    if (fcs_capture) begin
      capture_pair <= 2'(capture_port / 2);
      capture_entry <= entry_index(int'(capture_port), queue_finish[capture_port]);
    end
  end

  assign finish_fcs = entry_fcs[capture_pair][capture_entry];

  // Ring and queue bounds
  for (genvar index = 0; index < 6; index++) begin : bounds
    assert property (@(posedge clk) disable iff (reset)
      ring_count[index] <= (hundred[index] ? 8'd210 : 8'd105));
    assert property (@(posedge clk) disable iff (reset)
      queue_used[index] <= (hundred[index] ? 6'(PAIR_ENTRIES) : 6'(QUEUE_DEPTH)));
    assert property (@(posedge clk) disable iff (reset)
      (accept_valid && accept_port == 3'(index) && port_active[index]) |-> 8'(accept_blocks) <= ring_count[index]);
  end

endmodule
