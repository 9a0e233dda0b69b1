// Ring node: forwards ring frames on ring_clk, serves this port's ring-domain registers at once and
// reaches its core registers through a four-phase handshake into the clk domain.
module psb_ring_node
  import psb_pkg::*;
(
  input  logic                   ring_clk,
  input  logic                   ring_rst_n,
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [PORT_W-1:0]      port_id,
  input  logic [7:0]             tracker_entries,

  input  logic                   ring_in_valid,
  input  logic                   ring_in_write,
  input  logic                   ring_in_resp,
  input  logic                   ring_in_error,
  input  logic [PORT_W-1:0]      ring_in_port,
  input  logic [RING_ADDR_W-1:0] ring_in_addr,
  input  logic [RING_DATA_W-1:0] ring_in_data,
  output logic                   ring_out_valid,
  output logic                   ring_out_write,
  output logic                   ring_out_resp,
  output logic                   ring_out_error,
  output logic [PORT_W-1:0]      ring_out_port,
  output logic [RING_ADDR_W-1:0] ring_out_addr,
  output logic [RING_DATA_W-1:0] ring_out_data,

  // Configuration, ring domain, copied by the core at enable
  output logic [31:0]            cfg_pool_rsv,
  output logic [8:0]             cfg_pool_shared,
  output logic [13:0]            cfg_track_rsv,
  output logic [47:0]            cfg_hostmap,

  // Core register access, clk domain: one-cycle request, answered in the same cycle
  output logic                   core_req,
  output logic                   core_write,
  output logic [RING_ADDR_W-1:0] core_addr,
  output logic [RING_DATA_W-1:0] core_wdata,
  input  logic [RING_DATA_W-1:0] core_rdata,
  input  logic                   core_error,

  // The core's ENABLE register, clk domain
  input  logic                   core_enabled
);

endmodule
