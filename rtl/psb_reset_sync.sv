// Reset synchronizer: asynchronous assertion, release on the second clock edge
module psb_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic reset_out_n
);

  logic meta;
  logic synced;

  always_ff @(posedge clk or negedge reset_in_n) begin
    if (!reset_in_n) begin
      meta <= 1'b0;
      synced <= 1'b0;
    end else begin
      meta <= 1'b1;
      synced <= meta;
    end
  end

  // The tester drives the reset directly in scan test
  assign reset_out_n = test_mode ? reset_in_n : synced;

endmodule
