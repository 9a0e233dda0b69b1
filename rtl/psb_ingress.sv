// Ingress of a port. A first beat is taken in phase 0 when rx_ready of its class is high, and its
// second beat in the next cycle; both land in the rx register. In phase 1 the flit is sorted into a
// queue (a completion's destination comes from the host map), takes a line, a pool and, for a
// request, a tracker entry, and it is linked unless it waits on an earlier write. A waiter released
// by the tracker is linked in the same way in a slot that takes no first beat.
module psb_ingress
  import psb_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                phase,
  input  logic                scan_en,
  input  logic                test_mode,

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

  // Port state and configuration
  input  logic                rx_open,
  input  logic [3*HOSTS-1:0]  hostmap,

  // Room in the next slot, phase 1
  input  logic [CLASSES-1:0]  pool_ok,
  input  logic                avail_req,
  input  logic                avail_rwd,
  input  logic                rel_hold,

  // Flit taken in the previous cycle, phase 1, with its line, bank and pool
  output logic                take,
  output logic [1:0]          take_class,
  input  logic [LINE_W-1:0]   take_line,
  input  logic                take_bank,
  input  logic                take_pool,

  // Beat 0 in phase 1, beat 1 in phase 0
  output logic [DATA_W-1:0]   rx_data,

  // Admission of a request, phase 1
  output logic                adm_valid,
  output logic                adm_write,
  output logic                adm_nocpl,
  output logic [HOST_W-1:0]   adm_host,
  output logic [TAG_W-1:0]    adm_tag,
  output logic [ADDR_W-1:0]   adm_addr,
  output logic [PORT_W-1:0]   adm_dest,
  input  logic [5:0]          adm_entry,
  input  logic                adm_wait,

  // Released waiter, phase 1
  input  logic                rel_valid,
  input  logic [5:0]          rel_entry,
  input  logic [PORT_W-1:0]   rel_dest,
  input  logic                rel_write,
  input  logic [LINE_W-1:0]   rel_line,
  input  logic                rel_bank,
  input  logic                rel_pool,

  // Link into a queue, phase 1
  output logic                enq_maybe,
  output logic                enq_valid,
  output logic [4:0]          enq_queue,
  output logic [LINE_W-1:0]   enq_line,
  output logic                enq_bank,
  output logic                enq_pool,
  output logic [19:0]         enq_info
);

  logic [CLASSES-1:0] rx_ready;
  logic [CLASSES-1:0] ready_next;
  logic               first_taken;
  logic               header_clk;
  logic               data_clk;
  logic [1:0]         rx_class;
  logic [HOST_W-1:0]  rx_host;
  logic [TAG_W-1:0]   rx_tag;
  logic [PORT_W-1:0]  rx_dest;
  logic               rx_nocpl;
  logic               completion;

  // Ready: loaded in phase 1 for the next phase 0, low in phase 1
  assign ready_next[CLASS_REQ] = pool_ok[CLASS_REQ] & avail_req;
  assign ready_next[CLASS_RWD] = pool_ok[CLASS_RWD] & avail_rwd;
  assign ready_next[CLASS_NDR] = pool_ok[CLASS_NDR];
  assign ready_next[CLASS_DRS] = pool_ok[CLASS_DRS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_ready <= '0;
    end else begin
      rx_ready <= phase & rx_open & ~rel_hold ? ready_next : '0;
    end
  end

  assign link_rx_ready = rx_ready & ~{CLASSES{test_mode}};
  assign first_taken = link_rx_valid & link_rx_first & link_rx_ready[link_rx_class];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take <= 1'b0;
    end else begin
      take <= first_taken;
    end
  end

  // rx register: the header with a first beat, the payload with every beat. A completion's
  // destination is looked up on the way in, which keeps the host map out of the linking cycle.
  psb_clock_gate u_header_gate (
    .clk       (clk),
    .enable    (first_taken),
    .scan_en   (scan_en),
    .gated_clk (header_clk)
  );

  always_ff @(posedge header_clk) begin
    rx_class <= link_rx_class;
    rx_host <= link_rx_host;
    rx_tag <= link_rx_tag;
    rx_dest <= link_rx_class[1] ? hostmap[3*link_rx_host +: 3] : link_rx_dest;
    adm_addr <= link_rx_addr;
    rx_nocpl <= link_rx_nocpl;
  end

  psb_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (link_rx_valid),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    rx_data <= link_rx_data;
  end

  // Class sort
  assign take_class = rx_class;
  assign completion = rx_class[1];

  // Admission
  assign adm_valid = take & ~completion;
  assign adm_write = rx_class == CLASS_RWD;
  assign adm_nocpl = rx_nocpl & (rx_class == CLASS_REQ);
  assign adm_host = rx_host;
  assign adm_tag = rx_tag;
  assign adm_dest = rx_dest;

  // Link an arrival that does not wait, or a released waiter
  assign enq_maybe = take | rel_valid;

  always_comb begin
    if (rel_valid) begin
      enq_valid = 1'b1;
      enq_queue = {rel_dest, rel_write ? CLASS_RWD : CLASS_REQ};
      enq_line = rel_line;
      enq_bank = rel_bank;
      enq_pool = rel_pool;
      enq_info = {14'd0, rel_entry};
    end else begin
      enq_valid = take & ~(adm_valid & adm_wait);
      enq_queue = {rx_dest, rx_class};
      enq_line = take_line;
      enq_bank = take_bank;
      enq_pool = take_pool;
      enq_info = completion ? {rx_host, rx_tag} : {14'd0, adm_entry};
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

  // The second beat follows its first, and a release never meets an arrival
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || test_mode !== 1'b0 || !asserts_armed)
                   take |-> link_rx_valid && !link_rx_first);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || test_mode !== 1'b0 || !asserts_armed) !(take && rel_valid));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || test_mode !== 1'b0 || !asserts_armed)
                   (take || rel_valid) |-> phase);

endmodule
