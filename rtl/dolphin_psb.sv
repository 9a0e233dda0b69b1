// Dolphin-PSB top level: eight port partitions, the crossbar between them, the egress allocator,
// the ring master, reset synchronizers and test access.
module dolphin_psb
  import psb_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                ring_clk,
  input  logic                ring_rst_n,

  // Link layer of port 0
  input  logic                link0_rx_valid,
  input  logic                link0_rx_first,
  input  logic [1:0]          link0_rx_class,
  input  logic [HOST_W-1:0]   link0_rx_host,
  input  logic [TAG_W-1:0]    link0_rx_tag,
  input  logic [PORT_W-1:0]   link0_rx_dest,
  input  logic [ADDR_W-1:0]   link0_rx_addr,
  input  logic                link0_rx_nocpl,
  input  logic [DATA_W-1:0]   link0_rx_data,
  output logic [CLASSES-1:0]  link0_rx_ready,
  output logic                link0_tx_valid,
  output logic                link0_tx_first,
  output logic [1:0]          link0_tx_class,
  output logic [HOST_W-1:0]   link0_tx_host,
  output logic [TAG_W-1:0]    link0_tx_tag,
  output logic [ADDR_W-1:0]   link0_tx_addr,
  output logic [DATA_W-1:0]   link0_tx_data,
  input  logic [CLASSES-1:0]  link0_tx_credit,
  output logic                link0_tx_active,

  // Link layer of port 1
  input  logic                link1_rx_valid,
  input  logic                link1_rx_first,
  input  logic [1:0]          link1_rx_class,
  input  logic [HOST_W-1:0]   link1_rx_host,
  input  logic [TAG_W-1:0]    link1_rx_tag,
  input  logic [PORT_W-1:0]   link1_rx_dest,
  input  logic [ADDR_W-1:0]   link1_rx_addr,
  input  logic                link1_rx_nocpl,
  input  logic [DATA_W-1:0]   link1_rx_data,
  output logic [CLASSES-1:0]  link1_rx_ready,
  output logic                link1_tx_valid,
  output logic                link1_tx_first,
  output logic [1:0]          link1_tx_class,
  output logic [HOST_W-1:0]   link1_tx_host,
  output logic [TAG_W-1:0]    link1_tx_tag,
  output logic [ADDR_W-1:0]   link1_tx_addr,
  output logic [DATA_W-1:0]   link1_tx_data,
  input  logic [CLASSES-1:0]  link1_tx_credit,
  output logic                link1_tx_active,

  // Link layer of port 2
  input  logic                link2_rx_valid,
  input  logic                link2_rx_first,
  input  logic [1:0]          link2_rx_class,
  input  logic [HOST_W-1:0]   link2_rx_host,
  input  logic [TAG_W-1:0]    link2_rx_tag,
  input  logic [PORT_W-1:0]   link2_rx_dest,
  input  logic [ADDR_W-1:0]   link2_rx_addr,
  input  logic                link2_rx_nocpl,
  input  logic [DATA_W-1:0]   link2_rx_data,
  output logic [CLASSES-1:0]  link2_rx_ready,
  output logic                link2_tx_valid,
  output logic                link2_tx_first,
  output logic [1:0]          link2_tx_class,
  output logic [HOST_W-1:0]   link2_tx_host,
  output logic [TAG_W-1:0]    link2_tx_tag,
  output logic [ADDR_W-1:0]   link2_tx_addr,
  output logic [DATA_W-1:0]   link2_tx_data,
  input  logic [CLASSES-1:0]  link2_tx_credit,
  output logic                link2_tx_active,

  // Link layer of port 3
  input  logic                link3_rx_valid,
  input  logic                link3_rx_first,
  input  logic [1:0]          link3_rx_class,
  input  logic [HOST_W-1:0]   link3_rx_host,
  input  logic [TAG_W-1:0]    link3_rx_tag,
  input  logic [PORT_W-1:0]   link3_rx_dest,
  input  logic [ADDR_W-1:0]   link3_rx_addr,
  input  logic                link3_rx_nocpl,
  input  logic [DATA_W-1:0]   link3_rx_data,
  output logic [CLASSES-1:0]  link3_rx_ready,
  output logic                link3_tx_valid,
  output logic                link3_tx_first,
  output logic [1:0]          link3_tx_class,
  output logic [HOST_W-1:0]   link3_tx_host,
  output logic [TAG_W-1:0]    link3_tx_tag,
  output logic [ADDR_W-1:0]   link3_tx_addr,
  output logic [DATA_W-1:0]   link3_tx_data,
  input  logic [CLASSES-1:0]  link3_tx_credit,
  output logic                link3_tx_active,

  // Link layer of port 4
  input  logic                link4_rx_valid,
  input  logic                link4_rx_first,
  input  logic [1:0]          link4_rx_class,
  input  logic [HOST_W-1:0]   link4_rx_host,
  input  logic [TAG_W-1:0]    link4_rx_tag,
  input  logic [PORT_W-1:0]   link4_rx_dest,
  input  logic [ADDR_W-1:0]   link4_rx_addr,
  input  logic                link4_rx_nocpl,
  input  logic [DATA_W-1:0]   link4_rx_data,
  output logic [CLASSES-1:0]  link4_rx_ready,
  output logic                link4_tx_valid,
  output logic                link4_tx_first,
  output logic [1:0]          link4_tx_class,
  output logic [HOST_W-1:0]   link4_tx_host,
  output logic [TAG_W-1:0]    link4_tx_tag,
  output logic [ADDR_W-1:0]   link4_tx_addr,
  output logic [DATA_W-1:0]   link4_tx_data,
  input  logic [CLASSES-1:0]  link4_tx_credit,
  output logic                link4_tx_active,

  // Link layer of port 5
  input  logic                link5_rx_valid,
  input  logic                link5_rx_first,
  input  logic [1:0]          link5_rx_class,
  input  logic [HOST_W-1:0]   link5_rx_host,
  input  logic [TAG_W-1:0]    link5_rx_tag,
  input  logic [PORT_W-1:0]   link5_rx_dest,
  input  logic [ADDR_W-1:0]   link5_rx_addr,
  input  logic                link5_rx_nocpl,
  input  logic [DATA_W-1:0]   link5_rx_data,
  output logic [CLASSES-1:0]  link5_rx_ready,
  output logic                link5_tx_valid,
  output logic                link5_tx_first,
  output logic [1:0]          link5_tx_class,
  output logic [HOST_W-1:0]   link5_tx_host,
  output logic [TAG_W-1:0]    link5_tx_tag,
  output logic [ADDR_W-1:0]   link5_tx_addr,
  output logic [DATA_W-1:0]   link5_tx_data,
  input  logic [CLASSES-1:0]  link5_tx_credit,
  output logic                link5_tx_active,

  // Link layer of port 6
  input  logic                link6_rx_valid,
  input  logic                link6_rx_first,
  input  logic [1:0]          link6_rx_class,
  input  logic [HOST_W-1:0]   link6_rx_host,
  input  logic [TAG_W-1:0]    link6_rx_tag,
  input  logic [PORT_W-1:0]   link6_rx_dest,
  input  logic [ADDR_W-1:0]   link6_rx_addr,
  input  logic                link6_rx_nocpl,
  input  logic [DATA_W-1:0]   link6_rx_data,
  output logic [CLASSES-1:0]  link6_rx_ready,
  output logic                link6_tx_valid,
  output logic                link6_tx_first,
  output logic [1:0]          link6_tx_class,
  output logic [HOST_W-1:0]   link6_tx_host,
  output logic [TAG_W-1:0]    link6_tx_tag,
  output logic [ADDR_W-1:0]   link6_tx_addr,
  output logic [DATA_W-1:0]   link6_tx_data,
  input  logic [CLASSES-1:0]  link6_tx_credit,
  output logic                link6_tx_active,

  // Link layer of port 7
  input  logic                link7_rx_valid,
  input  logic                link7_rx_first,
  input  logic [1:0]          link7_rx_class,
  input  logic [HOST_W-1:0]   link7_rx_host,
  input  logic [TAG_W-1:0]    link7_rx_tag,
  input  logic [PORT_W-1:0]   link7_rx_dest,
  input  logic [ADDR_W-1:0]   link7_rx_addr,
  input  logic                link7_rx_nocpl,
  input  logic [DATA_W-1:0]   link7_rx_data,
  output logic [CLASSES-1:0]  link7_rx_ready,
  output logic                link7_tx_valid,
  output logic                link7_tx_first,
  output logic [1:0]          link7_tx_class,
  output logic [HOST_W-1:0]   link7_tx_host,
  output logic [TAG_W-1:0]    link7_tx_tag,
  output logic [ADDR_W-1:0]   link7_tx_addr,
  output logic [DATA_W-1:0]   link7_tx_data,
  input  logic [CLASSES-1:0]  link7_tx_credit,
  output logic                link7_tx_active,

  // CXL.io pass-through, left and right columns
  input  logic                iopass_l_in_valid,
  input  logic [DATA_W-1:0]   iopass_l_in_data,
  output logic                iopass_l_out_valid,
  output logic [DATA_W-1:0]   iopass_l_out_data,
  input  logic                iopass_r_in_valid,
  input  logic [DATA_W-1:0]   iopass_r_in_data,
  output logic                iopass_r_out_valid,
  output logic [DATA_W-1:0]   iopass_r_out_data,

  // Register access
  input  logic                ring_req_valid,
  output logic                ring_req_ready,
  input  logic                ring_req_write,
  input  logic [PORT_W-1:0]   ring_req_port,
  input  logic [RING_ADDR_W-1:0] ring_req_addr,
  input  logic [RING_DATA_W-1:0] ring_req_wdata,
  output logic                ring_rsp_valid,
  output logic [RING_DATA_W-1:0] ring_rsp_rdata,
  output logic                ring_rsp_error,

  // Memory BIST
  input  logic                mbist_start,
  output logic                mbist_done,
  output logic                mbist_fail,

  // Test
  input  logic                test_mode,
  input  logic                scan_en,
  // Chains 64 to 71 are the top's own and are stitched after placement
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [TOP_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [TOP_CHAINS-1:0] scan_out
);

  // Resets: one synchronizer a domain, then two pipeline flops to each unit
  logic             core_reset_synced_n;
  logic             ring_reset_synced_n;
  logic [PORTS-1:0] port_rst_n;
  logic [PORTS-1:0] port_ring_rst_n;
  logic             top_rst_n;
  logic             top_ring_rst_n;

  psb_reset_sync u_core_reset_sync (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .test_mode   (test_mode),
    .reset_out_n (core_reset_synced_n)
  );

  psb_reset_sync u_ring_reset_sync (
    .clk         (ring_clk),
    .reset_in_n  (ring_rst_n),
    .test_mode   (test_mode),
    .reset_out_n (ring_reset_synced_n)
  );

  for (genvar p = 0; p < PORTS; p++) begin : g_reset
    psb_reset_pipe u_core_pipe (
      .clk         (clk),
      .reset_in_n  (core_reset_synced_n),
      .reset_out_n (port_rst_n[p])
    );

    psb_reset_pipe u_ring_pipe (
      .clk         (ring_clk),
      .reset_in_n  (ring_reset_synced_n),
      .reset_out_n (port_ring_rst_n[p])
    );
  end

  psb_reset_pipe u_core_reset_pipe (
    .clk         (clk),
    .reset_in_n  (core_reset_synced_n),
    .reset_out_n (top_rst_n)
  );

  psb_reset_pipe u_ring_reset_pipe (
    .clk         (ring_clk),
    .reset_in_n  (ring_reset_synced_n),
    .reset_out_n (top_ring_rst_n)
  );

  // Slot phase, 0 in the first cycle after the core reset as in every partition
  logic phase;

  always_ff @(posedge clk) begin
    if (!top_rst_n) begin
      phase <= 1'b0;
    end else begin
      phase <= ~phase;
    end
  end

  // Memory BIST start and results
  logic             mbist_pulse;
  logic [PORTS-1:0] port_mbist_done;
  logic [PORTS-1:0] port_mbist_fail;

  psb_mbist_start u_mbist_start (
    .clk         (clk),
    .rst_n       (top_rst_n),
    .start_in    (mbist_start),
    .start_pulse (mbist_pulse)
  );

  always_ff @(posedge clk) begin
    if (!top_rst_n) begin
      mbist_done <= 1'b0;
      mbist_fail <= 1'b0;
    end else begin
      mbist_done <= &port_mbist_done;
      mbist_fail <= |port_mbist_fail;
    end
  end

  // Crossbar and allocator signals, indexed by partition
  logic [PORTS-1:0]                   xbar_out_valid;
  logic [PORTS-1:0]                   xbar_out_first;
  logic [PORTS-1:0][1:0]              xbar_out_class;
  logic [PORTS-1:0][HOST_W-1:0]       xbar_out_host;
  logic [PORTS-1:0][TAG_W-1:0]        xbar_out_tag;
  logic [PORTS-1:0][ADDR_W-1:0]       xbar_out_addr;
  logic [PORTS-1:0][DATA_W-1:0]       xbar_out_data;
  logic [PORTS-1:0]                   spine_valid;
  logic [PORTS-1:0]                   spine_first;
  logic [PORTS-1:0][1:0]              spine_class;
  logic [PORTS-1:0][HOST_W-1:0]       spine_host;
  logic [PORTS-1:0][TAG_W-1:0]        spine_tag;
  logic [PORTS-1:0][ADDR_W-1:0]       spine_addr;
  logic [PORTS-1:0][DATA_W-1:0]       spine_data;
  logic [PORTS-1:0]                   xbar_in_valid;
  logic [PORTS-1:0]                   xbar_in_first;
  logic [PORTS-1:0][1:0]              xbar_in_class;
  logic [PORTS-1:0][HOST_W-1:0]       xbar_in_host;
  logic [PORTS-1:0][TAG_W-1:0]        xbar_in_tag;
  logic [PORTS-1:0][ADDR_W-1:0]       xbar_in_addr;
  logic [PORTS-1:0][DATA_W-1:0]       xbar_in_data;
  logic [PORTS-1:0][2*QUEUES-1:0]     alloc_depth;
  logic [PORTS-1:0][CLASSES-1:0]      alloc_credit;
  logic [PORTS-1:0]                   alloc_open;
  logic [PORTS-1:0]                   alloc_grant_valid;
  logic [PORTS-1:0][PORT_W-1:0]       alloc_grant_dest;
  logic [PORTS-1:0][1:0]              alloc_grant_class;
  logic [PORTS-1:0][PORTS-1:0]        match;

  // Egress allocator
  psb_allocator u_allocator (
    .clk          (clk),
    .rst_n        (top_rst_n),
    .phase        (phase),
    .test_mode    (test_mode),
    .depth        (alloc_depth),
    .credit       (alloc_credit),
    .open         (alloc_open),
    .grant_valid  (alloc_grant_valid),
    .grant_dest   (alloc_grant_dest),
    .grant_class  (alloc_grant_class),
    .match        (match)
  );

  // Crossbar: input stage beside each source, output stage beside each destination
  for (genvar p = 0; p < PORTS; p++) begin : g_xbar
    psb_xbar_source_stage u_source (
      .clk       (clk),
      .rst_n     (top_rst_n),
      .scan_en   (scan_en),
      .in_valid  (xbar_out_valid[p]),
      .in_first  (xbar_out_first[p]),
      .in_class  (xbar_out_class[p]),
      .in_host   (xbar_out_host[p]),
      .in_tag    (xbar_out_tag[p]),
      .in_addr   (xbar_out_addr[p]),
      .in_data   (xbar_out_data[p]),
      .out_valid (spine_valid[p]),
      .out_first (spine_first[p]),
      .out_class (spine_class[p]),
      .out_host  (spine_host[p]),
      .out_tag   (spine_tag[p]),
      .out_addr  (spine_addr[p]),
      .out_data  (spine_data[p])
    );

    psb_xbar_dest_stage u_dest (
      .clk       (clk),
      .rst_n     (top_rst_n),
      .scan_en   (scan_en),
      .phase     (phase),
      .match     (match[p]),
      .in_valid  (spine_valid),
      .in_first  (spine_first),
      .in_class  (spine_class),
      .in_host   (spine_host),
      .in_tag    (spine_tag),
      .in_addr   (spine_addr),
      .in_data   (spine_data),
      .out_valid (xbar_in_valid[p]),
      .out_first (xbar_in_first[p]),
      .out_class (xbar_in_class[p]),
      .out_host  (xbar_in_host[p]),
      .out_tag   (xbar_in_tag[p]),
      .out_addr  (xbar_in_addr[p]),
      .out_data  (xbar_in_data[p])
    );
  end

  // Register ring: master, then ports 0, 1, 2, 3, 7, 6, 5, 4 and back
  logic [PORTS-1:0]                  ring_in_valid;
  logic [PORTS-1:0]                  ring_in_write;
  logic [PORTS-1:0]                  ring_in_resp;
  logic [PORTS-1:0]                  ring_in_error;
  logic [PORTS-1:0][PORT_W-1:0]      ring_in_port;
  logic [PORTS-1:0][RING_ADDR_W-1:0] ring_in_addr;
  logic [PORTS-1:0][RING_DATA_W-1:0] ring_in_data;
  logic [PORTS-1:0]                  ring_out_valid;
  logic [PORTS-1:0]                  ring_out_resp;
  logic [PORTS-1:0]                  ring_out_error;
  logic [PORTS-1:0][RING_DATA_W-1:0] ring_out_data;
  // The master reads only valid, resp, error and data of the frame that comes back from port 4
  /* verilator lint_off UNUSEDSIGNAL */
  logic [PORTS-1:0]                  ring_out_write;
  logic [PORTS-1:0][PORT_W-1:0]      ring_out_port;
  logic [PORTS-1:0][RING_ADDR_W-1:0] ring_out_addr;
  /* verilator lint_on UNUSEDSIGNAL */

  psb_ring_master u_ring_master (
    .ring_clk    (ring_clk),
    .ring_rst_n  (top_ring_rst_n),
    .req_valid   (ring_req_valid),
    .req_ready   (ring_req_ready),
    .req_write   (ring_req_write),
    .req_port    (ring_req_port),
    .req_addr    (ring_req_addr),
    .req_wdata   (ring_req_wdata),
    .rsp_valid   (ring_rsp_valid),
    .rsp_rdata   (ring_rsp_rdata),
    .rsp_error   (ring_rsp_error),
    .frame_valid (ring_in_valid[0]),
    .frame_write (ring_in_write[0]),
    .frame_resp  (ring_in_resp[0]),
    .frame_error (ring_in_error[0]),
    .frame_port  (ring_in_port[0]),
    .frame_addr  (ring_in_addr[0]),
    .frame_data  (ring_in_data[0]),
    .back_valid  (ring_out_valid[4]),
    .back_resp   (ring_out_resp[4]),
    .back_error  (ring_out_error[4]),
    .back_data   (ring_out_data[4])
  );


  assign ring_in_valid[1] = ring_out_valid[0];
  assign ring_in_write[1] = ring_out_write[0];
  assign ring_in_resp[1] = ring_out_resp[0];
  assign ring_in_error[1] = ring_out_error[0];
  assign ring_in_port[1] = ring_out_port[0];
  assign ring_in_addr[1] = ring_out_addr[0];
  assign ring_in_data[1] = ring_out_data[0];

  assign ring_in_valid[2] = ring_out_valid[1];
  assign ring_in_write[2] = ring_out_write[1];
  assign ring_in_resp[2] = ring_out_resp[1];
  assign ring_in_error[2] = ring_out_error[1];
  assign ring_in_port[2] = ring_out_port[1];
  assign ring_in_addr[2] = ring_out_addr[1];
  assign ring_in_data[2] = ring_out_data[1];

  assign ring_in_valid[3] = ring_out_valid[2];
  assign ring_in_write[3] = ring_out_write[2];
  assign ring_in_resp[3] = ring_out_resp[2];
  assign ring_in_error[3] = ring_out_error[2];
  assign ring_in_port[3] = ring_out_port[2];
  assign ring_in_addr[3] = ring_out_addr[2];
  assign ring_in_data[3] = ring_out_data[2];

  assign ring_in_valid[7] = ring_out_valid[3];
  assign ring_in_write[7] = ring_out_write[3];
  assign ring_in_resp[7] = ring_out_resp[3];
  assign ring_in_error[7] = ring_out_error[3];
  assign ring_in_port[7] = ring_out_port[3];
  assign ring_in_addr[7] = ring_out_addr[3];
  assign ring_in_data[7] = ring_out_data[3];

  assign ring_in_valid[6] = ring_out_valid[7];
  assign ring_in_write[6] = ring_out_write[7];
  assign ring_in_resp[6] = ring_out_resp[7];
  assign ring_in_error[6] = ring_out_error[7];
  assign ring_in_port[6] = ring_out_port[7];
  assign ring_in_addr[6] = ring_out_addr[7];
  assign ring_in_data[6] = ring_out_data[7];

  assign ring_in_valid[5] = ring_out_valid[6];
  assign ring_in_write[5] = ring_out_write[6];
  assign ring_in_resp[5] = ring_out_resp[6];
  assign ring_in_error[5] = ring_out_error[6];
  assign ring_in_port[5] = ring_out_port[6];
  assign ring_in_addr[5] = ring_out_addr[6];
  assign ring_in_data[5] = ring_out_data[6];

  assign ring_in_valid[4] = ring_out_valid[5];
  assign ring_in_write[4] = ring_out_write[5];
  assign ring_in_resp[4] = ring_out_resp[5];
  assign ring_in_error[4] = ring_out_error[5];
  assign ring_in_port[4] = ring_out_port[5];
  assign ring_in_addr[4] = ring_out_addr[5];
  assign ring_in_data[4] = ring_out_data[5];

  // Pass-through bus: ports 0 to 3 on the left column, 4 to 7 on the right
  logic [PORTS-1:0]              iopass_in_valid;
  logic [PORTS-1:0][DATA_W-1:0]  iopass_in_data;
  logic [PORTS-1:0]              iopass_out_valid;
  logic [PORTS-1:0][DATA_W-1:0]  iopass_out_data;

  assign iopass_in_valid[0] = iopass_l_in_valid;
  assign iopass_in_data[0] = iopass_l_in_data;
  assign iopass_in_valid[4] = iopass_r_in_valid;
  assign iopass_in_data[4] = iopass_r_in_data;

  for (genvar p = 1; p < PORTS; p++) begin : g_iopass
    if (p != 4) begin : g_link
      assign iopass_in_valid[p] = iopass_out_valid[p-1];
      assign iopass_in_data[p] = iopass_out_data[p-1];
    end
  end

  assign iopass_l_out_valid = iopass_out_valid[3];
  assign iopass_l_out_data = iopass_out_data[3];
  assign iopass_r_out_valid = iopass_out_valid[7];
  assign iopass_r_out_data = iopass_out_data[7];

  // The top's own chains are stitched after placement
  assign scan_out[TOP_CHAINS-1:PORTS*PORT_CHAINS] = '0;


  // Port 0
  psb_port u_port0 (
    .clk               (clk),
    .rst_n             (port_rst_n[0]),
    .ring_clk          (ring_clk),
    .ring_rst_n        (port_ring_rst_n[0]),
    .port_id           (PORT_W'(0)),
    .link_rx_valid     (link0_rx_valid),
    .link_rx_first     (link0_rx_first),
    .link_rx_class     (link0_rx_class),
    .link_rx_host      (link0_rx_host),
    .link_rx_tag       (link0_rx_tag),
    .link_rx_dest      (link0_rx_dest),
    .link_rx_addr      (link0_rx_addr),
    .link_rx_nocpl     (link0_rx_nocpl),
    .link_rx_data      (link0_rx_data),
    .link_rx_ready     (link0_rx_ready),
    .link_tx_valid     (link0_tx_valid),
    .link_tx_first     (link0_tx_first),
    .link_tx_class     (link0_tx_class),
    .link_tx_host      (link0_tx_host),
    .link_tx_tag       (link0_tx_tag),
    .link_tx_addr      (link0_tx_addr),
    .link_tx_data      (link0_tx_data),
    .link_tx_credit    (link0_tx_credit),
    .link_tx_active    (link0_tx_active),
    .xbar_out_valid    (xbar_out_valid[0]),
    .xbar_out_first    (xbar_out_first[0]),
    .xbar_out_class    (xbar_out_class[0]),
    .xbar_out_host     (xbar_out_host[0]),
    .xbar_out_tag      (xbar_out_tag[0]),
    .xbar_out_addr     (xbar_out_addr[0]),
    .xbar_out_data     (xbar_out_data[0]),
    .xbar_in_valid     (xbar_in_valid[0]),
    .xbar_in_first     (xbar_in_first[0]),
    .xbar_in_class     (xbar_in_class[0]),
    .xbar_in_host      (xbar_in_host[0]),
    .xbar_in_tag       (xbar_in_tag[0]),
    .xbar_in_addr      (xbar_in_addr[0]),
    .xbar_in_data      (xbar_in_data[0]),
    .alloc_depth       (alloc_depth[0]),
    .alloc_credit      (alloc_credit[0]),
    .alloc_open        (alloc_open[0]),
    .alloc_grant_valid (alloc_grant_valid[0]),
    .alloc_grant_dest  (alloc_grant_dest[0]),
    .alloc_grant_class (alloc_grant_class[0]),
    .iopass_in_valid   (iopass_in_valid[0]),
    .iopass_in_data    (iopass_in_data[0]),
    .iopass_out_valid  (iopass_out_valid[0]),
    .iopass_out_data   (iopass_out_data[0]),
    .ring_in_valid     (ring_in_valid[0]),
    .ring_in_write     (ring_in_write[0]),
    .ring_in_resp      (ring_in_resp[0]),
    .ring_in_error     (ring_in_error[0]),
    .ring_in_port      (ring_in_port[0]),
    .ring_in_addr      (ring_in_addr[0]),
    .ring_in_data      (ring_in_data[0]),
    .ring_out_valid    (ring_out_valid[0]),
    .ring_out_write    (ring_out_write[0]),
    .ring_out_resp     (ring_out_resp[0]),
    .ring_out_error    (ring_out_error[0]),
    .ring_out_port     (ring_out_port[0]),
    .ring_out_addr     (ring_out_addr[0]),
    .ring_out_data     (ring_out_data[0]),
    .mbist_start       (mbist_pulse),
    .mbist_done        (port_mbist_done[0]),
    .mbist_fail        (port_mbist_fail[0]),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[7:0]),
    .scan_out          (scan_out[7:0])
  );

  // Port 1
  psb_port u_port1 (
    .clk               (clk),
    .rst_n             (port_rst_n[1]),
    .ring_clk          (ring_clk),
    .ring_rst_n        (port_ring_rst_n[1]),
    .port_id           (PORT_W'(1)),
    .link_rx_valid     (link1_rx_valid),
    .link_rx_first     (link1_rx_first),
    .link_rx_class     (link1_rx_class),
    .link_rx_host      (link1_rx_host),
    .link_rx_tag       (link1_rx_tag),
    .link_rx_dest      (link1_rx_dest),
    .link_rx_addr      (link1_rx_addr),
    .link_rx_nocpl     (link1_rx_nocpl),
    .link_rx_data      (link1_rx_data),
    .link_rx_ready     (link1_rx_ready),
    .link_tx_valid     (link1_tx_valid),
    .link_tx_first     (link1_tx_first),
    .link_tx_class     (link1_tx_class),
    .link_tx_host      (link1_tx_host),
    .link_tx_tag       (link1_tx_tag),
    .link_tx_addr      (link1_tx_addr),
    .link_tx_data      (link1_tx_data),
    .link_tx_credit    (link1_tx_credit),
    .link_tx_active    (link1_tx_active),
    .xbar_out_valid    (xbar_out_valid[1]),
    .xbar_out_first    (xbar_out_first[1]),
    .xbar_out_class    (xbar_out_class[1]),
    .xbar_out_host     (xbar_out_host[1]),
    .xbar_out_tag      (xbar_out_tag[1]),
    .xbar_out_addr     (xbar_out_addr[1]),
    .xbar_out_data     (xbar_out_data[1]),
    .xbar_in_valid     (xbar_in_valid[1]),
    .xbar_in_first     (xbar_in_first[1]),
    .xbar_in_class     (xbar_in_class[1]),
    .xbar_in_host      (xbar_in_host[1]),
    .xbar_in_tag       (xbar_in_tag[1]),
    .xbar_in_addr      (xbar_in_addr[1]),
    .xbar_in_data      (xbar_in_data[1]),
    .alloc_depth       (alloc_depth[1]),
    .alloc_credit      (alloc_credit[1]),
    .alloc_open        (alloc_open[1]),
    .alloc_grant_valid (alloc_grant_valid[1]),
    .alloc_grant_dest  (alloc_grant_dest[1]),
    .alloc_grant_class (alloc_grant_class[1]),
    .iopass_in_valid   (iopass_in_valid[1]),
    .iopass_in_data    (iopass_in_data[1]),
    .iopass_out_valid  (iopass_out_valid[1]),
    .iopass_out_data   (iopass_out_data[1]),
    .ring_in_valid     (ring_in_valid[1]),
    .ring_in_write     (ring_in_write[1]),
    .ring_in_resp      (ring_in_resp[1]),
    .ring_in_error     (ring_in_error[1]),
    .ring_in_port      (ring_in_port[1]),
    .ring_in_addr      (ring_in_addr[1]),
    .ring_in_data      (ring_in_data[1]),
    .ring_out_valid    (ring_out_valid[1]),
    .ring_out_write    (ring_out_write[1]),
    .ring_out_resp     (ring_out_resp[1]),
    .ring_out_error    (ring_out_error[1]),
    .ring_out_port     (ring_out_port[1]),
    .ring_out_addr     (ring_out_addr[1]),
    .ring_out_data     (ring_out_data[1]),
    .mbist_start       (mbist_pulse),
    .mbist_done        (port_mbist_done[1]),
    .mbist_fail        (port_mbist_fail[1]),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[15:8]),
    .scan_out          (scan_out[15:8])
  );

  // Port 2
  psb_port u_port2 (
    .clk               (clk),
    .rst_n             (port_rst_n[2]),
    .ring_clk          (ring_clk),
    .ring_rst_n        (port_ring_rst_n[2]),
    .port_id           (PORT_W'(2)),
    .link_rx_valid     (link2_rx_valid),
    .link_rx_first     (link2_rx_first),
    .link_rx_class     (link2_rx_class),
    .link_rx_host      (link2_rx_host),
    .link_rx_tag       (link2_rx_tag),
    .link_rx_dest      (link2_rx_dest),
    .link_rx_addr      (link2_rx_addr),
    .link_rx_nocpl     (link2_rx_nocpl),
    .link_rx_data      (link2_rx_data),
    .link_rx_ready     (link2_rx_ready),
    .link_tx_valid     (link2_tx_valid),
    .link_tx_first     (link2_tx_first),
    .link_tx_class     (link2_tx_class),
    .link_tx_host      (link2_tx_host),
    .link_tx_tag       (link2_tx_tag),
    .link_tx_addr      (link2_tx_addr),
    .link_tx_data      (link2_tx_data),
    .link_tx_credit    (link2_tx_credit),
    .link_tx_active    (link2_tx_active),
    .xbar_out_valid    (xbar_out_valid[2]),
    .xbar_out_first    (xbar_out_first[2]),
    .xbar_out_class    (xbar_out_class[2]),
    .xbar_out_host     (xbar_out_host[2]),
    .xbar_out_tag      (xbar_out_tag[2]),
    .xbar_out_addr     (xbar_out_addr[2]),
    .xbar_out_data     (xbar_out_data[2]),
    .xbar_in_valid     (xbar_in_valid[2]),
    .xbar_in_first     (xbar_in_first[2]),
    .xbar_in_class     (xbar_in_class[2]),
    .xbar_in_host      (xbar_in_host[2]),
    .xbar_in_tag       (xbar_in_tag[2]),
    .xbar_in_addr      (xbar_in_addr[2]),
    .xbar_in_data      (xbar_in_data[2]),
    .alloc_depth       (alloc_depth[2]),
    .alloc_credit      (alloc_credit[2]),
    .alloc_open        (alloc_open[2]),
    .alloc_grant_valid (alloc_grant_valid[2]),
    .alloc_grant_dest  (alloc_grant_dest[2]),
    .alloc_grant_class (alloc_grant_class[2]),
    .iopass_in_valid   (iopass_in_valid[2]),
    .iopass_in_data    (iopass_in_data[2]),
    .iopass_out_valid  (iopass_out_valid[2]),
    .iopass_out_data   (iopass_out_data[2]),
    .ring_in_valid     (ring_in_valid[2]),
    .ring_in_write     (ring_in_write[2]),
    .ring_in_resp      (ring_in_resp[2]),
    .ring_in_error     (ring_in_error[2]),
    .ring_in_port      (ring_in_port[2]),
    .ring_in_addr      (ring_in_addr[2]),
    .ring_in_data      (ring_in_data[2]),
    .ring_out_valid    (ring_out_valid[2]),
    .ring_out_write    (ring_out_write[2]),
    .ring_out_resp     (ring_out_resp[2]),
    .ring_out_error    (ring_out_error[2]),
    .ring_out_port     (ring_out_port[2]),
    .ring_out_addr     (ring_out_addr[2]),
    .ring_out_data     (ring_out_data[2]),
    .mbist_start       (mbist_pulse),
    .mbist_done        (port_mbist_done[2]),
    .mbist_fail        (port_mbist_fail[2]),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[23:16]),
    .scan_out          (scan_out[23:16])
  );

  // Port 3
  psb_port u_port3 (
    .clk               (clk),
    .rst_n             (port_rst_n[3]),
    .ring_clk          (ring_clk),
    .ring_rst_n        (port_ring_rst_n[3]),
    .port_id           (PORT_W'(3)),
    .link_rx_valid     (link3_rx_valid),
    .link_rx_first     (link3_rx_first),
    .link_rx_class     (link3_rx_class),
    .link_rx_host      (link3_rx_host),
    .link_rx_tag       (link3_rx_tag),
    .link_rx_dest      (link3_rx_dest),
    .link_rx_addr      (link3_rx_addr),
    .link_rx_nocpl     (link3_rx_nocpl),
    .link_rx_data      (link3_rx_data),
    .link_rx_ready     (link3_rx_ready),
    .link_tx_valid     (link3_tx_valid),
    .link_tx_first     (link3_tx_first),
    .link_tx_class     (link3_tx_class),
    .link_tx_host      (link3_tx_host),
    .link_tx_tag       (link3_tx_tag),
    .link_tx_addr      (link3_tx_addr),
    .link_tx_data      (link3_tx_data),
    .link_tx_credit    (link3_tx_credit),
    .link_tx_active    (link3_tx_active),
    .xbar_out_valid    (xbar_out_valid[3]),
    .xbar_out_first    (xbar_out_first[3]),
    .xbar_out_class    (xbar_out_class[3]),
    .xbar_out_host     (xbar_out_host[3]),
    .xbar_out_tag      (xbar_out_tag[3]),
    .xbar_out_addr     (xbar_out_addr[3]),
    .xbar_out_data     (xbar_out_data[3]),
    .xbar_in_valid     (xbar_in_valid[3]),
    .xbar_in_first     (xbar_in_first[3]),
    .xbar_in_class     (xbar_in_class[3]),
    .xbar_in_host      (xbar_in_host[3]),
    .xbar_in_tag       (xbar_in_tag[3]),
    .xbar_in_addr      (xbar_in_addr[3]),
    .xbar_in_data      (xbar_in_data[3]),
    .alloc_depth       (alloc_depth[3]),
    .alloc_credit      (alloc_credit[3]),
    .alloc_open        (alloc_open[3]),
    .alloc_grant_valid (alloc_grant_valid[3]),
    .alloc_grant_dest  (alloc_grant_dest[3]),
    .alloc_grant_class (alloc_grant_class[3]),
    .iopass_in_valid   (iopass_in_valid[3]),
    .iopass_in_data    (iopass_in_data[3]),
    .iopass_out_valid  (iopass_out_valid[3]),
    .iopass_out_data   (iopass_out_data[3]),
    .ring_in_valid     (ring_in_valid[3]),
    .ring_in_write     (ring_in_write[3]),
    .ring_in_resp      (ring_in_resp[3]),
    .ring_in_error     (ring_in_error[3]),
    .ring_in_port      (ring_in_port[3]),
    .ring_in_addr      (ring_in_addr[3]),
    .ring_in_data      (ring_in_data[3]),
    .ring_out_valid    (ring_out_valid[3]),
    .ring_out_write    (ring_out_write[3]),
    .ring_out_resp     (ring_out_resp[3]),
    .ring_out_error    (ring_out_error[3]),
    .ring_out_port     (ring_out_port[3]),
    .ring_out_addr     (ring_out_addr[3]),
    .ring_out_data     (ring_out_data[3]),
    .mbist_start       (mbist_pulse),
    .mbist_done        (port_mbist_done[3]),
    .mbist_fail        (port_mbist_fail[3]),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[31:24]),
    .scan_out          (scan_out[31:24])
  );

  // Port 4
  psb_port u_port4 (
    .clk               (clk),
    .rst_n             (port_rst_n[4]),
    .ring_clk          (ring_clk),
    .ring_rst_n        (port_ring_rst_n[4]),
    .port_id           (PORT_W'(4)),
    .link_rx_valid     (link4_rx_valid),
    .link_rx_first     (link4_rx_first),
    .link_rx_class     (link4_rx_class),
    .link_rx_host      (link4_rx_host),
    .link_rx_tag       (link4_rx_tag),
    .link_rx_dest      (link4_rx_dest),
    .link_rx_addr      (link4_rx_addr),
    .link_rx_nocpl     (link4_rx_nocpl),
    .link_rx_data      (link4_rx_data),
    .link_rx_ready     (link4_rx_ready),
    .link_tx_valid     (link4_tx_valid),
    .link_tx_first     (link4_tx_first),
    .link_tx_class     (link4_tx_class),
    .link_tx_host      (link4_tx_host),
    .link_tx_tag       (link4_tx_tag),
    .link_tx_addr      (link4_tx_addr),
    .link_tx_data      (link4_tx_data),
    .link_tx_credit    (link4_tx_credit),
    .link_tx_active    (link4_tx_active),
    .xbar_out_valid    (xbar_out_valid[4]),
    .xbar_out_first    (xbar_out_first[4]),
    .xbar_out_class    (xbar_out_class[4]),
    .xbar_out_host     (xbar_out_host[4]),
    .xbar_out_tag      (xbar_out_tag[4]),
    .xbar_out_addr     (xbar_out_addr[4]),
    .xbar_out_data     (xbar_out_data[4]),
    .xbar_in_valid     (xbar_in_valid[4]),
    .xbar_in_first     (xbar_in_first[4]),
    .xbar_in_class     (xbar_in_class[4]),
    .xbar_in_host      (xbar_in_host[4]),
    .xbar_in_tag       (xbar_in_tag[4]),
    .xbar_in_addr      (xbar_in_addr[4]),
    .xbar_in_data      (xbar_in_data[4]),
    .alloc_depth       (alloc_depth[4]),
    .alloc_credit      (alloc_credit[4]),
    .alloc_open        (alloc_open[4]),
    .alloc_grant_valid (alloc_grant_valid[4]),
    .alloc_grant_dest  (alloc_grant_dest[4]),
    .alloc_grant_class (alloc_grant_class[4]),
    .iopass_in_valid   (iopass_in_valid[4]),
    .iopass_in_data    (iopass_in_data[4]),
    .iopass_out_valid  (iopass_out_valid[4]),
    .iopass_out_data   (iopass_out_data[4]),
    .ring_in_valid     (ring_in_valid[4]),
    .ring_in_write     (ring_in_write[4]),
    .ring_in_resp      (ring_in_resp[4]),
    .ring_in_error     (ring_in_error[4]),
    .ring_in_port      (ring_in_port[4]),
    .ring_in_addr      (ring_in_addr[4]),
    .ring_in_data      (ring_in_data[4]),
    .ring_out_valid    (ring_out_valid[4]),
    .ring_out_write    (ring_out_write[4]),
    .ring_out_resp     (ring_out_resp[4]),
    .ring_out_error    (ring_out_error[4]),
    .ring_out_port     (ring_out_port[4]),
    .ring_out_addr     (ring_out_addr[4]),
    .ring_out_data     (ring_out_data[4]),
    .mbist_start       (mbist_pulse),
    .mbist_done        (port_mbist_done[4]),
    .mbist_fail        (port_mbist_fail[4]),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[39:32]),
    .scan_out          (scan_out[39:32])
  );

  // Port 5
  psb_port u_port5 (
    .clk               (clk),
    .rst_n             (port_rst_n[5]),
    .ring_clk          (ring_clk),
    .ring_rst_n        (port_ring_rst_n[5]),
    .port_id           (PORT_W'(5)),
    .link_rx_valid     (link5_rx_valid),
    .link_rx_first     (link5_rx_first),
    .link_rx_class     (link5_rx_class),
    .link_rx_host      (link5_rx_host),
    .link_rx_tag       (link5_rx_tag),
    .link_rx_dest      (link5_rx_dest),
    .link_rx_addr      (link5_rx_addr),
    .link_rx_nocpl     (link5_rx_nocpl),
    .link_rx_data      (link5_rx_data),
    .link_rx_ready     (link5_rx_ready),
    .link_tx_valid     (link5_tx_valid),
    .link_tx_first     (link5_tx_first),
    .link_tx_class     (link5_tx_class),
    .link_tx_host      (link5_tx_host),
    .link_tx_tag       (link5_tx_tag),
    .link_tx_addr      (link5_tx_addr),
    .link_tx_data      (link5_tx_data),
    .link_tx_credit    (link5_tx_credit),
    .link_tx_active    (link5_tx_active),
    .xbar_out_valid    (xbar_out_valid[5]),
    .xbar_out_first    (xbar_out_first[5]),
    .xbar_out_class    (xbar_out_class[5]),
    .xbar_out_host     (xbar_out_host[5]),
    .xbar_out_tag      (xbar_out_tag[5]),
    .xbar_out_addr     (xbar_out_addr[5]),
    .xbar_out_data     (xbar_out_data[5]),
    .xbar_in_valid     (xbar_in_valid[5]),
    .xbar_in_first     (xbar_in_first[5]),
    .xbar_in_class     (xbar_in_class[5]),
    .xbar_in_host      (xbar_in_host[5]),
    .xbar_in_tag       (xbar_in_tag[5]),
    .xbar_in_addr      (xbar_in_addr[5]),
    .xbar_in_data      (xbar_in_data[5]),
    .alloc_depth       (alloc_depth[5]),
    .alloc_credit      (alloc_credit[5]),
    .alloc_open        (alloc_open[5]),
    .alloc_grant_valid (alloc_grant_valid[5]),
    .alloc_grant_dest  (alloc_grant_dest[5]),
    .alloc_grant_class (alloc_grant_class[5]),
    .iopass_in_valid   (iopass_in_valid[5]),
    .iopass_in_data    (iopass_in_data[5]),
    .iopass_out_valid  (iopass_out_valid[5]),
    .iopass_out_data   (iopass_out_data[5]),
    .ring_in_valid     (ring_in_valid[5]),
    .ring_in_write     (ring_in_write[5]),
    .ring_in_resp      (ring_in_resp[5]),
    .ring_in_error     (ring_in_error[5]),
    .ring_in_port      (ring_in_port[5]),
    .ring_in_addr      (ring_in_addr[5]),
    .ring_in_data      (ring_in_data[5]),
    .ring_out_valid    (ring_out_valid[5]),
    .ring_out_write    (ring_out_write[5]),
    .ring_out_resp     (ring_out_resp[5]),
    .ring_out_error    (ring_out_error[5]),
    .ring_out_port     (ring_out_port[5]),
    .ring_out_addr     (ring_out_addr[5]),
    .ring_out_data     (ring_out_data[5]),
    .mbist_start       (mbist_pulse),
    .mbist_done        (port_mbist_done[5]),
    .mbist_fail        (port_mbist_fail[5]),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[47:40]),
    .scan_out          (scan_out[47:40])
  );

  // Port 6
  psb_port u_port6 (
    .clk               (clk),
    .rst_n             (port_rst_n[6]),
    .ring_clk          (ring_clk),
    .ring_rst_n        (port_ring_rst_n[6]),
    .port_id           (PORT_W'(6)),
    .link_rx_valid     (link6_rx_valid),
    .link_rx_first     (link6_rx_first),
    .link_rx_class     (link6_rx_class),
    .link_rx_host      (link6_rx_host),
    .link_rx_tag       (link6_rx_tag),
    .link_rx_dest      (link6_rx_dest),
    .link_rx_addr      (link6_rx_addr),
    .link_rx_nocpl     (link6_rx_nocpl),
    .link_rx_data      (link6_rx_data),
    .link_rx_ready     (link6_rx_ready),
    .link_tx_valid     (link6_tx_valid),
    .link_tx_first     (link6_tx_first),
    .link_tx_class     (link6_tx_class),
    .link_tx_host      (link6_tx_host),
    .link_tx_tag       (link6_tx_tag),
    .link_tx_addr      (link6_tx_addr),
    .link_tx_data      (link6_tx_data),
    .link_tx_credit    (link6_tx_credit),
    .link_tx_active    (link6_tx_active),
    .xbar_out_valid    (xbar_out_valid[6]),
    .xbar_out_first    (xbar_out_first[6]),
    .xbar_out_class    (xbar_out_class[6]),
    .xbar_out_host     (xbar_out_host[6]),
    .xbar_out_tag      (xbar_out_tag[6]),
    .xbar_out_addr     (xbar_out_addr[6]),
    .xbar_out_data     (xbar_out_data[6]),
    .xbar_in_valid     (xbar_in_valid[6]),
    .xbar_in_first     (xbar_in_first[6]),
    .xbar_in_class     (xbar_in_class[6]),
    .xbar_in_host      (xbar_in_host[6]),
    .xbar_in_tag       (xbar_in_tag[6]),
    .xbar_in_addr      (xbar_in_addr[6]),
    .xbar_in_data      (xbar_in_data[6]),
    .alloc_depth       (alloc_depth[6]),
    .alloc_credit      (alloc_credit[6]),
    .alloc_open        (alloc_open[6]),
    .alloc_grant_valid (alloc_grant_valid[6]),
    .alloc_grant_dest  (alloc_grant_dest[6]),
    .alloc_grant_class (alloc_grant_class[6]),
    .iopass_in_valid   (iopass_in_valid[6]),
    .iopass_in_data    (iopass_in_data[6]),
    .iopass_out_valid  (iopass_out_valid[6]),
    .iopass_out_data   (iopass_out_data[6]),
    .ring_in_valid     (ring_in_valid[6]),
    .ring_in_write     (ring_in_write[6]),
    .ring_in_resp      (ring_in_resp[6]),
    .ring_in_error     (ring_in_error[6]),
    .ring_in_port      (ring_in_port[6]),
    .ring_in_addr      (ring_in_addr[6]),
    .ring_in_data      (ring_in_data[6]),
    .ring_out_valid    (ring_out_valid[6]),
    .ring_out_write    (ring_out_write[6]),
    .ring_out_resp     (ring_out_resp[6]),
    .ring_out_error    (ring_out_error[6]),
    .ring_out_port     (ring_out_port[6]),
    .ring_out_addr     (ring_out_addr[6]),
    .ring_out_data     (ring_out_data[6]),
    .mbist_start       (mbist_pulse),
    .mbist_done        (port_mbist_done[6]),
    .mbist_fail        (port_mbist_fail[6]),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[55:48]),
    .scan_out          (scan_out[55:48])
  );

  // Port 7
  psb_port u_port7 (
    .clk               (clk),
    .rst_n             (port_rst_n[7]),
    .ring_clk          (ring_clk),
    .ring_rst_n        (port_ring_rst_n[7]),
    .port_id           (PORT_W'(7)),
    .link_rx_valid     (link7_rx_valid),
    .link_rx_first     (link7_rx_first),
    .link_rx_class     (link7_rx_class),
    .link_rx_host      (link7_rx_host),
    .link_rx_tag       (link7_rx_tag),
    .link_rx_dest      (link7_rx_dest),
    .link_rx_addr      (link7_rx_addr),
    .link_rx_nocpl     (link7_rx_nocpl),
    .link_rx_data      (link7_rx_data),
    .link_rx_ready     (link7_rx_ready),
    .link_tx_valid     (link7_tx_valid),
    .link_tx_first     (link7_tx_first),
    .link_tx_class     (link7_tx_class),
    .link_tx_host      (link7_tx_host),
    .link_tx_tag       (link7_tx_tag),
    .link_tx_addr      (link7_tx_addr),
    .link_tx_data      (link7_tx_data),
    .link_tx_credit    (link7_tx_credit),
    .link_tx_active    (link7_tx_active),
    .xbar_out_valid    (xbar_out_valid[7]),
    .xbar_out_first    (xbar_out_first[7]),
    .xbar_out_class    (xbar_out_class[7]),
    .xbar_out_host     (xbar_out_host[7]),
    .xbar_out_tag      (xbar_out_tag[7]),
    .xbar_out_addr     (xbar_out_addr[7]),
    .xbar_out_data     (xbar_out_data[7]),
    .xbar_in_valid     (xbar_in_valid[7]),
    .xbar_in_first     (xbar_in_first[7]),
    .xbar_in_class     (xbar_in_class[7]),
    .xbar_in_host      (xbar_in_host[7]),
    .xbar_in_tag       (xbar_in_tag[7]),
    .xbar_in_addr      (xbar_in_addr[7]),
    .xbar_in_data      (xbar_in_data[7]),
    .alloc_depth       (alloc_depth[7]),
    .alloc_credit      (alloc_credit[7]),
    .alloc_open        (alloc_open[7]),
    .alloc_grant_valid (alloc_grant_valid[7]),
    .alloc_grant_dest  (alloc_grant_dest[7]),
    .alloc_grant_class (alloc_grant_class[7]),
    .iopass_in_valid   (iopass_in_valid[7]),
    .iopass_in_data    (iopass_in_data[7]),
    .iopass_out_valid  (iopass_out_valid[7]),
    .iopass_out_data   (iopass_out_data[7]),
    .ring_in_valid     (ring_in_valid[7]),
    .ring_in_write     (ring_in_write[7]),
    .ring_in_resp      (ring_in_resp[7]),
    .ring_in_error     (ring_in_error[7]),
    .ring_in_port      (ring_in_port[7]),
    .ring_in_addr      (ring_in_addr[7]),
    .ring_in_data      (ring_in_data[7]),
    .ring_out_valid    (ring_out_valid[7]),
    .ring_out_write    (ring_out_write[7]),
    .ring_out_resp     (ring_out_resp[7]),
    .ring_out_error    (ring_out_error[7]),
    .ring_out_port     (ring_out_port[7]),
    .ring_out_addr     (ring_out_addr[7]),
    .ring_out_data     (ring_out_data[7]),
    .mbist_start       (mbist_pulse),
    .mbist_done        (port_mbist_done[7]),
    .mbist_fail        (port_mbist_fail[7]),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[63:56]),
    .scan_out          (scan_out[63:56])
  );

endmodule
