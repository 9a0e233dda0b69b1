// One register stage of the CXL.io pass-through bus; no reset, so traffic passes a core reset
module psb_passthrough
  import psb_pkg::*;
(
  input  logic              clk,
  input  logic              scan_en,
  input  logic              in_valid,
  input  logic [DATA_W-1:0] in_data,
  output logic              out_valid,
  output logic [DATA_W-1:0] out_data
);

  logic data_clk;

  // Valid is not gated, so a gap shows at the output and no beat repeats
  always_ff @(posedge clk) begin
    out_valid <= in_valid;
  end

  psb_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (in_valid),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    out_data <= in_data;
  end

endmodule
