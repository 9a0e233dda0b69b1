// Egress of a port. As a source it takes the allocator's grant into a register, reads the head line
// of the granted queue from the store (beat 0 in phase 1, beat 1 in phase 0) and puts the flit in the
// xbar_out register, with a request's header from the tracker and a completion's from the queue head.
// As a destination it puts the crossbar's beats in the xbar_in register, which drives the link layer
// directly, and a copy of a completion's header for the tracker's lookup in the next phase 0.
module psb_egress
  import psb_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                phase,
  input  logic                scan_en,
  input  logic                test_mode,

  // Grant, sampled in phase 0
  input  logic                alloc_grant_valid,
  input  logic [PORT_W-1:0]   alloc_grant_dest,
  input  logic [1:0]          alloc_grant_class,

  // Dequeue, phase 1
  output logic                deq_valid,
  output logic [4:0]          deq_queue,
  input  logic [LINE_W-1:0]   head_line,
  input  logic                head_bank,
  input  logic                head_pool,
  input  logic [19:0]         head_info,

  // Store read, and the beat read in the previous cycle
  output logic                read_valid,
  output logic [LINE_W-1:0]   read_line,
  output logic                read_bank,
  input  logic [DATA_W-1:0]   read_data,

  // Tracker: dequeue of a request (phase 1, header a cycle later), completion lookup (phase 0)
  output logic                track_deq_valid,
  output logic [5:0]          track_deq_entry,
  input  logic [HOST_W-1:0]   track_deq_host,
  input  logic [TAG_W-1:0]    track_deq_tag,
  input  logic [ADDR_W-1:0]   track_deq_addr,
  output logic                cpl_valid,
  output logic [HOST_W-1:0]   cpl_host,
  output logic [TAG_W-1:0]    cpl_tag,

  // Line return once beat 1 is read, phase 0
  output logic                release_valid,
  output logic [LINE_W-1:0]   release_line,
  output logic [1:0]          release_class,
  output logic                release_pool,

  // Crossbar
  output logic                xbar_out_valid,
  output logic                xbar_out_first,
  output logic [1:0]          xbar_out_class,
  output logic [HOST_W-1:0]   xbar_out_host,
  output logic [TAG_W-1:0]    xbar_out_tag,
  output logic [ADDR_W-1:0]   xbar_out_addr,
  output logic [DATA_W-1:0]   xbar_out_data,
  input  logic                xbar_in_valid,
  input  logic                xbar_in_first,
  input  logic [1:0]          xbar_in_class,
  input  logic [HOST_W-1:0]   xbar_in_host,
  input  logic [TAG_W-1:0]    xbar_in_tag,
  input  logic [ADDR_W-1:0]   xbar_in_addr,
  input  logic [DATA_W-1:0]   xbar_in_data,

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

  // Port state and credit return
  input  logic                tx_active,
  input  logic                alloc_open,
  output logic [CLASSES-1:0]  alloc_credit
);

  logic              grant_valid;
  logic [PORT_W-1:0] grant_dest;
  logic [1:0]        grant_class;
  logic              send_valid;
  logic              send_second;
  logic [LINE_W-1:0] send_line;
  logic [1:0]        send_class;
  logic              send_pool;
  logic [19:0]       send_info;
  logic              send_request;
  logic              send_clk;
  logic              out_header_clk;
  logic              out_data_clk;
  logic              tx_valid;
  logic              in_header_clk;
  logic              in_data_clk;

  // Grant register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_valid <= 1'b0;
      grant_dest <= '0;
      grant_class <= '0;
    end else begin
      grant_valid <= alloc_grant_valid & ~phase;
      grant_dest <= alloc_grant_dest;
      grant_class <= alloc_grant_class;
    end
  end

  // Head of the granted queue: store read of beat 0, tracker read of a request's header
  assign deq_valid = grant_valid;
  assign deq_queue = {grant_dest, grant_class};
  assign read_valid = grant_valid;
  assign read_line = head_line;
  assign read_bank = head_bank;
  assign track_deq_valid = grant_valid & ~grant_class[1];
  assign track_deq_entry = head_info[5:0];

  // Flit being sent
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send_valid <= 1'b0;
      send_second <= 1'b0;
    end else begin
      send_valid <= grant_valid;
      send_second <= send_valid;
    end
  end

  psb_clock_gate u_send_gate (
    .clk       (clk),
    .enable    (grant_valid),
    .scan_en   (scan_en),
    .gated_clk (send_clk)
  );

  always_ff @(posedge send_clk) begin
    send_line <= head_line;
    send_class <= grant_class;
    send_pool <= head_pool;
    send_info <= head_info;
  end

  assign send_request = ~send_class[1];

  // The line is free once beat 1 is read, which happens in this cycle
  assign release_valid = send_valid;
  assign release_line = send_line;
  assign release_class = send_class;
  assign release_pool = send_pool;

  // xbar_out register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xbar_out_valid <= 1'b0;
      xbar_out_first <= 1'b0;
    end else begin
      xbar_out_valid <= send_valid | send_second;
      xbar_out_first <= send_valid;
    end
  end

  psb_clock_gate u_out_header_gate (
    .clk       (clk),
    .enable    (send_valid),
    .scan_en   (scan_en),
    .gated_clk (out_header_clk)
  );

  always_ff @(posedge out_header_clk) begin
    xbar_out_class <= send_class;
    xbar_out_host <= send_request ? track_deq_host : send_info[19:16];
    xbar_out_tag <= send_request ? track_deq_tag : send_info[15:0];
    xbar_out_addr <= send_request ? track_deq_addr : '0;
  end

  psb_clock_gate u_out_data_gate (
    .clk       (clk),
    .enable    (send_valid | send_second),
    .scan_en   (scan_en),
    .gated_clk (out_data_clk)
  );

  always_ff @(posedge out_data_clk) begin
    xbar_out_data <= read_data;
  end

  // xbar_in register, driving the link layer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_valid <= 1'b0;
      link_tx_first <= 1'b0;
    end else begin
      tx_valid <= xbar_in_valid;
      link_tx_first <= xbar_in_valid & xbar_in_first;
    end
  end

  psb_clock_gate u_in_header_gate (
    .clk       (clk),
    .enable    (xbar_in_valid & xbar_in_first),
    .scan_en   (scan_en),
    .gated_clk (in_header_clk)
  );

  always_ff @(posedge in_header_clk) begin
    link_tx_class <= xbar_in_class;
    link_tx_host <= xbar_in_host;
    link_tx_tag <= xbar_in_tag;
    link_tx_addr <= xbar_in_addr;
  end

  // The lookup gets its own copy of the header, so that the transmit flops drive only their ports
  // and not the tracker's compare as well
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cpl_valid <= 1'b0;
    end else begin
      cpl_valid <= xbar_in_valid & xbar_in_first & xbar_in_class[1];
    end
  end

  always_ff @(posedge in_header_clk) begin
    cpl_host <= xbar_in_host;
    cpl_tag <= xbar_in_tag;
  end

  psb_clock_gate u_in_data_gate (
    .clk       (clk),
    .enable    (xbar_in_valid),
    .scan_en   (scan_en),
    .gated_clk (in_data_clk)
  );

  always_ff @(posedge in_data_clk) begin
    link_tx_data <= xbar_in_data;
  end

  // Test mode holds the link layer's valid and active low
  assign link_tx_valid = tx_valid & ~test_mode;
  assign link_tx_active = tx_active & ~test_mode;

  // Credit return, dropped while the port is not open
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_credit <= '0;
    end else begin
      alloc_credit <= link_tx_credit & {CLASSES{alloc_open}};
    end
  end

  // Assertions wait for a reset held over four edges with test_mode low. From power-up, the top's
  // reset synchronizer and pipeline can give a unit a reset pulse of a cycle or two before the real
  // one, with the rest of the design still unreset. test_mode disarms them until such a reset,
  // because scan shift leaves every register arbitrary. Only assertions read these, so synthesis
  // removes them.
  logic [3:0] reset_history = '1;
  logic       asserts_armed = 1'b0;
  always @(posedge clk) begin
    if (test_mode !== 1'b0) begin
      reset_history <= '1;
      asserts_armed <= 1'b0;
    end else begin
      reset_history <= {reset_history[2:0], rst_n};
      if (reset_history == 4'b0000) asserts_armed <= 1'b1;
    end
  end

  // Grants come in phase 0 and first beats from the crossbar in phase 1
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || test_mode !== 1'b0 || !asserts_armed)
                   alloc_grant_valid |-> !phase);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || test_mode !== 1'b0 || !asserts_armed)
                   xbar_in_valid && xbar_in_first |-> phase);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || test_mode !== 1'b0 || !asserts_armed) tx_valid |-> tx_active);

endmodule
