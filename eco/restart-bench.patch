--- a/tb/oberalp_ref_pkg.sv
+++ b/tb/oberalp_ref_pkg.sv
@@ -16,6 +16,10 @@
   localparam int WIDE_LANE_BITS = 2720;
   localparam int MIN_GAP_CHARACTERS = 12;
 
+  // Cycles from a restart's access to the lane word that holds the fresh codeword's first bit
+  localparam int RESTART_EARLIEST = 10;
+  localparam int RESTART_LATEST = 18;
+
   // Block types
   localparam bit [7:0] TYPE_START = 8'h78;
   localparam bit [7:0] TYPE_IDLE = 8'h1E;
@@ -409,6 +413,7 @@
     longint      drop_marker_codeword;
     int          gapless_frame;
     int          frame_count;
+    int          cut_slots;
 
     function new(bit wide_port, int marker_spacing);
       wide = wide_port;
@@ -422,6 +427,14 @@
       drop_marker_codeword = -1;
       gapless_frame = -1;
       frame_count = 0;
+      cut_slots = -1;
+    endfunction
+
+    // The codeword that starts next is cut after `slots` slots by a restart, and the one after it is
+    // codeword 0. The transcoded blocks of the slots sent are scrambled, the one that runs into the next
+    // slot among them, and the scrambler keeps its state.
+    function void restart(int slots);
+      cut_slots = slots;
     endfunction
 
     function void add_frame(tx_frame frame);
@@ -460,6 +473,7 @@
       bit [1284:0]        group;
       block_t             four [4];
       int                 first;
+      int                 last;
       bit                 marker;
       data = '0;
       marker = (codeword % effective_spacing(spacing)) == 0;
@@ -473,32 +487,39 @@
         else
           first = 0;
       end
-      for (int t = first; t < XBLOCKS; t++) begin
+      last = XBLOCKS - 1;
+      if (cut_slots >= 0 && cut_slots < SLOTS)
+        last = (SLOT_BITS * cut_slots + XBLOCK_BITS - 1) / XBLOCK_BITS - 1;
+      for (int t = first; t <= last; t++) begin
         for (int j = 0; j < 4; j++)
           four[j] = next_block();
         data[XBLOCK_BITS*t +: XBLOCK_BITS] = scramble(transcode(four), scrambler);
       end
-      codeword++;
+      codeword = (cut_slots >= 0) ? 0 : codeword + 1;
       return rs_encode(data);
     endfunction
 
     function void fill_lanes();
       bit [CODE_BITS-1:0] bits;
+      int                 symbols;
+      symbols = (cut_slots >= 0 && cut_slots < SLOTS) ? 32 * cut_slots : CODE_SYMBOLS;
       bits = next_codeword();
+      cut_slots = -1;
       if (!wide) begin
-        lane_bits[0][lane_count[0] +: CODE_BITS] = bits;
-        lane_count[0] += CODE_BITS;
+        for (int b = 0; b < 10 * symbols; b++)
+          lane_bits[0][lane_count[0] + b] = bits[b];
+        lane_count[0] += 10 * symbols;
         return;
       end
-      for (int j = 0; j < CODE_SYMBOLS; j++)
+      for (int j = 0; j < symbols; j++)
         lane_bits[j % 2][lane_count[j % 2] + 10*(j / 2) +: 10] = bits[10*j +: 10];
-      lane_count[0] += WIDE_LANE_BITS;
-      lane_count[1] += WIDE_LANE_BITS;
+      lane_count[0] += 5 * symbols;
+      lane_count[1] += 5 * symbols;
     endfunction
 
     function bit [63:0] next_word(int lane);
       bit [63:0] word;
-      if (lane_count[lane] < 64)
+      while (lane_count[lane] < 64)
         fill_lanes();
       word = lane_bits[lane][63:0];
       lane_bits[lane] = lane_bits[lane] >> 64;
@@ -522,6 +543,11 @@
     int          gap_blocks;
     int          least_gap_blocks;
     bit          after_frame;
+
+    // Frames lost to a restart: what the receiver saw of them, from the start or up to the end
+    bit          lost;
+    bit          tail;
+    int          hidden_blocks;
   endclass
 
   // Receiver of one port, from lane words to checked codewords and frames
@@ -547,6 +573,27 @@
     bit          marker_now;
     int          next_xblock;
 
+    // Restart. A restart written in cycle A opens a fresh codeword at a slot boundary whose first word
+    // arrives between A + RESTART_EARLIEST and A + RESTART_LATEST.
+    longint      restart_cycles [$];
+    bit          restart_tentative;
+    int          next_cut_slot;
+    bit          hold;
+    rx_frame     held [$];
+    bit          fresh_start;
+    bit          skip_garbled;
+    int          hidden_blocks;
+    bit          recovering;
+    rx_frame     fragment;
+    longint      restarts_seen;
+    longint      cuts;
+    longint      lost_frames;
+    int          cut_slot [$];
+    longint      cut_codeword [$];
+    bit          cut_marker [$];
+    longint      cut_word_cycle [$];
+    bit          stopped_odd;
+
     // Block decoder
     bit          in_frame;
     bit          seen_end;
@@ -571,6 +618,10 @@
       marker_codewords = 0;
       errored_frames = 0;
       good_frames = 0;
+      hold = 0;
+      restarts_seen = 0;
+      cuts = 0;
+      lost_frames = 0;
     endfunction
 
     function void fail(string message);
@@ -609,7 +660,97 @@
       marker_known = 0;
       marker_now = 0;
       next_xblock = 0;
+      checked_slots = 0;
       data_blocks = 0;
