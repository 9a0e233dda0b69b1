// Start of memory BIST from the top's pin: synchronized, then one pulse for each rising edge.
// The synchronizer runs free; a level that is already high when the core reset ends starts nothing.
module psb_mbist_start (
  input  logic clk,
  input  logic rst_n,
  input  logic start_in,
  output logic start_pulse
);

  logic level;
  logic level_before;

  psb_sync u_sync (
    .clk   (clk),
    .d     (start_in),
    .q     (level)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      level_before <= 1'b1;
      start_pulse <= 1'b0;
    end else begin
      level_before <= level;
      start_pulse <= level & ~level_before;
    end
  end

endmodule
