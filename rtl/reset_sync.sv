// Reset synchronizer, asserted asynchronously and released on the second clock edge
module reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic test_mode,
  output logic synced_n
);

  logic first;
  logic second;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      first <= 1'b0;
      second <= 1'b0;
    end else begin
      first <= 1'b1;
      second <= first;
    end
  end

  // Test mode takes the reset pin past the synchronizer, so that scan patterns control it. Since the
  // pin clears second at once, second OR (test_mode AND pin) is the pin in test mode and second
  // otherwise. A kit cell holds that gate apart, because synthesis would otherwise merge the raw pin
  // into the reset logic behind it, where the functional mode's crossing must see only second.
  AO21x1_ASAP7_75t_R u_bypass (
    .A1 (test_mode),
    .A2 (reset_n),
    .B  (second),
    .Y  (synced_n)
  );

endmodule
