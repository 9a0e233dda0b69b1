// Crossbar output stage beside one destination: the source select follows the destination's match
// two slots later, which is when the granted flit's beats sit in the input stages
module psb_xbar_dest_stage
  import psb_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          phase,

  // Match of this destination, one-hot by source, held for the slot after the match
  input  logic [PORTS-1:0]              match,

  input  logic [PORTS-1:0]              in_valid,
  input  logic [PORTS-1:0]              in_first,
  input  logic [PORTS-1:0][1:0]         in_class,
  input  logic [PORTS-1:0][HOST_W-1:0]  in_host,
  input  logic [PORTS-1:0][TAG_W-1:0]   in_tag,
  input  logic [PORTS-1:0][ADDR_W-1:0]  in_addr,
  input  logic [PORTS-1:0][DATA_W-1:0]  in_data,

  output logic                          out_valid,
  output logic                          out_first,
  output logic [1:0]                    out_class,
  output logic [HOST_W-1:0]             out_host,
  output logic [TAG_W-1:0]              out_tag,
  output logic [ADDR_W-1:0]             out_addr,
  output logic [DATA_W-1:0]             out_data
);

  logic [PORTS-1:0]  select_early;
  logic [PORTS-1:0]  select;
  logic              valid_next;
  logic              first_next;
  logic [1:0]        class_next;
  logic [HOST_W-1:0] host_next;
  logic [TAG_W-1:0]  tag_next;
  logic [ADDR_W-1:0] addr_next;
  logic [DATA_W-1:0] data_next;
  logic              gated_clk;

  // Select delay, two slots
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_early <= '0;
      select <= '0;
    end else if (phase) begin
      select_early <= match;
      select <= select_early;
    end
  end

  // One-hot multiplexer
  always_comb begin
    valid_next = |(select & in_valid);
    first_next = |(select & in_first);
    class_next = '0;
    host_next = '0;
    tag_next = '0;
    addr_next = '0;
    data_next = '0;
    for (int s = 0; s < PORTS; s++) begin
      class_next = class_next | (in_class[s] & {2{select[s]}});
      host_next = host_next | (in_host[s] & {HOST_W{select[s]}});
      tag_next = tag_next | (in_tag[s] & {TAG_W{select[s]}});
      addr_next = addr_next | (in_addr[s] & {ADDR_W{select[s]}});
      data_next = data_next | (in_data[s] & {DATA_W{select[s]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= valid_next;
    end
  end

  psb_clock_gate u_gate (
    .clk       (clk),
    .enable    (valid_next),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    out_first <= first_next;
    out_class <= class_next;
    out_host <= host_next;
    out_tag <= tag_next;
    out_addr <= addr_next;
    out_data <= data_next;
  end

endmodule