+      restart_cycles.delete();
+      restart_tentative = 0;
+      held.delete();
+      frames.delete();
+      cut_slot.delete();
+      cut_codeword.delete();
+      cut_marker.delete();
+      cut_word_cycle.delete();
+      cuts = 0;
+      fresh_start = 0;
+      skip_garbled = 0;
+      hidden_blocks = 0;
+      recovering = 0;
+      fragment = null;
+    endfunction
+
+    // A restart written in cycle `cycle` while the port runs
+    function void restart_running(longint cycle);
+      restart_cycles.push_back(cycle);
+    endfunction
+
+    // A restart of a stopped port abandons the codeword in progress and empties the lanes. The next
+    // enable starts codeword 0 at bit 0, with the scrambler where it was.
+    function void restart_stopped();
+      int received;
+      int boundary;
+      int undecoded;
+      received = available_bits();
+      boundary = SLOT_BITS * ((received + SLOT_BITS - 1) / SLOT_BITS);
+      if (!marker_known)
+        marker_now = marker_due(codeword, 1);
+      next_cut_slot = boundary / SLOT_BITS;
+      stopped_odd = received % SLOT_BITS != 0;
+      // Every data block made for the slots granted and not decoded is hidden
+      undecoded = (boundary < DATA_BITS ? (boundary + XBLOCK_BITS - 1) / XBLOCK_BITS : XBLOCKS)
+                  - (marker_known ? next_xblock : (marker_now ? marker_xblocks(wide) : 0));
+      abandon_codeword(received > 0 && boundary < DATA_BITS && boundary % XBLOCK_BITS != 0 &&
+                       (boundary - 1) / XBLOCK_BITS >= (marker_now ? marker_xblocks(wide) : 0), received > 0);
+      hidden_blocks = 4 * (undecoded > 0 ? undecoded : 0) + (skip_garbled ? 4 : 0);
+      for (int l = 0; l < 2; l++) begin
+        lane_bits[l] = '0;
+        lane_count[l] = 0;
+        lane_head[l] = 0;
+      end
+      even_cycles.delete();
+      odd_cycles.delete();
+      restarts_seen++;
+    endfunction
+
+    // Frames with a block in the abandoned codeword are lost, the frame in flight among them, and the
+    // blocks that follow the fresh marker group without a start block are dropped
+    function void abandon_codeword(bit garbled, bit cut);
+      if (fragment != null) begin
+        fragment.errored = 1;
+        lose_frame(fragment, 1, hidden_blocks);
+        fragment = null;
+      end
+      while (held.size() > 0)
+        lose_frame(held.pop_front(), 0, 0);
+      if (in_frame)
+        lose_frame(current, 0, 0);
+      in_frame = 0;
+      if (cut) begin
+        cuts++;
+        cut_codeword.push_back(codeword);
+        cut_slot.push_back(next_cut_slot);
+        cut_marker.push_back(marker_now);
+      end
+      skip_garbled = garbled;
+      hidden_blocks = (cut && next_xblock < XBLOCKS && !(marker_now && next_xblock < marker_xblocks(wide)) ? 4 : 0)
+                      + (garbled ? 4 : 0);
+      recovering = 1;
+      seen_end = 0;
+      gap_characters = 0;
+      codeword = 0;
+      last_marker = 0;
+      spacing_window_end = -1;
+      marker_known = 0;
+      next_xblock = 0;
+      checked_slots = 0;
+      fresh_start = 1;
+    endfunction
+
+    function void lose_frame(rx_frame frame, bit tail, int hidden);
+      frame.lost = 1;
+      frame.tail = tail;
+      frame.hidden_blocks = hidden;
+      lost_frames++;
+      frames.push_back(frame);
     endfunction
 
     function void stop();
@@ -690,7 +831,104 @@
       return index - last_marker == effective_spacing(spacing);
     endfunction
 
-    // Blocks are decoded as soon as their transcoded block has arrived, the parity once the codeword is complete
+    // Cycle of the lane word that holds codeword bit d, symbol-interleaved on a 100GbE pair
+    function longint bit_cycle(int d);
+      return data_bit_cycle(d);
+    endfunction
+
+    function bit group_at(int first);
+      bit [1284:0] group;
+      group = marker_group(wide);
+      for (int t = 0; t < marker_xblocks(wide); t++)
+        if (codeword_chunk(first + XBLOCK_BITS * t) != group[XBLOCK_BITS*t +: XBLOCK_BITS])
+          return 0;
+      return 1;
+    endfunction
+
+    // Slot boundary k of the codeword while a restart is pending: 0 when it is no cut, 1 after a cut,
+    // 2 while bits are still missing
+    function int boundary_check(int k);
+      bit [1284:0] group;
+      bit [256:0]  chunk;
+      int     first;
+      longint arrival;
+      longint written;
+      first = SLOT_BITS * k;
+
+      // A boundary is passed only once its first bit has arrived, as a restart may still come before it
+      if (available_bits() <= first)
+        return 2;
+      if (restart_cycles.size() == 0)
+        return 0;
+      arrival = bit_cycle(first);
+      written = restart_cycles[0];
+      if (arrival < written + RESTART_EARLIEST)
+        return 0;
+      if (arrival > written + RESTART_LATEST) begin
+        if (!restart_tentative)
+          fail($sformatf("no fresh codeword in the words from cycle %0d to %0d after the restart in cycle %0d",
+                         written + RESTART_EARLIEST, written + RESTART_LATEST, written));
+        void'(restart_cycles.pop_front());
+        restart_tentative = 0;
+        return boundary_check(k);
+      end
+      if (more_bits(first + XBLOCK_BITS * marker_xblocks(wide)))
+        return 2;
+      if (!group_at(first))
+        return 0;
+
+      // A codeword cut in the slots that would hold its marker group carries the start of the group.
+      // Without it, its transcoded blocks ahead of the cut are decoded first.
+      if (!marker_known) begin
+        group = marker_group(wide);
+        for (int t = 0; XBLOCK_BITS * t < first; t++) begin
+          chunk = codeword_chunk(XBLOCK_BITS * t);
+          for (int b = 0; b < XBLOCK_BITS && XBLOCK_BITS * t + b < first; b++)
+            if (chunk[b] != group[XBLOCK_BITS * t + b])
+              return 3;
+        end
+        marker_now = 1;
+      end
+
+      // A fresh codeword opens here
+      void'(restart_cycles.pop_front());
+      restart_tentative = 0;
+      next_cut_slot = k;
+      cut_word_cycle.push_back(arrival - written);
+      abandon_codeword(k % 17 != 0 && (first + XBLOCK_BITS - 1) / XBLOCK_BITS * XBLOCK_BITS != first &&
+                       first / XBLOCK_BITS >= (marker_now ? marker_xblocks(wide) : 0), 1);
+      for (int l = 0; l < (wide ? 2 : 1); l++)
+        drop_lane_bits(l, wide ? first / 2 : first);
+      restarts_seen++;
+      return 1;
+    endfunction
+
+    // Bits of the codeword from its start that have not yet arrived, past the current codeword's end
+    function bit more_bits(int bits);
+      int symbols;
+      if (!wide)
+        return lane_count[0] < bits;
+      symbols = (bits + 9) / 10;
+      return lane_count[0] < 10 * ((symbols + 1) / 2) || lane_count[1] < 10 * (symbols / 2);
+    endfunction
+
+    function void drop_lane_bits(int l, int bits);
+      int consumed;
+      lane_bits[l] = lane_bits[l] >> bits;
+      lane_count[l] -= bits;
+      consumed = lane_head[l] + bits;
+      for (int w = 0; w < consumed / 64; w++)
+        if (l == 0)
+          even_cycles.delete(0);
+        else
+          odd_cycles.delete(0);
+      lane_head[l] = consumed % 64;
+    endfunction
+
+    // Blocks are decoded as soon as their transcoded block has arrived, the parity once the codeword is
+    // complete. While a restart is pending, each slot boundary is first searched for a fresh marker group.
+    int checked_slots;
+
     function void decode();
       bit [1284:0] group;
       bit [256:0]  x;
