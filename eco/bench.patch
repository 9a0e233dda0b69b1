diff -ruN a/tb/psb_tb.f b/tb/psb_tb.f
--- a/tb/psb_tb.f
+++ b/tb/psb_tb.f
@@ -17,6 +17,7 @@
 rtl/psb_ingress.sv
 rtl/psb_egress.sv
 rtl/psb_regs.sv
+rtl/psb_revision_bit.sv
 rtl/psb_ring_node.sv
 rtl/psb_ring_master.sv
 rtl/psb_allocator.sv
@@ -25,6 +26,9 @@
 rtl/psb_port.sv
 rtl/dolphin_psb.sv
 sim/ICGx1_ASAP7_75t_L.sv
+sim/TIEHIx1_ASAP7_75t_L.sv
+sim/TIELOx1_ASAP7_75t_L.sv
+sim/AND2x2_ASAP7_75t_L.sv
 sim/fakeram7_256x34.sv
 sim/fakeram7_64x28.sv
 sim/fakeram_256x64.sv
diff -ruN a/tb/psb_tb.sv b/tb/psb_tb.sv
--- a/tb/psb_tb.sv
+++ b/tb/psb_tb.sv
@@ -2711,6 +2711,189 @@
   endtask
 
   // ------------------------------------------------------------------------------------------
