// Crossbar input stage beside one source partition
module psb_xbar_source_stage
  import psb_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic                in_valid,
  input  logic                in_first,
  input  logic [1:0]          in_class,
  input  logic [HOST_W-1:0]   in_host,
  input  logic [TAG_W-1:0]    in_tag,
  input  logic [ADDR_W-1:0]   in_addr,
  input  logic [DATA_W-1:0]   in_data,

  output logic                out_valid,
  output logic                out_first,
  output logic [1:0]          out_class,
  output logic [HOST_W-1:0]   out_host,
  output logic [TAG_W-1:0]    out_tag,
  output logic [ADDR_W-1:0]   out_addr,
  output logic [DATA_W-1:0]   out_data
);

  logic gated_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  // Beat fields load only with a valid beat
  psb_clock_gate u_gate (
    .clk       (clk),
    .enable    (in_valid),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    out_first <= in_first;
    out_class <= in_class;
    out_host <= in_host;
    out_tag <= in_tag;
    out_addr <= in_addr;
    out_data <= in_data;
  end

endmodule
