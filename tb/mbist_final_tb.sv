// Memory BIST of dolphin_psb on its final netlist, with every SRAM model watched at its pins
module mbist_final_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int PORTS = 8;
  localparam int SRAMS = 10;
  localparam real CLK_NS = 1.25;
  localparam real RING_NS = 10.0;

  // Registers
  localparam bit [7:0] CTRL = 8'h00;
  localparam bit [7:0] BIST = 8'h02;
  localparam bit [7:0] LINES = 8'h03;

  // BIST register: [0] BUSY, [1] DONE, [2] FAIL, [3] REFUSED
  localparam bit [31:0] BUSY = 32'h1;
  localparam bit [31:0] PASSED = 32'h2;
  localparam bit [31:0] FAILED = 32'h6;
  localparam bit [31:0] REFUSED = 32'ha;

  // March C- writes every word five times and reads it five times
  localparam int MARCH_PASSES = 5;
  localparam int BIST_TIMEOUT = 6000;

  // Refusal: requests from host 2 at port 2 for port 6, which returns no credit until asked
  localparam int SOURCE = 2;
  localparam int SINK = 6;
  localparam int QUEUED = 4;

  // Clocks and resets
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  longint cycle = 0;

  // Link layer, one entry a port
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

`define PSB_LINK(p) \
  logic         link``p``_rx_valid; \
  logic         link``p``_rx_first; \
  logic [1:0]   link``p``_rx_class; \
  logic [3:0]   link``p``_rx_host; \
  logic [15:0]  link``p``_rx_tag; \
  logic [2:0]   link``p``_rx_dest; \
  logic [39:0]  link``p``_rx_addr; \
  logic         link``p``_rx_nocpl; \
  logic [255:0] link``p``_rx_data; \
  logic [3:0]   link``p``_rx_ready; \
  logic         link``p``_tx_valid; \
  logic         link``p``_tx_first; \
  logic [1:0]   link``p``_tx_class; \
  logic [3:0]   link``p``_tx_host; \
  logic [15:0]  link``p``_tx_tag; \
  logic [39:0]  link``p``_tx_addr; \
  logic [255:0] link``p``_tx_data; \
  logic [3:0]   link``p``_tx_credit; \
  logic         link``p``_tx_active; \
  assign link``p``_rx_valid = rx_valid[p]; \
  assign link``p``_rx_first = rx_first[p]; \
  assign link``p``_rx_class = rx_class[p]; \
  assign link``p``_rx_host = rx_host[p]; \
  assign link``p``_rx_tag = rx_tag[p]; \
  assign link``p``_rx_dest = rx_dest[p]; \
  assign link``p``_rx_addr = rx_addr[p]; \
  assign link``p``_rx_nocpl = rx_nocpl[p]; \
  assign link``p``_rx_data = rx_data[p]; \
  assign link``p``_tx_credit = tx_credit[p]; \
  assign rx_ready[p] = link``p``_rx_ready; \
  assign tx_valid[p] = link``p``_tx_valid; \
  assign tx_first[p] = link``p``_tx_first; \
  assign tx_class[p] = link``p``_tx_class; \
  assign tx_host[p] = link``p``_tx_host; \
  assign tx_tag[p] = link``p``_tx_tag; \
  assign tx_addr[p] = link``p``_tx_addr; \
  assign tx_data[p] = link``p``_tx_data; \
  assign tx_active[p] = link``p``_tx_active;

  `PSB_LINK(0)
  `PSB_LINK(1)
  `PSB_LINK(2)
  `PSB_LINK(3)
  `PSB_LINK(4)
  `PSB_LINK(5)
  `PSB_LINK(6)
  `PSB_LINK(7)

  // Pass-through, ring, BIST and test pins
  logic         iopass_l_in_valid = 1'b0;
  logic [255:0] iopass_l_in_data = '0;
  logic         iopass_l_out_valid;
  logic [255:0] iopass_l_out_data;
  logic         iopass_r_in_valid = 1'b0;
  logic [255:0] iopass_r_in_data = '0;
  logic         iopass_r_out_valid;
  logic [255:0] iopass_r_out_data;
  logic         ring_req_valid = 1'b0;
  logic         ring_req_ready;
  logic         ring_req_write = 1'b0;
  logic [2:0]   ring_req_port = '0;
  logic [7:0]   ring_req_addr = '0;
  logic [31:0]  ring_req_wdata = '0;
  logic         ring_rsp_valid;
  logic [31:0]  ring_rsp_rdata;
  logic         ring_rsp_error;
  logic         mbist_start = 1'b0;
  logic         mbist_done;
  logic         mbist_fail;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [71:0]  scan_in = '0;
  logic [71:0]  scan_out;

  dolphin_psb dut (.*);

  bind fakeram_256x64 sram_watch #(.WIDTH(64), .DEPTH(256)) u_watch (.*);
  bind fakeram7_256x34 sram_watch #(.WIDTH(34), .DEPTH(256)) u_watch (.*);
  bind fakeram7_64x28 sram_watch #(.WIDTH(28), .DEPTH(64)) u_watch (.*);
  bind fakeram_256x64 sram_fault u_fault ();

  string test_name;
  string expected_fault;
  int errors = 0;

  // Beats leaving the sink port
  logic [255:0] sink_data [$];
  logic [15:0]  sink_tags [$];

  always #(CLK_NS / 2.0) clk = ~clk;

  initial begin
    #3.37;
    forever begin
      ring_clk = ~ring_clk;
      #(RING_NS / 2.0);
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Flits seen at the sink, sampled between edges
  always @(negedge clk) begin
    if (tx_valid[SINK] === 1'b1) begin
      sink_data.push_back(tx_data[SINK]);
      if (tx_first[SINK] === 1'b1) begin
        sink_tags.push_back(tx_tag[SINK]);
      end
    end
  end

  function automatic void fail(string message);
    $display("ERROR at clk cycle %0d: %s", cycle, message);
    errors++;
  endfunction

  // The bench drives just after each edge
  task automatic cycles(int count);
    repeat (count) begin
      @(posedge clk);
    end
    #(0.1);
  endtask

  task automatic ring_cycles(int count);
    repeat (count) begin
      @(posedge ring_clk);
    end
    #(0.5);
  endtask

  // Register access: offer, transfer on an edge with ready high, then wait for the response
  task automatic ring_access(bit write, int port, bit [7:0] addr, bit [31:0] wdata,
                             output logic [31:0] rdata, output logic error);
    int waited;
    ring_cycles(1);
    ring_req_valid = 1'b1;
    ring_req_write = write;
    ring_req_port = 3'(port);
    ring_req_addr = addr;
    ring_req_wdata = wdata;
    waited = 0;
    while (ring_req_ready !== 1'b1 && waited < 100) begin
      ring_cycles(1);
      waited++;
    end
    ring_cycles(1);
    ring_req_valid = 1'b0;
    waited = 0;
    while (ring_rsp_valid !== 1'b1 && waited < 500) begin
      ring_cycles(1);
      waited++;
    end
    if (ring_rsp_valid !== 1'b1) begin
      fail($sformatf("no ring response from port %0d register 0x%02h", port, addr));
      rdata = 'x;
      error = 1'b1;
      return;
    end
    rdata = ring_rsp_rdata;
    error = ring_rsp_error;
  endtask

  task automatic ring_write(int port, bit [7:0] addr, bit [31:0] data);
    logic [31:0] rdata;
    logic error;
    ring_access(1'b1, port, addr, data, rdata, error);
    if (error !== 1'b0) begin
      fail($sformatf("ring write of 0x%08h to port %0d register 0x%02h failed", data, port, addr));
    end
  endtask

  task automatic ring_expect(int port, bit [7:0] addr, bit [31:0] expected, string what);
    logic [31:0] rdata;
    logic error;
    ring_access(1'b0, port, addr, 32'h0, rdata, error);
    if (error !== 1'b0 || rdata !== expected) begin
      fail($sformatf("%s: port %0d register 0x%02h reads 0x%08h%s, expected 0x%08h",
                     what, port, addr, rdata, error !== 1'b0 ? " with an error" : "", expected));
    end
  endtask

  // Both resets, the core released first
  task automatic start_up();
    for (int p = 0; p < PORTS; p++) begin
      rx_valid[p] = 1'b0;
      rx_first[p] = 1'b0;
      rx_class[p] = '0;
      rx_host[p] = '0;
      rx_tag[p] = '0;
      rx_dest[p] = '0;
      rx_addr[p] = '0;
      rx_nocpl[p] = 1'b0;
      rx_data[p] = '0;
      tx_credit[p] = '0;
    end
    #(10 * RING_NS);
    rst_n = 1'b1;
    #(8 * RING_NS);
    ring_rst_n = 1'b1;
    ring_cycles(8);
    if (mbist_done !== 1'b0 || mbist_fail !== 1'b0) begin
      fail($sformatf("mbist_done %b, mbist_fail %b after reset", mbist_done, mbist_fail));
    end
  endtask

  function automatic int port_of(string name);
    for (int i = 0; i + 7 < name.len(); i++) begin
      if (name.substr(i, i + 5) == "u_port") begin
        return name[i + 6] - "0";
      end
    end
    return -1;
  endfunction

  // A start from the pin: every port in tested[] runs, the others refuse; the SRAM models are
  // watched from the start to the end of the test
  task automatic pin_run(string what, bit tested [PORTS], string faulty);
    longint started;
    longint finished;
    bit any_fail;
    int sram_count;
    int sram_tested;
    int ports_seen [PORTS];
    string registers;
    sram_watch_pkg::clear();
    sram_watch_pkg::counting = 1'b1;
    mbist_start = 1'b1;
    started = cycle;
    cycles(8);
    mbist_start = 1'b0;

    // BUSY over the ring while the test runs
    for (int p = 0; p < PORTS; p++) begin
      if (tested[p]) begin
        ring_expect(p, BIST, BUSY, {what, ", while running"});
        if (mbist_done !== 1'b0) begin
          fail($sformatf("%s: mbist_done %b while port %0d runs", what, mbist_done, p));
        end
        break;
      end
    end
    while (mbist_done !== 1'b1 && cycle - started < BIST_TIMEOUT) begin
      cycles(1);
    end
    finished = cycle;
    cycles(4);
    sram_watch_pkg::counting = 1'b0;
    if (mbist_done !== 1'b1) begin
      fail($sformatf("%s: mbist_done not high %0d cycles after the start", what, BIST_TIMEOUT));
    end
    $display("%s: mbist_done after %0d clk cycles from the rising edge of mbist_start", what, finished - started);
    $display("%s: mbist_done %b, mbist_fail %b", what, mbist_done, mbist_fail);

    // Pins and registers
    any_fail = faulty != "";
    if (mbist_fail !== any_fail) begin
      fail($sformatf("%s: mbist_fail %b, expected %b", what, mbist_fail, any_fail));
    end
    registers = "";
    for (int p = 0; p < PORTS; p++) begin
      bit [31:0] expected;
      logic [31:0] value;
      logic error;
      expected = !tested[p] ? REFUSED : (port_of(faulty) == p) ? FAILED : PASSED;
      ring_access(1'b0, p, BIST, 32'h0, value, error);
      if (error !== 1'b0 || value !== expected) begin
        fail($sformatf("%s: BIST register of port %0d reads 0x%08h%s, expected 0x%08h", what, p, value,
                       error !== 1'b0 ? " with an error" : "", expected));
      end
      registers = {registers, $sformatf(" %0h", value)};
    end
    $display("%s: BIST registers of ports 0 to 7:%s", what, registers);

    // Every SRAM model: accesses of a whole test, and mismatches in the faulty one alone
    sram_count = 0;
    sram_tested = 0;
    foreach (sram_watch_pkg::depth[name]) begin
      int port;
      int accesses;
      int mismatches;
      port = port_of(name);
      if (port < 0) begin
        fail($sformatf("%s: SRAM %s is in no port", what, name));
        continue;
      end
      sram_count++;
      ports_seen[port]++;
      accesses = tested[port] ? MARCH_PASSES * sram_watch_pkg::depth[name] : 0;
      mismatches = sram_watch_pkg::mismatches[name];
      if (sram_watch_pkg::writes[name] != accesses || sram_watch_pkg::reads[name] != accesses) begin
        fail($sformatf("%s: SRAM %s had %0d writes and %0d reads, expected %0d of each", what, name,
                       sram_watch_pkg::writes[name], sram_watch_pkg::reads[name], accesses));
      end else if (accesses != 0) begin
        sram_tested++;
      end
      if (name == faulty) begin
        if (mismatches == 0) begin
          fail($sformatf("%s: the faulty SRAM %s read back what was written", what, name));
        end
        $display("%s: faulty SRAM %s, %0d of %0d reads mismatched", what, name, mismatches,
                 sram_watch_pkg::reads[name]);
      end else if (mismatches != 0) begin
        fail($sformatf("%s: SRAM %s, %0d reads mismatched", what, name, mismatches));
      end
    end
    for (int p = 0; p < PORTS; p++) begin
      if (ports_seen[p] != SRAMS) begin
        fail($sformatf("%s: %0d SRAM models watched in port %0d, expected %0d", what, ports_seen[p], p, SRAMS));
      end
    end
    $display("%s: %0d SRAM models watched, %0d with five writes and five reads of every word", what,
             sram_count, sram_tested);
  endtask

  // One request flit, offered from a slot's first cycle with rx_ready[REQ] high
  task automatic send_request(int p, int dest, bit [15:0] tag);
    int waited;
    waited = 0;
    while (rx_ready[p][0] !== 1'b1 && waited < 200) begin
      cycles(1);
      waited++;
    end
    if (rx_ready[p][0] !== 1'b1) begin
      fail($sformatf("port %0d never ready for a request", p));
      return;
    end
    rx_valid[p] = 1'b1;
    rx_first[p] = 1'b1;
    rx_class[p] = 2'd0;
    rx_host[p] = 4'(p);
    rx_tag[p] = tag;
    rx_dest[p] = 3'(dest);
    rx_addr[p] = {24'h00c0de, tag};
    rx_nocpl[p] = 1'b1;
    rx_data[p] = {8{16'hbeef, tag}};
    cycles(1);
    rx_first[p] = 1'b0;
    rx_data[p] = ~{8{16'hbeef, tag}};
    cycles(1);
    rx_valid[p] = 1'b0;
    cycles(1);
  endtask

  // A start refused while lines are queued, then accepted once they have left
  task automatic refusal_run();
    bit tested [PORTS];
    int waited;
    ring_write(SINK, CTRL, 32'h1);
    ring_write(SOURCE, CTRL, 32'h1);
    for (int i = 0; i < QUEUED; i++) begin
      send_request(SOURCE, SINK, 16'(16'h0100 + i));
    end
    cycles(20);
    ring_write(SOURCE, CTRL, 32'h0);
    cycles(40);
    if (tx_active[SOURCE] !== 1'b0) begin
      fail($sformatf("tx_active of port %0d high after its disable", SOURCE));
    end
    ring_expect(SOURCE, LINES, QUEUED, "lines queued at the disabled port");

    // Over the ring
    ring_write(SOURCE, CTRL, 32'h2);
    ring_expect(SOURCE, BIST, REFUSED, "start over the ring with lines queued");
    ring_expect(SOURCE, LINES, QUEUED, "lines after the refused start");
    $display("refused: port %0d with %0d lines queued", SOURCE, QUEUED);

    // From the pin: the queued port and the enabled sink refuse, the rest pass
    for (int p = 0; p < PORTS; p++) begin
      tested[p] = p != SOURCE && p != SINK;
    end
    pin_run("refusal", tested, "");
    ring_expect(SOURCE, LINES, QUEUED, "lines after the refused pin start");

    // The queued flits leave intact once the sink returns credits
    sink_data.delete();
    sink_tags.delete();
    for (int i = 0; i < QUEUED; i++) begin
      tx_credit[SINK] = 4'b0001;
      cycles(1);
      tx_credit[SINK] = 4'b0000;
      cycles(1);
    end
    waited = 0;
    while (sink_data.size() < 2 * QUEUED && waited < 400) begin
      cycles(1);
      waited++;
    end
    if (sink_tags.size() != QUEUED || sink_data.size() != 2 * QUEUED) begin
      fail($sformatf("%0d flits and %0d beats left port %0d, expected %0d flits", sink_tags.size(),
                     sink_data.size(), SINK, QUEUED));
    end else begin
      for (int i = 0; i < QUEUED; i++) begin
        bit [15:0] tag;
        tag = 16'(16'h0100 + i);
        if (sink_tags[i] !== tag || sink_data[2 * i] !== {8{16'hbeef, tag}}
            || sink_data[2 * i + 1] !== ~{8{16'hbeef, tag}}) begin
          fail($sformatf("flit %0d left port %0d as tag %h, not as queued", i, SINK, sink_tags[i]));
        end
      end
      $display("refusal: the %0d queued flits left port %0d intact", QUEUED, SINK);
    end
    cycles(20);
    ring_expect(SOURCE, LINES, 0, "lines after the flits left");

    // Drained, the same port now runs
    ring_write(SOURCE, CTRL, 32'h2);
    waited = 0;
    while (waited < 20) begin
      logic [31:0] value;
      logic error;
      ring_access(1'b0, SOURCE, BIST, 32'h0, value, error);
      if (error === 1'b0 && value[1] === 1'b1) begin
        if (value !== PASSED) begin
          fail($sformatf("drained port %0d: BIST reads 0x%08h after a start over the ring", SOURCE, value));
        end
        break;
      end
      ring_cycles(20);
      waited++;
    end
    if (waited == 20) begin
      fail($sformatf("drained port %0d: BIST not done", SOURCE));
    end
    $display("accepted: port %0d once drained", SOURCE);
  endtask

  initial begin
    bit tested [PORTS];
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "pass";
    end
    void'($value$plusargs("expected_fault=%s", expected_fault));
    $display("mbist_final: test %s%s", test_name, expected_fault != "" ? {", fault expected in ", expected_fault} : "");
    fork
      begin
        #(200us);
        fail("watchdog");
      end
      begin
        start_up();
        for (int p = 0; p < PORTS; p++) begin
          tested[p] = 1'b1;
        end
        case (test_name)
          "pass": begin
            pin_run("every port", tested, "");
            refusal_run();
          end
          "fault": begin
            if (expected_fault == "") begin
              fail("+test=fault needs +expected_fault=PATH");
            end
            pin_run("fault", tested, expected_fault);
          end
          default: fail($sformatf("unknown test %s", test_name));
        endcase
      end
    join_any
    $display("mbist_final: test %s, %0d errors", test_name, errors);
    if (errors != 0) begin
      $display("BENCH FAIL");
      $error("mbist_final: %0d errors", errors);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
