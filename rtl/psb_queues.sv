// The 32 queues, one a destination port and class, as linked lists through the descriptor SRAM.
// Each queue keeps its head and tail records in flops and a depth of 0, 1 or 2 (two or more), so an
// enqueue costs at most one SRAM write (the old tail's record with its next line, in the next
// phase 0) and a dequeue at most one SRAM read (the new head's record, in the same phase 1, loaded
// in the next phase 0). When the new head is the tail its record comes from the tail flops instead,
// and an enqueue and a dequeue of one queue in the same cycle both take effect.
module psb_queues
  import psb_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_mode,
  input  logic                phase,
  input  logic                scan_en,

  // Enqueue, phase 1; enq_maybe is high in every cycle that enq_valid can be
  input  logic                enq_maybe,
  input  logic                enq_valid,
  input  logic [4:0]          enq_queue,
  input  logic [LINE_W-1:0]   enq_line,
  input  logic                enq_bank,
  input  logic                enq_pool,
  input  logic [19:0]         enq_info,

  // Dequeue, phase 1; the head record of deq_queue in the same cycle
  input  logic                deq_valid,
  input  logic [4:0]          deq_queue,
  output logic [LINE_W-1:0]   head_line,
  output logic                head_bank,
  output logic                head_pool,
  output logic [19:0]         head_info,

  output logic [2*QUEUES-1:0] alloc_depth,

  // Memory BIST of the descriptor SRAM
  input  logic                bist_active,
  input  logic                bist_ce,
  input  logic                bist_we,
  input  logic [7:0]          bist_addr,
  input  logic                bist_value,
  input  logic                bist_check,
  input  logic                bist_expect,
  output logic                bist_error
);

  // A record is {info, pool, bank, line}; the descriptor word is the same with next in place of line
  localparam int RECORD_W = 30;

  logic [1:0]          depth [QUEUES];
  logic [RECORD_W-1:0] tail [QUEUES];
  logic [RECORD_W-1:0] head [QUEUES];
  logic [LINE_W-1:0]   head_next [QUEUES];
  logic [QUEUES-1:0]   enq_here;
  logic [QUEUES-1:0]   deq_here;
  logic [QUEUES-1:0]   next_is_tail;
  logic [QUEUES-1:0]   needs_refill;
  logic [RECORD_W-1:0] enq_record;
  logic [RECORD_W-1:0] tail_selected;
  logic [RECORD_W-1:0] head_selected;
  logic [LINE_W-1:0]   next_selected;
  logic                refill_read;
  logic                refill_valid;
  logic [4:0]          refill_queue;
  logic [LINE_W-1:0]   refill_line;
  logic [RECORD_W-1:0] refill_record;
  logic                desc_write_load;
  logic                desc_write_valid;
  logic [LINE_W-1:0]   desc_write_line;
  logic [33:0]         desc_write_data;
  // The descriptor word's top four bits are always zero and never read back
  /* verilator lint_off UNUSEDSIGNAL */
  logic [33:0]         desc_read_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                desc_write_clk;

  assign enq_record = {enq_info, enq_pool, enq_bank, enq_line};
  assign refill_record = {desc_read_data[29:8], refill_line};

  // Per-queue state
  for (genvar q = 0; q < QUEUES; q++) begin : g_queue
    logic       enq_maybe_here;
    logic       empty;
    logic       single;
    logic       multiple;
    logic       head_from_enq;
    logic       head_from_tail;
    logic       head_from_refill;
    logic       next_from_enq;
    logic [1:0] depth_next;
    logic       tail_clk;
    logic       head_clk;
    logic       next_clk;
    logic [RECORD_W-1:0] tail_record;
    logic [RECORD_W-1:0] head_record;
    logic [LINE_W-1:0]   next_line;

    assign enq_here[q] = enq_valid & (enq_queue == 5'(q));
    assign deq_here[q] = deq_valid & (deq_queue == 5'(q));
    assign next_is_tail[q] = head_next[q] == tail[q][LINE_W-1:0];
    assign empty = depth[q] == 2'd0;
    assign single = depth[q] == 2'd1;
    assign multiple = depth[q][1];
    assign needs_refill[q] = multiple & ~next_is_tail[q];

    // Head record: the new line, the tail (new head is the tail) or the SRAM (a phase later).
    // The head and its next line are loaded for any arrival, even one that turns out to wait,
    // because in every state where that happens they are unused (the queue stays empty, or holds
    // one line whose next is set by the next link). This keeps the tracker's late wait decision
    // off their clock gates.
    assign enq_maybe_here = enq_maybe & (enq_queue == 5'(q));
    assign head_from_enq = enq_maybe_here & (empty | (single & deq_here[q]));
    assign head_from_tail = deq_here[q] & multiple & next_is_tail[q];
    assign head_from_refill = refill_valid & (refill_queue == 5'(q));

    // The head's next line: set when a line links behind a head that is the tail
    assign next_from_enq = enq_maybe_here
                         & ((single & ~deq_here[q]) | (multiple & deq_here[q] & next_is_tail[q]));

    always_comb begin
      depth_next = depth[q];
      if (enq_here[q] && !deq_here[q]) begin
        depth_next = empty ? 2'd1 : 2'd2;
      end else if (deq_here[q] && !enq_here[q]) begin
        depth_next = single ? 2'd0 : (next_is_tail[q] ? 2'd1 : 2'd2);
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        depth[q] <= 2'd0;
      end else begin
        depth[q] <= depth_next;
      end
    end

    assign alloc_depth[2*q +: 2] = depth[q];

    psb_clock_gate u_tail_gate (
      .clk       (clk),
      .enable    (enq_here[q]),
      .scan_en   (scan_en),
      .gated_clk (tail_clk)
    );

    always_ff @(posedge tail_clk) begin
      tail_record <= enq_record;
    end

    assign tail[q] = tail_record;

    psb_clock_gate u_head_gate (
      .clk       (clk),
      .enable    (head_from_enq | head_from_tail | head_from_refill),
      .scan_en   (scan_en),
      .gated_clk (head_clk)
    );

    always_ff @(posedge head_clk) begin
      if (head_from_tail) begin
        head_record <= tail_record;
      end else if (head_from_refill) begin
        head_record <= refill_record;
      end else begin
        head_record <= enq_record;
      end
    end

    assign head[q] = head_record;

    psb_clock_gate u_next_gate (
      .clk       (clk),
      .enable    (next_from_enq | head_from_refill),
      .scan_en   (scan_en),
      .gated_clk (next_clk)
    );

    always_ff @(posedge next_clk) begin
      next_line <= head_from_refill ? desc_read_data[LINE_W-1:0] : enq_line;
    end

    assign head_next[q] = next_line;
  end

  // Head of the dequeued queue
  assign head_selected = head[deq_queue];
  assign next_selected = head_next[deq_queue];
  assign head_line = head_selected[LINE_W-1:0];
  assign head_bank = head_selected[8];
  assign head_pool = head_selected[9];
  assign head_info = head_selected[29:10];

  // Refill: read the new head's record now, load it in the next cycle
  assign refill_read = deq_valid & needs_refill[deq_queue];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refill_valid <= 1'b0;
      refill_queue <= '0;
      refill_line <= '0;
    end else begin
      refill_valid <= refill_read;
      refill_queue <= deq_queue;
      refill_line <= next_selected;
    end
  end

  // Old tail's record with its next line, written in the next cycle. It is needed only when the
  // tail is not the head: a line that is the head when the next one links behind it leaves as the
  // head, so its record is never read.
  assign tail_selected = tail[enq_queue];
  assign desc_write_load = enq_valid & depth[enq_queue][1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_write_valid <= 1'b0;
    end else begin
      desc_write_valid <= desc_write_load;
    end
  end

  // The record is loaded on every link, so that the late wait decision only reaches the valid flop
  psb_clock_gate u_desc_write_gate (
    .clk       (clk),
    .enable    (enq_maybe),
    .scan_en   (scan_en),
    .gated_clk (desc_write_clk)
  );

  always_ff @(posedge desc_write_clk) begin
    desc_write_line <= tail_selected[LINE_W-1:0];
    desc_write_data <= {4'd0, tail_selected[29:8], enq_line};
  end

  // Descriptor SRAM: written in phase 0, read in phase 1
  psb_sram_256x34 u_descriptors (
    .clk         (clk),
    .ce          (desc_write_valid | refill_read),
    .we          (desc_write_valid),
    .addr        (desc_write_valid ? desc_write_line : next_selected),
    .wdata       (desc_write_data),
    .rdata       (desc_read_data),
    .bist_active (bist_active),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_value  (bist_value),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_error  (bist_error)
  );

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

  // A grant always finds a line in its queue
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || test_mode !== 1'b0 || !asserts_armed)
                   deq_valid |-> depth[deq_queue] != 2'd0);

  // Links and grants in phase 1, descriptor writes in phase 0, so one write a slot
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || test_mode !== 1'b0 || !asserts_armed)
                   (enq_valid || deq_valid) |-> phase);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || test_mode !== 1'b0 || !asserts_armed) enq_valid |-> enq_maybe);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || test_mode !== 1'b0 || !asserts_armed) desc_write_valid |-> !phase);

  // The descriptor SRAM is never read and written in one cycle
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || test_mode !== 1'b0 || !asserts_armed)
                   !(desc_write_valid && refill_read));

  // A line is linked only into a queue that does not already end with it
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || test_mode !== 1'b0 || !asserts_armed)
    enq_valid && depth[enq_queue] != 2'd0 |-> tail[enq_queue][LINE_W-1:0] != enq_line);

endmodule