+  // Enables refused on a configuration over the pool or the tracker, CONFIG_REFUSED and REVISION
+  bit           refused_expected [PORTS];
+
+  function automatic bit [31:0] ctrl_value(bit enabled, bit refused);
+    return {29'h0, refused, 1'b0, enabled};
+  endfunction
+
+  // Pools and tracker reservations of a disabled port; unchanged registers are not written
+  task automatic config_set(int p, bit [31:0] pool_rsv, int shared, int req_entries, int rwd_entries);
+    bit [31:0] track;
+    track = {18'h0, 6'(rwd_entries), 2'h0, 6'(req_entries)};
+    if (cfg_ring[p][0] != pool_rsv) begin
+      cfg_write(p, 0, pool_rsv);
+    end
+    if (cfg_ring[p][1] != 32'(shared)) begin
+      cfg_write(p, 1, 32'(shared));
+    end
+    if (cfg_ring[p][2] != track) begin
+      cfg_write(p, 2, track);
+    end
+  endtask
+
+  // ENABLE = 1 written to a disabled port: an allowed write opens it with a new copy, a refused one
+  // leaves it closed with the old copy and sets CONFIG_REFUSED
+  task automatic enable_checked(int p, bit allowed, string what, bit [31:0] extra = 32'h0);
+    if (allowed) begin
+      port_enable(p);
+    end else begin
+      ring_write(p, CTRL, 32'h1 | extra);
+      refused_expected[p] = 1'b1;
+    end
+    ring_expect(p, CTRL, ctrl_value(allowed, refused_expected[p]), 32'h7, what);
+    if (!allowed) begin
+      ring_expect(p, STATUS, 32'h0, 32'h4, what);
+    end
+  endtask
+
+  // The ring node takes configuration writes again once it sees the core's ENABLE low
+  task automatic port_disable_settled(int p);
+    port_disable(p);
+    ring_cycles(4);
+  endtask
+
+  task automatic test_config_check(bit fresh);
+    bit [31:0] value;
+    bit [31:0] swapped;
+    longint last_busy;
+    longint refused_cyc;
+    int revision;
+    revision = 1;
+    void'($value$plusargs("revision=%d", revision));
+    agents_default();
+    if (fresh) begin
+      start_up();
+    end else begin
+      // after another test: both resets, so that every port is closed with the reset configuration
+      core_reset_assert();
+      ring_reset_assert();
+      minimum_reset_wait();
+      core_reset_release();
+      ring_reset_release();
+      ring_cycles(6);
+    end
+    for (int p = 0; p < PORTS; p++) begin
+      refused_expected[p] = 1'b0;
+    end
+
+    // REVISION, 1 unless a metal change has stepped it
+    for (int p = 0; p < PORTS; p++) begin
+      ring_expect(p, ID, 32'(p) | (32'(TRACKER_ENTRIES) << 8) | (32'(revision & 'hff) << 16), 32'h00ff_ff07, "ID with REVISION");
+    end
+    ring_expect(0, CTRL, ctrl_value(0, 0), 32'h7, "CTRL before any enable");
+
+    // pool lines: 256 allowed, then 257 and sums past the adder's lower bits refused
+    config_set(0, 32'h4020_1008, 136, 8, 8);
+    enable_checked(0, 1'b1, "enable with 256 pool lines");
+    port_disable_settled(0);
+    config_set(0, 32'h4020_1008, 137, 8, 8);
+    enable_checked(0, 1'b0, "enable with 257 pool lines");
+    config_set(0, 32'h0000_ffff, 2, 8, 8);
+    enable_checked(0, 1'b0, "enable with 512 pool lines");
+    config_set(0, 32'hffff_ffff, 4, 8, 8);
+    enable_checked(0, 1'b0, "enable with 1024 pool lines");
+
+    // a write of one clears CONFIG_REFUSED, a write of zero does not
+    ring_write(0, CTRL, 32'h0);
+    ring_expect(0, CTRL, ctrl_value(0, 1), 32'h7, "CONFIG_REFUSED after a write of zero");
+    ring_write(0, CTRL, 32'h4);
+    refused_expected[0] = 1'b0;
+    ring_expect(0, CTRL, ctrl_value(0, 0), 32'h7, "CONFIG_REFUSED after a write of one");
+
+    // reserved tracker entries: 31 allowed, 32 and more refused
+    config_set(0, 32'h1010_1010, 192, 16, 15);
+    enable_checked(0, 1'b1, "enable with 31 reserved tracker entries");
+    port_disable_settled(0);
+    config_set(0, 32'h1010_1010, 192, 16, 16);
+    enable_checked(0, 1'b0, "enable with 32 reserved tracker entries");
+    config_set(0, 32'h1010_1010, 192, 63, 63);
+    enable_checked(0, 1'b0, "enable with 63 + 63 reserved tracker entries");
+    config_set(0, 32'h1010_1010, 192, 32, 0);
+    enable_checked(0, 1'b0, "enable with 32 tracker entries reserved for REQ");
+    config_set(0, 32'h1010_1010, 192, 32, 32);
+    enable_checked(0, 1'b0, "enable with 32 + 32 reserved tracker entries");
+
+    // both limits exceeded, and a refusal that also writes one to CONFIG_REFUSED
+    config_set(0, 32'h1010_1010, 193, 0, 32);
+    enable_checked(0, 1'b0, "enable with 257 pool lines and 32 reserved tracker entries");
+    ring_write(0, CTRL, 32'h4);
+    refused_expected[0] = 1'b0;
+    enable_checked(0, 1'b0, "refused enable with a write of one to CONFIG_REFUSED", 32'h4);
+
+    // an allowed enable after refused ones keeps CONFIG_REFUSED and takes its own copy
+    swapped = 0;
+    for (int k = 0; k < 8; k++) begin
+      swapped |= 32'(7 - k) << (3 * k);
+    end
+    cfg_write(0, 3, swapped);
+    config_set(0, 32'h0c10_2008, 180, 15, 16);
+    enable_checked(0, 1'b1, "enable after refused enables");
+
+    // a ring reset alone keeps CONFIG_REFUSED, a core reset clears it
+    config_set(1, 32'h1010_1010, 192, 8, 32);
+    enable_checked(1, 1'b0, "enable with 40 reserved tracker entries");
+    ring_reset_assert();
+    minimum_reset_wait();
+    ring_reset_release();
+    ring_cycles(6);
+    ring_expect(1, CTRL, ctrl_value(0, 1), 32'h7, "CONFIG_REFUSED after a ring reset");
+    ring_expect(1, TRACK_RSV, cfg_reset_value[2], cfg_mask[2], "TRACK_RSV after a ring reset");
+    enable_checked(1, 1'b1, "enable with the reset configuration after a refused one");
+    core_reset_assert();
+    minimum_reset_wait();
+    core_reset_release();
+    ring_cycles(6);
+    for (int p = 0; p < 2; p++) begin
+      refused_expected[p] = 1'b0;
+      ring_expect(p, CTRL, ctrl_value(0, 0), 32'h7, "CTRL after a core reset");
+    end
+
+    // during memory BIST: port 0 refused and closed after its test, port 2 refused and then allowed
+    config_set(0, 32'h1010_1010, 256, 8, 8);
+    config_set(2, 32'h1010_1010, 192, 24, 8);
+    ring_write(0, CTRL, 32'h2);
+    ring_write(2, CTRL, 32'h2);
+    ring_expect(0, BIST, bist_value(1, 0, 0, 0), 32'hf, "BIST running on port 0");
+    enable_checked(0, 1'b0, "enable during BIST with 320 pool lines");
+    refused_cyc = cyc;
+    enable_checked(2, 1'b0, "enable during BIST with 32 reserved tracker entries");
+    config_set(2, 32'h1010_1010, 192, 20, 8);
+    enable_checked(2, 1'b1, "enable during BIST after a refused one");
+    bist_wait(0, 60, value, last_busy);
+    if (value !== bist_value(0, 1, 0, 0)) begin
+      fail($sformatf("BIST of port 0 reads 0x%08h after its test", value));
+    end
+    if (last_busy < refused_cyc) begin
+      fail("the BIST of port 0 ended before its refused enable");
+    end
+    bist_wait(2, 60, value, last_busy);
+    cycles(40);
+    if (tx_active[0] !== 1'b0) begin
+      fail("port 0 opened after its BIST although its enable was refused");
+    end
+    if (tx_active[2] !== 1'b1) begin
+      fail("port 2 did not open after its BIST");
+    end
+    ring_expect(0, CTRL, ctrl_value(0, 1), 32'h7, "CTRL after BIST with a refused enable");
+
+    // traffic after the allowed enables, with port 0's host map reversed
+    cfg_write(0, 3, swapped);
+    config_set(0, 32'h0c10_2008, 180, 15, 16);
+    enable_all();
+    for (int p = 0; p < 4; p++) begin
+      gen_on[p] = 1'b1;
+      gen_rate[p] = 60;
+      gen_dests[p] = 8'h0f;
+    end
+    cycles(300);
+    set_generators(1'b0);
+    wait_idle(4000, "traffic after refused and allowed enables");
+    ring_expect(0, UNMATCHED, 32'h0, 32'hffff, "completions matched after the enables");
+  endtask
+
+  // ------------------------------------------------------------------------------------------
   function automatic int unsigned name_hash(string name);
     int unsigned value;
     value = 2166136261;
@@ -2901,8 +3084,14 @@
       "ring": test_ring();
       "mbist": test_mbist();
       "mbist_fault": test_mbist_fault();
+      "config_check": test_config_check(1'b1);
       default: fail($sformatf("unknown test %s", test_name));
     endcase
+
+    // The configuration check may follow another test in the same run
+    if (test_name != "config_check" && $test$plusargs("config_check")) begin
+      test_config_check(1'b0);
+    end
     end_test();
   end
 
