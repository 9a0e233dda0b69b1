// Shared sizes and codes of the flit buffer
package psb_pkg;

  localparam int PORTS = 8;
  localparam int CLASSES = 4;
  localparam int QUEUES = PORTS * CLASSES;
  localparam int LINES = 256;
  localparam int LINE_W = 8;
  localparam int DATA_W = 256;
  localparam int HOST_W = 4;
  localparam int HOSTS = 16;
  localparam int TAG_W = 16;
  localparam int ADDR_W = 40;
  localparam int PORT_W = 3;

  // Message classes
  localparam logic [1:0] CLASS_REQ = 2'd0;
  localparam logic [1:0] CLASS_RWD = 2'd1;
  localparam logic [1:0] CLASS_NDR = 2'd2;
  localparam logic [1:0] CLASS_DRS = 2'd3;

  // Register ring
  localparam int RING_ADDR_W = 8;
  localparam int RING_DATA_W = 32;

  // Scan chains of one partition: 0 to 6 on clk, 7 on ring_clk
  localparam int PORT_CHAINS = 8;
  localparam int TOP_CHAINS = 72;

endpackage