@@ -699,20 +937,57 @@
       int          group_bits;
       int          available;
       bit          found;
+      int          last_slot;
+      int          verdict;
       forever begin
         available = available_bits();
 
-        // Marker group
+        // Marker group. A fresh codeword that opens at the codeword boundary is taken first, then the
+        // slot boundaries that the group spans are searched.
         if (!marker_known) begin
           group_bits = XBLOCK_BITS * marker_xblocks(wide);
+          marker_now = marker_due(codeword, 1);
+          next_xblock = 0;
           if (available < group_bits)
             return;
-          group = marker_group(wide);
-          found = 1;
-          for (int t = 0; t < marker_xblocks(wide); t++) begin
-            x = codeword_chunk(XBLOCK_BITS * t);
-            if (x != group[XBLOCK_BITS*t +: XBLOCK_BITS])
-              found = 0;
+          found = group_at(0);
+          if (restart_cycles.size() > 0 && bit_cycle(0) >= restart_cycles[0] + RESTART_EARLIEST && found) begin
+            if (fresh_start || marker_due(codeword, found))
+              restart_tentative = 1;
+            else begin
+              cut_word_cycle.push_back(bit_cycle(0) - restart_cycles[0]);
+              void'(restart_cycles.pop_front());
+              next_cut_slot = 17;
+              cut_codeword.push_back(codeword - 1);
+              cut_slot.push_back(17);
+              cut_marker.push_back(marker_now);
+              codeword = 0;
+              last_marker = 0;
+              spacing_window_end = -1;
+              restarts_seen++;
+              fresh_start = 1;
+              marker_now = 1;
+            end
+          end
+          verdict = 0;
+          while (checked_slots < (group_bits - 1) / SLOT_BITS && verdict == 0) begin
+            verdict = boundary_check(checked_slots + 1);
+            if (verdict == 0)
+              checked_slots++;
+          end
+          if (verdict == 2)
+            return;
+          if (verdict == 1)
+            continue;
+
+          // A codeword without markers, cut at the boundary after the next one checked
+          if (verdict == 3) begin
+            if (marker_due(codeword, 0))
+              fail("marker group missing or wrong");
+            marker_now = 0;
+            marker_known = 1;
+            next_xblock = 0;
+            continue;
           end
           marker_now = marker_due(codeword, found);
           if (marker_now && !found)
@@ -728,12 +1003,34 @@
           continue;
         end
 
+        // Slot boundaries up to the next transcoded block, or up to the parity slot
+        last_slot = (next_xblock < XBLOCKS) ? (XBLOCK_BITS * (next_xblock + 1) - 1) / SLOT_BITS : 16;
+        verdict = 0;
+        while (checked_slots < last_slot && verdict == 0) begin
+          verdict = boundary_check(checked_slots + 1);
+          if (verdict == 0)
+            checked_slots++;
+        end
+        if (verdict == 2)
+          return;
+        if (verdict == 1)
+          continue;
+
         // Transcoded blocks
         if (next_xblock < XBLOCKS) begin
           if (available < XBLOCK_BITS * (next_xblock + 1))
             return;
           x = descramble(codeword_chunk(XBLOCK_BITS * next_xblock), descrambler);
