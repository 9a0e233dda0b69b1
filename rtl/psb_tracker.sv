// Tracker: this port's outstanding requests. Each request takes an entry at admission and is compared
// with the youngest outstanding write of its host to its line; a match waits in that write's list.
// A completion leaving the port frees its entry, or puts it in the releasing state while its waiters
// are linked one a slot. Match fields and lists are flops; the rest sits in a 64x28 SRAM.
module psb_tracker
  import psb_pkg::*;
#(
  parameter int TRACKER_ENTRIES = 32
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_mode,
  input  logic                 phase,
  input  logic                 scan_en,

  // Reservations, static while the port is enabled
  input  logic [5:0]           cfg_rsv_req,
  input  logic [5:0]           cfg_rsv_rwd,

  // Entry available for the next slot, in phase 1, counting this cycle's admission
  output logic                 avail_req,
  output logic                 avail_rwd,

  // Admission, phase 1
  input  logic                 adm_valid,
  input  logic                 adm_write,
  input  logic                 adm_nocpl,
  input  logic [HOST_W-1:0]    adm_host,
  input  logic [TAG_W-1:0]     adm_tag,
  input  logic [ADDR_W-1:0]    adm_addr,
  input  logic [PORT_W-1:0]    adm_dest,
  input  logic [LINE_W-1:0]    adm_line,
  input  logic                 adm_bank,
  input  logic                 adm_pool,
  output logic [5:0]           adm_entry,
  output logic                 adm_wait,

  // Dequeue of a request, phase 1; header registered for the next cycle
  input  logic                 deq_valid,
  input  logic [5:0]           deq_entry,
  output logic [HOST_W-1:0]    deq_host,
  output logic [TAG_W-1:0]     deq_tag,
  output logic [ADDR_W-1:0]    deq_addr,

  // Completion lookup, phase 0
  input  logic                 cpl_valid,
  input  logic [HOST_W-1:0]    cpl_host,
  input  logic [TAG_W-1:0]     cpl_tag,
  output logic                 cpl_unmatched,

  // Release: rel_hold in phase 1 of slot s says that slot s+1 links a waiter,
  // whose fields come with rel_valid in phase 1 of slot s+1
  output logic                 rel_hold,
  output logic                 rel_valid,
  output logic [5:0]           rel_entry,
  output logic [PORT_W-1:0]    rel_dest,
  output logic                 rel_write,
  output logic [LINE_W-1:0]    rel_line,
  output logic                 rel_bank,
  output logic                 rel_pool,

  // Memory BIST of the tracker SRAM
  input  logic                 bist_active,
  input  logic                 bist_ce,
  input  logic                 bist_we,
  input  logic [5:0]           bist_addr,
  input  logic                 bist_value,
  input  logic                 bist_check,
  input  logic                 bist_expect,
  output logic                 bist_error
);

  localparam int ENTRIES = TRACKER_ENTRIES;
  localparam int COUNT_W = 7;
  localparam int WORD_W = PORT_W + LINE_W + 3;

  typedef logic [5:0] entry_t;
  typedef logic [ENTRIES-1:0] entry_vector_t;
  typedef logic [COUNT_W-1:0] count_t;

  // Lowest set bit, through a log-depth prefix OR
  function automatic entry_vector_t lowest_set(input entry_vector_t bits);
    entry_vector_t below;
    below = bits << 1;
    for (int span = 1; span < ENTRIES; span = span * 2) begin
      below = below | (below << span);
    end
    return bits & ~below;
  endfunction

  function automatic entry_t encode(input entry_vector_t onehot);
    entry_t index;
    index = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      index = index | ({6{onehot[i]}} & entry_t'(i));
    end
    return index;
  endfunction

  // Entry state
  entry_vector_t       valid_q;
  entry_vector_t       write_q;
  entry_vector_t       youngest_q;
  entry_vector_t       sent_q;
  entry_vector_t       releasing_q;
  entry_vector_t       held_q;
  entry_vector_t       nocpl_q;
  entry_vector_t       shared_q;
  logic [HOST_W-1:0]   host_q [ENTRIES];
  logic [TAG_W-1:0]    tag_q [ENTRIES];
  logic [ADDR_W-1:0]   addr_q [ENTRIES];
  entry_t              head_q [ENTRIES];
  entry_t              tail_q [ENTRIES];
  entry_t              next_q [ENTRIES];

  logic admit;
  logic lookup;
  logic dequeue;

  assign admit = phase & adm_valid;
  assign lookup = ~phase & cpl_valid;
  assign dequeue = phase & deq_valid;

  // Free entry for the next admission
  // Loaded on even edges only. No entry is taken between that edge and the admission, and the
  // register still names the new entry during the following phase 0, when its SRAM word is written.
  entry_t free_entry_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_entry_q <= '0;
    end else if (!phase) begin
      free_entry_q <= encode(lowest_set(~valid_q));
    end
  end

  assign adm_entry = free_entry_q;

  // Pool counts
  count_t req_used_q;
  count_t rwd_used_q;
  count_t shared_used_q;
  count_t shared_size;
  logic   charge_reserved;
  logic   req_take;
  logic   rwd_take;
  logic   shared_take;

  assign shared_size = count_t'(ENTRIES) - count_t'(cfg_rsv_req) - count_t'(cfg_rsv_rwd);
  assign charge_reserved = adm_write ? (rwd_used_q < count_t'(cfg_rsv_rwd)) : (req_used_q < count_t'(cfg_rsv_req));
  assign req_take = admit & ~adm_write & charge_reserved;
  assign rwd_take = admit & adm_write & charge_reserved;
  assign shared_take = admit & ~charge_reserved;

  // Availability for the next slot
  // Frees of this cycle are not counted, so the answer can only be low by one slot.
  count_t req_after;
  count_t rwd_after;
  count_t shared_after;

  assign req_after = req_used_q + count_t'(req_take);
  assign rwd_after = rwd_used_q + count_t'(rwd_take);
  assign shared_after = shared_used_q + count_t'(shared_take);
  // Entries in use whatever the reservations say, so that a configuration copied while entries
  // are still held under an older one can never admit more requests than there are entries
  count_t all_used_q;
  logic   entry_room;

  assign entry_room = admit ? (all_used_q < count_t'(ENTRIES - 1)) : (all_used_q < count_t'(ENTRIES));
  assign avail_req = entry_room & ((req_after < count_t'(cfg_rsv_req)) | (shared_after < shared_size));
  assign avail_rwd = entry_room & ((rwd_after < count_t'(cfg_rsv_rwd)) | (shared_after < shared_size));

  // Admission compare
  entry_vector_t match;
  entry_vector_t alloc;
  entry_vector_t append;
  logic          matched;
  logic          match_held;
  entry_t        match_tail;

  always_comb begin
    match_tail = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      match[i] = youngest_q[i] & (host_q[i] == adm_host) & (addr_q[i] == adm_addr);
      alloc[i] = admit & (free_entry_q == entry_t'(i));
      match_tail = match_tail | ({6{match[i]}} & tail_q[i]);
    end
  end

  assign matched = |match;
  assign match_held = |(match & held_q);
  assign append = admit ? match : '0;
  assign adm_wait = adm_valid & matched;

  // Completion lookup
  // A releasing entry has already completed, and its tag may be in use again by a new request.
  entry_vector_t hit;
  entry_vector_t cpl_free;
  logic          cpl_unmatched_q;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      hit[i] = lookup & valid_q[i] & sent_q[i] & ~releasing_q[i] & (host_q[i] == cpl_host) & (tag_q[i] == cpl_tag);
    end
  end

  assign cpl_free = hit & ~held_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cpl_unmatched_q <= 1'b0;
    end else begin
      cpl_unmatched_q <= lookup & ~|hit;
    end
  end

  assign cpl_unmatched = cpl_unmatched_q;

  // Release pick in phase 0
  // The owner, its first waiter and whether the list has one waiter are registered on the even
  // edge, so phase 1 only applies them. An entry that starts releasing on that edge is picked in
  // the next slot.
  entry_vector_t release_first;
  entry_t        release_owner;
  entry_t        release_head;
  entry_t        release_tail;
  logic          release_shared;

  always_comb begin
    release_first = lowest_set(releasing_q);
    release_owner = encode(release_first);
    release_head = '0;
    release_tail = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      release_head = release_head | ({6{release_first[i]}} & head_q[i]);
      release_tail = release_tail | ({6{release_first[i]}} & tail_q[i]);
    end
    release_shared = |(release_first & shared_q);
  end

  logic   pop_valid_q;
  entry_t pop_owner_q;
  entry_t pop_entry_q;
  logic   pop_single_q;
  logic   pop_shared_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pop_valid_q <= 1'b0;
      pop_owner_q <= '0;
      pop_entry_q <= '0;
      pop_single_q <= 1'b0;
      pop_shared_q <= 1'b0;
    end else begin
      pop_valid_q <= ~phase & |releasing_q;
      if (!phase) begin
        pop_owner_q <= release_owner;
        pop_entry_q <= release_head;
        pop_single_q <= (release_head == release_tail);
        pop_shared_q <= release_shared;
      end
    end
  end

  assign rel_hold = pop_valid_q;

  // Pop and list updates in phase 1
  // The waiter after the popped one is read here, not in phase 0. Its next pointer can change in
  // this cycle only when it is the tail, and then the list restarts from the new request.
  entry_vector_t pop_here;
  entry_vector_t popped;
  entry_t        pop_second;
  entry_vector_t release_free;
  entry_vector_t link;
  entry_vector_t dequeued;
  entry_vector_t dequeue_free;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      pop_here[i] = pop_valid_q & (pop_owner_q == entry_t'(i));
      popped[i] = pop_valid_q & (pop_entry_q == entry_t'(i));
      link[i] = admit & matched & match_held & (match_tail == entry_t'(i));
      dequeued[i] = dequeue & (deq_entry == entry_t'(i));
    end
    pop_second = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      pop_second = pop_second | ({6{popped[i]}} & next_q[i]);
    end
  end

  // A list that loses its last waiter while a new one is appended keeps its owner
  assign release_free = pop_single_q ? (pop_here & ~append) : '0;
  assign dequeue_free = dequeued & nocpl_q;

  // Entries
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic freed;
    logic restart_list;

    assign freed = cpl_free[i] | release_free[i] | dequeue_free[i];
    assign restart_list = ~held_q[i] | (pop_here[i] & pop_single_q);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_q[i] <= 1'b0;
        write_q[i] <= 1'b0;
        youngest_q[i] <= 1'b0;
        sent_q[i] <= 1'b0;
        releasing_q[i] <= 1'b0;
        held_q[i] <= 1'b0;
        nocpl_q[i] <= 1'b0;
        shared_q[i] <= 1'b0;
      end else if (alloc[i]) begin
        valid_q[i] <= 1'b1;
        write_q[i] <= adm_write;
        youngest_q[i] <= adm_write;
        sent_q[i] <= 1'b0;
        releasing_q[i] <= 1'b0;
        held_q[i] <= 1'b0;
        nocpl_q[i] <= adm_nocpl & ~adm_write;
        shared_q[i] <= ~charge_reserved;
      end else begin
        if (freed) begin
          valid_q[i] <= 1'b0;
        end
        if (freed | (append[i] & adm_write)) begin
          youngest_q[i] <= 1'b0;
        end
        if (dequeued[i]) begin
          sent_q[i] <= 1'b1;
        end
        if (hit[i] & held_q[i]) begin
          releasing_q[i] <= 1'b1;
        end else if (release_free[i]) begin
          releasing_q[i] <= 1'b0;
        end
        if (append[i]) begin
          held_q[i] <= 1'b1;
        end else if (release_free[i]) begin
          held_q[i] <= 1'b0;
        end
      end
    end

    // Match fields load only at admission, behind their own clock gate
    logic field_clk;

    psb_clock_gate u_field_gate (
      .clk       (clk),
      .enable    (alloc[i]),
      .scan_en   (scan_en),
      .gated_clk (field_clk)
    );

    logic [HOST_W-1:0] host;
    logic [TAG_W-1:0]  tag;
    logic [ADDR_W-1:0] addr;

    always_ff @(posedge field_clk) begin
      host <= adm_host;
      tag <= adm_tag;
      addr <= adm_addr;
    end

    assign host_q[i] = host;
    assign tag_q[i] = tag;
    assign addr_q[i] = addr;

    // List pointers, qualified by valid and held
    always_ff @(posedge clk) begin
      if (append[i] & restart_list) begin
        head_q[i] <= free_entry_q;
      end else if (pop_here[i] & ~pop_single_q) begin
        head_q[i] <= pop_second;
      end
      if (append[i]) begin
        tail_q[i] <= free_entry_q;
      end
      if (link[i]) begin
        next_q[i] <= free_entry_q;
      end
    end
  end

  // Pool returns
  // Returns after a compare are registered and counted one edge later, which keeps the tag and
  // line compares out of the counter adders. The availability of the slot does not see them yet.
  logic req_return_cpl_q;
  logic rwd_return_cpl_q;
  logic shared_return_cpl_q;
  logic rwd_return_release_q;
  logic shared_return_release_q;
  logic req_return_dequeue;
  logic shared_return_dequeue;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_return_cpl_q <= 1'b0;
      rwd_return_cpl_q <= 1'b0;
      shared_return_cpl_q <= 1'b0;
      rwd_return_release_q <= 1'b0;
      shared_return_release_q <= 1'b0;
    end else begin
      req_return_cpl_q <= |(cpl_free & ~shared_q & ~write_q);
      rwd_return_cpl_q <= |(cpl_free & ~shared_q & write_q);
      shared_return_cpl_q <= |(cpl_free & shared_q);
      rwd_return_release_q <= |release_free & ~pop_shared_q;
      shared_return_release_q <= |release_free & pop_shared_q;
    end
  end

  assign req_return_dequeue = |(dequeue_free & ~shared_q);
  assign shared_return_dequeue = |(dequeue_free & shared_q);

  count_t req_used_next;
  count_t rwd_used_next;
  count_t shared_used_next;

  assign req_used_next = req_used_q + count_t'(req_take) - count_t'(req_return_cpl_q) - count_t'(req_return_dequeue);
  assign rwd_used_next = rwd_used_q + count_t'(rwd_take) - count_t'(rwd_return_cpl_q) - count_t'(rwd_return_release_q);
  assign shared_used_next = shared_used_q + count_t'(shared_take) - count_t'(shared_return_cpl_q)
                            - count_t'(shared_return_dequeue) - count_t'(shared_return_release_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_used_q <= '0;
      rwd_used_q <= '0;
      shared_used_q <= '0;
      all_used_q <= '0;
    end else begin
      req_used_q <= req_used_next;
      rwd_used_q <= rwd_used_next;
      shared_used_q <= shared_used_next;
      all_used_q <= req_used_next + rwd_used_next + shared_used_next;
    end
  end

  // Dequeue header
  logic [HOST_W-1:0] deq_host_read;
  logic [TAG_W-1:0]  deq_tag_read;
  logic [ADDR_W-1:0] deq_addr_read;

  // The entry is registered and its fields selected in the next cycle, when the partition takes them.
  // They can't change then: a freed entry is handed out again only after the next even edge.
  entry_vector_t dequeued_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dequeued_q <= '0;
    end else if (dequeue) begin
      dequeued_q <= dequeued;
    end
  end

  always_comb begin
    deq_host_read = '0;
    deq_tag_read = '0;
    deq_addr_read = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      deq_host_read = deq_host_read | ({HOST_W{dequeued_q[i]}} & host_q[i]);
      deq_tag_read = deq_tag_read | ({TAG_W{dequeued_q[i]}} & tag_q[i]);
      deq_addr_read = deq_addr_read | ({ADDR_W{dequeued_q[i]}} & addr_q[i]);
    end
  end

  assign deq_host = deq_host_read;
  assign deq_tag = deq_tag_read;
  assign deq_addr = deq_addr_read;

  // Tracker SRAM: written in phase 0 after an admission, read in phase 1 for a pop
  logic                write_pending_q;
  logic [WORD_W-1:0]   write_word_q;
  logic                sram_ce;
  logic                sram_we;
  entry_t              sram_addr;
  // Only the low bits of the word are written, so the rest of the read word is never used
  /* verilator lint_off UNUSEDSIGNAL */
  logic [27:0]         sram_rdata;
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pending_q <= 1'b0;
    end else begin
      write_pending_q <= admit;
    end
  end

  always_ff @(posedge clk) begin
    if (admit) begin
      write_word_q <= {adm_pool, adm_bank, adm_line, adm_write, adm_dest};
    end
  end

  assign sram_ce = write_pending_q | pop_valid_q;
  assign sram_we = write_pending_q;
  assign sram_addr = write_pending_q ? free_entry_q : pop_entry_q;

  psb_sram_64x28 u_sram (
    .clk         (clk),
    .ce          (sram_ce),
    .we          (sram_we),
    .addr        (sram_addr),
    .wdata       ({{(28 - WORD_W){1'b0}}, write_word_q}),
    .rdata       (sram_rdata),
    .bist_active (bist_active),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_value  (bist_value),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_error  (bist_error)
  );

  // Release output
  // The read word is valid only in the cycle after the read, whose edge may write the SRAM,
  // so it is registered there and shown in phase 1.
  logic              read_pending_q;
  logic              rel_valid_q;
  entry_t            rel_entry_q;
  logic [WORD_W-1:0] rel_word_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending_q <= 1'b0;
      rel_valid_q <= 1'b0;
      rel_entry_q <= '0;
      rel_word_q <= '0;
    end else begin
      read_pending_q <= pop_valid_q;
      rel_valid_q <= read_pending_q;
      if (pop_valid_q) begin
        rel_entry_q <= pop_entry_q;
      end
      if (read_pending_q) begin
        rel_word_q <= sram_rdata[WORD_W-1:0];
      end
    end
  end

  assign rel_valid = rel_valid_q;
  assign rel_entry = rel_entry_q;
  assign {rel_pool, rel_bank, rel_line, rel_write, rel_dest} = rel_word_q;

  // Checks

  // Every listed entry is valid, unsent and in one list only, reached from its owner's head. The walk takes one
  // owner or one list element a step, so 2 * ENTRIES steps cover every list.
  function automatic logic lists_intact();
    entry_vector_t seen;
    int            owner;
    int            cursor;
    logic          walking;
    logic          intact;
    seen = '0;
    owner = -1;
    cursor = 0;
    walking = 1'b0;
    intact = 1'b1;
    for (int step = 0; step < 2 * ENTRIES; step++) begin
      if (walking) begin
        if (cursor >= ENTRIES || seen[cursor] || sent_q[cursor] || !valid_q[cursor]) begin
          intact = 1'b0;
          walking = 1'b0;
        end else begin
          seen[cursor] = 1'b1;
          if (cursor == int'(tail_q[owner])) begin
            walking = 1'b0;
          end else begin
            cursor = int'(next_q[cursor]);
          end
        end
      end else if (owner < ENTRIES - 1) begin
        owner++;
        walking = held_q[owner];
        cursor = int'(head_q[owner]);
      end
    end
    return intact && !walking && owner == ENTRIES - 1;
  endfunction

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

  youngest_unique : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || test_mode !== 1'b0 || !asserts_armed)
                                     $onehot0(match));
  completion_unique : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || test_mode !== 1'b0 || !asserts_armed)
                                       $onehot0(hit));
  sram_one_access : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || test_mode !== 1'b0 || !asserts_armed)
                                     !(write_pending_q && pop_valid_q));
  admit_free_entry : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || test_mode !== 1'b0 || !asserts_armed)
                                      admit |-> $onehot(alloc & ~valid_q));
  dequeue_linked : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || test_mode !== 1'b0 || !asserts_armed)
                                    dequeue |-> $onehot(dequeued & valid_q & ~sent_q));
  pools_counted : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || test_mode !== 1'b0 || !asserts_armed)
                                   $countones(valid_q) + int'(req_return_cpl_q) + int'(rwd_return_cpl_q)
                                   + int'(shared_return_cpl_q) + int'(rwd_return_release_q) + int'(shared_return_release_q)
                                   == int'(req_used_q) + int'(rwd_used_q) + int'(shared_used_q));
  releasing_held : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || test_mode !== 1'b0 || !asserts_armed)
                                    (releasing_q & ~(valid_q & held_q)) == '0);
  lists_consistent : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || test_mode !== 1'b0 || !asserts_armed)
                                      lists_intact());

endmodule
