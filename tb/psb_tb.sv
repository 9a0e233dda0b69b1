// Self-checking top-level testbench of dolphin_psb
module psb_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import psb_tb_pkg::*;

  // Cycles after a reset edge in which the synchronizers and reset pipeline may still act
  localparam int CORE_GRACE = 8;
  localparam int RING_GRACE = 3;

  // ring_clk edge after the release of ring_rst_n from which ring_req_ready is high
  localparam int RING_READY_EDGE = 5;

  // Cycles from the last cycle of rx_ready high to the first of tx_active low, after a disable
  localparam int DRAIN_GAP = 17;

  // Slot phase: rx_ready is high only an even number of clk edges after the release of rst_n
  localparam int SLOT_PARITY = 0;

  // Register map
  localparam int CTRL = 'h00;
  localparam int STATUS = 'h01;
  localparam int BIST = 'h02;
  localparam int LINES = 'h03;
  localparam int UNMATCHED = 'h04;
  localparam int ID = 'h05;
  localparam int POOL_RSV = 'h10;
  localparam int POOL_SHARED = 'h11;
  localparam int TRACK_RSV = 'h12;
  localparam int HOSTMAP_LO = 'h13;
  localparam int HOSTMAP_HI = 'h14;
  localparam bit [31:0] HOSTMAP_RESET = 32'h00FA_C688;

  // Clocks and resets
  logic clk;
  logic ring_clk;
  logic rst_n;
  logic ring_rst_n;
  real  clk_period;
  real  ring_period;
  real  drive_delay;
  real  ring_drive_delay;

  // Link layer signals, one entry a port
  logic         rx_valid  [PORTS];
  logic         rx_first  [PORTS];
  logic [1:0]   rx_class  [PORTS];
  logic [3:0]   rx_host   [PORTS];
  logic [15:0]  rx_tag    [PORTS];
  logic [2:0]   rx_dest   [PORTS];
  logic [39:0]  rx_addr   [PORTS];
  logic         rx_nocpl  [PORTS];
  logic [255:0] rx_data   [PORTS];
  logic [3:0]   rx_ready  [PORTS];
  logic         tx_valid  [PORTS];
  logic         tx_first  [PORTS];
  logic [1:0]   tx_class  [PORTS];
  logic [3:0]   tx_host   [PORTS];
  logic [15:0]  tx_tag    [PORTS];
  logic [39:0]  tx_addr   [PORTS];
  logic [255:0] tx_data   [PORTS];
  logic [3:0]   tx_credit [PORTS];
  logic         tx_active [PORTS];

  // Pass-through, ring, BIST and test pins
  logic         iopass_l_in_valid;
  logic [255:0] iopass_l_in_data;
  logic         iopass_l_out_valid;
  logic [255:0] iopass_l_out_data;
  logic         iopass_r_in_valid;
  logic [255:0] iopass_r_in_data;
  logic         iopass_r_out_valid;
  logic [255:0] iopass_r_out_data;
  logic         ring_req_valid;
  logic         ring_req_ready;
  logic         ring_req_write;
  logic [2:0]   ring_req_port;
  logic [7:0]   ring_req_addr;
  logic [31:0]  ring_req_wdata;
  logic         ring_rsp_valid;
  logic [31:0]  ring_rsp_rdata;
  logic         ring_rsp_error;
  logic         mbist_start;
  logic         mbist_done;
  logic         mbist_fail;
  logic         test_mode;
  logic         scan_en;
  logic [71:0]  scan_in;
  logic [71:0]  scan_out;

  dolphin_psb dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .ring_clk           (ring_clk),
    .ring_rst_n         (ring_rst_n),
    .link0_rx_valid   (rx_valid[0]),
    .link0_rx_first   (rx_first[0]),
    .link0_rx_class   (rx_class[0]),
    .link0_rx_host    (rx_host[0]),
    .link0_rx_tag     (rx_tag[0]),
    .link0_rx_dest    (rx_dest[0]),
    .link0_rx_addr    (rx_addr[0]),
    .link0_rx_nocpl   (rx_nocpl[0]),
    .link0_rx_data    (rx_data[0]),
    .link0_rx_ready   (rx_ready[0]),
    .link0_tx_valid   (tx_valid[0]),
    .link0_tx_first   (tx_first[0]),
    .link0_tx_class   (tx_class[0]),
    .link0_tx_host    (tx_host[0]),
    .link0_tx_tag     (tx_tag[0]),
    .link0_tx_addr    (tx_addr[0]),
    .link0_tx_data    (tx_data[0]),
    .link0_tx_credit  (tx_credit[0]),
    .link0_tx_active  (tx_active[0]),
    .link1_rx_valid   (rx_valid[1]),
    .link1_rx_first   (rx_first[1]),
    .link1_rx_class   (rx_class[1]),
    .link1_rx_host    (rx_host[1]),
    .link1_rx_tag     (rx_tag[1]),
    .link1_rx_dest    (rx_dest[1]),
    .link1_rx_addr    (rx_addr[1]),
    .link1_rx_nocpl   (rx_nocpl[1]),
    .link1_rx_data    (rx_data[1]),
    .link1_rx_ready   (rx_ready[1]),
    .link1_tx_valid   (tx_valid[1]),
    .link1_tx_first   (tx_first[1]),
    .link1_tx_class   (tx_class[1]),
    .link1_tx_host    (tx_host[1]),
    .link1_tx_tag     (tx_tag[1]),
    .link1_tx_addr    (tx_addr[1]),
    .link1_tx_data    (tx_data[1]),
    .link1_tx_credit  (tx_credit[1]),
    .link1_tx_active  (tx_active[1]),
    .link2_rx_valid   (rx_valid[2]),
    .link2_rx_first   (rx_first[2]),
    .link2_rx_class   (rx_class[2]),
    .link2_rx_host    (rx_host[2]),
    .link2_rx_tag     (rx_tag[2]),
    .link2_rx_dest    (rx_dest[2]),
    .link2_rx_addr    (rx_addr[2]),
    .link2_rx_nocpl   (rx_nocpl[2]),
    .link2_rx_data    (rx_data[2]),
    .link2_rx_ready   (rx_ready[2]),
    .link2_tx_valid   (tx_valid[2]),
    .link2_tx_first   (tx_first[2]),
    .link2_tx_class   (tx_class[2]),
    .link2_tx_host    (tx_host[2]),
    .link2_tx_tag     (tx_tag[2]),
    .link2_tx_addr    (tx_addr[2]),
    .link2_tx_data    (tx_data[2]),
    .link2_tx_credit  (tx_credit[2]),
    .link2_tx_active  (tx_active[2]),
    .link3_rx_valid   (rx_valid[3]),
    .link3_rx_first   (rx_first[3]),
    .link3_rx_class   (rx_class[3]),
    .link3_rx_host    (rx_host[3]),
    .link3_rx_tag     (rx_tag[3]),
    .link3_rx_dest    (rx_dest[3]),
    .link3_rx_addr    (rx_addr[3]),
    .link3_rx_nocpl   (rx_nocpl[3]),
    .link3_rx_data    (rx_data[3]),
    .link3_rx_ready   (rx_ready[3]),
    .link3_tx_valid   (tx_valid[3]),
    .link3_tx_first   (tx_first[3]),
    .link3_tx_class   (tx_class[3]),
    .link3_tx_host    (tx_host[3]),
    .link3_tx_tag     (tx_tag[3]),
    .link3_tx_addr    (tx_addr[3]),
    .link3_tx_data    (tx_data[3]),
    .link3_tx_credit  (tx_credit[3]),
    .link3_tx_active  (tx_active[3]),
    .link4_rx_valid   (rx_valid[4]),
    .link4_rx_first   (rx_first[4]),
    .link4_rx_class   (rx_class[4]),
    .link4_rx_host    (rx_host[4]),
    .link4_rx_tag     (rx_tag[4]),
    .link4_rx_dest    (rx_dest[4]),
    .link4_rx_addr    (rx_addr[4]),
    .link4_rx_nocpl   (rx_nocpl[4]),
    .link4_rx_data    (rx_data[4]),
    .link4_rx_ready   (rx_ready[4]),
    .link4_tx_valid   (tx_valid[4]),
    .link4_tx_first   (tx_first[4]),
    .link4_tx_class   (tx_class[4]),
    .link4_tx_host    (tx_host[4]),
    .link4_tx_tag     (tx_tag[4]),
    .link4_tx_addr    (tx_addr[4]),
    .link4_tx_data    (tx_data[4]),
    .link4_tx_credit  (tx_credit[4]),
    .link4_tx_active  (tx_active[4]),
    .link5_rx_valid   (rx_valid[5]),
    .link5_rx_first   (rx_first[5]),
    .link5_rx_class   (rx_class[5]),
    .link5_rx_host    (rx_host[5]),
    .link5_rx_tag     (rx_tag[5]),
    .link5_rx_dest    (rx_dest[5]),
    .link5_rx_addr    (rx_addr[5]),
    .link5_rx_nocpl   (rx_nocpl[5]),
    .link5_rx_data    (rx_data[5]),
    .link5_rx_ready   (rx_ready[5]),
    .link5_tx_valid   (tx_valid[5]),
    .link5_tx_first   (tx_first[5]),
    .link5_tx_class   (tx_class[5]),
    .link5_tx_host    (tx_host[5]),
    .link5_tx_tag     (tx_tag[5]),
    .link5_tx_addr    (tx_addr[5]),
    .link5_tx_data    (tx_data[5]),
    .link5_tx_credit  (tx_credit[5]),
    .link5_tx_active  (tx_active[5]),
    .link6_rx_valid   (rx_valid[6]),
    .link6_rx_first   (rx_first[6]),
    .link6_rx_class   (rx_class[6]),
    .link6_rx_host    (rx_host[6]),
    .link6_rx_tag     (rx_tag[6]),
    .link6_rx_dest    (rx_dest[6]),
    .link6_rx_addr    (rx_addr[6]),
    .link6_rx_nocpl   (rx_nocpl[6]),
    .link6_rx_data    (rx_data[6]),
    .link6_rx_ready   (rx_ready[6]),
    .link6_tx_valid   (tx_valid[6]),
    .link6_tx_first   (tx_first[6]),
    .link6_tx_class   (tx_class[6]),
    .link6_tx_host    (tx_host[6]),
    .link6_tx_tag     (tx_tag[6]),
    .link6_tx_addr    (tx_addr[6]),
    .link6_tx_data    (tx_data[6]),
    .link6_tx_credit  (tx_credit[6]),
    .link6_tx_active  (tx_active[6]),
    .link7_rx_valid   (rx_valid[7]),
    .link7_rx_first   (rx_first[7]),
    .link7_rx_class   (rx_class[7]),
    .link7_rx_host    (rx_host[7]),
    .link7_rx_tag     (rx_tag[7]),
    .link7_rx_dest    (rx_dest[7]),
    .link7_rx_addr    (rx_addr[7]),
    .link7_rx_nocpl   (rx_nocpl[7]),
    .link7_rx_data    (rx_data[7]),
    .link7_rx_ready   (rx_ready[7]),
    .link7_tx_valid   (tx_valid[7]),
    .link7_tx_first   (tx_first[7]),
    .link7_tx_class   (tx_class[7]),
    .link7_tx_host    (tx_host[7]),
    .link7_tx_tag     (tx_tag[7]),
    .link7_tx_addr    (tx_addr[7]),
    .link7_tx_data    (tx_data[7]),
    .link7_tx_credit  (tx_credit[7]),
    .link7_tx_active  (tx_active[7]),
    .iopass_l_in_valid  (iopass_l_in_valid),
    .iopass_l_in_data   (iopass_l_in_data),
    .iopass_l_out_valid (iopass_l_out_valid),
    .iopass_l_out_data  (iopass_l_out_data),
    .iopass_r_in_valid  (iopass_r_in_valid),
    .iopass_r_in_data   (iopass_r_in_data),
    .iopass_r_out_valid (iopass_r_out_valid),
    .iopass_r_out_data  (iopass_r_out_data),
    .ring_req_valid     (ring_req_valid),
    .ring_req_ready     (ring_req_ready),
    .ring_req_write     (ring_req_write),
    .ring_req_port      (ring_req_port),
    .ring_req_addr      (ring_req_addr),
    .ring_req_wdata     (ring_req_wdata),
    .ring_rsp_valid     (ring_rsp_valid),
    .ring_rsp_rdata     (ring_rsp_rdata),
    .ring_rsp_error     (ring_rsp_error),
    .mbist_start        (mbist_start),
    .mbist_done         (mbist_done),
    .mbist_fail         (mbist_fail),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );

  // Run control and results
  string        test_name;
  int unsigned  seed;
  psb_random    rnd;
  psb_scoreboard sb;
  int           error_count;
  longint       cyc;
  longint       rcyc;
  bit           checks_on;
  bit           ring_checks_on;
  real          watchdog_ns;
  int           next_id;
  int           ring_accesses;
  int           junk_beats;

  // Configuration: ring-domain registers and the copy each port took at its last enable
  bit [31:0]    cfg_ring [PORTS][5];
  bit [31:0]    cfg_core [PORTS][5];
  bit [31:0]    cfg_reset_value [5];
  bit [31:0]    cfg_mask [5];

  // Ports allowed to show rx_ready or tx_active, and from which cycle a closed port must look closed
  bit           open_allowed [PORTS];
  longint       rx_close_cyc [PORTS];
  longint       tx_close_cyc [PORTS];
  longint       last_ready_cyc;
  bit           reset_end_pending;
  longint       reset_end_cyc;
  bit           framing_relaxed;
  int           core_resets;
  int           ring_resets;

  // Receive drivers
  psb_flit      rx_queue [PORTS][CLASSES][$];
  psb_flit      rx_current [PORTS];
  bit           rx_second_due [PORTS];
  int           rx_offer_pct [PORTS];
  int           rx_junk_pct [PORTS];
  int           rx_rotate [PORTS];

  // Transmit sinks, each a link layer with its own buffers and credit counters
  int           sink_buffers [PORTS][CLASSES];
  int           sink_delay_min [PORTS];
  int           sink_delay_max [PORTS];
  int           sink_return_pct [PORTS];
  bit           sink_hold [PORTS][CLASSES];
  bit           sink_stray [PORTS];
  int           sink_owed [PORTS][CLASSES];
  int           sink_returned [PORTS][CLASSES];
  int           sink_received [PORTS][CLASSES];
  longint       sink_due [PORTS][CLASSES][$];
  bit           sink_active [PORTS];
  bit           sink_expect_second [PORTS];
  psb_flit      sink_current [PORTS];
  int           sink_rises [PORTS];
  longint       sink_rise_cyc [PORTS];
  longint       ready_seen_cyc [PORTS];

  // Devices behind each port
  int           device_delay_min [PORTS];
  int           device_delay_max [PORTS];
  bit           device_in_order [PORTS];
  bit           device_hold [PORTS];
  bit           device_silent [PORTS];
  longint       device_last_due [PORTS];
  psb_flit      device_pending [PORTS][$];

  // Request generators
  bit           gen_on [PORTS];
  int           gen_rate [PORTS];
  bit [7:0]     gen_dests [PORTS];
  int           gen_rwd_pct [PORTS];
  int           gen_nocpl_pct [PORTS];
  int           gen_lines [PORTS];
  bit [39:0]    gen_base [PORTS];
  int           gen_backlog [PORTS];
  int           gen_count [PORTS];
  int           unique_line [PORTS];
  bit [15:0]    next_tag [16];

  // Pass-through history, indexed by step
  int           iopass_pct;
  int           iopass_steps;
  bit           iopass_l_valid_history [8];
  bit [255:0]   iopass_l_data_history [8];
  bit           iopass_r_valid_history [8];
  bit [255:0]   iopass_r_data_history [8];
  int           iopass_beats;

  // Throughput window and latency
  longint       window_start;
  longint       window_end;
  int           window_rx [PORTS];
  int           window_tx [PORTS];
  int           latency_max;
  int           latency_min;
  int           latency_count;

  // Register ring master
  bit           ring_cmd_pending;
  bit           ring_cmd_done;
  bit           ring_cmd_write;
  int           ring_cmd_port;
  int           ring_cmd_addr;
  bit [31:0]    ring_cmd_wdata;
  bit [31:0]    ring_result_rdata;
  bit           ring_result_error;
  bit           ring_result_lost;
  int           ring_state;
  int           ring_wait;
  int           ring_reset_low;
  longint       ring_transfer_rcyc;
  longint       ring_transfer_cyc;
  int           ring_last_length;
  int           ring_max_length;
  bit [31:0]    ring_hold_rdata;
  bit           ring_hold_error;
  longint       ring_release_rcyc;
  real          core_release_ns;
  longint       core_release_cyc;
  int           fill_tag;

  // Drain timing of each port
  longint       rx_high_cyc [PORTS];
  longint       tx_fall_cyc [PORTS];

  // Errors
  function automatic void fail(string message);
    error_count++;
    if (error_count <= 60) begin
      $display("ERROR %0.3f ns, cycle %0d: %s", $realtime, cyc, message);
    end
  endfunction

  function automatic void note(string message);
    $display("NOTE %0.3f ns, cycle %0d: %s", $realtime, cyc, message);
  endfunction

  function automatic void drain_model_errors();
    while (sb.errors.size() > 0) begin
      fail(sb.errors.pop_front());
    end
  endfunction

  // Host map of a port, as copied at its last enable
  function automatic int host_port(int p, int h);
    bit [31:0] map;
    map = (h < 8) ? cfg_core[p][3] : cfg_core[p][4];
    return int'((map >> (3 * (h % 8))) & 32'h7);
  endfunction

  // A host whose completions from port dest go back to port home
  function automatic int pick_host(int dest, int home);
    int hosts [$];
    for (int h = 0; h < 16; h++) begin
      if (host_port(dest, h) == home) begin
        hosts.push_back(h);
      end
    end
    if (hosts.size() == 0) begin
      return -1;
    end
    return hosts[rnd.range(0, hosts.size() - 1)];
  endfunction

  function automatic psb_flit make_flit(int src, int cls, int host, int tag);
    psb_flit f;
    f = new(next_id);
    next_id++;
    f.src = src;
    f.cls = cls;
    f.host = 4'(host);
    f.tag = 16'(tag);
    f.data0 = rnd.beat();
    f.data1 = rnd.beat();
    f.data0[31:0] = f.id;
    return f;
  endfunction

  function automatic psb_flit new_request(int src, int cls, int host, int dest, bit [39:0] addr, bit nocpl);
    psb_flit f;
    f = make_flit(src, cls, host, next_tag[host]);
    next_tag[host]++;
    f.dest = dest;
    f.port = dest;
    f.addr = addr;
    f.nocpl = (cls == REQ) ? nocpl : 1'b0;
    rx_queue[src][cls].push_back(f);
    return f;
  endfunction

  // A completion offered by the device at port src; its port comes from the host map at arrival
  function automatic psb_flit new_completion(int src, int cls, int host, int tag);
    psb_flit f;
    f = make_flit(src, cls, host, tag);
    f.dest = rnd.range(0, 7);
    f.addr = {rnd.next(), rnd.next()};
    rx_queue[src][cls].push_back(f);
    return f;
  endfunction

  // Addresses that differ from each other in every bit position over a run
  function automatic bit [39:0] fresh_line(int p);
    bit [36:0] mixed;
    unique_line[p]++;
    mixed = 37'(unique_line[p]) * 37'h1_9e37_79b1;
    return {p[2:0], mixed};
  endfunction

  // Receive driver: second beat when due, else a first beat of a queued flit, else idle or a stray beat
  function automatic void rx_step(int p);
    bit [3:0] ready;
    int chosen;
    psb_flit f;
    ready = rx_ready[p];
    if (rx_second_due[p]) begin
      f = rx_current[p];
      rx_valid[p] = 1'b1;
      rx_first[p] = 1'b0;
      rx_data[p] = f.data1;
      rx_class[p] = 2'(rnd.next());
      rx_host[p] = 4'(rnd.next());
      rx_tag[p] = 16'(rnd.next());
      rx_dest[p] = 3'(rnd.next());
      rx_addr[p] = {rnd.next(), rnd.next()};
      rx_nocpl[p] = 1'(rnd.next());
      rx_second_due[p] = 1'b0;
      return;
    end

    chosen = -1;
    if (rnd.chance(rx_offer_pct[p])) begin
      for (int i = 1; i <= CLASSES; i++) begin
        int c;
        c = (rx_rotate[p] + i) % CLASSES;
        if (rx_queue[p][c].size() > 0 && ready[c] === 1'b1) begin
          chosen = c;
          break;
        end
      end
      if (chosen < 0) begin
        for (int i = 1; i <= CLASSES; i++) begin
          int c;
          c = (rx_rotate[p] + i) % CLASSES;
          if (rx_queue[p][c].size() > 0) begin
            chosen = c;
            break;
          end
        end
      end
    end

    if (chosen >= 0) begin
      f = rx_queue[p][chosen][0];
      rx_valid[p] = 1'b1;
      rx_first[p] = 1'b1;
      rx_class[p] = 2'(f.cls);
      rx_host[p] = f.host;
      rx_tag[p] = f.tag;
      rx_dest[p] = 3'(f.dest);
      rx_addr[p] = f.addr;
      rx_nocpl[p] = (f.cls == REQ) ? f.nocpl : 1'(rnd.next());
      rx_data[p] = f.data0;
      if (f.offered < 0) begin
        f.offered = cyc + 1;
      end
      if (ready[chosen] === 1'b1 && checks_on) begin
        void'(rx_queue[p][chosen].pop_front());
        if (!f.is_request()) begin
          f.port = host_port(p, f.host);
        end
        rx_current[p] = f;
        rx_second_due[p] = 1'b1;
        rx_rotate[p] = chosen;
        if (!open_allowed[p] && cyc > rx_close_cyc[p]) begin
          fail($sformatf("port %0d took %s while closed", p, f.describe()));
        end
        sb.arrive(f, cyc + 1);
        if (cyc + 1 > window_start && cyc + 1 <= window_end) begin
          window_rx[p]++;
        end
      end
    end else if (rnd.chance(rx_junk_pct[p])) begin
      // a beat without rx_first outside a flit must be ignored
      rx_valid[p] = 1'b1;
      rx_first[p] = 1'b0;
      rx_class[p] = 2'(rnd.next());
      rx_host[p] = 4'(rnd.next());
      rx_tag[p] = 16'(rnd.next());
      rx_dest[p] = 3'(rnd.next());
      rx_addr[p] = {rnd.next(), rnd.next()};
      rx_nocpl[p] = 1'(rnd.next());
      rx_data[p] = rnd.beat();
      rx_data[p][31:0] = 32'hffff_0000 | 32'(rnd.next() & 32'hffff);
      junk_beats++;
    end else begin
      rx_valid[p] = 1'b0;
      rx_first[p] = 1'(rnd.next());
      rx_data[p] = rnd.beat();
    end
  endfunction

  function automatic void device_respond(int d, psb_flit r);
    psb_flit f;
    int delay;
    if (device_silent[d] || (r.cls == REQ && r.nocpl)) begin
      return;
    end
    f = make_flit(d, (r.cls == REQ) ? DRS : NDR, r.host, r.tag);
    f.dest = rnd.range(0, 7);
    f.addr = {rnd.next(), rnd.next()};
    delay = (r.response_delay >= 0) ? r.response_delay : rnd.range(device_delay_min[d], device_delay_max[d]);
    f.due = cyc + delay;
    if (device_in_order[d] && f.due < device_last_due[d]) begin
      f.due = device_last_due[d];
    end
    device_last_due[d] = f.due;
    device_pending[d].push_back(f);
  endfunction

  function automatic void device_step(int d);
    int i;
    if (device_hold[d]) begin
      return;
    end
    i = 0;
    while (i < device_pending[d].size()) begin
      if (device_pending[d][i].due <= cyc) begin
        rx_queue[d][device_pending[d][i].cls].push_back(device_pending[d][i]);
        device_pending[d].delete(i);
      end else begin
        i++;
      end
    end
  endfunction

  function automatic void delivered(psb_flit f, int p);
    if (f.measure) begin
      int latency;
      latency = int'(f.left - f.arrived);
      latency_count++;
      if (latency > latency_max) begin
        latency_max = latency;
      end
      if (latency < latency_min) begin
        latency_min = latency;
      end
      if (latency > 12) begin
        fail($sformatf("latency %0d cycles, over 12, for %s", latency, f.describe()));
      end
    end
    if (f.is_request()) begin
      device_respond(p, f);
    end
  endfunction

  function automatic bit truncation_allowed();
    return rst_n !== 1'b1 || framing_relaxed || test_mode === 1'b1;
  endfunction

  // Transmit sink: framing, credits, and the reference model's check of each flit
  function automatic void sink_step(int p);
    bit active;
    bit [3:0] credits;
    active = (tx_active[p] === 1'b1);

    for (int c = 0; c < CLASSES; c++) begin
      int i;
      i = 0;
      while (i < sink_due[p][c].size()) begin
        if (sink_due[p][c][i] <= cyc) begin
          sink_owed[p][c]++;
          sink_due[p][c].delete(i);
        end else begin
          i++;
        end
      end
    end

    // credits start from zero and the buffers are advertised afresh when tx_active rises
    if (active && !sink_active[p]) begin
      sink_rises[p]++;
      if (sink_rise_cyc[p] < 0) begin
        sink_rise_cyc[p] = cyc;
      end
      for (int c = 0; c < CLASSES; c++) begin
        sink_returned[p][c] = 0;
        sink_received[p][c] = 0;
        sink_owed[p][c] = sink_buffers[p][c];
        sink_due[p][c].delete();
      end
    end
    if (!active && sink_active[p]) begin
      tx_fall_cyc[p] = cyc;
      for (int c = 0; c < CLASSES; c++) begin
        sink_owed[p][c] = 0;
        sink_due[p][c].delete();
      end
    end
    sink_active[p] = active;

    if (tx_valid[p] === 1'b1) begin
      if (!active) begin
        fail($sformatf("port %0d sent a beat with tx_active low", p));
      end
      if (tx_first[p] === 1'b1) begin
        int c;
        psb_flit f;
        if (sink_expect_second[p] && !truncation_allowed()) begin
          fail($sformatf("port %0d started a flit in the cycle of the second beat of the previous one", p));
        end
        c = int'(tx_class[p]);
        if (sink_received[p][c] >= sink_returned[p][c]) begin
          fail($sformatf("port %0d sent a %s flit with no credit (%0d returned since tx_active rose, %0d received)",
                         p, class_name(c), sink_returned[p][c], sink_received[p][c]));
        end
        sink_received[p][c]++;
        sink_due[p][c].push_back(cyc + rnd.range(sink_delay_min[p], sink_delay_max[p]));
        f = sb.depart(p, c, tx_host[p], tx_tag[p], tx_addr[p], tx_data[p], cyc + 1);
        sink_current[p] = f;
        sink_expect_second[p] = 1'b1;
        if (cyc + 1 > window_start && cyc + 1 <= window_end) begin
          window_tx[p]++;
        end
      end else begin
        if (!sink_expect_second[p]) begin
          fail($sformatf("port %0d sent a second beat with no first beat", p));
        end else if (sink_current[p] != null) begin
          sb.finish(sink_current[p], p, tx_data[p], cyc + 1);
          delivered(sink_current[p], p);
        end
        sink_expect_second[p] = 1'b0;
        sink_current[p] = null;
      end
    end else if (sink_expect_second[p]) begin
      if (!truncation_allowed()) begin
        fail($sformatf("port %0d sent a first beat without its second beat in the next cycle", p));
      end
      sink_expect_second[p] = 1'b0;
      sink_current[p] = null;
    end

    // a misbehaving link layer: credits while closed must be dropped
    credits = (!active && sink_stray[p]) ? 4'b1111 : 4'b0000;
    for (int c = 0; c < CLASSES; c++) begin
      if (active && sink_owed[p][c] > 0 && !sink_hold[p][c] && rnd.chance(sink_return_pct[p])) begin
        credits[c] = 1'b1;
        sink_owed[p][c]--;
        sink_returned[p][c]++;
      end
    end
    tx_credit[p] = credits;
  endfunction

  function automatic void generator_step(int p);
    int dests [$];
    int d;
    int cls;
    int host;
    bit [39:0] addr;
    if (!gen_on[p] || gen_count[p] == 0 || (cyc % 2) != 0) begin
      return;
    end
    if (rx_queue[p][REQ].size() + rx_queue[p][RWD].size() >= gen_backlog[p]) begin
      return;
    end
    if (!rnd.chance(gen_rate[p])) begin
      return;
    end
    for (int i = 0; i < PORTS; i++) begin
      if (gen_dests[p][i]) begin
        dests.push_back(i);
      end
    end
    if (dests.size() == 0) begin
      return;
    end
    d = dests[rnd.range(0, dests.size() - 1)];
    host = pick_host(d, p);
    if (host < 0) begin
      return;
    end
    cls = rnd.chance(gen_rwd_pct[p]) ? RWD : REQ;
    if (gen_lines[p] > 0) begin
      addr = gen_base[p] + 40'(rnd.range(0, gen_lines[p] - 1)) * 40'h13_5791_3579;
    end else begin
      addr = fresh_line(p);
    end
    void'(new_request(p, cls, host, d, addr, rnd.chance(gen_nocpl_pct[p])));
    if (gen_count[p] > 0) begin
      gen_count[p]--;
    end
  endfunction

  // Pass-through: each column's output is its input four cycles later, valid always and data with valid
  function automatic void iopass_step();
    int slot;
    int old;
    slot = iopass_steps % 8;
    old = (iopass_steps + 4) % 8;
    if (iopass_steps >= 5) begin
      if (iopass_l_out_valid !== iopass_l_valid_history[old]) begin
        fail($sformatf("iopass_l_out_valid %b, input four cycles earlier %b", iopass_l_out_valid, iopass_l_valid_history[old]));
      end else if (iopass_l_valid_history[old] && iopass_l_out_data !== iopass_l_data_history[old]) begin
        fail("iopass_l_out_data differs from the input four cycles earlier");
      end
      if (iopass_r_out_valid !== iopass_r_valid_history[old]) begin
        fail($sformatf("iopass_r_out_valid %b, input four cycles earlier %b", iopass_r_out_valid, iopass_r_valid_history[old]));
      end else if (iopass_r_valid_history[old] && iopass_r_out_data !== iopass_r_data_history[old]) begin
        fail("iopass_r_out_data differs from the input four cycles earlier");
      end
      if (iopass_l_valid_history[old]) begin
        iopass_beats++;
      end
    end
    iopass_l_in_valid = rnd.chance(iopass_pct);
    iopass_r_in_valid = rnd.chance(iopass_pct);
    iopass_l_in_data = rnd.beat();
    iopass_r_in_data = rnd.beat();
    iopass_l_valid_history[slot] = iopass_l_in_valid;
    iopass_l_data_history[slot] = iopass_l_in_data;
    iopass_r_valid_history[slot] = iopass_r_in_valid;
    iopass_r_data_history[slot] = iopass_r_in_data;
    iopass_steps++;
  endfunction

  // Slot phase and closed ports
  function automatic void monitor_step();
    bit any_ready;
    any_ready = 1'b0;
    for (int p = 0; p < PORTS; p++) begin
      if (rx_ready[p] !== 4'b0000) begin
        any_ready = 1'b1;
        rx_high_cyc[p] = cyc;
        if (ready_seen_cyc[p] < 0) begin
          ready_seen_cyc[p] = cyc;
        end
      end
      if (!open_allowed[p]) begin
        if (rx_ready[p] !== 4'b0000 && cyc > rx_close_cyc[p]) begin
          fail($sformatf("port %0d shows rx_ready %b while it must be closed", p, rx_ready[p]));
        end
        if (tx_active[p] !== 1'b0 && cyc > tx_close_cyc[p]) begin
          fail($sformatf("port %0d shows tx_active %b while it must be closed", p, tx_active[p]));
        end
      end
    end
    if (any_ready) begin
      if (core_release_cyc >= 0 && ((cyc - core_release_cyc) % 2) != SLOT_PARITY) begin
        fail($sformatf("rx_ready high in the cycle after clk edge %0d from the release of rst_n, which is not a slot's first cycle",
                       cyc - core_release_cyc));
        core_release_cyc = -1;
      end
      if (last_ready_cyc >= 0 && ((cyc - last_ready_cyc) % 2) != 0) begin
        fail($sformatf("rx_ready high in cycles %0d and %0d, which lie in different slot phases", last_ready_cyc + 1, cyc + 1));
      end
      last_ready_cyc = cyc;
    end
  endfunction

  function automatic void clk_step();
    if (reset_end_pending && cyc >= reset_end_cyc) begin
      sb.core_reset_end();
      reset_end_pending = 1'b0;
      framing_relaxed = 1'b0;
      last_ready_cyc = -1;
    end
    if (checks_on) begin
      monitor_step();
      for (int p = 0; p < PORTS; p++) begin
        sink_step(p);
      end
    end
    for (int p = 0; p < PORTS; p++) begin
      device_step(p);
      generator_step(p);
      rx_step(p);
    end
    iopass_step();
    drain_model_errors();
  endfunction

  // Register ring master: one access at a time, offered when asked, with its checks
  function automatic void ring_step();
    bit ready;
    bit response;
    ready = (ring_req_ready === 1'b1);
    response = (ring_rsp_valid === 1'b1);

    if (ring_rst_n !== 1'b1) begin
      ring_reset_low++;
      ring_release_rcyc = -1;
      if (ring_checks_on && ring_reset_low > RING_GRACE && ring_req_ready !== 1'b0) begin
        fail("ring_req_ready is not low during a ring reset");
      end

      // a ring reset clears the response outputs
      if (ring_reset_low > RING_GRACE) begin
        if (ring_checks_on && (ring_rsp_valid !== 1'b0 || ring_rsp_rdata !== 32'h0 || ring_rsp_error !== 1'b0)) begin
          fail($sformatf("ring response outputs not cleared by a ring reset: valid %b rdata 0x%08h error %b",
                         ring_rsp_valid, ring_rsp_rdata, ring_rsp_error));
        end
        ring_hold_rdata = 32'h0;
        ring_hold_error = 1'b0;
      end
      if (ring_state != 0) begin
        ring_state = 0;
        ring_result_lost = 1'b1;
        ring_result_error = 1'b0;
        ring_result_rdata = 0;
        ring_cmd_pending = 1'b0;
        ring_cmd_done = 1'b1;
      end
      ring_req_valid = 1'b0;
      return;
    end
    ring_reset_low = 0;
    if (!ring_checks_on) begin
      ring_req_valid = 1'b0;
      return;
    end

    // the ring domain leaves reset on a fixed edge after ring_rst_n rises
    if (ring_release_rcyc >= 0) begin
      longint edges;
      edges = rcyc - ring_release_rcyc;
      if (edges < RING_READY_EDGE && ring_req_ready !== 1'b0) begin
        fail($sformatf("ring_req_ready high after ring_clk edge %0d from the release of ring_rst_n, expected low until edge %0d",
                       edges, RING_READY_EDGE));
        ring_release_rcyc = -1;
      end else if (edges >= RING_READY_EDGE) begin
        if (ring_req_ready !== 1'b1) begin
          fail($sformatf("ring_req_ready %b after ring_clk edge %0d from the release of ring_rst_n, expected high",
                         ring_req_ready, edges));
        end
        ring_release_rcyc = -1;
      end
    end

    // response outputs hold the last response
    if (response) begin
      ring_hold_rdata = ring_rsp_rdata;
      ring_hold_error = ring_rsp_error;
    end else if (ring_rsp_rdata !== ring_hold_rdata || ring_rsp_error !== ring_hold_error) begin
      fail($sformatf("ring response outputs changed between responses: rdata 0x%08h error %b, last response 0x%08h error %b",
                     ring_rsp_rdata, ring_rsp_error, ring_hold_rdata, ring_hold_error));
      ring_hold_rdata = ring_rsp_rdata;
      ring_hold_error = ring_rsp_error;
    end

    case (ring_state)
      0, 1: begin
        if (response) begin
          fail("ring_rsp_valid with no access in progress");
        end
        if (ring_state == 0 && ring_cmd_pending) begin
          ring_state = 1;
        end
        if (ring_state == 1) begin
          ring_req_valid = 1'b1;
          ring_req_write = ring_cmd_write;
          ring_req_port = 3'(ring_cmd_port);
          ring_req_addr = 8'(ring_cmd_addr);
          ring_req_wdata = ring_cmd_wdata;
          if (ready) begin
            ring_state = 2;
            ring_wait = 0;
            ring_transfer_rcyc = rcyc + 1;
            ring_transfer_cyc = cyc;
          end
        end else begin
          ring_req_valid = 1'b0;
          ring_req_write = 1'(rnd.next());
          ring_req_addr = 8'(rnd.next());
        end
      end
      default: begin
        ring_req_valid = 1'b0;
        ring_req_wdata = rnd.next();
        if (ready) begin
          fail("ring_req_ready high while an access is in progress");
        end
        if (response) begin
          ring_result_rdata = ring_rsp_rdata;
          ring_result_error = ring_rsp_error;
          ring_result_lost = 1'b0;
          ring_last_length = int'(rcyc - ring_transfer_rcyc + 1);
          if (ring_last_length > ring_max_length) begin
            ring_max_length = ring_last_length;
          end
          if ((ring_cmd_write || ring_rsp_error) && ring_rsp_rdata !== 32'h0) begin
            fail($sformatf("ring_rsp_rdata 0x%08h on a %s", ring_rsp_rdata, ring_rsp_error ? "failed access" : "write"));
          end
          ring_state = 0;
          ring_cmd_pending = 1'b0;
          ring_cmd_done = 1'b1;
        end else begin
          ring_wait++;
          if (ring_wait > 2000) begin
            fail($sformatf("ring access to port %0d address 0x%02h hung", ring_cmd_port, ring_cmd_addr));
            ring_state = 0;
            ring_result_error = 1'b1;
            ring_result_lost = 1'b1;
            ring_cmd_pending = 1'b0;
            ring_cmd_done = 1'b1;
          end
        end
      end
    endcase
  endfunction

  // Processes
  task automatic clock_process();
    forever begin
      #(clk_period / 2.0);
      clk = ~clk;
    end
  endtask

  task automatic ring_clock_process();
    #(3.37);
    forever begin
      ring_clk = ~ring_clk;
      #(ring_period / 2.0);
    end
  endtask

  task automatic clk_process();
    forever begin
      @(posedge clk);
      cyc++;
      #(drive_delay);
      clk_step();
    end
  endtask

  task automatic ring_process();
    forever begin
      @(posedge ring_clk);
      rcyc++;
      #(ring_drive_delay);
      ring_step();
    end
  endtask

  task automatic watchdog();
    #(watchdog_ns);
    fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, watchdog_ns));
    $display("BENCH FAIL");
    $error("watchdog");
    $finish;
  endtask

  // Waiting in the test thread, between the edge and the bench's step
  task automatic cycles(int n);
    repeat (n) begin
      @(posedge clk);
    end
    #(clk_period * 0.1);
  endtask

  task automatic ring_cycles(int n);
    repeat (n) begin
      @(posedge ring_clk);
    end
    #(ring_period * 0.05);
  endtask

  // Register access
  task automatic ring_access(input bit write, input int port, input int addr, input bit [31:0] wdata,
                             output bit [31:0] rdata, output bit error, output bit lost);
    ring_cmd_write = write;
    ring_cmd_port = port;
    ring_cmd_addr = addr;
    ring_cmd_wdata = wdata;
    ring_result_lost = 1'b0;
    ring_result_error = 1'b0;
    ring_cmd_done = 1'b0;
    ring_cmd_pending = 1'b1;
    wait (ring_cmd_done == 1'b1);
    rdata = ring_result_rdata;
    error = ring_result_error;
    lost = ring_result_lost;
    ring_accesses++;
  endtask

  task automatic ring_read(int port, int addr, output bit [31:0] data);
    bit error;
    bit lost;
    ring_access(1'b0, port, addr, 32'h0, data, error, lost);
    if (error || lost) begin
      fail($sformatf("ring read of port %0d address 0x%02h %s", port, addr, lost ? "got no response" : "failed"));
    end
  endtask

  task automatic ring_write(int port, int addr, bit [31:0] data);
    bit [31:0] rdata;
    bit error;
    bit lost;
    ring_access(1'b1, port, addr, data, rdata, error, lost);
    if (error || lost) begin
      fail($sformatf("ring write of 0x%08h to port %0d address 0x%02h %s", data, port, addr,
                     lost ? "got no response" : "failed"));
    end
  endtask

  task automatic ring_expect(int port, int addr, bit [31:0] expected, bit [31:0] mask, string what);
    bit [31:0] data;
    ring_read(port, addr, data);
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("%s: port %0d register 0x%02h reads 0x%08h, expected 0x%08h (mask 0x%08h)",
                     what, port, addr, data, expected, mask));
    end
  endtask

  task automatic ring_expect_error(bit write, int port, int addr, bit [31:0] wdata, string what);
    bit [31:0] rdata;
    bit error;
    bit lost;
    ring_access(write, port, addr, wdata, rdata, error, lost);
    if (lost || !error) begin
      fail($sformatf("%s: %s of port %0d address 0x%02h did not fail", what, write ? "write" : "read", port, addr));
    end
    if (rdata !== 32'h0) begin
      fail($sformatf("%s: failed access returned data 0x%08h", what, rdata));
    end
  endtask

  task automatic cfg_write(int p, int index, bit [31:0] value);
    ring_write(p, POOL_RSV + index, value);
    cfg_ring[p][index] = value & cfg_mask[index];
  endtask

  task automatic port_enable(int p);
    cfg_core[p] = cfg_ring[p];
    sb.set_reservation(p, int'(cfg_core[p][2] & 32'h3f), int'((cfg_core[p][2] >> 8) & 32'h3f));
    open_allowed[p] = 1'b1;
    ring_write(p, CTRL, 32'h1);
  endtask

  task automatic port_disable(int p);
    ring_write(p, CTRL, 32'h0);
    open_allowed[p] = 1'b0;
    rx_close_cyc[p] = cyc + 2;
    tx_close_cyc[p] = cyc + 20;
  endtask

  task automatic enable_all();
    for (int p = 0; p < PORTS; p++) begin
      port_enable(p);
    end
    cycles(4);
  endtask

  task automatic core_reset_assert();
    rst_n = 1'b0;
    core_resets++;
    sb.core_reset_begin();
    framing_relaxed = 1'b1;
    reset_end_pending = 1'b0;
    for (int p = 0; p < PORTS; p++) begin
      open_allowed[p] = 1'b0;
      rx_close_cyc[p] = cyc + CORE_GRACE;
      tx_close_cyc[p] = cyc + CORE_GRACE;
      device_pending[p].delete();
      rx_queue[p][NDR].delete();
      rx_queue[p][DRS].delete();
    end
  endtask

  task automatic core_reset_release();
    rst_n = 1'b1;
    core_release_cyc = cyc;
    reset_end_cyc = cyc + CORE_GRACE;
    reset_end_pending = 1'b1;
  endtask

  // Release the core reset an even (parity 0) or odd number of clk periods after the power-on release,
  // which sets the slot phase against the ring clock
  task automatic core_reset_release_parity(int parity);
    int periods;
    periods = int'($ceil(($realtime - core_release_ns) / clk_period)) + 1;
    if ((periods % 2) != parity) begin
      periods++;
    end
    #(core_release_ns + real'(periods) * clk_period - $realtime);
    core_reset_release();
  endtask

  task automatic ring_reset_assert();
    ring_rst_n = 1'b0;
    ring_resets++;
    for (int p = 0; p < PORTS; p++) begin
      cfg_ring[p] = cfg_reset_value;
    end
  endtask

  task automatic ring_reset_release();
    ring_rst_n = 1'b1;
    ring_release_rcyc = rcyc;
  endtask

  // Minimum length of either reset: 4 ring_clk cycles, which is more than 16 clk cycles
  task automatic minimum_reset_wait();
    #(4.0 * ring_period + 0.01);
  endtask

  function automatic bit model_idle();
    if (sb.pending() != 0) begin
      return 1'b0;
    end
    for (int p = 0; p < PORTS; p++) begin
      if (rx_second_due[p] || device_pending[p].size() != 0) begin
        return 1'b0;
      end
      for (int c = 0; c < CLASSES; c++) begin
        if (rx_queue[p][c].size() != 0) begin
          return 1'b0;
        end
      end
    end
    return 1'b1;
  endfunction

  // Wait until every offered flit has left; report and drop what has not
  task automatic wait_idle(int timeout, string what);
    int waited;
    waited = 0;
    while (!model_idle() && waited < timeout) begin
      cycles(1);
      waited++;
    end
    if (!model_idle()) begin
      for (int p = 0; p < PORTS; p++) begin
        for (int c = 0; c < CLASSES; c++) begin
          if (rx_queue[p][c].size() != 0) begin
            fail($sformatf("%s: port %0d still holds %0d %s flits that were never taken (rx_ready %b)",
                           what, p, rx_queue[p][c].size(), class_name(c), rx_ready[p]));
            rx_queue[p][c].delete();
          end
        end
        if (device_pending[p].size() != 0) begin
          note($sformatf("%s: device at port %0d still holds %0d responses", what, p, device_pending[p].size()));
          device_pending[p].delete();
        end
      end
      void'(sb.report_missing(what));
      drain_model_errors();
    end
    cycles(4);
  endtask

  task automatic wait_delivered(psb_flit f, int timeout, string what);
    int waited;
    waited = 0;
    while (f.state != DELIVERED && waited < timeout) begin
      cycles(1);
      waited++;
    end
    if (f.state != DELIVERED) begin
      fail($sformatf("%s: %s not delivered within %0d cycles", what, f.describe(), timeout));
    end
  endtask

  task automatic wait_arrived(psb_flit f, int timeout, string what);
    int waited;
    waited = 0;
    while (f.arrived < 0 && waited < timeout) begin
      cycles(1);
      waited++;
    end
    if (f.arrived < 0) begin
      fail($sformatf("%s: %s not taken within %0d cycles (rx_ready %b)", what, f.describe(), timeout, rx_ready[f.src]));
    end
  endtask

  // Defaults of every agent; tests change what they need before enabling ports
  task automatic agents_default();
    for (int p = 0; p < PORTS; p++) begin
      rx_offer_pct[p] = 100;
      rx_junk_pct[p] = 0;
      sink_delay_min[p] = 0;
      sink_delay_max[p] = 4;
      sink_return_pct[p] = 100;
      device_delay_min[p] = 4;
      device_delay_max[p] = 24;
      device_in_order[p] = 1'b0;
      device_hold[p] = 1'b0;
      device_silent[p] = 1'b0;
      gen_on[p] = 1'b0;
      gen_rate[p] = 100;
      gen_dests[p] = 8'hff;
      gen_rwd_pct[p] = 50;
      gen_nocpl_pct[p] = 0;
      gen_lines[p] = 0;
      gen_base[p] = 40'h5a_1000_0000 + (40'(p) << 24);
      gen_backlog[p] = 4;
      gen_count[p] = -1;
      for (int c = 0; c < CLASSES; c++) begin
        sink_buffers[p][c] = 16;
        sink_hold[p][c] = 1'b0;
      end
      sink_stray[p] = 1'b0;
    end
  endtask

  // Power-on: both resets, the core released first so that CORE_RESET_SEEN reads 0 afterwards
  task automatic start_up();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(5.0 * ring_period);
    checks_on = 1'b1;
    ring_checks_on = 1'b1;
    #(5.0 * ring_period);
    rst_n = 1'b1;
    core_release_ns = $realtime;
    core_release_cyc = cyc;
    reset_end_cyc = cyc + CORE_GRACE;
    reset_end_pending = 1'b1;
    #(8.0 * ring_period);
    ring_reset_release();
    ring_cycles(2);
  endtask

  function automatic void set_generators(bit on);
    for (int p = 0; p < PORTS; p++) begin
      gen_on[p] = on;
    end
  endfunction

  // A random host map with two hosts a port, the same at every port
  task automatic random_host_map(output bit [31:0] low, output bit [31:0] high);
    int ports [16];
    for (int i = 0; i < 16; i++) begin
      ports[i] = i % 8;
    end
    for (int i = 15; i > 0; i--) begin
      int j;
      int swap;
      j = rnd.range(0, i);
      swap = ports[i];
      ports[i] = ports[j];
      ports[j] = swap;
    end
    low = 0;
    high = 0;
    for (int k = 0; k < 8; k++) begin
      low |= 32'(ports[k]) << (3 * k);
      high |= 32'(ports[8 + k]) << (3 * k);
    end
  endtask

  function automatic int live_count(int src, int cls);
    int count;
    count = 0;
    foreach (sb.live[id]) begin
      if (sb.live[id].src == src && sb.live[id].cls == cls) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic bit [31:0] bist_value(bit busy, bit done, bit failed, bit refused);
    return {28'h0, refused, failed, done, busy};
  endfunction

  // Poll a port's BIST register until DONE; returns the last value and the clk cycle of the last busy read
  task automatic bist_wait(int p, int max_reads, output bit [31:0] value, output longint last_busy_cyc);
    last_busy_cyc = -1;
    value = 0;
    for (int i = 0; i < max_reads; i++) begin
      ring_read(p, BIST, value);
      if (value[0]) begin
        last_busy_cyc = ring_transfer_cyc;
      end
      if (value[1]) begin
        return;
      end
      ring_cycles(10);
    end
    fail($sformatf("BIST of port %0d not done after %0d reads (BIST 0x%08h)", p, max_reads, value));
  endtask

  task automatic mbist_pin_start(int timeout, bit expect_fail);
    int waited;
    mbist_start = 1'b1;
    cycles(8);
    mbist_start = 1'b0;
    waited = 0;
    while (mbist_done !== 1'b1 && waited < timeout) begin
      cycles(1);
      waited++;
    end
    if (mbist_done !== 1'b1) begin
      fail($sformatf("mbist_done not high %0d cycles after a rising edge of mbist_start", timeout));
    end else begin
      note($sformatf("memory BIST from the pin finished after %0d cycles", waited));
    end
    if (mbist_fail !== expect_fail) begin
      fail($sformatf("mbist_fail %b after the test, expected %b", mbist_fail, expect_fail));
    end
  endtask

  // Wait until no port has taken a flit for a while
  task automatic wait_settled(int timeout);
    int taken;
    int waited;
    waited = 0;
    do begin
      taken = sb.arrivals;
      cycles(60);
      waited += 60;
    end while (sb.arrivals != taken && waited < timeout);
  endtask

  // Every port offers flits of one class to port p+shift, whose link layer holds that class's credits
  task automatic fill_class(int cls, int shift, int count, bit nocpl = 1'b0);
    for (int p = 0; p < PORTS; p++) begin
      sink_hold[p][cls] = 1'b1;
    end
    for (int p = 0; p < PORTS; p++) begin
      int d;
      d = (p + shift) % PORTS;
      for (int i = 0; i < count; i++) begin
        if (cls == REQ || cls == RWD) begin
          void'(new_request(p, cls, pick_host(d, p), d, fresh_line(p), nocpl));
        end else begin
          void'(new_completion(p, cls, pick_host(p, d), 16'h8000 + fill_tag));
          fill_tag++;
        end
      end
    end
    wait_settled(3000);
  endtask

  // Lines (or tracker entries) that each port holds for a stalled class
  task automatic expect_held(int cls, int expected [PORTS], bit entries, string what);
    for (int p = 0; p < PORTS; p++) begin
      int held;
      held = entries ? sb.open_requests_at(p, cls) : live_count(p, cls);
      if (held != expected[p]) begin
        string unit;
        unit = entries ? "tracker entries" : "lines";
        fail($sformatf("%s: port %0d holds %0d %s %s, expected %0d (tracker entries of REQ %0d, RWD %0d, rx_ready %b)",
                       what, p, held, class_name(cls), unit, expected[p], sb.open_requests_at(p, REQ),
                       sb.open_requests_at(p, RWD), rx_ready[p]));
      end
      if (rx_queue[p][cls].size() == 0) begin
        fail($sformatf("%s: port %0d took every %s offered", what, p, class_name(cls)));
      end
    end
  endtask

  function automatic int pool_reserved(int p, int cls);
    return int'((cfg_core[p][0] >> (8 * cls)) & 32'hff);
  endfunction

  function automatic int pool_shared(int p);
    return int'(cfg_core[p][1] & 32'h1ff);
  endfunction

  task automatic release_class(int cls);
    for (int p = 0; p < PORTS; p++) begin
      sink_hold[p][cls] = 1'b0;
    end
  endtask

  // One class fills its reservation and the shared pool of every port, a second class then only its
  // reservation; both drain again. With full set, REQ and then RWD take their reserved lines in
  // between, which with the reset configuration holds every line of the store. Flits that leave on
  // credits returned earlier must not keep tracker entries that the count below leaves out, so the
  // REQs get no completion, the RWDs' NDRs come back before the second class stalls, and the RWDs
  // come last because their entries are freed late and may leave reserved ones unused.
  task automatic pool_round(int first, int second, int shift, int lines_port, bit full = 1'b0);
    int first_lines [PORTS];
    int second_lines [PORTS];
    int request_lines [PORTS][2];
    int most;
    for (int p = 0; p < PORTS; p++) begin
      int shared_entries;
      first_lines[p] = pool_reserved(p, first) + pool_shared(p);
      second_lines[p] = pool_reserved(p, second);
      shared_entries = TRACKER_ENTRIES - sb.reserved[p][REQ] - sb.reserved[p][RWD];
      request_lines[p][REQ] = pool_reserved(p, REQ);
      if (request_lines[p][REQ] > sb.reserved[p][REQ] + shared_entries) begin
        request_lines[p][REQ] = sb.reserved[p][REQ] + shared_entries;
      end
      if (request_lines[p][REQ] > sb.reserved[p][REQ]) begin
        shared_entries -= request_lines[p][REQ] - sb.reserved[p][REQ];
      end
      request_lines[p][RWD] = pool_reserved(p, RWD);
      if (request_lines[p][RWD] > sb.reserved[p][RWD] + shared_entries) begin
        request_lines[p][RWD] = sb.reserved[p][RWD] + shared_entries;
      end
      if (!full) begin
        request_lines[p][REQ] = 0;
        request_lines[p][RWD] = 0;
      end
    end
    most = 0;
    for (int p = 0; p < PORTS; p++) begin
      most = (first_lines[p] > most) ? first_lines[p] : most;
    end
    fill_class(first, shift, most + 40);
    expect_held(first, first_lines, 1'b0, "pool of one class full");
    if (full) begin
      for (int c = REQ; c <= RWD; c++) begin
        int held [PORTS];
        for (int p = 0; p < PORTS; p++) begin
          held[p] = request_lines[p][c];
        end
        fill_class(c, shift + 3 - c, held[0] + 40, c == REQ);
        expect_held(c, held, 1'b0, "reserved request lines with the shared pool full");
      end
    end
    fill_class(second, shift + 1, second_lines[0] + 24);
    expect_held(second, second_lines, 1'b0, "reserved lines with the shared pool full");
    expect_held(first, first_lines, 1'b0, "pool of one class full");
    for (int i = 0; i < 2; i++) begin
      int p;
      p = (lines_port + 4 * i) % PORTS;
      ring_expect(p, LINES, 32'(first_lines[p] + second_lines[p] + request_lines[p][REQ] + request_lines[p][RWD]),
                  32'h1ff, full ? "lines held with every class stalled" : "lines held with two classes stalled");
    end
    release_class(first);
    release_class(second);
    if (full) begin
      release_class(REQ);
      release_class(RWD);
    end
    wait_idle(6000, "pools drained");
    ring_expect(lines_port, LINES, 32'h0, 32'h1ff, "lines after the pools drained");
  endtask

  // All-to-all traffic in every class through link layers with one or two credits a class
  task automatic credit_round(int length);
    for (int p = 0; p < PORTS; p++) begin
      gen_on[p] = 1'b1;
      gen_rate[p] = 100;
      gen_dests[p] = 8'hff;
      gen_rwd_pct[p] = 50;
      gen_nocpl_pct[p] = 10;
      gen_backlog[p] = 4;
    end
    cycles(length);
    set_generators(1'b0);
    wait_idle(8000, "all-to-all traffic on one or two credits");
  endtask

  // Port 0 offers requests of one class to port dest, whose link layer holds that class's credits;
  // once nothing more is taken, exactly expected of them must be in the block
  task automatic stall_count(int cls, int dest, bit nocpl, int count, int expected, string what);
    int held;
    sink_hold[dest][cls] = 1'b1;
    for (int i = 0; i < count; i++) begin
      void'(new_request(0, cls, pick_host(dest, 0), dest, fresh_line(0), nocpl));
    end
    wait_settled(3000);
    held = live_count(0, cls);
    if (held != expected) begin
      fail($sformatf("%s: port 0 holds %0d %s flits, expected %0d", what, held, class_name(cls), expected));
    end
    if (rx_queue[0][cls].size() == 0) begin
      fail($sformatf("%s: port 0 took every %s offered", what, class_name(cls)));
    end
  endtask

  // Disable an idle port and time the fall of tx_active against the last slot with rx_ready high
  task automatic port_disable_timed(int p);
    longint gap;
    tx_fall_cyc[p] = -1;
    port_disable(p);
    cycles(30);
    gap = tx_fall_cyc[p] - rx_high_cyc[p];
    if (tx_fall_cyc[p] < 0) begin
      fail($sformatf("tx_active of port %0d did not fall after a disable", p));
    end else if (gap != DRAIN_GAP && gap != DRAIN_GAP + 1) begin
      fail($sformatf("tx_active of port %0d first low %0d cycles after the last cycle with rx_ready high, expected %0d or %0d",
                     p, gap, DRAIN_GAP, DRAIN_GAP + 1));
    end
  endtask

  // ------------------------------------------------------------------------------------------
  // Sustained workload: host ports 0 to 3 each paired with device port 4 to 7
  task automatic test_workload();
    real window_ns;
    real lowest;
    real start_ns;
    real end_ns;
    agents_default();
    for (int p = 0; p < PORTS; p++) begin
      sink_delay_min[p] = 0;
      sink_delay_max[p] = 1;
      for (int c = 0; c < CLASSES; c++) begin
        sink_buffers[p][c] = 32;
      end
      device_delay_min[p] = 2;
      device_delay_max[p] = 4;
      device_in_order[p] = 1'b1;
    end
    iopass_pct = 100;
    start_up();
    enable_all();
    for (int p = 0; p < 4; p++) begin
      gen_on[p] = 1'b1;
      gen_rate[p] = 100;
      gen_dests[p] = 8'(1 << (p + 4));
      gen_rwd_pct[p] = 50;
      gen_backlog[p] = 6;
    end
    cycles(400);
    window_end = 64'h7fff_ffff_ffff_0000;
    window_start = cyc;
    start_ns = $realtime;
    cycles(2000);
    window_end = cyc;
    end_ns = $realtime;
    set_generators(1'b0);
    wait_idle(4000, "workload drain");

    window_ns = real'(window_end - window_start) * clk_period;
    lowest = 1.0e9;
    for (int p = 0; p < PORTS; p++) begin
      real rx_rate;
      real tx_rate;
      rx_rate = real'(window_rx[p]) * 64.0 / window_ns;
      tx_rate = real'(window_tx[p]) * 64.0 / window_ns;
      $display("workload: port %0d receives %0d flits (%0.2f GB/s), sends %0d flits (%0.2f GB/s)",
               p, window_rx[p], rx_rate, window_tx[p], tx_rate);
      if (rx_rate < lowest) begin
        lowest = rx_rate;
      end
      if (tx_rate < lowest) begin
        lowest = tx_rate;
      end
    end
    $display("FIGURE port_gbps %0.2f", lowest);
    $display("FIGURE workload_start_ns %0.1f", start_ns);
    $display("FIGURE workload_end_ns %0.1f", end_ns);
  endtask

  // ------------------------------------------------------------------------------------------
  // Random mixed traffic with hazards, reordering devices, random credit return and gaps
  task automatic test_random();
    bit [31:0] low;
    bit [31:0] high;
    int p;
    int c;
    agents_default();
    start_up();

    random_host_map(low, high);
    for (int q = 0; q < PORTS; q += 2) begin
      cfg_write(q, 3, low);
      cfg_write(q, 4, high);
    end
    for (int i = 0; i < 3; i++) begin
      int rsv [4];
      p = rnd.range(0, 7);
      for (int k = 0; k < 4; k++) begin
        rsv[k] = rnd.range(2, 16);
      end
      cfg_write(p, 0, {8'(rsv[3]), 8'(rsv[2]), 8'(rsv[1]), 8'(rsv[0])});
      cfg_write(p, 1, 32'(rnd.range(48, 192)));
      cfg_write(p, 2, {18'h0, 6'(rnd.range(2, 12)), 2'h0, 6'(rnd.range(2, 12))});
    end

    for (int q = 0; q < PORTS; q++) begin
      sink_delay_min[q] = rnd.range(0, 4);
      sink_delay_max[q] = sink_delay_min[q] + rnd.range(0, 40);
      sink_return_pct[q] = rnd.range(40, 100);
      for (int k = 0; k < CLASSES; k++) begin
        sink_buffers[q][k] = rnd.range(2, 16);
      end
      device_delay_min[q] = rnd.range(2, 10);
      device_delay_max[q] = device_delay_min[q] + rnd.range(0, 80);
      device_in_order[q] = rnd.chance(30);
      rx_offer_pct[q] = rnd.range(60, 100);
      rx_junk_pct[q] = rnd.range(0, 8);
      gen_rate[q] = rnd.range(30, 100);
      gen_rwd_pct[q] = rnd.range(30, 60);
      gen_nocpl_pct[q] = rnd.range(0, 15);
      gen_lines[q] = (q % 4 == 3) ? 0 : rnd.range(2, 6);
      gen_base[q] = 40'({rnd.next(), rnd.next()});
      gen_backlog[q] = rnd.range(2, 5);
    end
    iopass_pct = 50;
    enable_all();
    set_generators(1'b1);
    cycles(2000);

    // one class of one port held back for a while
    p = rnd.range(0, 7);
    c = rnd.range(0, 3);
    note($sformatf("link layer of port %0d holds %s credits", p, class_name(c)));
    sink_hold[p][c] = 1'b1;
    cycles(300);
    sink_hold[p][c] = 1'b0;
    cycles(1000);
    set_generators(1'b0);
    wait_idle(8000, "random drain");

    for (int q = 0; q < PORTS; q++) begin
      ring_expect(q, UNMATCHED, 32'h0, 32'hffff, "every completion matched its request");
    end
    ring_expect(rnd.range(0, 7), LINES, 32'h0, 32'h1ff, "no line held after the drain");
  endtask

  // ------------------------------------------------------------------------------------------
  // Latency of single flits into empty queues, offered in both slot phases
  task automatic test_latency();
    int offered_late;
    agents_default();
    for (int p = 0; p < PORTS; p++) begin
      device_silent[p] = 1'b1;
    end
    start_up();
    enable_all();
    cycles(20);
    latency_max = 0;
    latency_min = 1000;
    offered_late = 0;
    for (int s = 0; s < PORTS; s++) begin
      for (int d = 0; d < PORTS; d++) begin
        for (int phase = 0; phase < 2; phase++) begin
          int cls;
          int host;
          psb_flit f;
          int waited;
          cls = (s + d + phase) % CLASSES;
          waited = 0;
          while (!(last_ready_cyc >= 0 && ((cyc - last_ready_cyc) % 2) == phase) && waited < 8) begin
            cycles(1);
            waited++;
          end
          if (cls < 2) begin
            f = new_request(s, cls, pick_host(d, s), d, fresh_line(s), 1'b0);
          end else begin
            host = pick_host(s, d);
            f = new_completion(s, cls, host, next_tag[host]);
            next_tag[host]++;
          end
          f.measure = 1'b1;
          wait_delivered(f, 200, "latency");
          if (f.arrived >= 0 && f.offered >= 0) begin
            if (f.arrived != f.offered + phase) begin
              fail($sformatf("%s offered at edge %0d in slot phase %0d, taken at edge %0d",
                             f.describe(), f.offered, phase, f.arrived));
            end
            if (f.arrived != f.offered) begin
              offered_late++;
            end
          end
          cycles(6);
        end
      end
    end
    if (offered_late == 0) begin
      fail("no flit was offered in the second cycle of a slot");
    end
    note($sformatf("latency over %0d flits: %0d to %0d cycles, %0d offered in the second cycle of a slot",
                   latency_count, latency_min, latency_max, offered_late));
    $display("FIGURE latency_cycles %0d", latency_max);
  endtask

  // ------------------------------------------------------------------------------------------
  // Credit, pool and tracker exhaustion
  task automatic test_exhaust();
    psb_flit flits [$];
    int drs_held;
    int rwd_open;
    agents_default();
    for (int p = 0; p < PORTS; p++) begin
      sink_delay_min[p] = 2;
      sink_delay_max[p] = 24;
      for (int c = 0; c < CLASSES; c++) begin
        sink_buffers[p][c] = 1 + (p + c) % 2;
      end
    end
    for (int c = 0; c < CLASSES; c++) begin
      sink_buffers[5][c] = 2;
      sink_buffers[1][c] = 1;
    end
    sink_delay_min[5] = 8;
    sink_delay_max[5] = 40;
    sink_delay_min[1] = 4;
    sink_delay_max[1] = 30;
    start_up();
    enable_all();
    credit_round(600);

    // isolated flits and short bursts through ports with one or two credits a class
    for (int i = 0; i < 60; i++) begin
      int burst;
      burst = (i % 8 == 7) ? 3 : 1;
      for (int b = 0; b < burst; b++) begin
        void'(new_request(1, rnd.chance(50) ? RWD : REQ, pick_host(5, 1), 5, fresh_line(1), 1'b0));
      end
      if (i % 3 == 0) begin
        void'(new_request(0, rnd.chance(50) ? RWD : REQ, pick_host(5, 0), 5, fresh_line(0), 1'b0));
      end
      cycles(rnd.range(0, 50));
    end
    wait_idle(5000, "few credits");

    // again with the slot phase moved by one cycle against the ring clock
    core_reset_assert();
    minimum_reset_wait();
    core_reset_release_parity(1);
    ring_cycles(6);
    enable_all();
    credit_round(600);

    // pools of every port filled and drained twice, with the link layers' usual buffers
    core_reset_assert();
    minimum_reset_wait();
    core_reset_release_parity(0);
    agents_default();
    ring_cycles(6);
    enable_all();
    pool_round(DRS, NDR, 3, 3, 1'b1);
    pool_round(NDR, DRS, 5, 1);

    // DRS from port 0 towards port 3, whose link layer holds DRS credits, with two DRS to port 2 among
    // them every eight lines; those leave at once and free two lines among held ones, which the next
    // takes must find (lines are taken lowest first, so they land on lines 8k+4 and 8k+5)
    begin
      int leaving;
      sink_hold[3][DRS] = 1'b1;
      leaving = sink_returned[3][DRS] - sink_received[3][DRS];
      for (int i = 0; i < leaving + 168; i++) begin
        if (i >= leaving && (i - leaving) % 8 == 4) begin
          void'(new_completion(0, DRS, pick_host(0, 2), 16'he000 + 2 * i));
          void'(new_completion(0, DRS, pick_host(0, 2), 16'he001 + 2 * i));
        end
        void'(new_completion(0, DRS, pick_host(0, 3), 16'he400 + i));
      end
      wait_settled(3000);
      if (live_count(0, DRS) != 168) begin
        fail($sformatf("port 0 holds %0d DRS lines towards a stalled port, expected 168", live_count(0, DRS)));
      end
      sink_hold[3][DRS] = 1'b0;
      wait_idle(4000, "lines freed among held ones");
    end

    // fill the DRS share of port 5's pool towards port 2, whose link layer holds DRS credits
    sink_hold[2][DRS] = 1'b1;
    for (int i = 0; i < 240; i++) begin
      void'(new_completion(5, DRS, pick_host(5, 2), 16'hc000 + i));
    end
    cycles(600);
    drs_held = live_count(5, DRS);
    if (drs_held != 16 + 192) begin
      fail($sformatf("port 5 holds %0d DRS lines towards a stalled port, expected its 16 reserved and 192 shared", drs_held));
    end
    if (rx_queue[5][DRS].size() == 0) begin
      fail("port 5 took every DRS although its pool share was full");
    end
    ring_expect(5, LINES, 32'(16 + 192), 32'h1ff, "lines held with the DRS pool full");

    // NDR and REQ from port 5 still move on their reserved lines
    flits.delete();
    for (int i = 0; i < 30; i++) begin
      flits.push_back(new_completion(5, NDR, pick_host(5, 3), 16'hd000 + i));
    end
    for (int i = 0; i < 10; i++) begin
      flits.push_back(new_request(5, REQ, pick_host(6, 5), 6, fresh_line(5), 1'b0));
    end
    foreach (flits[i]) begin
      wait_delivered(flits[i], 800, "reserved lines with the shared pool full");
    end
    if (live_count(5, DRS) != drs_held) begin
      fail("DRS lines moved while port 2 held its DRS credits");
    end
    sink_hold[2][DRS] = 1'b0;
    wait_idle(8000, "pool fill");

    // one device withholds RWD credits; reads to another device keep flowing
    sink_hold[4][RWD] = 1'b1;
    for (int i = 0; i < 60; i++) begin
      void'(new_request(0, RWD, pick_host(4, 0), 4, fresh_line(0), 1'b0));
    end
    cycles(300);
    rwd_open = sb.open_requests_at(0, RWD);
    if (rwd_open != TRACKER_ENTRIES - 8) begin
      fail($sformatf("port 0 holds %0d RWD tracker entries with RWD stalled, expected 8 reserved and %0d shared",
                     rwd_open, TRACKER_ENTRIES - 16));
    end
    flits.delete();
    for (int i = 0; i < 30; i++) begin
      flits.push_back(new_request(0, REQ, pick_host(5, 0), 5, fresh_line(0), 1'b0));
    end
    foreach (flits[i]) begin
      wait_delivered(flits[i], 800, "reads past a stalled write class");
    end
    begin
      int waited;
      waited = 0;
      while (sb.open_requests_at(0, REQ) != 0 && waited < 800) begin
        cycles(1);
        waited++;
      end
      if (sb.open_requests_at(0, REQ) != 0) begin
        fail("reads at port 0 did not complete while RWD was stalled");
      end
    end
    if (sb.open_requests_at(0, RWD) != rwd_open) begin
      fail("RWD entries moved while port 4 held its RWD credits");
    end
    sink_hold[4][RWD] = 1'b0;
    wait_idle(8000, "tracker exhaustion");

    // 5 entries reserved for REQ and none for RWD: RWD takes every shared entry, REQ then its reservation
    port_disable(0);
    cfg_write(0, 2, 32'h0000_0005);
    port_enable(0);
    stall_count(RWD, 4, 1'b0, 60, TRACKER_ENTRIES - 5, "RWD on the shared tracker entries");
    stall_count(REQ, 5, 1'b1, 30, 5, "REQ on its 5 reserved tracker entries");
    sink_hold[4][RWD] = 1'b0;
    sink_hold[5][REQ] = 1'b0;
    wait_idle(4000, "tracker reservations");

    // nocpl REQs in every tracker entry, twice, so that an entry not freed at the grant shows
    for (int round = 0; round < 2; round++) begin
      stall_count(REQ, 5, 1'b1, TRACKER_ENTRIES + 24, TRACKER_ENTRIES, "nocpl REQs in every tracker entry");
      sink_hold[5][REQ] = 1'b0;
      wait_idle(4000, "nocpl REQs in every tracker entry");
    end

    // RWD on a line pool of 4 reserved and 8 shared lines, fewer than its tracker entries
    port_disable(0);
    cfg_write(0, 0, 32'h1010_0410);
    cfg_write(0, 1, 32'd8);
    port_enable(0);
    stall_count(RWD, 4, 1'b0, 40, 12, "RWD on a small line pool");
    ring_expect(0, LINES, 32'd12, 32'h1ff, "lines held by RWD on a small line pool");
    sink_hold[4][RWD] = 1'b0;
    wait_idle(4000, "RWD on a small line pool");
  endtask

  // ------------------------------------------------------------------------------------------
  // Directed ordering cases on one host and line
  task automatic test_hazard();
    int host;
    bit [39:0] line;
    psb_flit w1;
    psb_flit w2;
    psb_flit r1;
    psb_flit r2;
    psb_flit flits [$];
    longint first;
    longint last;
    agents_default();
    for (int p = 0; p < PORTS; p++) begin
      device_delay_min[p] = 2;
      device_delay_max[p] = 4;
    end
    start_up();
    enable_all();
    host = pick_host(4, 0);

    // two writes to one line then a read; the second write completes late
    line = fresh_line(0);
    w1 = new_request(0, RWD, host, 4, line, 1'b0);
    w1.response_delay = 8;
    w2 = new_request(0, RWD, host, 4, line, 1'b0);
    w2.response_delay = 300;
    wait_arrived(w2, 100, "second write");
    r1 = new_request(0, REQ, host, 4, line, 1'b0);
    wait_idle(2000, "two writes then a read");
    if (r1.sent >= 0 && r1.sent <= w2.completed) begin
      fail($sformatf("read left at edge %0d, before the NDR of the second write left at edge %0d", r1.sent, w2.completed));
    end
    if (w2.sent >= 0 && w2.sent <= w1.completed) begin
      fail($sformatf("second write left at edge %0d, before the NDR of the first left at edge %0d", w2.sent, w1.completed));
    end

    // a read arriving around the cycle in which the write it would wait on completes
    for (int variant = 0; variant < 2; variant++) begin
      for (int delta = 0; delta < 26; delta++) begin
        line = fresh_line(0);
        device_hold[4] = 1'b1;
        w1 = new_request(0, RWD, host, 4, line, 1'b0);
        w1.response_delay = 0;
        r1 = null;
        if (variant == 1) begin
          wait_arrived(w1, 100, "write ahead of the sweep");
          r1 = new_request(0, REQ, host, 4, line, 1'b0);
        end
        wait_delivered(w1, 300, "write ahead of the sweep");
        if (r1 != null) begin
          wait_arrived(r1, 300, "read held on the write");
        end
        cycles(2);
        device_hold[4] = 1'b0;
        cycles(delta);
        r2 = new_request(0, REQ, host, 4, line, 1'b0);
        wait_idle(800, $sformatf("read %0d cycles after the write's NDR was released", delta));
        if (r1 != null && r1.sent >= 0 && r2.sent >= 0 && r2.sent < r1.sent) begin
          fail($sformatf("later read (edge %0d) left before the read held on the write (edge %0d)", r2.sent, r1.sent));
        end
      end
    end

    // alternating write and read of the same line at full rate
    flits.delete();
    for (int i = 0; i < 100; i++) begin
      line = fresh_line(0);
      flits.push_back(new_request(0, RWD, host, 4, line, 1'b0));
      flits.push_back(new_request(0, REQ, host, 4, line, 1'b0));
    end
    rx_rotate[0] = REQ;
    wait_idle(5000, "alternating writes and reads");
    first = flits[0].arrived;
    last = flits[flits.size() - 1].arrived;
    if (first >= 0 && last > first) begin
      note($sformatf("alternating writes and reads of one line were taken at %0.2f flits a slot",
                     real'(flits.size() - 1) * 2.0 / real'(last - first)));
    end

    // writes to a quarter of the tracker's lines, three reads of each, so that every entry is taken,
    // then the NDRs back to back
    flits.delete();
    device_hold[4] = 1'b1;
    begin
      int count;
      bit [39:0] lines [$];
      count = TRACKER_ENTRIES / 4;
      for (int i = 0; i < count; i++) begin
        lines.push_back(fresh_line(0));
        flits.push_back(new_request(0, RWD, host, 4, lines[i], 1'b0));
      end
      for (int i = 0; i < count; i++) begin
        wait_arrived(flits[i], 100, "writes ahead of held reads");
      end
      for (int k = 0; k < 3; k++) begin
        for (int i = 0; i < count; i++) begin
          flits.push_back(new_request(0, REQ, host, 4, lines[i], 1'b0));
        end
      end
      for (int i = 0; i < count; i++) begin
        wait_delivered(flits[i], 800, "writes ahead of held reads");
      end
      for (int i = count; i < flits.size(); i++) begin
        wait_arrived(flits[i], 800, "reads held on writes, filling the tracker");
      end
      cycles(40);
      for (int i = count; i < flits.size(); i++) begin
        if (flits[i].sent >= 0) begin
          fail($sformatf("%s left before its write completed", flits[i].describe()));
        end
      end
    end
    device_hold[4] = 1'b0;
    wait_idle(3000, "held reads released by back-to-back NDRs");

    // REQ with nocpl, more of them than tracker entries, then ordinary reads
    for (int i = 0; i < 60; i++) begin
      void'(new_request(0, REQ, host, 4, fresh_line(0), 1'b1));
    end
    for (int i = 0; i < 20; i++) begin
      void'(new_request(0, REQ, host, 4, fresh_line(0), 1'b0));
    end
    wait_idle(3000, "nocpl reads beyond the tracker size");
    if (sb.open_requests_at(0, REQ) != 0 || sb.open_requests_at(0, RWD) != 0) begin
      fail("requests of port 0 still open after the hazard cases");
    end
  endtask

  // ------------------------------------------------------------------------------------------
  task automatic traffic_on(int rate);
    for (int p = 0; p < PORTS; p++) begin
      gen_on[p] = 1'b1;
      gen_rate[p] = rate;
      gen_rwd_pct[p] = 40;
      gen_lines[p] = 6;
      gen_backlog[p] = 3;
      rx_junk_pct[p] = 3;
    end
    iopass_pct = 60;
  endtask

  task automatic wait_mid_flit();
    bit found;
    found = 1'b0;
    for (int i = 0; i < 200 && !found; i++) begin
      cycles(1);
      for (int p = 0; p < PORTS; p++) begin
        if (rx_second_due[p]) begin
          found = 1'b1;
        end
      end
    end
    if (!found) begin
      fail("no flit in transfer to reset in");
    end
  endtask

  // Core reset alone, mid-traffic and mid-flit, then re-enable
  task automatic test_reset_core();
    bit [31:0] high;
    bit [31:0] status;
    bit [31:0] rdata;
    bit error;
    bit lost;
    int length;
    agents_default();
    start_up();

    // hosts 8 to 15 moved to other ports, and a smaller shared pool, both kept by a core reset
    high = 0;
    for (int k = 0; k < 8; k++) begin
      high |= 32'(7 - k) << (3 * k);
    end
    for (int p = 0; p < PORTS; p++) begin
      cfg_write(p, 4, high);
      cfg_write(p, 1, 32'd176);
    end
    enable_all();
    traffic_on(70);
    cycles(500);

    for (int k = 0; k < 2; k++) begin
      wait_mid_flit();
      if (k == 1) begin
        #(clk_period);
      end

      // link layers return credits through the reset and until the enable; all are dropped
      for (int p = 0; p < PORTS; p++) begin
        sink_stray[p] = 1'b1;
      end
      core_reset_assert();
      minimum_reset_wait();
      core_reset_release();
      ring_read(0, STATUS, status);
      if (!status[0]) begin
        fail($sformatf("STATUS of port 0 reads 0x%08h after a core reset, CORE_RESET_SEEN clear", status));
      end
      ring_expect(3 + 4 * k, HOSTMAP_HI, high, 32'hff_ffff, "host map kept through a core reset");
      ring_expect(6 - 4 * k, POOL_SHARED, 32'd176, 32'h1ff, "shared pool kept through a core reset");
      ring_expect(5, CTRL, 32'h0, 32'h1, "core reset clears ENABLE");
      enable_all();
      for (int p = 0; p < PORTS; p++) begin
        sink_stray[p] = 1'b0;
      end
      cycles(300);
    end

    // a long core reset: core registers fail, ring registers answer
    core_reset_assert();
    ring_cycles(6);
    ring_expect_error(1'b0, 2, CTRL, 32'h0, "CTRL read during a core reset");
    ring_expect_error(1'b1, 5, CTRL, 32'h1, "CTRL write during a core reset");
    ring_expect_error(1'b0, 3, BIST, 32'h0, "BIST read during a core reset");
    ring_expect_error(1'b1, 6, UNMATCHED, 32'h1, "UNMATCHED write during a core reset");
    ring_expect(2, STATUS, 32'h3, 32'h3, "STATUS during a core reset");
    ring_expect(7, POOL_SHARED, 32'd176, 32'h1ff, "ring register during a core reset");
    core_reset_release();
    ring_cycles(6);

    // a core reset in each ring cycle of an access to a core register
    ring_expect(6, CTRL, 32'h0, 32'h3, "CTRL after a core reset");
    length = ring_last_length;
    for (int k = 0; k <= length + 2; k++) begin
      fork
        ring_access(1'b0, 6, CTRL, 32'h0, rdata, error, lost);
        begin
          wait (ring_state == 2);
          ring_cycles(k);
          core_reset_assert();
          minimum_reset_wait();
          core_reset_release();
        end
      join
      if (lost) begin
        fail($sformatf("core reset %0d ring cycles into an access lost the access", k));
      end else if (!error && rdata !== 32'h0) begin
        fail($sformatf("CTRL read %0d ring cycles before a core reset returned 0x%08h", k, rdata));
      end
      ring_cycles(4);
      ring_expect(6, CTRL, 32'h0, 32'h3, $sformatf("CTRL after a core reset %0d ring cycles into an access", k));
    end

    // CORE_RESET_SEEN clears on a write of one
    for (int p = 1; p < PORTS; p += 3) begin
      ring_expect(p, STATUS, 32'h1, 32'h7, "STATUS after core resets");
      ring_write(p, STATUS, 32'h1);
      ring_expect(p, STATUS, 32'h0, 32'h7, "STATUS after clearing CORE_RESET_SEEN");
    end
    enable_all();
    cycles(400);
    set_generators(1'b0);
    wait_idle(6000, "traffic after core resets");
  endtask

  // ------------------------------------------------------------------------------------------
  // Ring reset alone, in each ring cycle of an access to a core register, with traffic running
  task automatic test_reset_ring();
    bit [31:0] low;
    bit [31:0] high;
    bit [31:0] rdata;
    bit error;
    bit lost;
    int length;
    agents_default();
    start_up();
    random_host_map(low, high);
    for (int p = 0; p < PORTS; p++) begin
      cfg_write(p, 3, low);
      cfg_write(p, 4, high);
      cfg_write(p, 0, 32'h0504_0302);
      cfg_write(p, 1, 32'd40);
      cfg_write(p, 2, 32'h0000_0306);
    end
    cfg_write(3, 1, 32'd100);
    enable_all();
    traffic_on(60);
    cycles(300);

    // ring resets after a failed access and after a read: the response outputs hold, then clear
    ring_expect_error(1'b0, 2, 'h06, 32'h0, "read of an unknown address");
    ring_cycles(3);
    ring_reset_assert();
    minimum_reset_wait();
    ring_reset_release();
    ring_cycles(8);
    ring_expect(2, ID, 32'h2 | (32'(TRACKER_ENTRIES) << 8), 32'hff07, "ID after a ring reset");
    ring_cycles(3);
    ring_reset_assert();
    minimum_reset_wait();
    ring_reset_release();
    ring_cycles(8);

    ring_expect(4, CTRL, 32'h1, 32'h3, "CTRL of an enabled port");
    length = ring_last_length;
    note($sformatf("a CTRL access of port 4 takes %0d ring cycles", length));
    for (int k = 0; k <= length; k++) begin
      fork
        ring_access(1'b0, 4, CTRL, 32'h0, rdata, error, lost);
        begin
          wait (ring_state == 2);
          ring_cycles(k);
          ring_reset_assert();
          minimum_reset_wait();
          ring_reset_release();
        end
      join
      if (!lost && (error || rdata !== 32'h1)) begin
        fail($sformatf("CTRL read answered %0d ring cycles into a ring reset with 0x%08h, error %b", k, rdata, error));
      end
      ring_expect(4, CTRL, 32'h1, 32'h3, $sformatf("first access after a ring reset %0d ring cycles into an access", k));
    end

    // A ring reset in each ring cycle of an ENABLE write to an enabled port, with ring_clk at twice
    // clk's period. At 8 to 1 the core takes a request before the next ring edge; here it takes it
    // after, so the reset can land between req rising and the core acting on it.
    ring_period = 2.0 * clk_period;
    ring_cycles(4);
    ring_write(0, CTRL, 32'h1);
    length = ring_last_length;
    for (int k = 0; k <= length; k++) begin
      fork
        ring_access(1'b1, 0, CTRL, 32'h1, rdata, error, lost);
        begin
          wait (ring_state == 2);
          ring_cycles(k);
          ring_reset_assert();
          minimum_reset_wait();
          ring_reset_release();
        end
      join
      if (!lost && (error || rdata !== 32'h0)) begin
        fail($sformatf("ENABLE write answered %0d ring cycles into a ring reset with 0x%08h, error %b", k, rdata, error));
      end
      ring_expect(0, CTRL, 32'h1, 32'h3, $sformatf("ENABLE after a ring reset %0d ring cycles into an ENABLE write", k));
    end
    ring_period = 10.0;
    ring_cycles(2);

    // configuration back at reset values; traffic goes on with the enable-time copies
    for (int i = 0; i < 5; i++) begin
      ring_expect(3, POOL_RSV + i, cfg_reset_value[i], cfg_mask[i], "configuration after a ring reset");
    end
    ring_expect(5, STATUS, 32'h4, 32'h7, "STATUS after a ring reset");
    cycles(300);
    set_generators(1'b0);
    wait_idle(6000, "traffic through ring resets");
    for (int p = 0; p < PORTS; p++) begin
      if (sink_rises[p] != 1) begin
        fail($sformatf("tx_active of port %0d rose %0d times; a ring reset must not close a port", p, sink_rises[p]));
      end
    end

    // the pools and tracker reservations copied at the enable still hold
    pool_round(DRS, NDR, 2, 1);
    begin
      int req_entries [PORTS];
      int rwd_entries [PORTS];
      for (int p = 0; p < PORTS; p++) begin
        req_entries[p] = TRACKER_ENTRIES - int'((cfg_core[p][2] >> 8) & 32'h3f);
        rwd_entries[p] = int'((cfg_core[p][2] >> 8) & 32'h3f);
      end
      fill_class(REQ, 3, TRACKER_ENTRIES + 24);
      expect_held(REQ, req_entries, 1'b1, "REQ entries with REQ stalled");
      fill_class(RWD, 4, 24);
      expect_held(RWD, rwd_entries, 1'b1, "RWD entries with the shared entries taken by REQ");
      expect_held(REQ, req_entries, 1'b1, "REQ entries with REQ stalled");
      release_class(REQ);
      release_class(RWD);
      wait_idle(6000, "tracker drained");
    end

    // a new enable takes the reset values
    for (int p = 0; p < PORTS; p++) begin
      port_disable(p);
    end
    cycles(30);
    enable_all();
    traffic_on(60);
    cycles(300);
    set_generators(1'b0);
    wait_idle(6000, "traffic with the reset configuration");
  endtask

  // ------------------------------------------------------------------------------------------
  // Both resets, together and overlapping in either order, then full recovery
  task automatic test_reset_both();
    bit [31:0] rdata;
    bit error;
    bit lost;
    int length;
    agents_default();
    start_up();
    for (int p = 0; p < PORTS; p++) begin
      cfg_write(p, 1, 32'd160);
    end
    enable_all();
    traffic_on(70);
    cycles(300);

    // together
    wait_mid_flit();
    core_reset_assert();
    ring_reset_assert();
    minimum_reset_wait();
    core_reset_release();
    ring_reset_release();
    ring_expect(0, STATUS, 32'h0, 32'h3, "STATUS after both resets released together");
    for (int p = 0; p < PORTS; p += 2) begin
      ring_expect(p, POOL_SHARED, 32'd192, 32'h1ff, "shared pool after both resets");
      ring_expect(p, CTRL, 32'h0, 32'h1, "ENABLE after both resets");
    end
    cycles(40);
    enable_all();
    cycles(300);

    // core first, ring released last
    wait_mid_flit();
    core_reset_assert();
    ring_cycles(2);
    ring_reset_assert();
    ring_cycles(4);
    core_reset_release();
    ring_cycles(4);
    ring_reset_release();
    for (int p = 0; p < PORTS; p += 3) begin
      ring_expect(p, STATUS, 32'h0, 32'h3, "STATUS after a ring reset that outlasted a core reset");
    end
    enable_all();
    cycles(300);

    // ring first, core released last
    wait_mid_flit();
    ring_reset_assert();
    ring_cycles(2);
    core_reset_assert();
    ring_cycles(2);
    ring_reset_release();
    ring_cycles(4);
    core_reset_release();
    for (int p = 1; p < PORTS; p += 3) begin
      ring_expect(p, STATUS, 32'h1, 32'h3, "STATUS after a core reset that outlasted a ring reset");
    end

    // both resets in each ring cycle of an access to a core register
    ring_expect(3, CTRL, 32'h0, 32'h3, "CTRL after both resets");
    length = ring_last_length;
    for (int k = 0; k <= length; k += 2) begin
      fork
        ring_access(1'b0, 3, CTRL, 32'h0, rdata, error, lost);
        begin
          wait (ring_state == 2);
          ring_cycles(k);
          core_reset_assert();
          ring_reset_assert();
          minimum_reset_wait();
          ring_reset_release();
          core_reset_release();
        end
      join
      if (!lost && !error && rdata !== 32'h0) begin
        fail($sformatf("CTRL read %0d ring cycles before both resets returned 0x%08h", k, rdata));
      end
      ring_cycles(4);
      ring_expect(3, CTRL, 32'h0, 32'h3, $sformatf("CTRL after both resets %0d ring cycles into an access", k));
    end
    enable_all();
    cycles(300);
    set_generators(1'b0);
    wait_idle(6000, "traffic after both resets");
  endtask

  // ------------------------------------------------------------------------------------------
  task automatic test_mode_check();
    int rises [PORTS];
    bit reported [PORTS];
    test_mode = 1'b1;
    for (int p = 0; p < PORTS; p++) begin
      reported[p] = 1'b0;
      rises[p] = sink_rises[p];
      open_allowed[p] = 1'b0;
      rx_close_cyc[p] = cyc + 4;
      tx_close_cyc[p] = cyc + 4;
    end
    for (int n = 0; n < 24; n++) begin
      cycles(1);
      if (n >= 6) begin
        for (int p = 0; p < PORTS; p++) begin
          // Test mode holds the three link controls low; header and data may keep any value
          if (!reported[p] && (tx_valid[p] !== 1'b0 || rx_ready[p] !== 4'b0 || tx_active[p] !== 1'b0)) begin
            reported[p] = 1'b1;
            fail($sformatf("link controls of port %0d not held low in test mode: tx_valid %b rx_ready %b tx_active %b",
                           p, tx_valid[p], rx_ready[p], tx_active[p]));
          end
        end
      end
    end
    test_mode = 1'b0;
    for (int p = 0; p < PORTS; p++) begin
      open_allowed[p] = 1'b1;
    end
    cycles(30);
    for (int p = 0; p < PORTS; p++) begin
      if (sink_rises[p] != rises[p] + 1) begin
        fail($sformatf("tx_active of port %0d did not rise again after test mode", p));
      end
    end
  endtask

  // Register access: reset values, read and write, errors, UNMATCHED, disable and enable in traffic
  task automatic test_ring();
    int rises [PORTS];
    int ports [2];
    int unknown [5];
    unknown = '{'h06, 'h0f, 'h15, 'h20, 'hff};
    agents_default();
    sink_buffers[5][REQ] = 4;
    sink_buffers[5][RWD] = 4;
    sink_delay_min[5] = 100;
    sink_delay_max[5] = 150;
    start_up();

    ports[0] = 0;
    ports[1] = 7;
    foreach (ports[i]) begin
      int p;
      p = ports[i];
      ring_expect(p, CTRL, 32'h0, 32'h3, "CTRL reset value");
      ring_expect(p, STATUS, 32'h0, 32'h7, "STATUS reset value");
      ring_expect(p, BIST, 32'h0, 32'hf, "BIST reset value");
      ring_expect(p, LINES, 32'h0, 32'h1ff, "LINES reset value");
      ring_expect(p, UNMATCHED, 32'h0, 32'hffff, "UNMATCHED reset value");
    end
    for (int p = 0; p < PORTS; p++) begin
      ring_expect(p, ID, 32'(p) | (32'(TRACKER_ENTRIES) << 8), 32'hff07, "ID");
    end

    // configuration registers: reset value, then a pattern and its complement
    for (int k = 0; k < 5; k++) begin
      ring_expect(3, POOL_RSV + k, cfg_reset_value[k], cfg_mask[k], "configuration reset value");
      cfg_write(3, k, 32'h5a5a_a5a5);
      ring_expect(3, POOL_RSV + k, 32'h5a5a_a5a5 & cfg_mask[k], cfg_mask[k], "configuration written with a pattern");
      cfg_write(3, k, 32'ha5a5_5a5a);
      ring_expect(3, POOL_RSV + k, 32'ha5a5_5a5a & cfg_mask[k], cfg_mask[k], "configuration written with a pattern");
      cfg_write(3, k, cfg_reset_value[k]);
    end
    port_enable(3);
    ring_expect(3, CTRL, 32'h1, 32'h3, "CTRL after enable");
    ring_expect(3, STATUS, 32'h4, 32'h7, "STATUS ENABLED");
    ring_expect_error(1'b1, 3, POOL_SHARED, 32'd100, "configuration write while enabled");
    ring_expect_error(1'b1, 3, HOSTMAP_LO, 32'h0, "configuration write while enabled");
    ring_expect(3, POOL_SHARED, 32'd192, 32'h1ff, "configuration after a refused write");
    port_disable(3);
    ring_expect(3, CTRL, 32'h0, 32'h3, "CTRL after disable");
    cycles(30);
    ring_expect(3, STATUS, 32'h0, 32'h7, "STATUS after disable");

    // addresses outside the map and read-only registers
    foreach (unknown[i]) begin
      ring_expect_error(i % 2 == 1, 2, unknown[i], 32'h1, "access to an unknown address");
    end
    ring_expect_error(1'b1, 2, BIST, 32'hf, "write of BIST");
    ring_expect_error(1'b1, 2, LINES, 32'h1, "write of LINES");
    ring_expect_error(1'b1, 2, ID, 32'h0, "write of ID");

    // core registers during a core reset
    core_reset_assert();
    ring_cycles(6);
    ring_expect_error(1'b0, 1, CTRL, 32'h0, "CTRL read during a core reset");
    ring_expect_error(1'b1, 1, UNMATCHED, 32'h1, "UNMATCHED write during a core reset");
    ring_expect(1, ID, 32'h1 | (32'(TRACKER_ENTRIES) << 8), 32'hff07, "ID during a core reset");
    core_reset_release();
    ring_cycles(6);
    for (int p = 0; p < PORTS; p++) begin
      ring_write(p, STATUS, 32'h1);
    end

    // completions that match no request are forwarded and counted
    enable_all();
    for (int i = 0; i < 3; i++) begin
      void'(new_completion(4, DRS, pick_host(4, 0), 16'he000 + i));
    end
    wait_idle(500, "unmatched completions");
    ring_expect(0, UNMATCHED, 32'h3, 32'hffff, "UNMATCHED after three stray completions");
    ring_write(0, UNMATCHED, 32'h0);
    ring_expect(0, UNMATCHED, 32'h0, 32'hffff, "UNMATCHED after a write");

    // disable and enable a device port with its link layer's credits all returned
    for (int p = 0; p < 4; p++) begin
      gen_on[p] = 1'b1;
      gen_rate[p] = 50;
      gen_dests[p] = 8'hf0;
    end
    cycles(300);
    for (int p = 0; p < 4; p++) begin
      gen_dests[p] = 8'hd0;
    end
    begin
      int waited;
      waited = 0;
      while (waited < 4000 && (sink_returned[5][REQ] - sink_received[5][REQ] != sink_buffers[5][REQ] ||
                               sink_returned[5][RWD] - sink_received[5][RWD] != sink_buffers[5][RWD])) begin
        cycles(1);
        waited++;
      end
    end
    note($sformatf("port 5 before its disable: REQ %0d of %0d credits used, RWD %0d of %0d",
                   sink_received[5][REQ], sink_returned[5][REQ], sink_received[5][RWD], sink_returned[5][RWD]));
    port_disable(5);
    cycles(30);
    sink_stray[5] = 1'b1;
    cycles(30);
    port_enable(5);
    sink_stray[5] = 1'b0;
    cycles(20);
    for (int i = 0; i < 16; i++) begin
      void'(new_request(i % 4, (i % 2) ? RWD : REQ, pick_host(5, i % 4), 5, fresh_line(i % 4), 1'b0));
    end
    cycles(400);
    note($sformatf("port 5 after its re-enable: REQ %0d of %0d credits used, RWD %0d of %0d",
                   sink_received[5][REQ], sink_returned[5][REQ], sink_received[5][RWD], sink_returned[5][RWD]));
    if (sink_rises[5] != 2) begin
      fail($sformatf("tx_active of port 5 rose %0d times over one disable and enable", sink_rises[5]));
    end

    // disable a destination and a host port while traffic runs
    for (int p = 0; p < 4; p++) begin
      gen_dests[p] = 8'hf0;
    end
    cycles(100);
    port_disable(6);
    cycles(150);
    port_enable(6);
    cycles(100);
    port_disable(1);
    cycles(150);
    port_enable(1);
    cycles(100);

    // writes of read-only registers fail and leave every port open
    for (int p = 0; p < PORTS; p++) begin
      rises[p] = sink_rises[p];
    end
    for (int p = 0; p < PORTS; p++) begin
      ring_expect_error(1'b1, p, BIST, 32'h0, "write of BIST on an enabled port");
      ring_expect_error(1'b1, p, LINES, 32'h0, "write of LINES on an enabled port");
      ring_expect_error(1'b1, p, ID, 32'h0, "write of ID on an enabled port");
    end
    cycles(20);
    for (int p = 0; p < PORTS; p++) begin
      if (tx_active[p] !== 1'b1 || sink_rises[p] != rises[p]) begin
        fail($sformatf("port %0d closed after writes of its read-only registers", p));
      end
    end
    set_generators(1'b0);
    wait_idle(6000, "traffic through disables");

    // drain time of every port, each disabled while idle
    for (int p = 0; p < PORTS; p++) begin
      port_disable_timed(p);
    end
    enable_all();

    test_mode_check();
    traffic_on(50);
    cycles(200);
    set_generators(1'b0);
    wait_idle(4000, "traffic after test mode");
  endtask

  // ------------------------------------------------------------------------------------------
  // Memory BIST from the ring and from the pin, refusals, and an enable during a test
  task automatic test_mbist();
    bit [31:0] value;
    longint last_busy;
    longint enable_cyc;
    psb_flit flits [$];
    agents_default();
    start_up();
    ring_expect(0, BIST, 32'h0, 32'hf, "BIST reset value");
    if (mbist_done !== 1'b0 || mbist_fail !== 1'b0) begin
      fail($sformatf("mbist_done %b, mbist_fail %b before any test", mbist_done, mbist_fail));
    end

    // from the pin with port 0 enabled: port 0 refuses, the others pass
    port_enable(0);
    cycles(10);
    mbist_pin_start(20000, 1'b0);
    for (int p = 0; p < PORTS; p++) begin
      ring_expect(p, BIST, (p == 0) ? bist_value(0, 1, 0, 1) : bist_value(0, 1, 0, 0), 32'hf, "BIST after a pin start");
    end

    // writes of read-only registers fail: no port opens, closes or starts a test
    for (int p = 0; p < PORTS; p++) begin
      bit [31:0] value;
      value = (p == 0) ? 32'h0 : 32'h3;
      ring_expect_error(1'b1, p, BIST, value, "write of BIST");
      ring_expect_error(1'b1, p, LINES, value, "write of LINES");
      ring_expect_error(1'b1, p, ID, value, "write of ID");
      if (mbist_done !== 1'b1) begin
        fail($sformatf("mbist_done fell after writes of the read-only registers of port %0d", p));
      end
    end
    ring_expect(0, CTRL, 32'h1, 32'h3, "CTRL after writes of read-only registers");
    if (tx_active[0] !== 1'b1) begin
      fail("port 0 closed after writes of its read-only registers");
    end

    // over the ring on port 3, with ENABLE written while the test runs
    ring_write(3, CTRL, 32'h2);
    ring_expect(3, CTRL, 32'h0, 32'h3, "CTRL while BIST runs");
    ring_expect(3, BIST, bist_value(1, 0, 0, 0), 32'hf, "BIST running over the ring");
    if (mbist_done !== 1'b0) begin
      fail("mbist_done high while port 3 runs its test");
    end
    cfg_core[3] = cfg_ring[3];
    sink_rise_cyc[3] = -1;
    ready_seen_cyc[3] = -1;
    ring_write(3, CTRL, 32'h1);
    enable_cyc = cyc;
    open_allowed[3] = 1'b1;
    bist_wait(3, 60, value, last_busy);
    if (value !== bist_value(0, 1, 0, 0)) begin
      fail($sformatf("BIST of port 3 reads 0x%08h after its test", value));
    end
    if (last_busy < enable_cyc) begin
      note("the test of port 3 ended before ENABLE was written; the enable-during-test case was not reached");
    end
    if (sink_rise_cyc[3] >= 0 && sink_rise_cyc[3] <= last_busy) begin
      fail($sformatf("tx_active of port 3 rose at cycle %0d while its BIST was still busy at cycle %0d", sink_rise_cyc[3], last_busy));
    end
    if (ready_seen_cyc[3] >= 0 && ready_seen_cyc[3] <= last_busy) begin
      fail($sformatf("rx_ready of port 3 rose at cycle %0d while its BIST was still busy at cycle %0d", ready_seen_cyc[3], last_busy));
    end
    cycles(40);
    if (tx_active[3] !== 1'b1) begin
      fail("port 3 did not open when its BIST ended");
    end
    ring_expect(3, CTRL, 32'h1, 32'h3, "CTRL after BIST with ENABLE written");

    // refused while lines are queued: port 2 holds requests for port 6, which gets no credit
    sink_hold[6][REQ] = 1'b1;
    sink_hold[6][RWD] = 1'b1;
    port_enable(2);
    port_enable(6);
    for (int i = 0; i < 10; i++) begin
      flits.push_back(new_request(2, (i % 2) ? RWD : REQ, pick_host(6, 2), 6, fresh_line(2), 1'b0));
    end
    foreach (flits[i]) begin
      wait_arrived(flits[i], 400, "requests queued for BIST refusal");
    end
    port_disable(2);
    ring_expect(2, LINES, 32'd10, 32'h1ff, "lines queued at a disabled port");
    ring_write(2, CTRL, 32'h2);
    ring_expect(2, BIST, bist_value(0, 1, 0, 1), 32'hf, "BIST refused with lines queued");
    ring_expect(2, LINES, 32'd10, 32'h1ff, "lines after a refused BIST");
    sink_hold[6][REQ] = 1'b0;
    sink_hold[6][RWD] = 1'b0;
    foreach (flits[i]) begin
      wait_delivered(flits[i], 800, "queued requests after a refused BIST");
    end
    port_enable(2);
    wait_idle(3000, "after the refused BIST");

    // traffic through the tested memories
    enable_all();
    traffic_on(60);
    cycles(400);
    set_generators(1'b0);
    wait_idle(5000, "traffic after BIST");
    if (mbist_fail !== 1'b0) begin
      fail("mbist_fail high with good memories");
    end
  endtask

  // Memory BIST with the store model's stuck bit
  task automatic test_mbist_fault();
    bit [31:0] value;
    longint last_busy;
    agents_default();
    start_up();
    mbist_pin_start(20000, 1'b1);
    for (int p = 0; p < PORTS; p++) begin
      ring_expect(p, BIST, bist_value(0, 1, 1, 0), 32'hf, "BIST with a faulty memory");
    end
    ring_write(2, CTRL, 32'h2);
    ring_expect(2, BIST, bist_value(1, 0, 0, 0), 32'hf, "a new start clears DONE and FAIL");
    bist_wait(2, 60, value, last_busy);
    if (value !== bist_value(0, 1, 1, 0)) begin
      fail($sformatf("BIST of port 2 reads 0x%08h after a second test with a faulty memory", value));
    end
    if (mbist_done !== 1'b1 || mbist_fail !== 1'b1) begin
      fail($sformatf("mbist_done %b, mbist_fail %b after the second test", mbist_done, mbist_fail));
    end
  endtask

  // ------------------------------------------------------------------------------------------
  function automatic int unsigned name_hash(string name);
    int unsigned value;
    value = 2166136261;
    for (int i = 0; i < name.len(); i++) begin
      value = (value ^ int'(name[i])) * 16777619;
    end
    return value;
  endfunction

  task automatic end_test();
    cycles(20);
    drain_model_errors();
    $display("SUMMARY test %s seed %0d: %0d cycles, %0d flits taken, %0d delivered, %0d held on a write, %0d lost in core resets, %0d ring accesses, %0d core resets, %0d ring resets, %0d stray beats, %0d pass-through beats, %0d errors",
             test_name, seed, cyc, sb.arrivals, sb.deliveries, sb.held_count, sb.lost_in_reset, ring_accesses,
             core_resets, ring_resets, junk_beats, iopass_beats, error_count);
    $display("FIGURE cycles %0d", cyc);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d mismatches", error_count);
    end
    $finish;
  endtask

  initial begin
    clk = 1'b0;
    ring_clk = 1'b0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    clk_period = 1.25;
    void'($value$plusargs("period_ns=%f", clk_period));
    ring_period = 10.0;
    drive_delay = clk_period * 0.25;
    ring_drive_delay = 1.0;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    test_name = "random";
    void'($value$plusargs("test=%s", test_name));
    rnd = new(seed ^ name_hash(test_name));
    sb = new();

    error_count = 0;
    cyc = 0;
    rcyc = 0;
    checks_on = 1'b0;
    ring_checks_on = 1'b0;
    next_id = 1;
    ring_accesses = 0;
    junk_beats = 0;
    last_ready_cyc = -1;
    reset_end_pending = 1'b0;
    reset_end_cyc = 0;
    framing_relaxed = 1'b1;
    core_resets = 0;
    ring_resets = 0;
    window_start = 64'h7fff_ffff_ffff_0000;
    window_end = 0;
    latency_max = 0;
    latency_min = 1000;
    latency_count = 0;
    iopass_pct = 60;
    iopass_steps = 0;
    iopass_beats = 0;
    ring_cmd_pending = 1'b0;
    ring_cmd_done = 1'b0;
    ring_cmd_write = 1'b0;
    ring_cmd_port = 0;
    ring_cmd_addr = 0;
    ring_cmd_wdata = 0;
    ring_result_rdata = 0;
    ring_result_error = 1'b0;
    ring_result_lost = 1'b0;
    ring_state = 0;
    ring_wait = 0;
    ring_reset_low = 0;
    ring_transfer_rcyc = 0;
    ring_transfer_cyc = 0;
    ring_last_length = 0;
    ring_max_length = 0;
    ring_hold_rdata = 32'h0;
    ring_hold_error = 1'b0;
    ring_release_rcyc = -1;
    core_release_ns = 0.0;
    core_release_cyc = -1;
    fill_tag = 0;

    cfg_reset_value[0] = 32'h1010_1010;
    cfg_reset_value[1] = 32'd192;
    cfg_reset_value[2] = 32'h0000_0808;
    cfg_reset_value[3] = HOSTMAP_RESET;
    cfg_reset_value[4] = HOSTMAP_RESET;
    cfg_mask[0] = 32'hffff_ffff;
    cfg_mask[1] = 32'h0000_01ff;
    cfg_mask[2] = 32'h0000_3f3f;
    cfg_mask[3] = 32'h00ff_ffff;
    cfg_mask[4] = 32'h00ff_ffff;
    for (int h = 0; h < 16; h++) begin
      next_tag[h] = 16'(rnd.next());
    end

    for (int p = 0; p < PORTS; p++) begin
      cfg_ring[p] = cfg_reset_value;
      cfg_core[p] = cfg_reset_value;
      open_allowed[p] = 1'b0;
      rx_close_cyc[p] = 0;
      tx_close_cyc[p] = 0;
      rx_valid[p] = 1'b0;
      rx_first[p] = 1'b0;
      rx_class[p] = 2'b0;
      rx_host[p] = 4'b0;
      rx_tag[p] = 16'b0;
      rx_dest[p] = 3'b0;
      rx_addr[p] = 40'b0;
      rx_nocpl[p] = 1'b0;
      rx_data[p] = 256'b0;
      tx_credit[p] = 4'b0;
      rx_current[p] = null;
      rx_second_due[p] = 1'b0;
      rx_rotate[p] = 0;
      sink_active[p] = 1'b0;
      sink_expect_second[p] = 1'b0;
      sink_current[p] = null;
      sink_rises[p] = 0;
      sink_rise_cyc[p] = -1;
      ready_seen_cyc[p] = -1;
      rx_high_cyc[p] = -1;
      tx_fall_cyc[p] = -1;
      device_last_due[p] = 0;
      unique_line[p] = 0;
      window_rx[p] = 0;
      window_tx[p] = 0;
      for (int c = 0; c < CLASSES; c++) begin
        sink_owed[p][c] = 0;
        sink_returned[p][c] = 0;
        sink_received[p][c] = 0;
      end
    end
    agents_default();
    for (int i = 0; i < 8; i++) begin
      iopass_l_valid_history[i] = 1'b0;
      iopass_r_valid_history[i] = 1'b0;
      iopass_l_data_history[i] = 256'b0;
      iopass_r_data_history[i] = 256'b0;
    end
    iopass_l_in_valid = 1'b0;
    iopass_r_in_valid = 1'b0;
    iopass_l_in_data = 256'b0;
    iopass_r_in_data = 256'b0;
    ring_req_valid = 1'b0;
    ring_req_write = 1'b0;
    ring_req_port = 3'b0;
    ring_req_addr = 8'b0;
    ring_req_wdata = 32'b0;
    mbist_start = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 72'b0;

    case (test_name)
      "workload": watchdog_ns = 30000.0;
      "random": watchdog_ns = 60000.0;
      "latency": watchdog_ns = 30000.0;
      "exhaust": watchdog_ns = 60000.0;
      "hazard": watchdog_ns = 60000.0;
      "mbist", "mbist_fault": watchdog_ns = 80000.0;
      default: watchdog_ns = 80000.0;
    endcase
    $display("test %s, seed %0d, clk period %0.3f ns", test_name, seed, clk_period);

    fork
      clock_process();
      ring_clock_process();
      clk_process();
      ring_process();
      watchdog();
    join_none

    case (test_name)
      "workload": test_workload();
      "random": test_random();
      "latency": test_latency();
      "exhaust": test_exhaust();
      "hazard": test_hazard();
      "reset_core": test_reset_core();
      "reset_ring": test_reset_ring();
      "reset_both": test_reset_both();
      "ring": test_ring();
      "mbist": test_mbist();
      "mbist_fault": test_mbist_fault();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    end_test();
  end

endmodule
