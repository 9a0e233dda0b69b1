// Port partition: stores the flits that arrive at this port, queues them by destination and class,
// sends them to the crossbar when granted, and sends what the crossbar delivers to the link layer.
// The tracker holds this port's outstanding requests so that a request never passes an earlier
// write of its host to the same line.
module psb_port
  import psb_pkg::*;
#(
  parameter int TRACKER_ENTRIES = 32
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
  // Scan inputs reach the chains only when they are stitched after placement
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [PORT_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [PORT_CHAINS-1:0] scan_out
);

  logic                   phase;

  // Ring node and core registers
  logic                   core_req;
  logic                   core_write;
  logic [RING_ADDR_W-1:0] core_addr;
  logic [RING_DATA_W-1:0] core_wdata;
  logic [RING_DATA_W-1:0] core_rdata;
  logic                   core_error;
  logic                   core_enabled;
  logic [31:0]            cfg_pool_rsv;
  logic [8:0]             cfg_pool_shared;
  logic [13:0]            cfg_track_rsv;
  logic [47:0]            cfg_hostmap;
  logic [31:0]            pool_rsv;
  logic [8:0]             pool_shared;
  logic [5:0]             track_rsv_req;
  logic [5:0]             track_rsv_rwd;
  logic [47:0]            hostmap;
  logic                   rx_open;
  logic                   tx_active;
  logic                   bist_start;
  logic [8:0]             lines_held;

  // Memory BIST
  logic                   bist_busy;
  logic                   bist_refused;
  logic                   bist_active;
  logic                   bist_ce;
  logic                   bist_we;
  logic [7:0]             bist_addr;
  logic                   bist_value;
  logic                   bist_check;
  logic                   bist_expect;
  logic                   bist_small_ce;
  logic                   bist_small_check;
  logic [9:0]             bist_error;

  // Ingress to lines, pools, store and tracker
  logic                   take;
  logic [1:0]             take_class;
  logic [LINE_W-1:0]      take_line;
  logic                   take_bank;
  logic                   take_pool;
  logic [CLASSES-1:0]     pool_ok;
  logic [DATA_W-1:0]      rx_data;

  // Tracker
  logic                   avail_req;
  logic                   avail_rwd;
  logic                   adm_valid;
  logic                   adm_write;
  logic                   adm_nocpl;
  logic [HOST_W-1:0]      adm_host;
  logic [TAG_W-1:0]       adm_tag;
  logic [ADDR_W-1:0]      adm_addr;
  logic [PORT_W-1:0]      adm_dest;
  logic [5:0]             adm_entry;
  logic                   adm_wait;
  logic                   track_deq_valid;
  logic [5:0]             track_deq_entry;
  logic [HOST_W-1:0]      track_deq_host;
  logic [TAG_W-1:0]       track_deq_tag;
  logic [ADDR_W-1:0]      track_deq_addr;
  logic                   cpl_valid;
  logic [HOST_W-1:0]      cpl_host;
  logic [TAG_W-1:0]       cpl_tag;
  logic                   cpl_unmatched;
  logic                   rel_hold;
  logic                   rel_valid;
  logic [5:0]             rel_entry;
  logic [PORT_W-1:0]      rel_dest;
  logic                   rel_write;
  logic [LINE_W-1:0]      rel_line;
  logic                   rel_bank;
  logic                   rel_pool;

  // Queues
  logic                   enq_maybe;
  logic                   enq_valid;
  logic [4:0]             enq_queue;
  logic [LINE_W-1:0]      enq_line;
  logic                   enq_bank;
  logic                   enq_pool;
  logic [19:0]            enq_info;
  logic                   deq_valid;
  logic [4:0]             deq_queue;
  logic [LINE_W-1:0]      head_line;
  logic                   head_bank;
  logic                   head_pool;
  logic [19:0]            head_info;

  // Store read and line return
  logic                   read_valid;
  logic [LINE_W-1:0]      read_line;
  logic                   read_bank;
  logic [DATA_W-1:0]      read_data;
  logic                   release_valid;
  logic [LINE_W-1:0]      release_line;
  logic [1:0]             release_class;
  logic                   release_pool;

  // Slot phase, 0 in the first cycle after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 1'b0;
    end else begin
      phase <= ~phase;
    end
  end

  psb_ring_node u_ring_node (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .clk             (clk),
    .rst_n           (rst_n),
    .port_id         (port_id),
    .tracker_entries (8'(TRACKER_ENTRIES)),
    .ring_in_valid   (ring_in_valid),
    .ring_in_write   (ring_in_write),
    .ring_in_resp    (ring_in_resp),
    .ring_in_error   (ring_in_error),
    .ring_in_port    (ring_in_port),
    .ring_in_addr    (ring_in_addr),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_write  (ring_out_write),
    .ring_out_resp   (ring_out_resp),
    .ring_out_error  (ring_out_error),
    .ring_out_port   (ring_out_port),
    .ring_out_addr   (ring_out_addr),
    .ring_out_data   (ring_out_data),
    .cfg_pool_rsv    (cfg_pool_rsv),
    .cfg_pool_shared (cfg_pool_shared),
    .cfg_track_rsv   (cfg_track_rsv),
    .cfg_hostmap     (cfg_hostmap),
    .core_req        (core_req),
    .core_write      (core_write),
    .core_addr       (core_addr),
    .core_wdata      (core_wdata),
    .core_rdata      (core_rdata),
    .core_error      (core_error),
    .core_enabled    (core_enabled)
  );

  psb_regs #(
    .TRACKER_ENTRIES (TRACKER_ENTRIES)
  ) u_regs (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .core_req        (core_req),
    .core_write      (core_write),
    .core_addr       (core_addr),
    .core_wdata      (core_wdata),
    .core_rdata      (core_rdata),
    .core_error      (core_error),
    .core_enabled    (core_enabled),
    .cfg_pool_rsv    (cfg_pool_rsv),
    .cfg_pool_shared (cfg_pool_shared),
    .cfg_track_rsv   (cfg_track_rsv),
    .cfg_hostmap     (cfg_hostmap),
    .pool_rsv        (pool_rsv),
    .pool_shared     (pool_shared),
    .track_rsv_req   (track_rsv_req),
    .track_rsv_rwd   (track_rsv_rwd),
    .hostmap         (hostmap),
    .rx_open         (rx_open),
    .alloc_open      (alloc_open),
    .tx_active       (tx_active),
    .bist_start      (bist_start),
    .bist_busy       (bist_busy),
    .bist_done       (mbist_done),
    .bist_fail       (mbist_fail),
    .bist_refused    (bist_refused),
    .lines_held      (lines_held),
    .cpl_unmatched   (cpl_unmatched)
  );

  // A test may start only on a closed, empty port. A first beat taken in the last cycle counts as
  // held, because its line is charged only at the end of this cycle.
  psb_mbist u_mbist (
    .clk              (clk),
    .rst_n            (rst_n),
    .start_ring       (bist_start),
    .start_pin        (mbist_start),
    .allowed          (~core_enabled & ~tx_active & (lines_held == '0) & ~take),
    .busy             (bist_busy),
    .done             (mbist_done),
    .fail             (mbist_fail),
    .refused          (bist_refused),
    .bist_active      (bist_active),
    .bist_ce          (bist_ce),
    .bist_we          (bist_we),
    .bist_addr        (bist_addr),
    .bist_value       (bist_value),
    .bist_check       (bist_check),
    .bist_expect      (bist_expect),
    .bist_small_ce    (bist_small_ce),
    .bist_small_check (bist_small_check),
    .bist_error       (bist_error)
  );

  psb_ingress u_ingress (
    .clk           (clk),
    .rst_n         (rst_n),
    .phase         (phase),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .link_rx_valid (link_rx_valid),
    .link_rx_first (link_rx_first),
    .link_rx_class (link_rx_class),
    .link_rx_host  (link_rx_host),
    .link_rx_tag   (link_rx_tag),
    .link_rx_dest  (link_rx_dest),
    .link_rx_addr  (link_rx_addr),
    .link_rx_nocpl (link_rx_nocpl),
    .link_rx_data  (link_rx_data),
    .link_rx_ready (link_rx_ready),
    .rx_open       (rx_open),
    .hostmap       (hostmap),
    .pool_ok       (pool_ok),
    .avail_req     (avail_req),
    .avail_rwd     (avail_rwd),
    .rel_hold      (rel_hold),
    .take          (take),
    .take_class    (take_class),
    .take_line     (take_line),
    .take_bank     (take_bank),
    .take_pool     (take_pool),
    .rx_data       (rx_data),
    .adm_valid     (adm_valid),
    .adm_write     (adm_write),
    .adm_nocpl     (adm_nocpl),
    .adm_host      (adm_host),
    .adm_tag       (adm_tag),
    .adm_addr      (adm_addr),
    .adm_dest      (adm_dest),
    .adm_entry     (adm_entry),
    .adm_wait      (adm_wait),
    .rel_valid     (rel_valid),
    .rel_entry     (rel_entry),
    .rel_dest      (rel_dest),
    .rel_write     (rel_write),
    .rel_line      (rel_line),
    .rel_bank      (rel_bank),
    .rel_pool      (rel_pool),
    .enq_maybe     (enq_maybe),
    .enq_valid     (enq_valid),
    .enq_queue     (enq_queue),
    .enq_line      (enq_line),
    .enq_bank      (enq_bank),
    .enq_pool      (enq_pool),
    .enq_info      (enq_info)
  );

  psb_free_lines u_free_lines (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .take          (take),
    .take_line     (take_line),
    .release_valid (release_valid),
    .release_line  (release_line)
  );

  psb_pools u_pools (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .pool_rsv      (pool_rsv),
    .pool_shared   (pool_shared),
    .take          (take),
    .take_class    (take_class),
    .take_pool     (take_pool),
    .pool_ok       (pool_ok),
    .release_valid (release_valid),
    .release_class (release_class),
    .release_pool  (release_pool),
    .lines_held    (lines_held)
  );

  psb_tracker #(
    .TRACKER_ENTRIES (TRACKER_ENTRIES)
  ) u_tracker (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .phase         (phase),
    .scan_en       (scan_en),
    .cfg_rsv_req   (track_rsv_req),
    .cfg_rsv_rwd   (track_rsv_rwd),
    .avail_req     (avail_req),
    .avail_rwd     (avail_rwd),
    .adm_valid     (adm_valid),
    .adm_write     (adm_write),
    .adm_nocpl     (adm_nocpl),
    .adm_host      (adm_host),
    .adm_tag       (adm_tag),
    .adm_addr      (adm_addr),
    .adm_dest      (adm_dest),
    .adm_line      (take_line),
    .adm_bank      (take_bank),
    .adm_pool      (take_pool),
    .adm_entry     (adm_entry),
    .adm_wait      (adm_wait),
    .deq_valid     (track_deq_valid),
    .deq_entry     (track_deq_entry),
    .deq_host      (track_deq_host),
    .deq_tag       (track_deq_tag),
    .deq_addr      (track_deq_addr),
    .cpl_valid     (cpl_valid),
    .cpl_host      (cpl_host),
    .cpl_tag       (cpl_tag),
    .cpl_unmatched (cpl_unmatched),
    .rel_hold      (rel_hold),
    .rel_valid     (rel_valid),
    .rel_entry     (rel_entry),
    .rel_dest      (rel_dest),
    .rel_write     (rel_write),
    .rel_line      (rel_line),
    .rel_bank      (rel_bank),
    .rel_pool      (rel_pool),
    .bist_active   (bist_active),
    .bist_ce       (bist_small_ce),
    .bist_we       (bist_we),
    .bist_addr     (bist_addr[5:0]),
    .bist_value    (bist_value),
    .bist_check    (bist_small_check),
    .bist_expect   (bist_expect),
    .bist_error    (bist_error[9])
  );

  psb_queues u_queues (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .phase       (phase),
    .scan_en     (scan_en),
    .enq_maybe   (enq_maybe),
    .enq_valid   (enq_valid),
    .enq_queue   (enq_queue),
    .enq_line    (enq_line),
    .enq_bank    (enq_bank),
    .enq_pool    (enq_pool),
    .enq_info    (enq_info),
    .deq_valid   (deq_valid),
    .deq_queue   (deq_queue),
    .head_line   (head_line),
    .head_bank   (head_bank),
    .head_pool   (head_pool),
    .head_info   (head_info),
    .alloc_depth (alloc_depth),
    .bist_active (bist_active),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_value  (bist_value),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_error  (bist_error[8])
  );

  psb_store u_store (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .phase       (phase),
    .write_valid (take),
    .write_line  (take_line),
    .write_bank  (take_bank),
    .write_data  (rx_data),
    .read_valid  (read_valid),
    .read_line   (read_line),
    .read_bank   (read_bank),
    .read_data   (read_data),
    .bist_active (bist_active),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_value  (bist_value),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_error  (bist_error[7:0])
  );

  psb_egress u_egress (
    .clk               (clk),
    .rst_n             (rst_n),
    .phase             (phase),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .alloc_grant_valid (alloc_grant_valid),
    .alloc_grant_dest  (alloc_grant_dest),
    .alloc_grant_class (alloc_grant_class),
    .deq_valid         (deq_valid),
    .deq_queue         (deq_queue),
    .head_line         (head_line),
    .head_bank         (head_bank),
    .head_pool         (head_pool),
    .head_info         (head_info),
    .read_valid        (read_valid),
    .read_line         (read_line),
    .read_bank         (read_bank),
    .read_data         (read_data),
    .track_deq_valid   (track_deq_valid),
    .track_deq_entry   (track_deq_entry),
    .track_deq_host    (track_deq_host),
    .track_deq_tag     (track_deq_tag),
    .track_deq_addr    (track_deq_addr),
    .cpl_valid         (cpl_valid),
    .cpl_host          (cpl_host),
    .cpl_tag           (cpl_tag),
    .release_valid     (release_valid),
    .release_line      (release_line),
    .release_class     (release_class),
    .release_pool      (release_pool),
    .xbar_out_valid    (xbar_out_valid),
    .xbar_out_first    (xbar_out_first),
    .xbar_out_class    (xbar_out_class),
    .xbar_out_host     (xbar_out_host),
    .xbar_out_tag      (xbar_out_tag),
    .xbar_out_addr     (xbar_out_addr),
    .xbar_out_data     (xbar_out_data),
    .xbar_in_valid     (xbar_in_valid),
    .xbar_in_first     (xbar_in_first),
    .xbar_in_class     (xbar_in_class),
    .xbar_in_host      (xbar_in_host),
    .xbar_in_tag       (xbar_in_tag),
    .xbar_in_addr      (xbar_in_addr),
    .xbar_in_data      (xbar_in_data),
    .link_tx_valid     (link_tx_valid),
    .link_tx_first     (link_tx_first),
    .link_tx_class     (link_tx_class),
    .link_tx_host      (link_tx_host),
    .link_tx_tag       (link_tx_tag),
    .link_tx_addr      (link_tx_addr),
    .link_tx_data      (link_tx_data),
    .link_tx_credit    (link_tx_credit),
    .link_tx_active    (link_tx_active),
    .tx_active         (tx_active),
    .alloc_open        (alloc_open),
    .alloc_credit      (alloc_credit)
  );

  psb_passthrough u_passthrough (
    .clk       (clk),
    .scan_en   (scan_en),
    .in_valid  (iopass_in_valid),
    .in_data   (iopass_in_data),
    .out_valid (iopass_out_valid),
    .out_data  (iopass_out_data)
  );

  // Chains are stitched in the layout
  assign scan_out = '0;

endmodule
