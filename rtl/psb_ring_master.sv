// Ring master: sends one access round the ring and waits for its response
module psb_ring_master
  import psb_pkg::*;
(
  input  logic                   ring_clk,
  input  logic                   ring_rst_n,

  input  logic                   req_valid,
  output logic                   req_ready,
  input  logic                   req_write,
  input  logic [PORT_W-1:0]      req_port,
  input  logic [RING_ADDR_W-1:0] req_addr,
  input  logic [RING_DATA_W-1:0] req_wdata,
  output logic                   rsp_valid,
  output logic [RING_DATA_W-1:0] rsp_rdata,
  output logic                   rsp_error,

  // Frame to the first node
  output logic                   frame_valid,
  output logic                   frame_write,
  output logic                   frame_resp,
  output logic                   frame_error,
  output logic [PORT_W-1:0]      frame_port,
  output logic [RING_ADDR_W-1:0] frame_addr,
  output logic [RING_DATA_W-1:0] frame_data,

  // Frame back from the last node; only a response is taken
  input  logic                   back_valid,
  input  logic                   back_resp,
  input  logic                   back_error,
  input  logic [RING_DATA_W-1:0] back_data
);

  logic busy;
  logic take;
  logic back;

  assign take = req_valid & req_ready;
  assign back = busy & back_valid & back_resp;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      busy <= 1'b0;
      req_ready <= 1'b0;
      rsp_valid <= 1'b0;
      rsp_rdata <= '0;
      rsp_error <= 1'b0;
    end else begin
      busy <= (busy | take) & ~back;
      req_ready <= ~take & ~busy;
      rsp_valid <= back;
      if (back) begin
        rsp_rdata <= back_data;
        rsp_error <= back_error;
      end
    end
  end

  // Request frame, one cycle
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      frame_valid <= 1'b0;
      frame_write <= 1'b0;
      frame_port <= '0;
      frame_addr <= '0;
      frame_data <= '0;
    end else begin
      frame_valid <= take;
      if (take) begin
        frame_write <= req_write;
        frame_port <= req_port;
        frame_addr <= req_addr;
        frame_data <= req_wdata;
      end
    end
  end

  assign frame_resp = 1'b0;
  assign frame_error = 1'b0;

endmodule
