// Transmit MAC, PCS and RS(544,514) encoder of one six-lane port group. The calendar grants one slot per
// cycle, which passes the frame stage, the transcoder and the encoder while each port's state is parked
// in the context store between its slots. The distributor paces the coded slots out on the lanes.
module oberalp_tx
  import oberalp_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,

  input  logic         egress_valid,
  output logic         egress_ready,
  input  logic [319:0] egress_data,
  input  logic [2:0]   egress_port,
  input  logic         egress_sop,
  input  logic         egress_eop,
  input  logic [5:0]   egress_empty,
  input  logic         egress_error,
  output logic         egress_credit_valid,
  output logic [2:0]   egress_credit_port,

  output logic [5:0]   lane_valid,
  output logic [383:0] lane_data,

  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  localparam int RESIDUE_BITS = largest_residue(SYMBOLS);
  localparam int DATA_BITS = 10 * SYMBOLS;

  // Resets
  logic core_reset_n;
  logic register_reset_n;
  logic reset;
  logic register_reset;

  reset_sync u_core_reset (
    .clk       (clk),
    .reset_n   (rst_n),
    .test_mode (scan_mode),
    .synced_n  (core_reset_n)
  );

  reset_sync u_register_reset (
    .clk       (reg_clk),
    .reset_n   (reg_rst_n),
    .test_mode (scan_mode),
    .synced_n  (register_reset_n)
  );

  assign reset = !core_reset_n;
  assign register_reset = !register_reset_n;

  // The chains are stitched after placement
  assign scan_out = '0;

  // Register port
  logic        request;
  logic        request_write;
  logic [5:0]  request_address;
  logic [31:0] request_data;
  logic        acknowledge;
  logic [31:0] read_data;
  logic [5:0]  port_enable;
  logic [2:0]  pair_mode;
  logic        group_idle;
  logic [15:0] marker_spacing;
  logic [5:0]  restart_request;
  logic        restart_strobe;
  logic [5:0]  credit_idle;
  logic        dropped_beat;
  logic        errored_frame;
  logic [5:0]  port_running;
  logic        lane_underrun;

  register_port u_register_port (
    .clk              (reg_clk),
    .reset            (register_reset),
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
    .test_enable     (scan_en),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .acknowledge     (acknowledge),
    .read_data       (read_data),
    .port_enable     (port_enable),
    .pair_mode       (pair_mode),
    .group_idle      (group_idle),
    .marker_spacing  (marker_spacing),
    .restart_request (restart_request),
    .restart_strobe  (restart_strobe),
    .credit_idle     (credit_idle),
    .dropped_beat    (dropped_beat),
    .errored_frame   (errored_frame),
    .port_running    (port_running),
    .lane_underrun   (lane_underrun)
  );

  // Ingress and staging buffer
  logic [5:0]      port_active;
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
  logic [319:0]    ring_data;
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

  ingress u_ingress (
    .clk                 (clk),
    .reset               (reset),
    .egress_valid        (egress_valid),
    .egress_ready        (egress_ready),
    .egress_data         (egress_data),
    .egress_port         (egress_port),
    .egress_sop          (egress_sop),
    .egress_eop          (egress_eop),
    .egress_empty        (egress_empty),
    .egress_error        (egress_error),
    .egress_credit_valid (egress_credit_valid),
    .egress_credit_port  (egress_credit_port),
    .port_enable         (port_enable),
    .pair_mode           (pair_mode),
    .port_active         (port_active),
    .credit_idle         (credit_idle),
    .dropped_beat        (dropped_beat),
    .ring_count          (ring_count),
    .queue_used          (queue_used),
    .abandon_valid       (abandon_valid),
    .abandon_port        (abandon_port),
    .beat_valid          (beat_valid),
    .beat_port           (beat_port),
    .beat_blocks         (beat_blocks),
    .beat_data           (beat_data),
    .beat_sop            (beat_sop),
    .beat_close          (beat_close),
    .beat_error          (beat_error),
    .beat_frame_blocks   (beat_frame_blocks),
    .beat_last_bytes     (beat_last_bytes),
    .fcs_valid           (fcs_valid),
    .fcs_value           (fcs_value),
    .open_frame          (open_frame),
    .open_due            (open_due),
    .open_phase          (open_phase),
    .open_late           (open_late),
    .start_ready         (start_ready)
  );

  staging_buffer u_staging_buffer (
    .clk                (clk),
    .reset              (reset),
    .port_active        (port_active),
    .pair_mode          (pair_mode),
    .beat_valid         (beat_valid),
    .beat_port          (beat_port),
    .beat_blocks        (beat_blocks),
    .beat_data          (beat_data),
    .beat_close         (beat_close),
    .beat_error         (beat_error),
    .beat_frame_blocks  (beat_frame_blocks),
    .beat_last_bytes    (beat_last_bytes),
    .fcs_valid          (fcs_valid),
    .fcs_value          (fcs_value),
    .read_valid         (read_valid),
    .read_port          (read_port),
    .read_bank          (read_bank),
    .read_offered       (read_offered),
    .read_visible       (read_visible),
    .read_data          (ring_data),
    .accept_valid       (accept_valid),
    .accept_port        (accept_port),
    .accept_blocks      (accept_blocks),
    .ring_count         (ring_count),
    .queue_waiting      (queue_waiting),
    .queue_used         (queue_used),
    .head_blocks        (head_blocks),
    .head_last_bytes    (head_last_bytes),
    .head_error         (head_error),
    .start_valid        (start_valid),
    .start_port         (start_port),
    .open_started       (open_started),
    .finish_valid       (finish_valid),
    .finish_port        (finish_port),
    .fcs_capture        (fcs_capture),
    .finish_fcs         (finish_fcs)
  );

  // Start readiness of a frame that has waited
  waited_ready u_waited_ready (
    .start_ready (start_ready),
    .open_frame  (open_frame),
    .open_late   (open_late),
    .ring_count  (ring_count),
    .pair_mode   (pair_mode),
    .frame_ready (frame_ready)
  );

  // Slot calendar
  logic       grant_valid;
  logic [2:0] grant_port;
  logic [4:0] grant_slot;
  logic       grant_marker;
  logic [3:0] grant_blocks;
  logic       grant_last;
  logic [5:0] lane_send;

  slot_calendar #(
    .SYMBOLS (SYMBOLS)
  ) u_slot_calendar (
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

  // Frame stage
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

  frame_stage #(
    .SYMBOLS (SYMBOLS)
  ) u_frame_stage (
    .clk                (clk),
    .reset              (reset),
    .grant_valid        (grant_valid),
    .grant_port         (grant_port),
    .grant_slot         (grant_slot),
    .grant_marker       (grant_marker),
    .grant_blocks       (grant_blocks),
    .grant_last         (grant_last),
    .port_active        (port_active),
    .pair_mode          (pair_mode),
    .group_idle         (group_idle),
    .beat_valid         (beat_valid),
    .beat_port          (beat_port),
    .beat_blocks        (beat_blocks),
    .beat_sop           (beat_sop),
    .beat_close         (beat_close),
    .beat_error         (beat_error),
    .beat_frame_blocks  (beat_frame_blocks),
    .beat_last_bytes    (beat_last_bytes),
    .open_frame         (open_frame),
    .open_due           (open_due),
    .open_phase         (open_phase),
    .open_late          (open_late),
    .start_ready        (frame_ready),
    .abandon_valid      (abandon_valid),
    .abandon_port       (abandon_port),
    .read_valid         (read_valid),
    .read_port          (read_port),
    .read_bank          (read_bank),
    .read_offered       (read_offered),
    .read_visible       (read_visible),
    .read_data          (ring_data),
    .accept_valid       (accept_valid),
    .accept_port        (accept_port),
    .accept_blocks      (accept_blocks),
    .queue_waiting      (queue_waiting),
    .head_blocks        (head_blocks),
    .head_last_bytes    (head_last_bytes),
    .head_error         (head_error),
    .start_valid        (start_valid),
    .start_port         (start_port),
    .open_started       (open_started),
    .finish_valid       (finish_valid),
    .finish_port        (finish_port),
    .fcs_capture        (fcs_capture),
    .finish_fcs         (finish_fcs),
    .early_valid        (early_valid),
    .early_port         (early_port),
    .early_first        (early_first),
    .frame_valid        (frame_valid),
    .frame_port         (frame_port),
    .frame_slot         (frame_slot),
    .frame_marker       (frame_marker),
    .frame_last         (frame_last),
    .frame_count        (frame_count),
    .frame_control      (frame_control),
    .frame_payload      (frame_payload),
    .errored_frame      (errored_frame)
  );

  // Transcoder and context store
  logic                    residue_select_feedback;
  logic                    residue_select_bypass;
  logic                    residue_select_context;
  logic [RESIDUE_BITS-1:0] residue_bypass;
  logic [RESIDUE_BITS-1:0] residue_context;
  logic [RESIDUE_BITS-1:0] residue_state;
  logic [3:0]              parity_select_feedback;
  logic [3:0]              parity_select_bypass;
  logic [3:0]              parity_select_context;
  logic [299:0]            parity_bypass;
  logic [299:0]            parity_context;
  logic [299:0]            parity_state;
  logic                    slot_valid;
  logic [2:0]              slot_port;
  logic                    slot_last;
  logic [DATA_BITS-1:0]    slot_data;

  transcoder #(
    .SYMBOLS      (SYMBOLS),
    .RESIDUE_BITS (RESIDUE_BITS)
  ) u_transcoder (
    .clk                     (clk),
    .reset                   (reset),
    .pair_mode               (pair_mode),
    .group_idle              (group_idle),
    .early_port              (early_port),
    .frame_valid             (frame_valid),
    .frame_port              (frame_port),
    .frame_slot              (frame_slot),
    .frame_marker            (frame_marker),
    .frame_last              (frame_last),
    .frame_count             (frame_count),
    .frame_control           (frame_control),
    .frame_payload           (frame_payload),
    .residue_select_feedback (residue_select_feedback),
    .residue_select_bypass   (residue_select_bypass),
    .residue_select_context  (residue_select_context),
    .residue_bypass          (residue_bypass),
    .residue_context         (residue_context),
    .residue_state           (residue_state),
    .slot_valid              (slot_valid),
    .slot_port               (slot_port),
    .slot_last               (slot_last),
    .slot_data               (slot_data)
  );

  context_store #(
    .SYMBOLS      (SYMBOLS),
    .RESIDUE_BITS (RESIDUE_BITS)
  ) u_context_store (
    .clk                     (clk),
    .reset                   (reset),
    .slot_valid              (early_valid),
    .slot_port               (early_port),
    .slot_first              (early_first),
    .residue_select_feedback (residue_select_feedback),
    .residue_select_bypass   (residue_select_bypass),
    .residue_select_context  (residue_select_context),
    .residue_bypass          (residue_bypass),
    .residue_context         (residue_context),
    .residue_state           (residue_state),
    .parity_select_feedback  (parity_select_feedback),
    .parity_select_bypass    (parity_select_bypass),
    .parity_select_context   (parity_select_context),
    .parity_bypass           (parity_bypass),
    .parity_context          (parity_context),
    .parity_state            (parity_state)
  );

  // Encoder
  logic                 out_valid;
  logic [2:0]           out_port;
  logic [DATA_BITS-1:0] out_data;

  rs_encoder #(
    .SYMBOLS (SYMBOLS)
  ) u_rs_encoder (
    .clk             (clk),
    .slot_valid      (slot_valid),
    .slot_port       (slot_port),
    .slot_last       (slot_last),
    .slot_data       (slot_data),
    .select_feedback (parity_select_feedback),
    .select_bypass   (parity_select_bypass),
    .select_context  (parity_select_context),
    .parity_bypass   (parity_bypass),
    .parity_context  (parity_context),
    .parity_state    (parity_state),
    .out_valid       (out_valid),
    .out_port        (out_port),
    .out_data        (out_data)
  );

  // Lanes
  distributor #(
    .SYMBOLS (SYMBOLS)
  ) u_distributor (
    .clk           (clk),
    .reset         (reset),
    .test_enable   (scan_en),
    .pair_mode     (pair_mode),
    .group_idle    (group_idle),
    .out_valid     (out_valid),
    .out_port      (out_port),
    .out_data      (out_data),
    .lane_send     (lane_send),
    .lane_valid    (lane_valid),
    .lane_data     (lane_data),
    .lane_underrun (lane_underrun)
  );

endmodule
