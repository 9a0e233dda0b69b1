diff -ruN a/rtl/psb_ring_node.sv b/rtl/psb_ring_node.sv
--- a/rtl/psb_ring_node.sv
+++ b/rtl/psb_ring_node.sv
@@ -112,7 +112,7 @@
   assign config_space = (ring_in_addr >= ADDR_POOL_RSV) & (ring_in_addr <= ADDR_HOSTMAP_HI);
 
   // REVISION, one kept gate and tie pair a bit, so that it can be stepped in metal
-  localparam logic [7:0] REVISION = 8'd1;
+  localparam logic [7:0] REVISION = 8'd2;
 
   assign id_select = ring_in_addr == ADDR_ID;
 
