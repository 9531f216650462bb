// Round trip of the reference model through its own transmit side, with clean and broken streams

module ref_selftest;
  import oberalp_ref_pkg::*;

  int failures;

  function automatic tx_frame random_frame(int length, bit errored);
    tx_frame frame;
    frame = new();
    for (int i = 0; i < length; i++)
      frame.data.push_back(byte'($urandom));
    frame.errored = errored;
    frame.bad_fcs = 0;
    return frame;
  endfunction

  // Lane word that carries data bit d of a codeword
  function automatic longint lane_word(bit wide, longint codeword, int d);
    if (!wide)
      return (longint'(NARROW_LANE_BITS) * codeword + longint'(d)) / 64;
    return (longint'(WIDE_LANE_BITS) * codeword + longint'(10 * (d / 20) + d % 10)) / 64;
  endfunction

  // One stream through the receiver, giving the receiver's error count
  function automatic int run_stream(string name, bit wide, int spacing, int frames, int codewords, int flip_word,
                                    longint drop_marker, int bad_fcs_frame, int short_gap_frame);
    port_transmitter transmitter;
    port_receiver    receiver;
    tx_frame         sent [$];
    tx_frame         frame;
    rx_frame         received;
    byte_queue_t     expected;
    int              first_bit;
    int              last_bit;
    longint          first_word;
    longint          last_word;
    int              lengths [6];
    int              words;
    int              mismatches;
    bit [63:0]       word;

    transmitter = new(wide, spacing);
    transmitter.drop_marker_codeword = drop_marker;
    transmitter.gapless_frame = short_gap_frame;
    receiver = new(name);
    receiver.start(wide, spacing);
    lengths = '{60, 77, 80, 81, 121, 1518};

    for (int f = 0; f < frames; f++) begin
      frame = random_frame((f % 7 == 6) ? 60 + $urandom_range(0, 1458) : lengths[f % 6], f % 11 == 5);
      frame.bad_fcs = (f == bad_fcs_frame);
      sent.push_back(frame);
      transmitter.add_frame(frame);
    end

    words = codewords * (wide ? 43 : 85);
    for (int w = 0; w < words; w++) begin
      for (int lane = 0; lane < (wide ? 2 : 1); lane++) begin
        word = transmitter.next_word(lane);
        if (w == flip_word && lane == 0)
          word[17] = ~word[17];
        receiver.push_word(lane, word, longint'(w));
      end
    end

    // Frames in order, each start block among the new transcoded blocks of its slot
    mismatches = 0;
    foreach (receiver.frames[i]) begin
      received = receiver.frames[i];
      expected = append_fcs(sent[i].data);
      if (received.errored != sent[i].errored)
        mismatches++;
      else if (!received.errored && received.data != expected)
        mismatches++;
      else if (received.errored && received.data != expected[0 : received.data.size() - 1])
        mismatches++;
      first_bit = SLOT_BITS * received.start_slot + slot_residue(received.start_slot);
      last_bit = SLOT_BITS * (received.start_slot + 1) + slot_residue(received.start_slot + 1) - 1;
      first_word = lane_word(wide, received.start_codeword, first_bit);
      last_word = lane_word(wide, received.start_codeword, last_bit);
      if (received.start_cycle < first_word || received.start_cycle > last_word) begin
        $display("%s: frame %0d starts in word %0d, outside words %0d to %0d of its slot's new blocks", name, i,
                 received.start_cycle, first_word, last_word);
        mismatches++;
      end
    end
    if (receiver.frames.size() < frames / 2)
      mismatches++;
    $display("%s: %0d codewords, %0d markers, %0d frames (%0d errored), %0d receiver errors, %0d frame mismatches",
             name, receiver.codeword, receiver.marker_codewords, receiver.frames.size(), receiver.errored_frames,
             receiver.errors, mismatches);
    return receiver.errors + mismatches;
  endfunction

  initial begin
    int errors;
    failures = check_known_answers();

    // Clean streams pass
    if (run_stream("clean 50GbE", 0, 3, 40, 40, -1, -1, -1, -1) != 0)
      failures++;
    if (run_stream("clean 100GbE", 1, 2, 40, 40, -1, -1, -1, -1) != 0)
      failures++;
    if (run_stream("clean 100GbE spacing 1", 1, 1, 30, 40, -1, -1, -1, -1) != 0)
      failures++;

    // Broken streams fail
    errors = run_stream("flipped bit", 0, 3, 40, 40, 200, -1, -1, -1);
    if (errors == 0)
      failures++;
    errors = run_stream("missing marker", 1, 2, 40, 40, -1, 6, -1, -1);
    if (errors == 0)
      failures++;
    errors = run_stream("bad FCS", 0, 3, 40, 40, -1, -1, 4, -1);
    if (errors == 0)
      failures++;
    errors = run_stream("short gap", 0, 3, 40, 40, -1, -1, -1, 7);
    if (errors == 0)
      failures++;

    if (failures == 0)
      $display("ref_selftest PASS");
    else
      $display("ref_selftest FAIL (%0d)", failures);
    $finish;
  end
endmodule
