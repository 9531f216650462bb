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

  // In test mode the reset pin drives the core directly, so that scan patterns control it
  assign synced_n = test_mode ? reset_n : second;

endmodule
