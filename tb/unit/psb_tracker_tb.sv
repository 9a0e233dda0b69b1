// Unit testbench of the tracker: directed cases and random traffic against a behavioural model
module psb_tracker_tb;
  import psb_pkg::*;

  parameter int TRACKER_ENTRIES = 48;
  parameter int RANDOM_SLOTS = 4000;

  localparam int ENTRIES = TRACKER_ENTRIES;
  localparam int TAGS = 64;
  localparam int DRAIN_SLOTS = 4000;

  logic              clk;
  logic              rst_n;
  logic              phase;
  logic [5:0]        cfg_rsv_req;
  logic [5:0]        cfg_rsv_rwd;
  logic              avail_req;
  logic              avail_rwd;
  logic              adm_valid;
  logic              adm_write;
  logic              adm_nocpl;
  logic [HOST_W-1:0] adm_host;
  logic [TAG_W-1:0]  adm_tag;
  logic [ADDR_W-1:0] adm_addr;
  logic [PORT_W-1:0] adm_dest;
  logic [LINE_W-1:0] adm_line;
  logic              adm_bank;
  logic              adm_pool;
  logic [5:0]        adm_entry;
  logic              adm_wait;
  logic              deq_valid;
  logic [5:0]        deq_entry;
  logic [HOST_W-1:0] deq_host;
  logic [TAG_W-1:0]  deq_tag;
  logic [ADDR_W-1:0] deq_addr;
  logic              cpl_valid;
  logic [HOST_W-1:0] cpl_host;
  logic [TAG_W-1:0]  cpl_tag;
  logic              cpl_unmatched;
  logic              rel_hold;
  logic              rel_valid;
  logic [5:0]        rel_entry;
  logic [PORT_W-1:0] rel_dest;
  logic              rel_write;
  logic [LINE_W-1:0] rel_line;
  logic              rel_bank;
  logic              rel_pool;
  logic              bist_active;
  logic              bist_ce;
  logic              bist_we;
  logic [5:0]        bist_addr;
  logic              bist_value;
  logic              bist_check;
  logic              bist_expect;
  logic              bist_error;
  logic              scan_en;

  assign scan_en = 1'b0;

  psb_tracker #(
    .TRACKER_ENTRIES (TRACKER_ENTRIES)
  ) dut (
    .*
  );

  initial clk = 1'b0;
  always #5 clk = ~clk;

  // Model of the tracker
  // Lists are plain arrays because arrays of queues misbehave in Verilator 5.046
  bit          m_valid [ENTRIES];
  bit          m_write [ENTRIES];
  bit          m_youngest [ENTRIES];
  bit          m_sent [ENTRIES];
  bit          m_releasing [ENTRIES];
  bit          m_nocpl [ENTRIES];
  bit          m_shared [ENTRIES];
  int          m_host [ENTRIES];
  int          m_tag [ENTRIES];
  logic [39:0] m_addr [ENTRIES];
  logic [13:0] m_word [ENTRIES];
  int          m_list [ENTRIES][ENTRIES];
  int          m_list_size [ENTRIES];
  int          m_req_used;
  int          m_rwd_used;
  int          m_shared_used;
  int          m_free;
  bit          m_pop_valid;
  bit          m_pop_valid_was;
  bit          m_free_at_pop;
  int          m_pop_owner;
  bit          m_read_pending;
  int          m_read_entry;
  bit          m_rel_expect;
  int          m_rel_entry;
  bit          m_unmatched;
  bit          m_deq_expect;
  int          m_deq_host;
  int          m_deq_tag;
  logic [39:0] m_deq_addr;

  // Ordering record: arrival number, held at arrival, linked, completion seen
  longint      m_seq [ENTRIES];
  bit          m_held [ENTRIES];
  bit          m_linked [ENTRIES];
  bit          m_done [ENTRIES];
  longint      next_seq;

  // Environment: linked requests waiting for a grant, sent requests waiting for a completion
  int          linked [$];
  int          outstanding [$];
  bit          tag_busy [HOSTS][TAGS];
  bit          ready_req;
  bit          ready_rwd;

  // Plan of the next slot
  bit          plan_cpl;
  int          plan_cpl_host;
  int          plan_cpl_tag;
  bit          plan_adm;
  bit          plan_write;
  bit          plan_nocpl;
  int          plan_host;
  int          plan_tag;
  logic [39:0] plan_addr;
  bit          plan_deq;
  int          plan_deq_entry;

  // Results
  int          model_match;
  int          last_entry;
  bit          last_wait;
  int          release_log [$];
  int          release_slots [$];
  int          errors;

  // Events seen, for the closing report
  int          seen_held;
  int          seen_released;
  int          seen_join_releasing;
  int          seen_join_last_pop;
  int          seen_write_behind_write;
  int          seen_unmatched;
  int          seen_nocpl_free;
  int          seen_full_req;
  int          seen_full_rwd;
  int          seen_two_frees;
  int          slot_count;

  function automatic void fail(input string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR slot %0d: %s", slot_count, text);
    end
  endfunction

  function automatic int lowest_free();
    for (int i = 0; i < ENTRIES; i++) begin
      if (!m_valid[i]) begin
        return i;
      end
    end
    return -1;
  endfunction

  function automatic int youngest_match(input int host, input logic [39:0] addr);
    for (int i = 0; i < ENTRIES; i++) begin
      if (m_valid[i] && m_youngest[i] && m_host[i] == host && m_addr[i] == addr) begin
        return i;
      end
    end
    return -1;
  endfunction

  function automatic bit reserved_room(input bit write);
    return write ? (m_rwd_used < int'(cfg_rsv_rwd)) : (m_req_used < int'(cfg_rsv_req));
  endfunction

  function automatic bit model_avail(input bit write);
    int req_after;
    int rwd_after;
    int shared_after;
    int shared_size;
    req_after = m_req_used;
    rwd_after = m_rwd_used;
    shared_after = m_shared_used;
    if (adm_valid) begin
      if (!reserved_room(adm_write)) begin
        shared_after++;
      end else if (adm_write) begin
        rwd_after++;
      end else begin
        req_after++;
      end
    end
    shared_size = ENTRIES - int'(cfg_rsv_req) - int'(cfg_rsv_rwd);
    if (write) begin
      return rwd_after < int'(cfg_rsv_rwd) || shared_after < shared_size;
    end
    return req_after < int'(cfg_rsv_req) || shared_after < shared_size;
  endfunction

  // Returns to the pools are counted at once, or on the next odd edge for a completion
  int          m_return_req;
  int          m_return_rwd;
  int          m_return_shared;

  function automatic void model_free(input int entry, input bit later);
    m_valid[entry] = 1'b0;
    m_youngest[entry] = 1'b0;
    m_releasing[entry] = 1'b0;
    if (later) begin
      if (m_shared[entry]) begin
        m_return_shared++;
      end else if (m_write[entry]) begin
        m_return_rwd++;
      end else begin
        m_return_req++;
      end
    end else if (m_shared[entry]) begin
      m_shared_used--;
    end else if (m_write[entry]) begin
      m_rwd_used--;
    end else begin
      m_req_used--;
    end
  endfunction

  // A request may be linked only after every earlier write of its host to its line has completed,
  // and after every earlier request of that host and line that was held
  function automatic void check_link(input int entry, input int host, input logic [39:0] addr, input longint seq);
    for (int j = 0; j < ENTRIES; j++) begin
      if (j != entry && m_valid[j] && m_host[j] == host && m_addr[j] == addr && m_seq[j] < seq) begin
        if (m_write[j] && !m_done[j]) begin
          fail($sformatf("entry %0d linked before earlier write %0d completed", entry, j));
        end
        if (m_held[j] && !m_linked[j]) begin
          fail($sformatf("entry %0d linked before earlier held request %0d", entry, j));
        end
      end
    end
  endfunction

  // Phase 0: completion lookup
  function automatic void drive_even();
    phase = 1'b0;
    cpl_valid = plan_cpl;
    cpl_host = HOST_W'(plan_cpl_host);
    cpl_tag = TAG_W'(plan_cpl_tag);
  endfunction

  function automatic void check_even();
    if (rel_hold !== 1'b0 || rel_valid !== 1'b0 || cpl_unmatched !== 1'b0) begin
      fail("release or unmatched output high in phase 0");
    end
    if (m_deq_expect) begin
      if (deq_host !== HOST_W'(m_deq_host) || deq_tag !== TAG_W'(m_deq_tag) || deq_addr !== m_deq_addr) begin
        fail($sformatf("dequeue header %0h %0h %0h, model %0h %0h %0h", deq_host, deq_tag, deq_addr,
                       m_deq_host, m_deq_tag, m_deq_addr));
      end
    end
  endfunction

  function automatic void update_even();
    m_deq_expect = 1'b0;
    m_pop_valid = 1'b0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (m_releasing[i]) begin
        m_pop_valid = 1'b1;
        m_pop_owner = i;
      end
    end
    m_rel_expect = m_read_pending;
    m_rel_entry = m_read_entry;
    m_read_pending = 1'b0;
    m_free = lowest_free();
    m_unmatched = 1'b0;
    if (plan_cpl) begin
      int found;
      found = -1;
      for (int i = 0; i < ENTRIES; i++) begin
        if (m_valid[i] && m_sent[i] && !m_releasing[i] && m_host[i] == plan_cpl_host && m_tag[i] == plan_cpl_tag) begin
          found = i;
        end
      end
      if (found < 0) begin
        m_unmatched = 1'b1;
        seen_unmatched++;
      end else begin
        m_done[found] = 1'b1;
        if (m_list_size[found] == 0) begin
          model_free(found, 1'b1);
        end else begin
          m_releasing[found] = 1'b1;
        end
      end
    end
  endfunction

  // Phase 1: admission, dequeue and release
  function automatic void drive_odd();
    phase = 1'b1;
    adm_valid = plan_adm;
    adm_write = plan_write;
    adm_nocpl = plan_nocpl;
    adm_host = HOST_W'(plan_host);
    adm_tag = TAG_W'(plan_tag);
    adm_addr = plan_addr;
    adm_dest = PORT_W'($urandom);
    adm_line = LINE_W'($urandom);
    adm_bank = 1'($urandom);
    adm_pool = 1'($urandom);
    deq_valid = plan_deq;
    deq_entry = 6'(plan_deq_entry);
  endfunction

  function automatic void check_odd();
    model_match = youngest_match(plan_host, plan_addr);
    if (rel_hold !== m_pop_valid) begin
      fail($sformatf("rel_hold %b, model %b", rel_hold, m_pop_valid));
    end
    if (rel_valid !== m_rel_expect) begin
      fail($sformatf("rel_valid %b, model %b", rel_valid, m_rel_expect));
    end else if (m_rel_expect) begin
      if (rel_entry !== 6'(m_rel_entry) || {rel_pool, rel_bank, rel_line, rel_write, rel_dest} !== m_word[m_rel_entry]) begin
        fail($sformatf("release of entry %0d word %h, model %0d %h", rel_entry,
                       {rel_pool, rel_bank, rel_line, rel_write, rel_dest}, m_rel_entry, m_word[m_rel_entry]));
      end
      check_link(m_rel_entry, m_host[m_rel_entry], m_addr[m_rel_entry], m_seq[m_rel_entry]);
    end
    if (cpl_unmatched !== m_unmatched) begin
      fail($sformatf("cpl_unmatched %b, model %b", cpl_unmatched, m_unmatched));
    end
    if (avail_req !== model_avail(1'b0) || avail_rwd !== model_avail(1'b1)) begin
      fail($sformatf("avail %b %b, model %b %b", avail_req, avail_rwd, model_avail(1'b0), model_avail(1'b1)));
    end
    if (plan_adm) begin
      if (adm_entry !== 6'(m_free) || adm_wait !== (model_match >= 0)) begin
        fail($sformatf("admission to %0d wait %b, model %0d %b", adm_entry, adm_wait, m_free, model_match >= 0));
      end
      if (model_match < 0) begin
        check_link(-1, plan_host, plan_addr, next_seq);
      end
      last_entry = m_free;
      last_wait = (model_match >= 0);
    end
    seen_full_req += int'(!avail_req);
    seen_full_rwd += int'(!avail_rwd);
    ready_req = avail_req & ~rel_hold;
    ready_rwd = avail_rwd & ~rel_hold;
  endfunction

  function automatic void update_odd();
    if (m_rel_expect) begin
      m_linked[m_rel_entry] = 1'b1;
      linked.push_back(m_rel_entry);
      release_log.push_back(m_rel_entry);
      seen_released++;
      release_slots.push_back(slot_count);
      m_rel_expect = 1'b0;
    end
    if (m_pop_valid) begin
      m_read_entry = m_list[m_pop_owner][0];
      for (int k = 1; k < ENTRIES; k++) begin
        m_list[m_pop_owner][k - 1] = m_list[m_pop_owner][k];
      end
      m_list_size[m_pop_owner]--;
      m_read_pending = 1'b1;
    end
    if (plan_adm) begin
      int entry;
      entry = m_free;
      m_shared[entry] = !reserved_room(plan_write);
      if (m_shared[entry]) begin
        m_shared_used++;
      end else if (plan_write) begin
        m_rwd_used++;
      end else begin
        m_req_used++;
      end
      m_valid[entry] = 1'b1;
      m_write[entry] = plan_write;
      m_youngest[entry] = plan_write;
      m_sent[entry] = 1'b0;
      m_releasing[entry] = 1'b0;
      m_nocpl[entry] = plan_nocpl & !plan_write;
      m_host[entry] = plan_host;
      m_tag[entry] = plan_tag;
      m_addr[entry] = plan_addr;
      m_word[entry] = {adm_pool, adm_bank, adm_line, adm_write, adm_dest};
      m_list_size[entry] = 0;
      m_seq[entry] = next_seq;
      next_seq++;
      m_held[entry] = (model_match >= 0);
      m_done[entry] = 1'b0;
      m_linked[entry] = (model_match < 0);
      if (model_match >= 0) begin
        seen_held++;
        seen_join_releasing += int'(m_releasing[model_match]);
        seen_join_last_pop += int'(m_pop_valid && model_match == m_pop_owner && m_list_size[model_match] == 0);
        seen_write_behind_write += int'(plan_write);
        m_list[model_match][m_list_size[model_match]] = entry;
        m_list_size[model_match]++;
        if (plan_write) begin
          m_youngest[model_match] = 1'b0;
        end
      end else begin
        linked.push_back(entry);
      end
    end
    m_pop_valid_was = m_pop_valid;
    m_free_at_pop = m_pop_valid && m_list_size[m_pop_owner] == 0;
    if (m_free_at_pop) begin
      model_free(m_pop_owner, 1'b0);
    end
    m_pop_valid = 1'b0;
    if (plan_deq) begin
      m_sent[plan_deq_entry] = 1'b1;
      m_deq_expect = 1'b1;
      m_deq_host = m_host[plan_deq_entry];
      m_deq_tag = m_tag[plan_deq_entry];
      m_deq_addr = m_addr[plan_deq_entry];
      if (m_nocpl[plan_deq_entry]) begin
        seen_nocpl_free++;
        seen_two_frees += int'(m_pop_valid_was && m_free_at_pop);
        tag_busy[m_host[plan_deq_entry]][m_tag[plan_deq_entry]] = 1'b0;
        model_free(plan_deq_entry, 1'b0);
      end else begin
        outstanding.push_back(plan_deq_entry);
      end
    end
    m_req_used -= m_return_req;
    m_rwd_used -= m_return_rwd;
    m_shared_used -= m_return_shared;
    m_return_req = 0;
    m_return_rwd = 0;
    m_return_shared = 0;
  endfunction

  task automatic cycle_even();
    drive_even();
    #2;
    check_even();
    @(posedge clk);
    update_even();
    @(negedge clk);
    cpl_valid = 1'b0;
  endtask

  task automatic cycle_odd();
    drive_odd();
    #2;
    check_odd();
    @(posedge clk);
    update_odd();
    @(negedge clk);
    adm_valid = 1'b0;
    deq_valid = 1'b0;
  endtask

  // Slot engine: one process runs every cycle, the cases only plan slots and wait for their end
  event slot_done;
  bit   engine_on;

  initial begin
    wait (engine_on);
    @(negedge clk);
    forever begin
      #1;
      cycle_even();
      cycle_odd();
      plan_cpl = 1'b0;
      plan_adm = 1'b0;
      plan_deq = 1'b0;
      slot_count++;
      ->slot_done;
    end
  end

  task automatic slot();
    @(slot_done);
  endtask

  task automatic idle(input int slots);
    repeat (slots) begin
      slot();
    end
  endtask

  // Directed cases
  task automatic plan_admission(input bit write, input int host, input int tag, input logic [39:0] addr, input bit nocpl);
    plan_adm = 1'b1;
    plan_write = write;
    plan_host = host;
    plan_tag = tag;
    plan_addr = addr;
    plan_nocpl = nocpl;
    tag_busy[host][tag] = 1'b1;
  endtask

  task automatic wait_ready(input bit write);
    int guard;
    guard = 0;
    while (!(write ? ready_rwd : ready_req)) begin
      slot();
      guard++;
      if (guard > 200) begin
        fail("class never became ready");
        return;
      end
    end
  endtask

  task automatic admit(input bit write, input int host, input int tag, input logic [39:0] addr, input bit nocpl,
                       output int entry);
    wait_ready(write);
    plan_admission(write, host, tag, addr, nocpl);
    slot();
    entry = last_entry;
  endtask

  task automatic plan_dequeue(input int entry);
    int found;
    found = -1;
    foreach (linked[k]) begin
      if (linked[k] == entry) begin
        found = k;
      end
    end
    if (found < 0) begin
      fail($sformatf("entry %0d is not linked", entry));
      return;
    end
    linked.delete(found);
    plan_deq = 1'b1;
    plan_deq_entry = entry;
  endtask

  task automatic send(input int entry);
    plan_dequeue(entry);
    slot();
  endtask

  task automatic plan_completion(input int entry);
    foreach (outstanding[k]) begin
      if (outstanding[k] == entry) begin
        outstanding.delete(k);
        break;
      end
    end
    plan_cpl = 1'b1;
    plan_cpl_host = m_host[entry];
    plan_cpl_tag = m_tag[entry];
    tag_busy[m_host[entry]][m_tag[entry]] = 1'b0;
  endtask

  task automatic complete(input int entry);
    plan_completion(entry);
    slot();
  endtask

  function automatic bit is_linked(input int entry);
    foreach (linked[k]) begin
      if (linked[k] == entry) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic int find_free_tag(input int host);
    for (int t = 0; t < TAGS; t++) begin
      if (!tag_busy[host][t]) begin
        return t;
      end
    end
    return -1;
  endfunction

  // Send and complete everything until the tracker is empty
  task automatic drain();
    int guard;
    guard = 0;
    while (guard < DRAIN_SLOTS) begin
      bit busy;
      busy = 1'b0;
      for (int i = 0; i < ENTRIES; i++) begin
        busy = busy | m_valid[i];
      end
      if (!busy && !m_read_pending && !m_rel_expect && linked.size() == 0) begin
        break;
      end
      if (linked.size() > 0) begin
        plan_dequeue(linked[0]);
      end
      if (outstanding.size() > 0) begin
        plan_completion(outstanding[0]);
      end
      slot();
      guard++;
    end
    idle(2);
    if (guard >= DRAIN_SLOTS) begin
      fail("drain did not finish: a request is stranded");
    end
    if (dut.valid_q !== '0 || dut.held_q !== '0 || dut.releasing_q !== '0) begin
      fail("tracker not empty after drain");
    end
    if (dut.req_used_q !== '0 || dut.rwd_used_q !== '0 || dut.shared_used_q !== '0) begin
      fail("pool counts not zero after drain");
    end
    release_log.delete();
    release_slots.delete();
  endtask

  // Directed cases
  localparam logic [39:0] LINE_A = 40'h12_3456_789A;
  localparam logic [39:0] LINE_B = 40'h00_0000_1000;

  task automatic test_completion_before_match();
    int write_entry;
    int read_entry;
    int second_read;
    int waiter;
    admit(1'b1, 2, 1, LINE_A, 1'b0, write_entry);
    send(write_entry);
    idle(2);
    wait_ready(1'b0);
    plan_completion(write_entry);
    plan_admission(1'b0, 2, 2, LINE_A, 1'b0);
    slot();
    read_entry = last_entry;
    if (last_wait || !is_linked(read_entry)) begin
      fail("read held on a write freed in the same slot");
    end

    // The last waiter is popped in the slot a new request arrives
    admit(1'b1, 2, 3, LINE_A, 1'b0, write_entry);
    send(write_entry);
    admit(1'b0, 2, 4, LINE_A, 1'b0, waiter);
    complete(write_entry);
    if (!ready_req) begin
      fail("no admission possible in the slot of the last pop");
    end
    plan_admission(1'b0, 2, 5, LINE_A, 1'b0);
    slot();
    second_read = last_entry;
    if (!last_wait) begin
      fail("read arriving with the last pop was not held");
    end
    idle(6);
    if (release_log.size() != 2 || release_log[0] != waiter || release_log[1] != second_read) begin
      fail("waiters not released in arrival order around the last pop");
    end
    drain();
  endtask

  task automatic test_two_writes_then_read();
    int first;
    int second;
    int read_entry;
    admit(1'b1, 1, 1, LINE_A, 1'b0, first);
    send(first);
    admit(1'b1, 1, 2, LINE_A, 1'b0, second);
    admit(1'b0, 1, 3, LINE_A, 1'b0, read_entry);
    complete(first);
    idle(6);
    if (!is_linked(second) || is_linked(read_entry) || m_linked[read_entry]) begin
      fail("read released with the older write");
    end
    send(second);
    idle(4);
    if (m_linked[read_entry]) begin
      fail("read released before the younger write completed");
    end
    complete(second);
    idle(6);
    if (!m_linked[read_entry]) begin
      fail("read not released after the younger write");
    end
    drain();
  endtask

  task automatic test_arrival_at_completion();
    int write_entry;
    int waiters [3];
    int late;
    int later;
    admit(1'b1, 3, 1, LINE_B, 1'b0, write_entry);
    send(write_entry);
    for (int k = 0; k < 3; k++) begin
      admit(1'b0, 3, 2 + k, LINE_B, 1'b0, waiters[k]);
    end
    wait_ready(1'b0);
    plan_completion(write_entry);
    plan_admission(1'b0, 3, 8, LINE_B, 1'b0);
    slot();
    late = last_entry;
    if (!last_wait) begin
      fail("read arriving with the completion was not held");
    end
    admit(1'b0, 3, 9, LINE_B, 1'b0, later);
    idle(12);
    if (release_log.size() != 5 || release_log[0] != waiters[0] || release_log[1] != waiters[1]
        || release_log[2] != waiters[2] || release_log[3] != late) begin
      fail("read arriving with the completion overtook the held requests");
    end
    drain();
  endtask

  task automatic test_burst();
    int writes;
    int write_entry [12];
    int reads [12][3];
    writes = (ENTRIES / 4 < 12) ? ENTRIES / 4 : 12;
    for (int w = 0; w < writes; w++) begin
      admit(1'b1, w % 4, w, LINE_A + 40'(w * 64), 1'b0, write_entry[w]);
      send(write_entry[w]);
    end
    for (int w = 0; w < writes; w++) begin
      for (int k = 0; k < 3; k++) begin
        admit(1'b0, w % 4, 16 + w * 3 + k, LINE_A + 40'(w * 64), 1'b0, reads[w][k]);
      end
    end
    for (int w = 0; w < writes; w++) begin
      complete(write_entry[w]);
    end
    idle(3 * writes + 4);
    if (release_log.size() != 3 * writes) begin
      fail($sformatf("burst released %0d of %0d waiters", release_log.size(), 3 * writes));
    end
    for (int w = 0; w < writes; w++) begin
      int position [3];
      for (int k = 0; k < 3; k++) begin
        position[k] = -1;
        foreach (release_log[n]) begin
          if (release_log[n] == reads[w][k]) begin
            position[k] = n;
          end
        end
      end
      if (position[0] < 0 || position[0] > position[1] || position[1] > position[2]) begin
        fail($sformatf("waiters of write %0d out of order", w));
      end
    end
    if (release_slots.size() > 0 && release_slots[$] - release_slots[0] != 3 * writes - 1) begin
      fail("burst released slower than one a slot");
    end
    drain();
  endtask

  task automatic test_nocpl();
    int write_entry;
    int read_entry;
    int speculative;
    admit(1'b0, 5, 1, LINE_B, 1'b1, speculative);
    send(speculative);
    idle(1);
    if (dut.valid_q[speculative] !== 1'b0 || m_valid[speculative]) begin
      fail("nocpl entry not freed at dequeue");
    end
    admit(1'b1, 5, 2, LINE_B, 1'b0, write_entry);
    send(write_entry);
    admit(1'b0, 5, 3, LINE_B, 1'b1, read_entry);
    complete(write_entry);
    idle(4);
    send(read_entry);
    idle(1);
    if (m_valid[read_entry] || dut.valid_q[read_entry] !== 1'b0) begin
      fail("released nocpl entry not freed at dequeue");
    end
    drain();
  endtask

  task automatic fill(input bit write, input int host, output int count);
    int entry;
    count = 0;
    while ((write ? ready_rwd : ready_req) && count < 64) begin
      admit(write, host, count, LINE_A + 40'(count * 64 + (write ? 0 : 8192)), 1'b0, entry);
      count++;
    end
  endtask

  task automatic test_exhaustion();
    int writes;
    int reads;
    int shared_size;
    int entry;
    shared_size = ENTRIES - int'(cfg_rsv_req) - int'(cfg_rsv_rwd);
    idle(1);
    fill(1'b1, 6, writes);
    if (writes != int'(cfg_rsv_rwd) + shared_size) begin
      fail($sformatf("writes took %0d entries, expected %0d", writes, int'(cfg_rsv_rwd) + shared_size));
    end
    if (!ready_req) begin
      fail("reads blocked by writes holding the shared entries");
    end

    // Reads keep moving on their reservation
    for (int round = 0; round < 3 * int'(cfg_rsv_req) + 3; round++) begin
      admit(1'b0, 7, round % TAGS, LINE_B + 40'(round * 64), 1'b0, entry);
      send(entry);
      complete(entry);
    end
    fill(1'b0, 7, reads);
    if (reads != int'(cfg_rsv_req)) begin
      fail($sformatf("reads took %0d entries, expected %0d", reads, int'(cfg_rsv_req)));
    end
    if (ready_req || ready_rwd) begin
      fail("tracker full but a class still ready");
    end
    drain();

    fill(1'b0, 8, reads);
    if (reads != int'(cfg_rsv_req) + shared_size) begin
      fail($sformatf("reads took %0d entries, expected %0d", reads, int'(cfg_rsv_req) + shared_size));
    end
    fill(1'b1, 9, writes);
    if (writes != int'(cfg_rsv_rwd)) begin
      fail($sformatf("writes took %0d entries, expected %0d", writes, int'(cfg_rsv_rwd)));
    end
    drain();
  endtask

  task automatic test_unmatched();
    int write_entry;
    int waiter;
    int reuse;
    plan_cpl = 1'b1;
    plan_cpl_host = 4;
    plan_cpl_tag = 40000;
    slot();
    if (!m_unmatched) begin
      fail("unmatched completion not flagged");
    end

    // A completed write that is still releasing matches no later completion of its tag
    admit(1'b1, 4, 7, LINE_B, 1'b0, write_entry);
    send(write_entry);
    for (int k = 0; k < 6; k++) begin
      admit(1'b0, 4, 8 + k, LINE_B, 1'b0, waiter);
    end
    complete(write_entry);
    admit(1'b0, 4, 7, LINE_B + 40'h40, 1'b0, reuse);
    send(reuse);
    if (!m_releasing[write_entry]) begin
      fail("write no longer releasing when its tag comes back");
    end
    complete(reuse);
    if (m_unmatched || m_valid[reuse]) begin
      fail("reused tag did not find its new entry");
    end
    drain();
  endtask

  task automatic test_bist();
    bist_active = 1'b1;
    bist_ce = 1'b1;
    bist_we = 1'b1;
    bist_addr = 6'd37;
    bist_value = 1'b1;
    @(negedge clk);
    bist_we = 1'b0;
    @(negedge clk);
    bist_ce = 1'b0;
    bist_check = 1'b1;
    bist_expect = 1'b1;
    #1;
    if (bist_error !== 1'b0) begin
      fail("BIST read of ones flagged");
    end
    bist_expect = 1'b0;
    #1;
    if (bist_error !== 1'b1) begin
      fail("BIST mismatch not flagged");
    end
    @(negedge clk);
    bist_check = 1'b0;
    bist_active = 1'b0;
  endtask

  // Random traffic
  task automatic random_traffic(input int slots);
    int cpl_percent;
    for (int n = 0; n < slots; n++) begin
      if (n % 300 == 0) begin
        case ($urandom_range(2))
          0: cpl_percent = 5;
          1: cpl_percent = 50;
          default: cpl_percent = 95;
        endcase
      end

      if ($urandom_range(99) < 2) begin
        plan_cpl = 1'b1;
        plan_cpl_host = $urandom_range(HOSTS - 1);
        plan_cpl_tag = TAGS + $urandom_range(1000);
      end else if (outstanding.size() > 0 && $urandom_range(99) < cpl_percent) begin
        plan_completion(outstanding[$urandom_range(outstanding.size() - 1)]);
      end

      if ($urandom_range(99) < 90) begin
        bit write;
        int host;
        int tag;
        write = 1'($urandom);
        if (!(write ? ready_rwd : ready_req)) begin
          write = !write;
        end
        host = ($urandom_range(9) == 0) ? $urandom_range(HOSTS - 1) : $urandom_range(2);
        tag = $urandom_range(TAGS - 1);
        if (tag_busy[host][tag]) begin
          tag = find_free_tag(host);
        end
        if ((write ? ready_rwd : ready_req) && tag >= 0) begin
          logic [39:0] addr;
          addr = ($urandom_range(9) < 8) ? 40'h100 * $urandom_range(3) : {8'($urandom), 32'($urandom)};
          plan_admission(write, host, tag, addr, !write && $urandom_range(4) == 0);
        end
      end

      if (linked.size() > 0 && $urandom_range(99) < 70) begin
        plan_dequeue(linked[$urandom_range(linked.size() - 1)]);
      end
      slot();
    end
    drain();
  endtask

  task automatic configure(input int reserve_req, input int reserve_rwd);
    cfg_rsv_req = 6'(reserve_req);
    cfg_rsv_rwd = 6'(reserve_rwd);
    $display("reservations REQ %0d RWD %0d of %0d entries", reserve_req, reserve_rwd, ENTRIES);
  endtask

  initial begin
    errors = 0;
    slot_count = 0;
    next_seq = 0;
    rst_n = 1'b0;
    phase = 1'b0;
    plan_cpl = 1'b0;
    plan_adm = 1'b0;
    plan_deq = 1'b0;
    adm_valid = 1'b0;
    deq_valid = 1'b0;
    cpl_valid = 1'b0;
    adm_write = 1'b0;
    adm_nocpl = 1'b0;
    adm_host = '0;
    adm_tag = '0;
    adm_addr = '0;
    adm_dest = '0;
    adm_line = '0;
    adm_bank = 1'b0;
    adm_pool = 1'b0;
    deq_entry = '0;
    cpl_host = '0;
    cpl_tag = '0;
    bist_active = 1'b0;
    bist_ce = 1'b0;
    bist_we = 1'b0;
    bist_addr = '0;
    bist_value = 1'b0;
    bist_check = 1'b0;
    bist_expect = 1'b0;
    m_free = 0;
    engine_on = 1'b0;
    ready_req = 1'b1;
    ready_rwd = 1'b1;
    configure(8, 8);
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    test_bist();
    engine_on = 1'b1;
    test_completion_before_match();
    test_two_writes_then_read();
    test_arrival_at_completion();
    test_burst();
    test_nocpl();
    test_unmatched();
    test_exhaustion();
    configure(2, ENTRIES - 12);
    test_exhaustion();
    configure(0, 0);
    test_burst();
    $display("directed cases done, %0d errors", errors);

    configure(8, 8);
    random_traffic(RANDOM_SLOTS);
    configure(0, 0);
    random_traffic(RANDOM_SLOTS);
    configure(1, ENTRIES - 4);
    random_traffic(RANDOM_SLOTS);
    configure(ENTRIES / 2 - 1, ENTRIES / 2 - 2);
    random_traffic(RANDOM_SLOTS);

    $display("held %0d, released %0d, joined a releasing list %0d, joined at the last pop %0d, write behind write %0d",
             seen_held, seen_released, seen_join_releasing, seen_join_last_pop, seen_write_behind_write);
    $display("unmatched %0d, nocpl freed %0d, two frees in one cycle %0d, slots full for REQ %0d and RWD %0d",
             seen_unmatched, seen_nocpl_free, seen_two_frees, seen_full_req, seen_full_rwd);
    if (seen_join_releasing == 0 || seen_join_last_pop == 0 || seen_two_frees == 0 || seen_full_req == 0
        || seen_full_rwd == 0 || seen_write_behind_write == 0 || seen_nocpl_free == 0 || seen_unmatched == 0) begin
      fail("an ordering or pool case was never reached");
    end
    if (errors != 0) begin
      $fatal(1, "psb_tracker_tb FAILED with %0d errors", errors);
    end
    $display("psb_tracker_tb PASSED: %0d slots, %0d requests", slot_count, next_seq);
    $finish;
  end

endmodule
