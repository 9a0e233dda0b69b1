// Core registers of a port and its open/close sequencing: the enable, the configuration copy taken
// at enable, BIST control and status, and the drain before tx_active falls.
module psb_regs
  import psb_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_mode,

  input  logic                   core_req,
  input  logic                   core_write,
  input  logic [RING_ADDR_W-1:0] core_addr,
  input  logic [RING_DATA_W-1:0] core_wdata,
  output logic [RING_DATA_W-1:0] core_rdata,
  output logic                   core_error,
  output logic                   core_enabled,

  // Configuration from the ring domain, and the copy the core uses
  input  logic [31:0]            cfg_pool_rsv,
  input  logic [8:0]             cfg_pool_shared,
  input  logic [13:0]            cfg_track_rsv,
  input  logic [47:0]            cfg_hostmap,
  output logic [31:0]            pool_rsv,
  output logic [8:0]             pool_shared,
  output logic [5:0]             track_rsv_req,
  output logic [5:0]             track_rsv_rwd,
  output logic [47:0]            hostmap,

  // Port state
  output logic                   rx_open,
  output logic                   alloc_open,
  output logic                   tx_active,

  // BIST
  output logic                   bist_start,
  input  logic                   bist_busy,
  input  logic                   bist_done,
  input  logic                   bist_fail,
  input  logic                   bist_refused,

  // Status
  input  logic [8:0]             lines_held,
  input  logic                   cpl_unmatched
);

endmodule
