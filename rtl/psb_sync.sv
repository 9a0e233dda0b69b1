// Two-flop synchronizer for one level signal. It has no reset: its input comes from a flop that is
// reset in its own domain, and the minimum reset lengths flush both stages.
module psb_sync (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic meta;

  always_ff @(posedge clk) begin
    meta <= d;
    q <= meta;
  end

endmodule
