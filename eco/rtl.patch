diff -ruN a/rtl/psb_port.sv b/rtl/psb_port.sv
--- a/rtl/psb_port.sv
+++ b/rtl/psb_port.sv
@@ -244,7 +244,9 @@
     .core_enabled    (core_enabled)
   );
 
-  psb_regs u_regs (
+  psb_regs #(
+    .TRACKER_ENTRIES (TRACKER_ENTRIES)
+  ) u_regs (
     .clk             (clk),
     .rst_n           (rst_n),
     .test_mode       (test_mode),
diff -ruN a/rtl/psb_regs.sv b/rtl/psb_regs.sv
--- a/rtl/psb_regs.sv
+++ b/rtl/psb_regs.sv
@@ -5,7 +5,9 @@
 // fallen, so every rise of alloc_open comes with a rise of tx_active.
 module psb_regs
   import psb_pkg::*;
-(
+#(
+  parameter int TRACKER_ENTRIES = 32
+) (
   input  logic                   clk,
   input  logic                   rst_n,
   input  logic                   test_mode,
@@ -62,6 +64,11 @@
   localparam logic [23:0] HOSTMAP_HALF_RESET = {3'd7, 3'd6, 3'd5, 3'd4, 3'd3, 3'd2, 3'd1, 3'd0};
 
   logic        enable;
+  logic        config_refused;
+  logic        config_ok;
+  logic        enable_refused;
+  logic [10:0] pool_lines;
+  logic [6:0]  track_entries;
   logic        write_ctrl;
   logic        write_unmatched;
   logic        take_copy;
@@ -72,14 +79,31 @@
 
   assign write_ctrl = core_req & core_write & (core_addr == ADDR_CTRL);
   assign write_unmatched = core_req & core_write & (core_addr == ADDR_UNMATCHED);
-  assign take_copy = write_ctrl & core_wdata[0] & ~enable;
+
+  // Configuration check at the enable, on the registers that the copy takes
+  assign pool_lines = 11'(cfg_pool_rsv[7:0]) + 11'(cfg_pool_rsv[15:8]) + 11'(cfg_pool_rsv[23:16]) + 11'(cfg_pool_rsv[31:24]) + 11'(cfg_pool_shared);
+  assign track_entries = 7'(cfg_track_rsv[5:0]) + 7'(cfg_track_rsv[13:8]);
+  assign config_ok = (pool_lines <= 11'd256) & (track_entries < 7'(TRACKER_ENTRIES));
+  assign take_copy = write_ctrl & core_wdata[0] & ~enable & config_ok;
+  assign enable_refused = write_ctrl & core_wdata[0] & ~enable & ~config_ok;
 
   // Enable
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       enable <= 1'b0;
     end else if (write_ctrl) begin
-      enable <= core_wdata[0];
+      enable <= core_wdata[0] & (enable | config_ok);
+    end
+  end
+
+  // Refused enable, sticky; a refusal wins over a clear in the same write
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      config_refused <= 1'b0;
+    end else if (enable_refused) begin
+      config_refused <= 1'b1;
+    end else if (write_ctrl & core_wdata[2]) begin
+      config_refused <= 1'b0;
     end
   end
 
@@ -143,7 +167,7 @@
     core_rdata = '0;
     core_error = 1'b0;
     unique case (core_addr)
-      ADDR_CTRL: core_rdata = {31'd0, enable};
+      ADDR_CTRL: core_rdata = {29'd0, config_refused, 1'b0, enable};
       ADDR_BIST: begin
         core_rdata = {28'd0, bist_refused, bist_fail, bist_done, bist_busy};
         core_error = core_write;
diff -ruN a/rtl/psb_revision_bit.sv b/rtl/psb_revision_bit.sv
--- a/rtl/psb_revision_bit.sv
+++ b/rtl/psb_revision_bit.sv
@@ -0,0 +1,28 @@
+// One bit of the ID register's REVISION: a tie pair and the bit's own gate onto the read data. The
+// cells are kit cells that synthesis keeps, so a change in metal can step the bit by moving the
+// gate's first input to the other tie cell.
+module psb_revision_bit #(
+  parameter bit VALUE = 1'b0
+) (
+  input  logic select,
+  output logic read_bit
+);
+
+  logic high;
+  logic low;
+
+  TIEHIx1_ASAP7_75t_L u_tie_high (
+    .H (high)
+  );
+
+  TIELOx1_ASAP7_75t_L u_tie_low (
+    .L (low)
+  );
+
+  AND2x2_ASAP7_75t_L u_gate (
+    .A (VALUE ? high : low),
+    .B (select),
+    .Y (read_bit)
+  );
+
+endmodule
diff -ruN a/rtl/psb_ring_node.sv b/rtl/psb_ring_node.sv
--- a/rtl/psb_ring_node.sv
+++ b/rtl/psb_ring_node.sv
@@ -98,6 +98,8 @@
   logic                   ring_write_ok;
   logic                   config_space;
   logic [RING_DATA_W-1:0] ring_rdata;
+  logic                   id_select;
+  logic [7:0]             revision_read;
 
   // Access finish
   logic                   finish;
@@ -109,6 +111,20 @@
   assign core_space = (ring_in_addr == ADDR_CTRL) | (ring_in_addr == ADDR_BIST) | (ring_in_addr == ADDR_LINES) | (ring_in_addr == ADDR_UNMATCHED);
   assign config_space = (ring_in_addr >= ADDR_POOL_RSV) & (ring_in_addr <= ADDR_HOSTMAP_HI);
 
+  // REVISION, one kept gate and tie pair a bit, so that it can be stepped in metal
+  localparam logic [7:0] REVISION = 8'd1;
+
+  assign id_select = ring_in_addr == ADDR_ID;
+
+  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_revision
+    psb_revision_bit #(
+      .VALUE (REVISION[bit_index])
+    ) u_revision (
+      .select   (id_select),
+      .read_bit (revision_read[bit_index])
+    );
+  end
+
   // Ring-domain registers
   always_comb begin
     ring_rdata = '0;
@@ -123,6 +139,7 @@
       ADDR_HOSTMAP_HI: ring_rdata = {8'd0, hostmap[47:24]};
       default: ring_read_ok = 1'b0;
     endcase
+    ring_rdata[23:16] = ring_rdata[23:16] | revision_read;
   end
 
   // Configuration is writable only while the core's enable is seen low
diff -ruN a/sim/AND2x2_ASAP7_75t_L.sv b/sim/AND2x2_ASAP7_75t_L.sv
--- a/sim/AND2x2_ASAP7_75t_L.sv
+++ b/sim/AND2x2_ASAP7_75t_L.sv
@@ -0,0 +1,10 @@
+// Simulation model of the kit cell AND2x2_ASAP7_75t_L
+module AND2x2_ASAP7_75t_L (
+  input  logic A,
+  input  logic B,
+  output logic Y
+);
+
+  assign Y = A & B;
+
+endmodule
diff -ruN a/sim/TIEHIx1_ASAP7_75t_L.sv b/sim/TIEHIx1_ASAP7_75t_L.sv
--- a/sim/TIEHIx1_ASAP7_75t_L.sv
+++ b/sim/TIEHIx1_ASAP7_75t_L.sv
@@ -0,0 +1,8 @@
+// Simulation model of the kit cell TIEHIx1_ASAP7_75t_L
+module TIEHIx1_ASAP7_75t_L (
+  output logic H
+);
+
+  assign H = 1'b1;
+
+endmodule
diff -ruN a/sim/TIELOx1_ASAP7_75t_L.sv b/sim/TIELOx1_ASAP7_75t_L.sv
--- a/sim/TIELOx1_ASAP7_75t_L.sv
+++ b/sim/TIELOx1_ASAP7_75t_L.sv
@@ -0,0 +1,8 @@
+// Simulation model of the kit cell TIELOx1_ASAP7_75t_L
+module TIELOx1_ASAP7_75t_L (
+  output logic L
+);
+
+  assign L = 1'b0;
+
+endmodule