-          if (!detranscode(x, four, offsets)) begin
+
+          // The first data block after a cut may be scrambled from bits that were never sent
+          if (skip_garbled) begin
+            skip_garbled = 0;
+            for (int j = 0; j < 4; j++) begin
+              history_slot.push_back(byte'(xblock_slot(next_xblock)));
+              history_marker.push_back(marker_now);
+              block_count++;
+            end
+          end else if (!detranscode(x, four, offsets)) begin
             fail($sformatf("transcoded block %0d cannot be decoded (header %b)", next_xblock, x[4:0]));
             for (int j = 0; j < 4; j++)
               take_block(control_block(error_payload()), xblock_slot(next_xblock), marker_now,
@@ -750,6 +1047,15 @@
         if (available < CODE_BITS)
           return;
         finish_codeword();
+        fresh_start = 0;
+
+        // The boundary after slot 16 is the next codeword's start
+        if (restart_cycles.size() > 0 && lane_count[0] > 0 && bit_cycle(0) > restart_cycles[0] + RESTART_LATEST) begin
+          if (!restart_tentative)
+            fail($sformatf("no fresh codeword after the restart in cycle %0d", restart_cycles[0]));
+          void'(restart_cycles.pop_front());
+          restart_tentative = 0;
+        end
       end
     endfunction
 
@@ -780,8 +1086,11 @@
             odd_cycles.delete(0);
         lane_head[l] = consumed % 64;
       end
+      while (held.size() > 0)
+        frames.push_back(held.pop_front());
       codeword++;
       marker_known = 0;
+      checked_slots = 0;
     endfunction
 
     // Queues are read through methods only, since this simulator mishandles a queue reached through
@@ -819,7 +1128,10 @@
         errored_frames++;
       else
         good_frames++;
-      frames.push_back(current);
+      if (hold)
+        held.push_back(current);
+      else
+        frames.push_back(current);
       in_frame = 0;
       seen_end = 1;
       gap_blocks = 0;
@@ -831,6 +1143,44 @@
       history_slot.push_back(byte'(slot));
       history_marker.push_back(marker);
 
+      // After a restart, the rest of a frame without its start block is dropped
+      if (recovering && !in_frame) begin
+        block_type = block.payload[7:0];
+        rest = -1;
+        for (int k = 0; k < 8; k++)
+          if (TERMINATE_TYPE[k] == block_type)
+            rest = k;
+        if (block.is_data || rest >= 0 || (!block.is_data && block.payload == error_payload())) begin
+          if (fragment == null) begin
+            fragment = new();
+            fragment.start_cycle = cycle;
+            fragment.start_block = block_count;
+            fragment.start_codeword = codeword;
+          end
+          if (block.is_data)
+            for (int b = 0; b < 8; b++)
+              fragment.data.push_back(block.payload[8*b +: 8]);
+          else if (rest >= 0)
+            for (int b = 0; b < rest; b++)
+              fragment.data.push_back(block.payload[8*(b + 1) +: 8]);
+          block_count++;
+          if (!block.is_data) begin
+            fragment.errored = rest < 0;
+            fragment.end_cycle = cycle;
+            fragment.end_block = block_count;
+            lose_frame(fragment, 1, hidden_blocks);
+            fragment = null;
+            recovering = 0;
+            gap_characters = (rest >= 0) ? 7 - rest : 0;
+          end
+          return;
+        end
+        if (fragment != null)
+          fail("fragment after a restart ends without a terminate block");
+        fragment = null;
+        recovering = 0;
+      end
+
       if (block.is_data) begin
         if (!in_frame)
           fail("data block outside a frame");
@@ -896,4 +1246,100 @@
     endfunction
   endclass
 
+  function automatic bit ends_with(byte_queue_t part, byte_queue_t whole);
+    if (part.size() > whole.size())
+      return 0;
+    foreach (part[i])
+      if (part[i] != whole[whole.size() - part.size() + i])
+        return 0;
+    return 1;
+  endfunction
+
+  // Restarts of the transmit model after every slot count of a marker codeword and of a plain one, at
+  // both speeds, taken by the checking receiver. Word n of a lane is stamped as cycle n, and the
+  // restart as 12 cycles before the word that holds the fresh codeword's first bit.
+  function automatic int check_restart_answers();
+    port_transmitter transmitter;
+    port_receiver    receiver;
+    tx_frame         frame;
+    byte_queue_t     sent [$];
+    rx_frame         got;
+    int              failures;
+    int              next_sent;
+    int              delivered;
+    int              lost;
+    int              cut_codeword;
+    int              per_lane;
+    longint          first_word;
+    bit              tail_pending;
+    bit              restarted;
+    failures = 0;
+    for (int wide = 0; wide < 2; wide++)
+      for (int marker = 0; marker < 2; marker++)
+        for (int slots = 0; slots <= 17; slots++) begin
+          transmitter = new(wide, 2);
+          receiver = new("model");
+          receiver.start(wide, 2);
+          receiver.hold = 1;
+          sent.delete();
+          for (int i = 0; i < 30; i++) begin
+            frame = new();
+            for (int b = 0; b < 64 + (37 * i + 11 * slots) % 200; b++)
+              frame.data.push_back(byte'(b * 7 + i * 13 + slots));
+            frame.errored = 0;
+            frame.bad_fcs = 0;
+            transmitter.add_frame(frame);
+            sent.push_back(append_fcs(frame.data));
+          end
+
+          // Codeword 2 carries markers at a spacing of 2, codeword 3 none
+          cut_codeword = marker ? 2 : 3;
+          per_lane = wide ? WIDE_LANE_BITS : NARROW_LANE_BITS;
+          first_word = (longint'(cut_codeword) * per_lane + slots * (wide ? 160 : 320)) / 64;
+          restarted = 0;
+          for (longint word = 0; word < 8 * per_lane / 64; word++) begin
+            if (word == 0)
+              receiver.restart_running(first_word - 12);
+            if (!restarted && transmitter.codeword == cut_codeword && transmitter.lane_count[0] < 64) begin
+              transmitter.restart(slots);
+              restarted = 1;
+            end
+            for (int lane = 0; lane < (wide ? 2 : 1); lane++)
+              receiver.push_word(lane, transmitter.next_word(lane), word);
+          end
+
+          // Every frame arrives unchanged, or is lost around the cut as the receiver tells
+          next_sent = 0;
+          delivered = 0;
+          lost = 0;
+          tail_pending = 0;
+          while (receiver.frame_count() > 0) begin
+            got = receiver.take_frame();
+            if (got.lost) begin
+              lost++;
+              if (!(got.tail && tail_pending && ends_with(got.data, sent[next_sent - 1])))
+                next_sent++;
+              tail_pending = !got.tail;
+            end else begin
+              tail_pending = 0;
+              if (next_sent >= sent.size() || got.data != sent[next_sent]) begin
+                $display("KNOWN ANSWER restart: %0sGbE, %0s codeword cut after %0d slots, frame %0d differs",
+                         wide ? "100" : "50", marker ? "marker" : "plain", slots, next_sent);
+                failures++;
+              end
+              next_sent++;
+              delivered++;
+            end
+          end
+          if (receiver.errors > 0 || receiver.restart_cycles.size() > 0 || delivered < 8 || lost > 8 ||
+              (slots > 0 && slots < 17 && (receiver.cut_slot.size() != 1 || receiver.cut_slot[0] != slots))) begin
+            $display("KNOWN ANSWER restart: %0sGbE, %0s codeword cut after %0d slots: %0d receiver errors, %0d delivered, %0d lost, %0d cuts",
+                     wide ? "100" : "50", marker ? "marker" : "plain", slots, receiver.errors, delivered, lost,
+                     receiver.cut_slot.size());
+            failures++;
+          end
+        end
+    return failures;
+  endfunction
+
 endpackage
--- a/tb/oberalp_tx_tb.sv
+++ b/tb/oberalp_tx_tb.sv
@@ -148,12 +148,49 @@
     forever #(period_ns / 2.0) clk = ~clk;
   end
 
+  // A run may hold reg_clk low for whole core cycles, to step a request across the core cycles
+  realtime reg_clk_hold;
+
   initial begin
     reg_clk = 0;
+    reg_clk_hold = 0;
     #1.37;
-    forever #2.0 reg_clk = ~reg_clk;
+    forever begin
+      #2.0 reg_clk = ~reg_clk;
+      if (!reg_clk && reg_clk_hold > 0) begin
+        #(reg_clk_hold);
+        reg_clk_hold = 0;
+      end
+    end
+  end
+
+  always @(posedge clk) begin
+    clk_period = $realtime - clk_edge;
+    clk_edge = $realtime;
   end
 
+  // The low phase after the next falling edge is made longer by whole core cycles
+  task automatic stretch_register_clock(input int cycles);
+    reg_clk_hold = cycles * clk_period;
+    @(posedge reg_clk);
+    @(negedge reg_clk);
+  endtask
+
+  // The next rising edge of reg_clk is placed 0.3 of a core cycle after a rising edge of clk
+  task automatic align_register_clock();
+    realtime rise;
+    realtime target;
+    @(negedge reg_clk);
+    rise = $realtime + 6.0;
+    target = clk_edge + 0.3 * clk_period;
+    while (target < rise)
+      target += clk_period;
+    reg_clk_hold = target - rise;
+    @(posedge reg_clk);
+    @(negedge reg_clk);
+    @(posedge reg_clk);
+  endtask
+
   // Design
   logic         egress_valid;
   logic         egress_ready;
@@ -258,6 +295,21 @@
   longint       boundary_count [PORTS];
   longint       boundary_index [PORTS];
 
+  // Restarts
+  int       pace [PORTS];
+  longint   next_offer [PORTS];
+  bit       tracing;
+  bit [383:0] trace_data [$];
+  bit [5:0]   trace_valid [$];
+  bit [383:0] reference_data [$];
+  bit [5:0]   reference_valid [$];
+  realtime  clk_edge;
+  realtime  clk_period;
+  send_item lost_head [PORTS];
+  int       lost_seen [PORTS];
+  longint   restart_access;
+  int       frames_lost;
+
   // Register port
   bit      access_read;
   longint  register_accesses;
@@ -473,9 +525,12 @@
           port = (start_pointer + step) % PORTS;
           if (current[port] != null)
             continue;
-          if (lists[port].queued_count() == 0 && traffic_on[port] && enabled[port])
+          if (lists[port].queued_count() == 0 && traffic_on[port] && enabled[port] &&
+              (pace[port] == 0 || cycle >= next_offer[port])) begin
             lists[port].offer(make_frame(next_length(port),
                                          error_every[port] > 0 && generated[port] % error_every[port] == 0));
+            next_offer[port] = cycle + pace[port];
+          end
           if (lists[port].queued_count() == 0)
             continue;
           item = lists[port].queued_head();
@@ -536,6 +591,65 @@
     end
   end
 
+  function automatic bit part_at(byte_queue_t part, byte_queue_t whole, int offset);
+    if (offset < 0 || offset + part.size() > whole.size())
+      return 0;
+    foreach (part[i])
+      if (part[i] != whole[offset + i])
+        return 0;
+    return 1;
+  endfunction
+
+  // A frame lost to a restart is the next one sent, or the rest of the one whose start was lost before
+  // it. Its rest follows the hidden blocks of the cut and of the first fresh data block exactly.
+  function automatic void account_lost(int port, rx_frame frame);
+    send_item item;
+    int       offset;
+    frames_lost++;
+    if (frame.tail && lost_head[port] != null) begin
+      item = lost_head[port];
+      offset = lost_seen[port] + 8 * frame.hidden_blocks;
+
+      // A piece cut off by a further restart leaves the frame open for the next piece
+      if (frame.errored && (frame.data.size() == 0 || part_at(frame.data, item.line, offset))) begin
+        lost_seen[port] = offset + frame.data.size();
+        return;
+      end
+      if (!frame.errored && offset + frame.data.size() == item.line.size() && part_at(frame.data, item.line, offset)) begin
+        lost_head[port] = null;
+        return;
+      end
+    end
+    lost_head[port] = null;
+    if (lists[port].expected_count() == 0) begin
+      fail($sformatf("port %0d lost a frame of %0d bytes after a restart that was never sent", port, frame.data.size()));
+      return;
+    end
+    item = lists[port].take_expected();
+    lists[port].deliver(item, frame);
+    if (!frame.tail) begin
+      if (!prefix_of(frame.data, item.line))
+        fail($sformatf("port %0d frame %0d lost to a restart differs in its first %0d bytes", port, item.number,
+                       frame.data.size()));
+      lost_head[port] = item;
+      lost_seen[port] = frame.data.size();
+      return;
+    end
+
+    // A frame whose start block was hidden: its bytes ahead of the piece fit in the hidden blocks
+    for (offset = 0; offset <= 8 * frame.hidden_blocks; offset += 8)
+      if (frame.errored ? part_at(frame.data, item.line, offset)
+                        : offset + frame.data.size() == item.line.size() && part_at(frame.data, item.line, offset))
+        break;
+    if (offset > 8 * frame.hidden_blocks) begin
+      fail($sformatf("port %0d frame %0d: %0d bytes after a restart are not the rest of it after at most %0d hidden blocks",
+                     port, item.number, frame.data.size(), frame.hidden_blocks));
+    end else if (frame.errored) begin
+      lost_head[port] = item;
+      lost_seen[port] = offset + frame.data.size();
+    end
+  endfunction
+
   // Pacer of lane n at cycle c for a candidate shift
   function automatic bit pacer_tick(int lane, longint at, int shift);
     longint step;
@@ -659,6 +773,11 @@
       for (int port = 0; port < PORTS; port++) begin
         while (receivers[port].frame_count() > 0) begin
           frame = receivers[port].take_frame();
+          if (frame.lost) begin
+            account_lost(port, frame);
+            continue;
+          end
+          lost_head[port] = null;
           ring_freed[port] += (frame.data.size() >= 4) ? (frame.data.size() - 4 + 7) / 8 : 0;
           matched = 0;
           while (!matched && lists[port].expected_count() > 0) begin
@@ -702,6 +821,12 @@
     end
   end
 
+  always @(posedge clk)
+    if (tracing && rst_n) begin
+      trace_data.push_back(lane_data);
+      trace_valid.push_back(lane_valid);
+    end
+
   always @(posedge clk) begin
     if (!rst_n)
       cycle <= 0;
@@ -821,6 +946,9 @@
       ring_freed[port] = 0;
       lane_running[port] = 0;
       port_words[port] = 0;
+      lost_head[port] = null;
+      pace[port] = 0;
+      next_offer[port] = 0;
       receivers[port].stop();
     end
     pacer_candidates = '1;
@@ -1011,6 +1139,9 @@
     end
   endtask
 
+  // Latest first word of a fresh codeword after its access, over the restart sweeps
+  longint restart_latest = 0;
+
   task automatic report_and_finish();
     int receiver_errors;
     receiver_errors = 0;
@@ -1023,6 +1154,8 @@
         $display("port %0d: %0d codewords (%0d with markers), %0d good frames, %0d errored frames", port,
                  receivers[port].codeword, receivers[port].marker_codewords, receivers[port].good_frames,
                  receivers[port].errored_frames);
+    if (test_name == "restart")
+      $display("FIGURE restart_first_word_cycles %0d", restart_latest);
     if (failures == 0 && receiver_errors == 0)
       $display("BENCH PASS");
     else
@@ -1843,16 +1976,18 @@
     expect_register(ADDRESS_PORT_MAP, 32'h7, 32'h5, "read back while idle");
     set_map(3'b000);
     expect_register(ADDRESS_PORT_MAP, 32'h7, 32'h0, "read back while idle");
-    write_register(ADDRESS_PORT_COMMAND, 32'h3F);
+    restart_ports(6'h3F);
     expect_register(ADDRESS_PORT_COMMAND, '1, 0, "write-only command");
 
     // Status while ports run
+    for (int port = 0; port < PORTS; port++)
+      receivers[port].hold = 1;
     enable_ports(6'b101010);
     expect_register(ADDRESS_PORT_ENABLE, 32'h3F, 32'h2A, "read back");
     start_traffic(6'b101010, LENGTHS_MIXED);
     wait_all_lanes(6'b101010, 1500);
     expect_register(ADDRESS_STATUS, 32'h0003_3F3F, 32'h0000_1500 | 32'h2A, "ports 1, 3 and 5 running");
-    write_register(ADDRESS_PORT_COMMAND, 32'h3F);
+    restart_ports(6'h3F);
 
     // A map write while the group runs is refused and flagged
     write_register(ADDRESS_PORT_MAP, 32'h7);
@@ -1866,8 +2001,10 @@
     // Counters count, clear on a write, and saturate
     item = make_frame(250, 0);
     item.no_credit = 1;
+    // The frames queued on ports 3 and 5 before the restart go first, and a restarted port's credits
+    // come back later than without it, so the frame may wait for more than 200 cycles.
     lists[0].offer(item);
-    wait_sent(item, 200);
+    wait_sent(item, 1000);
     wait_cycles(10);
     expect_register(ADDRESS_DROPPED_BEATS, 32'hFFFF, 7, "seven beats to a disabled port");
     write_register(ADDRESS_DROPPED_BEATS, 0);
@@ -2025,6 +2162,429 @@
     finish_run();
   endtask
 
+  // A PORT_COMMAND write. With the last acknowledge long gone, the register port passes the request at
+  // the first reg_clk edge that sees reg_req, and the core makes the access in the cycle after the third
+  // clk edge that follows (two synchronizer flops, then the capture). Each receiver is told in that cycle.
+  task automatic restart_ports(input bit [5:0] mask, input bit at_once = 0);
+    bit [5:0] running;
+    bit [5:0] stopped;
+    running = 0;
+    stopped = 0;
+    for (int port = 0; port < PORTS; port++) begin
+      if (!mask[port] || !port_used(port) || fresh[port])
+        continue;
+      if (enabled[port])
+        running[port] = 1;
+      else
+        stopped[port] = 1;
+    end
+    if (running == 0 && stopped == 0) begin
+      write_register(ADDRESS_PORT_COMMAND, 32'(mask));
+      return;
+    end
+    if (!at_once)
+      wait_register_cycles(4);
+    command_access(mask, 0);
+    for (int port = 0; port < PORTS; port++) begin
+      if (running[port])
+        receivers[port].restart_running(restart_access - 1);
+      if (stopped[port]) begin
+        receivers[port].restart_stopped();
+        port_words[port] = 0;
+      end
+    end
+    finish_command();
+  endtask
+
+  // The request is raised at a falling edge of reg_clk, so the register port takes it at the next rising
+  // edge. The access is made in the cycle that follows the third clk edge after that one. The low phase
+  // before that edge is first made longer by whole core cycles, which places the request on any core
+  // cycle.
+  task automatic command_access(input bit [5:0] mask, input int delay_cycles);
+    @(negedge reg_clk);
+    stretch_register_clock(delay_cycles);
+    access_read = 0;
+    reg_write = 1;
+    reg_addr = ADDRESS_PORT_COMMAND;
+    reg_wdata = 32'(mask);
+    reg_req = 1;
+    @(posedge reg_clk);
+    repeat (3) @(posedge clk);
+    #(period_ns * 0.5);
+    restart_access = cycle;
+  endtask
+
+  task automatic finish_command();
+    int waited;
+    waited = 0;
+    while (reg_ack !== 1'b1 && waited < 16) begin
+      @(posedge reg_clk);
+      waited++;
+    end
+    if (reg_ack !== 1'b1)
+      fail("no reg_ack for a PORT_COMMAND write");
+    reg_req <= 0;
+    reg_write <= 0;
+    reg_addr <= ~reg_addr;
+    reg_wdata <= ~reg_wdata;
+    waited = 0;
+    do begin
+      @(posedge reg_clk);
+      waited++;
+    end while (reg_ack !== 1'b0 && waited < 16);
+    if (reg_ack !== 1'b0)
+      fail("reg_ack stays high after a PORT_COMMAND write");
+    register_accesses++;
+    released_at = $realtime;
+  endtask
+
+  // Disable, wait for the port to stop, restart it and enable it again, as the interface orders it.
+  // Frames still in the ring at the disable may be dropped.
+  task automatic restart_stopped_port(input int port, input int hold_cycles);
+    bit [31:0] status;
+    int        polls;
+    stop_sender(port);
+    lists[port].make_optional();
+    disable_ports(6'(1 << port));
+    polls = 0;
+    do begin
+      read_register(ADDRESS_STATUS, status);
+      polls++;
+    end while (status[port] && polls < 50);
+    if (status[port])
+      fail($sformatf("port %0d still running after its disable", port));
+    restart_ports(6'(1 << port));
+    wait_credit_idle(6'(1 << port));
+    wait_cycles(hold_cycles);
+    enable_ports(6'(1 << port));
+    start_traffic(6'(1 << port), LENGTHS_MIXED);
+  endtask
+
+  // Restarts spread over two codewords after the last one, until every slot index has been cut in a
+  // marker codeword and in one without
+  task automatic sweep_restarts(input int port, input int limit);
+    port_receiver receiver;
+    bit     done [2][18];
+    int     missing;
+    int     delay;
+    int     count;
+    longint early;
+    longint late;
+    foreach (done[m, k])
+      done[m][k] = 0;
+    receiver = receivers[port];
+    delay = 0;
+    count = 0;
+    missing = 33;
+    while (missing > 0 && count < limit) begin
+      restart_ports(6'(1 << port));
+      wait_cycles(delay);
+      delay = (delay + (port_wide(port) ? 4 : 9)) % (port_wide(port) ? 157 : 331);
+      count++;
+      missing = 0;
+      for (int i = 0; i < receiver.cut_slot.size(); i++)
+        done[receiver.cut_marker[i]][receiver.cut_slot[i]] = 1;
+      for (int k = 1; k <= 17; k++)
+        for (int m = 0; m < 2; m++)
+          if (!done[m][k] && (k < 17 || m == 0))
+            missing++;
+    end
+    wait_cycles(150);
+    early = 1000;
+    late = -1000;
+    for (int i = 0; i < receiver.cut_word_cycle.size(); i++) begin
+      if (receiver.cut_word_cycle[i] < early)
+        early = receiver.cut_word_cycle[i];
+      if (receiver.cut_word_cycle[i] > late)
+        late = receiver.cut_word_cycle[i];
+    end
+    $display("restart sweep port %0d (%0sGbE): %0d restarts, %0d cuts, fresh codeword %0d to %0d cycles after the access",
+             port, port_wide(port) ? "100" : "50", count, receiver.cuts, early, late);
+    if (late > restart_latest)
+      restart_latest = late;
+    for (int m = 0; m < 2; m++) begin
+      string line;
+      line = "";
+      for (int k = 1; k <= 17; k++)
+        line = {line, done[m][k] ? "x" : "."};
+      $display("  cut after slots 1..16 and between codewords, %0s codeword: %s", m ? "marker" : "plain", line);
+    end
+    if (missing > 0)
+      fail($sformatf("port %0d: %0d slot positions never cut after %0d restarts", port, missing, count));
+  endtask
+
+  // One run of the same stimulus from a reset of both domains, with a PORT_COMMAND write of `mask`
+  // placed `delay` core cycles after the earliest request. Frames are offered at fixed intervals that
+  // never wait for credits, so the beats arrive in the same cycles whatever a restart does to the
+  // credits. Lane words are kept from the end of the reset.
+  bit [63:0] replay_seed;
+  int        replay_sequence;
+
+  task automatic replay(input bit [5:0] mask, input int delay, input int port);
+    @(posedge clk);
+    #(period_ns * 0.45);
+    rst_n = 0;
+    reg_rst_n = 0;
+    clear_bench_state();
+    random_state = replay_seed;
+    sequence_number = replay_sequence;
+    start_pointer = 0;
+    foreach (generated[i])
+      generated[i] = 0;
+    trace_data.delete();
+    trace_valid.delete();
+    wait_cycles(8);
+    align_register_clock();
+    tracing = 1;
+    release_resets();
+    wait_core_up();
+    for (int other = 0; other < PORTS; other++)
+      receivers[other].hold = 1;
+    set_spacing(3);
+    set_map(3'b101);
+    enable_ports(6'b011101);
+    pace = '{90, 0, 70, 110, 45, 0};
+    start_traffic(6'b011101, LENGTHS_MIXED);
+    while (cycle < 700)
+      @(posedge clk);
+    command_access(mask, delay);
+    if (mask[port])
+      receivers[port].restart_running(restart_access - 1);
+    finish_command();
+    while (cycle < 900)
+      @(posedge clk);
+    tracing = 0;
+  endtask
+
+  // Lane words of the lanes that the restarted port does not own, against the run without the restart
+  task automatic compare_traces(input int port, input int delay);
+    bit [5:0] lanes;
+    int       differ;
+    lanes = port_wide(port) ? ~(6'b11 << port) : ~(6'b1 << port);
+    differ = 0;
+    if (trace_data.size() != reference_data.size())
+      fail($sformatf("trace of %0d cycles against %0d without the restart", trace_data.size(), reference_data.size()));
+    for (int i = 0; i < trace_data.size() && i < reference_data.size(); i++)
+      for (int lane = 0; lane < PORTS; lane++)
+        if (lanes[lane] && (trace_valid[i][lane] != reference_valid[i][lane] ||
+                            trace_data[i][64*lane +: 64] != reference_data[i][64*lane +: 64])) begin
+          if (differ == 0)
+            fail($sformatf("restart of port %0d at delay %0d: lane %0d differs from the run without it, %0d cycles after reset",
+                           port, delay, lane, i));
+          differ++;
+        end
+  endtask
+
+  // Restarts of a 100GbE port stepped over consecutive core cycles. Each cut shows how many slots the
+  // port had been granted up to the access cycle, so the steps of that count are its grant cycles.
+  task automatic step_restarts(input int port, input int steps);
+    port_receiver receiver;
+    longint       granted;
+    longint       last_granted;
+    longint       last_grant;
+    longint       first_access;
+    int           distance_seen [8];
+    string        line;
+    replay_seed = random_state;
+    replay_sequence = sequence_number;
+    replay(6'b0, 0, port);
+    reference_data = trace_data;
+    reference_valid = trace_valid;
+    first_access = restart_access;
+    foreach (distance_seen[i])
+      distance_seen[i] = 0;
+    last_granted = -1;
+    last_grant = -1;
+    line = "";
+    for (int delay = 0; delay < steps; delay++) begin
+      replay(6'(1 << port), delay, port);
+      if (restart_access != first_access + delay)
+        fail($sformatf("request stepped by %0d core cycles made its access %0d cycles later", delay,
+                       restart_access - first_access));
+      while (cycle < 1000)
+        @(posedge clk);
+      compare_traces(port, delay);
+      receiver = receivers[port];
+      if (receiver.cut_slot.size() != 1) begin
+        fail($sformatf("restart at delay %0d gave %0d cuts", delay, receiver.cut_slot.size()));
+        continue;
+      end
+      granted = 17 * receiver.cut_codeword[0] + receiver.cut_slot[0];
+      line = {line, $sformatf(" %0d", granted)};
+      if (last_granted >= 0 && (granted < last_granted || granted > last_granted + 1))
+        fail($sformatf("slots granted before the access went from %0d to %0d in one core cycle", last_granted, granted));
+      if (last_granted >= 0 && granted == last_granted + 1) begin
+        if (last_grant >= 0 && restart_access - last_grant < 8)
+          distance_seen[restart_access - last_grant]++;
+        last_grant = restart_access;
+      end
+      last_granted = granted;
+    end
+    $display("slots of port %0d granted up to each access:%s", port, line);
+    // Grants one cycle apart follow only a disable or an enable of another port within a few cycles,
+    // closer than the register port's 27 cycles between accesses, so they are counted but not required
+    for (int distance = 1; distance <= 5; distance++) begin
+      $display("  grants %0d cycles apart: %0d, each cycle between them restarted", distance, distance_seen[distance]);
+      if (distance_seen[distance] == 0 && distance >= 2 && distance <= 4)
+        fail($sformatf("no two grants of port %0d %0d cycles apart among the restarted cycles", port, distance));
+    end
+  endtask
+
+  task automatic run_restart();
+    bit [31:0] value;
+    bit        completed;
+    int        odd_stops;
+    int        even_stops;
+    watchdog_cycles = 120000;
+    if (check_restart_answers() != 0)
+      fail("reference model restart answers");
+
+    // A restart in the first register cycle after both resets, with every port stopped
+    wait_cycles(8);
+    release_resets();
+    restart_ports(6'h3F);
+    wait_core_up();
+    expect_register(ADDRESS_PORT_COMMAND, '1, 0, "PORT_COMMAND read");
+    for (int port = 0; port < PORTS; port++)
+      receivers[port].hold = 1;
+
+    // Every slot index of a 100GbE and of a 50GbE port, with markers every second codeword
+    set_spacing(2);
+    set_map(3'b001);
+    enable_ports(6'b111101);
+    start_traffic(6'b111101, LENGTHS_MIXED);
+    wait_all_lanes(6'b111111, 1500);
+    wait_cycles(200);
+    sweep_restarts(0, 300);
+    sweep_restarts(3, 300);
+
+    // Several ports in one write, then two writes to one port
+    restart_ports(6'b111101);
+    wait_cycles(90);
+    restart_ports(6'b000100);
+    restart_ports(6'b000100);
+    wait_cycles(150);
+
+    // Every other register read and written after a restart
+    restart_ports(6'b100000);
+    expect_register(ADDRESS_ID, '1, ID_VALUE, "after a restart");
+    expect_register(ADDRESS_PORT_MAP, 32'h7, 32'h1, "after a restart");
+    expect_register(ADDRESS_PORT_ENABLE, 32'h3F, 32'h3D, "after a restart");
+    expect_register(ADDRESS_MARKER_SPACING, 32'hFFFF, 2, "after a restart");
+    expect_register(ADDRESS_PORT_COMMAND, '1, 0, "after a restart");
+    read_register(ADDRESS_STATUS, value);
+    if (value[5:0] != 6'b111101 || value[STATUS_UNDERRUN])
+      fail($sformatf("STATUS %h after a restart", value));
+    read_register(ADDRESS_DROPPED_BEATS, value);
+    read_register(ADDRESS_ERRORED_FRAMES, value);
+    if (value[15:0] != 0)
+      fail($sformatf("ERRORED_FRAMES %0d after restarts", value[15:0]));
+    restart_ports(6'b010000);
+    write_register(ADDRESS_PORT_ENABLE, 32'h3D);
+    write_register(ADDRESS_MARKER_SPACING, 2);
+    write_register(ADDRESS_PORT_MAP, 32'h1);
+    write_register(ADDRESS_STATUS, 32'h1 << STATUS_MAP_REFUSED);
+    write_register(ADDRESS_DROPPED_BEATS, 0);
+    write_register(ADDRESS_ERRORED_FRAMES, 0);
+    write_register(8'h20, '1);
+    wait_cycles(200);
+
+    // A stopped 100GbE port, after odd and even numbers of slots, and a stopped 50GbE port beside
+    // running neighbours
+    odd_stops = 0;
+    even_stops = 0;
+    for (int trial = 0; trial < 12 && (odd_stops == 0 || even_stops == 0 || trial < 4); trial++) begin
+      wait_cycles(37 * trial);
+      restart_stopped_port(0, 20);
+      if (receivers[0].stopped_odd)
+        odd_stops++;
+      else
+        even_stops++;
+      wait_cycles(200);
+    end
+    $display("stopped 100GbE port restarted after %0d odd and %0d even slot counts", odd_stops, even_stops);
+    if (odd_stops == 0 || even_stops == 0)
+      fail("the stopped 100GbE port was not restarted after both an odd and an even number of slots");
+    restart_stopped_port(3, 50);
+    wait_cycles(300);
+
+    // A restart while the port drains, written again once it has stopped
+    stop_sender(4);
+    lists[4].make_optional();
+    disable_ports(6'b010000);
+    write_register(ADDRESS_PORT_COMMAND, 32'b010000);
+    wait_credit_idle(6'b010000);
+    begin
+      bit [31:0] status;
+      int        polls;
+      polls = 0;
+      do begin
+        read_register(ADDRESS_STATUS, status);
+        polls++;
+      end while (status[4] && polls < 50);
+    end
+    restart_ports(6'b010000);
+    enable_ports(6'b010000);
+    start_traffic(6'b010000, LENGTHS_MIXED);
+    wait_cycles(300);
+
+    // Group going idle with restarts written around it, then a new map
+    drain_ports('1, 8000);
+    check_credits_home(enabled, "before the group is disabled");
+    disable_ports(enabled);
+    write_register(ADDRESS_PORT_COMMAND, 32'h3F);
+    wait_group_idle();
+    restart_ports(6'h3F);
+    set_map(3'b100);
+    restart_ports(6'h3F);
+    enable_ports(6'b011111);
+    start_traffic(6'b011111, LENGTHS_MIXED);
+    wait_all_lanes(6'b111111, 1500);
+    wait_cycles(200);
+    sweep_restarts(4, 300);
+
+    // Core reset with a restart open, and one in the first cycle after the reset
+    core_reset_begin();
+    fork
+      begin
+        wait_register_cycles(2);
+        register_access(1, ADDRESS_PORT_COMMAND, 32'h3F, value, completed);
+      end
+      begin
+        wait_cycles(40);
+        core_reset_end();
+      end
+    join
+    restart_ports(6'h3F);
+    wait_core_up();
+    for (int port = 0; port < PORTS; port++)
+      receivers[port].hold = 1;
+    set_map(3'b001);
+    enable_ports(6'b111101);
+    start_traffic(6'b111101, LENGTHS_MIXED);
+    wait_all_lanes(6'b111111, 1500);
+    wait_cycles(300);
+
+    // Register-port reset, then a restart in its first register cycle
+    #0.9;
+    reg_rst_n = 0;
+    wait_register_cycles(4);
+    #0.7;
+    reg_rst_n = 1;
+    restart_ports(6'b001001, 1);
+    wait_cycles(300);
+
+    // The same stimulus again and again from reset, with a restart of 100GbE port 4 stepped over 20
+    // consecutive core cycles, and once without it
+    step_restarts(4, 20);
+
+    for (int port = 0; port < PORTS; port++)
+      if (receivers[port].restart_cycles.size() > 0)
+        fail($sformatf("port %0d: a restart never showed on the lanes", port));
+    $display("%0d frames lost to restarts", frames_lost);
+    finish_run();
+  endtask
+
   // Run selection
   initial begin
     int seed;
@@ -2049,6 +2609,8 @@
     discarded_beats = 0;
     sequence_number = 0;
     narrow_credit_waits = 0;
+    frames_lost = 0;
+    tracing = 0;
     start_pointer = 0;
     active_port = -1;
     beat_item = null;
@@ -2096,6 +2658,8 @@
       run_registers();
     else if (test_name == "distances")
       run_distances();
+    else if (test_name == "restart")
+      run_restart();
     else begin
       fail($sformatf("unknown test %s", test_name));
       report_and_finish();
