// Two plain pipeline flops that carry a synchronized reset to one unit
module psb_reset_pipe (
  input  logic clk,
  input  logic reset_in_n,
  output logic reset_out_n
);

  logic stage;

  always_ff @(posedge clk) begin
    stage <= reset_in_n;
    reset_out_n <= stage;
  end

endmodule
