// Port partition: stores the flits that arrive at this port, queues them by destination and class,
// sends them to the crossbar when granted, and sends what the crossbar delivers to the link layer.
// The tracker holds this port's outstanding requests so that a request never passes an earlier
// write of its host to the same line.
module psb_port
  import psb_pkg::*;
#(
  parameter int TRACKER_ENTRIES = 48
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                ring_clk,
  input  logic                ring_rst_n,
  input  logic [PORT_W-1:0]   port_id,

  // Link layer, receive
  input  logic                link_rx_valid,
  input  logic                link_rx_first,
  input  logic [1:0]          link_rx_class,
  input  logic [HOST_W-1:0]   link_rx_host,
  input  logic [TAG_W-1:0]    link_rx_tag,
  input  logic [PORT_W-1:0]   link_rx_dest,
  input  logic [ADDR_W-1:0]   link_rx_addr,
  input  logic                link_rx_nocpl,
  input  logic [DATA_W-1:0]   link_rx_data,
  output logic [CLASSES-1:0]  link_rx_ready,

  // Link layer, transmit
  output logic                link_tx_valid,
  output logic                link_tx_first,
  output logic [1:0]          link_tx_class,
  output logic [HOST_W-1:0]   link_tx_host,
  output logic [TAG_W-1:0]    link_tx_tag,
  output logic [ADDR_W-1:0]   link_tx_addr,
  output logic [DATA_W-1:0]   link_tx_data,
  input  logic [CLASSES-1:0]  link_tx_credit,
  output logic                link_tx_active,

  // Crossbar, source side
  output logic                xbar_out_valid,
  output logic                xbar_out_first,
  output logic [1:0]          xbar_out_class,
  output logic [HOST_W-1:0]   xbar_out_host,
  output logic [TAG_W-1:0]    xbar_out_tag,
  output logic [ADDR_W-1:0]   xbar_out_addr,
  output logic [DATA_W-1:0]   xbar_out_data,

  // Crossbar, destination side
  input  logic                xbar_in_valid,
  input  logic                xbar_in_first,
  input  logic [1:0]          xbar_in_class,
  input  logic [HOST_W-1:0]   xbar_in_host,
  input  logic [TAG_W-1:0]    xbar_in_tag,
  input  logic [ADDR_W-1:0]   xbar_in_addr,
  input  logic [DATA_W-1:0]   xbar_in_data,

  // Egress allocator
  output logic [2*QUEUES-1:0] alloc_depth,
  output logic [CLASSES-1:0]  alloc_credit,
  output logic                alloc_open,
  input  logic                alloc_grant_valid,
  input  logic [PORT_W-1:0]   alloc_grant_dest,
  input  logic [1:0]          alloc_grant_class,

  // CXL.io pass-through bus
  input  logic                iopass_in_valid,
  input  logic [DATA_W-1:0]   iopass_in_data,
  output logic                iopass_out_valid,
  output logic [DATA_W-1:0]   iopass_out_data,

  // Register ring
  input  logic                ring_in_valid,
  input  logic                ring_in_write,
  input  logic                ring_in_resp,
  input  logic                ring_in_error,
  input  logic [PORT_W-1:0]   ring_in_port,
  input  logic [RING_ADDR_W-1:0] ring_in_addr,
  input  logic [RING_DATA_W-1:0] ring_in_data,
  output logic                ring_out_valid,
  output logic                ring_out_write,
  output logic                ring_out_resp,
  output logic                ring_out_error,
  output logic [PORT_W-1:0]   ring_out_port,
  output logic [RING_ADDR_W-1:0] ring_out_addr,
  output logic [RING_DATA_W-1:0] ring_out_data,

  // Memory BIST
  input  logic                mbist_start,
  output logic                mbist_done,
  output logic                mbist_fail,

  // Test
  input  logic                test_mode,
  input  logic                scan_en,
  input  logic [PORT_CHAINS-1:0] scan_in,
  output logic [PORT_CHAINS-1:0] scan_out
);

endmodule
