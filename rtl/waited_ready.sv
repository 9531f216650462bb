// Start readiness of a frame that has waited for a credit
module waited_ready (
  input  logic [5:0]      start_ready,
  input  logic [5:0]      open_frame,
  input  logic [5:0]      open_late,
  input  logic [5:0][7:0] ring_count,
  input  logic [2:0]      pair_mode,
  output logic [5:0]      frame_ready
);

  // Such a frame may spend each credit it holds 64 cycles after its count, so its ring must itself hold
  // what the port can be granted until those beats are in: eleven slots (56 blocks) at 50GbE and 21
  // (100 blocks) at 100GbE in 66 cycles. The late flag outlives its frame until the next one opens, so
  // it counts only while a frame is open. The term stays out of ingress, whose synthesis as a unit of
  // its own grew by 1,700 cells with any change to its readiness register.
  always_comb begin
    for (int index = 0; index < 6; index++)
      frame_ready[index] = start_ready[index] &&
                           (!(open_frame[index] && open_late[index]) ||
                            ring_count[index] >= ((pair_mode[index / 2] && index % 2 == 0) ? 8'd100 : 8'd56));
  end

endmodule
