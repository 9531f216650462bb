--- a/rtl/distributor.sv
+++ b/rtl/distributor.sv
@@ -12,6 +12,8 @@
 
   input  logic [2:0]            pair_mode,
   input  logic                  group_idle,
+  input  logic [5:0]            restart,
+  input  logic [5:0]            port_running,
 
   input  logic                  out_valid,
   input  logic [2:0]            out_port,
@@ -36,6 +38,7 @@
     localparam int EVEN_PORT = lane - lane % 2;
 
     logic                 wide;
+    logic [2:0]           owner;
     logic                 write;
     logic [UNIT_BITS-1:0] split;
     logic [UNITS-1:0]     write_unit;
@@ -46,6 +49,7 @@
     logic [31:0]          high_half;
 
     assign wide = pair_mode[lane / 2];
+    assign owner = wide ? 3'(EVEN_PORT) : 3'(lane);
     assign write = out_valid && (wide ? out_port == 3'(EVEN_PORT) : out_port == 3'(lane));
     assign pop = lane_send[lane] && level >= 4'd2;
     assign short[lane] = lane_send[lane] && level < 4'd2;
@@ -104,8 +108,10 @@
     end
 
     // Pointers and fill level in half-words
+    // A restart empties the lane only once its port has stopped. A running port keeps the words it
+    // has in the FIFO, and its fresh codeword follows them from the current half-word.
     always_ff @(posedge clk) begin
-      if (reset || group_idle) begin
+      if (reset || group_idle || (restart[owner] && !port_running[owner])) begin
         write_unit <= UNITS'(1);
         read_half <= HALVES'(1);
         level <= '0;
--- a/rtl/oberalp_tx.sv
+++ b/rtl/oberalp_tx.sv
@@ -76,8 +76,7 @@
   logic [2:0]  pair_mode;
   logic        group_idle;
   logic [15:0] marker_spacing;
-  logic [5:0]  restart_request;
-  logic        restart_strobe;
+  logic [5:0]  restart;
   logic [5:0]  credit_idle;
   logic        dropped_beat;
   logic        errored_frame;
@@ -115,8 +114,7 @@
     .pair_mode       (pair_mode),
     .group_idle      (group_idle),
     .marker_spacing  (marker_spacing),
-    .restart_request (restart_request),
-    .restart_strobe  (restart_strobe),
+    .restart         (restart),
     .credit_idle     (credit_idle),
     .dropped_beat    (dropped_beat),
     .errored_frame   (errored_frame),
@@ -274,6 +272,7 @@
     .port_enable    (port_enable),
     .pair_mode      (pair_mode),
     .group_idle     (group_idle),
+    .restart        (restart),
     .marker_spacing (marker_spacing),
     .grant_valid    (grant_valid),
     .grant_port     (grant_port),
@@ -464,6 +463,8 @@
     .test_enable   (scan_en),
     .pair_mode     (pair_mode),
     .group_idle    (group_idle),
+    .restart       (restart),
+    .port_running  (port_running),
     .out_valid     (out_valid),
     .out_port      (out_port),
     .out_data      (out_data),
--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -19,8 +19,7 @@
   output logic [2:0]  pair_mode,
   output logic        group_idle,
   output logic [15:0] marker_spacing,
-  output logic [5:0]  restart_request,
-  output logic        restart_strobe,
+  output logic [5:0]  restart,
 
   input  logic [5:0]  credit_idle,
   input  logic        dropped_beat,
@@ -87,7 +86,6 @@
       pair_mode <= '0;
       enable <= '0;
       marker_spacing <= MARKER_SPACING_RESET;
-      restart_request <= '0;
     end else begin
       case (access_address)
         ADDRESS_PORT_MAP: begin
@@ -96,12 +94,23 @@
         end
         ADDRESS_PORT_ENABLE: enable <= access_data[5:0];
         ADDRESS_MARKER_SPACING: marker_spacing <= access_data[15:0];
-        ADDRESS_PORT_COMMAND: restart_request <= access_data[5:0];
         default: ;
       endcase
     end
   end
 
+  // Restart command, for the access cycle alone
+  // It is decided one cycle early, in the cycle that takes the request's fields into the access
+  // registers, from the same fields under the same condition. The access cycle always follows that
+  // cycle, so the register holds the command exactly while write and access_address show it.
+  always_ff @(posedge clk) begin
+    if (!reset && requested && !captured && !acknowledge && request_write
+        && request_address == ADDRESS_PORT_COMMAND)
+      restart <= request_data[5:0];
+    else
+      restart <= '0;
+  end
+
   // The odd port of a 100GbE pair is unused
   for (genvar port = 0; port < 6; port++) begin : port_use
     if (port % 2 == 0) begin : even
@@ -126,12 +135,10 @@
       group_idle <= 1'b1;
       map_refused <= 1'b0;
       underrun_seen <= 1'b0;
-      restart_strobe <= 1'b0;
     end else begin
       group_idle <= port_enable == '0 && port_running == '0;
       map_refused <= (map_refused && !(status_write && access_data[17])) || (write && access_address == ADDRESS_PORT_MAP && !group_idle);
       underrun_seen <= (underrun_seen && !(status_write && access_data[18])) || lane_underrun;
-      restart_strobe <= write && access_address == ADDRESS_PORT_COMMAND;
     end
   end
 
--- a/rtl/slot_calendar.sv
+++ b/rtl/slot_calendar.sv
@@ -14,6 +14,7 @@
   input  logic [5:0]  port_enable,
   input  logic [2:0]  pair_mode,
   input  logic        group_idle,
+  input  logic [5:0]  restart,
   input  logic [15:0] marker_spacing,
 
   output logic        grant_valid,
@@ -327,15 +328,15 @@
 
     // Codeword 0 carries markers, and the flag of the next codeword is decided at slot 0 of this one.
     // An idle group starts every port afresh, and the distributor empties its FIFOs at the same time.
+    // A restart command clears the same fields of its ports. A grant won in the command's cycle still
+    // goes out with the old fields, so the next one is slot 0 of a marker codeword.
     always_ff @(posedge clk) begin
-      if (reset || group_idle) begin
+      if (reset || group_idle || restart[port]) begin
         slot[port] <= '0;
         position[port] <= '0;
         marker[port] <= 1'b1;
         following[port] <= 1'b0;
-        half[port] <= 1'b0;
       end else if (win[port]) begin
-        half[port] <= wide[port] && !half[port];
         if (slot[port] == 5'd0)
           following[port] <= position_next >= spacing;
         if (slot[port] == 5'(SLOTS - 1)) begin
@@ -347,6 +348,14 @@
         end
       end
     end
+
+    // Half-word phase, kept by a restart while the port runs, as its lane FIFOs are
+    always_ff @(posedge clk) begin
+      if (reset || group_idle || (restart[port] && !counting[port]))
+        half[port] <= 1'b0;
+      else if (win[port])
+        half[port] <= wide[port] && !half[port];
+    end
   end
 
   // Grant
