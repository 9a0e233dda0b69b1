// Ring node: forwards ring frames on ring_clk, serves this port's ring-domain registers at once and
// reaches its core registers through a four-phase handshake into the clk domain. While a core
// access is pending the node sends no frame; the response leaves when ack returns, or with an error
// as soon as the core is seen in reset. A new request waits for ack to fall, so either side's reset
// leaves the handshake in a state it can recover from.
module psb_ring_node
  import psb_pkg::*;
(
  input  logic                   ring_clk,
  input  logic                   ring_rst_n,
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [PORT_W-1:0]      port_id,
  input  logic [7:0]             tracker_entries,

  input  logic                   ring_in_valid,
  input  logic                   ring_in_write,
  input  logic                   ring_in_resp,
  input  logic                   ring_in_error,
  input  logic [PORT_W-1:0]      ring_in_port,
  input  logic [RING_ADDR_W-1:0] ring_in_addr,
  input  logic [RING_DATA_W-1:0] ring_in_data,
  output logic                   ring_out_valid,
  output logic                   ring_out_write,
  output logic                   ring_out_resp,
  output logic                   ring_out_error,
  output logic [PORT_W-1:0]      ring_out_port,
  output logic [RING_ADDR_W-1:0] ring_out_addr,
  output logic [RING_DATA_W-1:0] ring_out_data,

  // Configuration, ring domain, copied by the core at enable
  output logic [31:0]            cfg_pool_rsv,
  output logic [8:0]             cfg_pool_shared,
  output logic [13:0]            cfg_track_rsv,
  output logic [47:0]            cfg_hostmap,

  // Core register access, clk domain: one-cycle request, answered in the same cycle
  output logic                   core_req,
  output logic                   core_write,
  output logic [RING_ADDR_W-1:0] core_addr,
  output logic [RING_DATA_W-1:0] core_wdata,
  input  logic [RING_DATA_W-1:0] core_rdata,
  input  logic                   core_error,

  // The core's ENABLE register, clk domain
  input  logic                   core_enabled
);

  // Register addresses
  localparam logic [7:0] ADDR_CTRL = 8'h00;
  localparam logic [7:0] ADDR_STATUS = 8'h01;
  localparam logic [7:0] ADDR_BIST = 8'h02;
  localparam logic [7:0] ADDR_LINES = 8'h03;
  localparam logic [7:0] ADDR_UNMATCHED = 8'h04;
  localparam logic [7:0] ADDR_ID = 8'h05;
  localparam logic [7:0] ADDR_POOL_RSV = 8'h10;
  localparam logic [7:0] ADDR_POOL_SHARED = 8'h11;
  localparam logic [7:0] ADDR_TRACK_RSV = 8'h12;
  localparam logic [7:0] ADDR_HOSTMAP_LO = 8'h13;
  localparam logic [7:0] ADDR_HOSTMAP_HI = 8'h14;

  // Reset values of the configuration
  localparam logic [31:0] POOL_RSV_RESET = 32'h1010_1010;
  localparam logic [8:0] POOL_SHARED_RESET = 9'd192;
  localparam logic [5:0] TRACK_RSV_RESET = 6'd8;
  localparam logic [23:0] HOSTMAP_HALF_RESET = {3'd7, 3'd6, 3'd5, 3'd4, 3'd3, 3'd2, 3'd1, 3'd0};

  // Ring side state
  logic                   busy;
  logic                   req;
  logic                   held_write;
  logic [RING_ADDR_W-1:0] held_addr;
  logic [RING_DATA_W-1:0] held_wdata;
  logic                   reset_seen;
  logic [31:0]            pool_rsv;
  logic [8:0]             pool_shared;
  logic [5:0]             track_rsv_req;
  logic [5:0]             track_rsv_rwd;
  logic [47:0]            hostmap;

  // Crossings into the ring domain
  logic                   ack_ring;
  logic                   core_in_reset_ring;
  logic                   enabled_ring;

  // Core side state
  logic                   req_core;
  logic                   ack;
  logic                   core_in_reset;
  logic [RING_DATA_W-1:0] hold_rdata;
  logic                   hold_error;

  // Frame decode
  logic                   pass;
  logic                   mine;
  logic                   core_space;
  logic                   ring_read_ok;
  logic                   ring_write_ok;
  logic                   config_space;
  logic [RING_DATA_W-1:0] ring_rdata;
  logic                   id_select;
  logic [7:0]             revision_read;

  // Access finish
  logic                   finish;
  logic                   finish_error;
  logic [RING_DATA_W-1:0] finish_rdata;

  assign pass = ring_in_valid & (ring_in_resp | (ring_in_port != port_id));
  assign mine = ring_in_valid & ~ring_in_resp & (ring_in_port == port_id) & ~busy;
  assign core_space = (ring_in_addr == ADDR_CTRL) | (ring_in_addr == ADDR_BIST) | (ring_in_addr == ADDR_LINES) | (ring_in_addr == ADDR_UNMATCHED);
  assign config_space = (ring_in_addr >= ADDR_POOL_RSV) & (ring_in_addr <= ADDR_HOSTMAP_HI);

  // REVISION, one kept gate and tie pair a bit, so that it can be stepped in metal
  localparam logic [7:0] REVISION = 8'd2;

  assign id_select = ring_in_addr == ADDR_ID;

  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_revision
    psb_revision_bit #(
      .VALUE (REVISION[bit_index])
    ) u_revision (
      .select   (id_select),
      .read_bit (revision_read[bit_index])
    );
  end

  // Ring-domain registers
  always_comb begin
    ring_rdata = '0;
    ring_read_ok = 1'b1;
    unique case (ring_in_addr)
      ADDR_STATUS: ring_rdata = {29'd0, enabled_ring, core_in_reset_ring, reset_seen};
      ADDR_ID: ring_rdata = {16'd0, tracker_entries, 5'd0, port_id};
      ADDR_POOL_RSV: ring_rdata = pool_rsv;
      ADDR_POOL_SHARED: ring_rdata = {23'd0, pool_shared};
      ADDR_TRACK_RSV: ring_rdata = {18'd0, track_rsv_rwd, 2'd0, track_rsv_req};
      ADDR_HOSTMAP_LO: ring_rdata = {8'd0, hostmap[23:0]};
      ADDR_HOSTMAP_HI: ring_rdata = {8'd0, hostmap[47:24]};
      default: ring_read_ok = 1'b0;
    endcase
    ring_rdata[23:16] = ring_rdata[23:16] | revision_read;
  end

  // Configuration is writable only while the core's enable is seen low
  assign ring_write_ok = (ring_in_addr == ADDR_STATUS) | (config_space & ~enabled_ring);

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      pool_rsv <= POOL_RSV_RESET;
      pool_shared <= POOL_SHARED_RESET;
      track_rsv_req <= TRACK_RSV_RESET;
      track_rsv_rwd <= TRACK_RSV_RESET;
      hostmap <= {HOSTMAP_HALF_RESET, HOSTMAP_HALF_RESET};
    end else if (mine & ring_in_write & ring_write_ok) begin
      unique case (ring_in_addr)
        ADDR_POOL_RSV: pool_rsv <= ring_in_data;
        ADDR_POOL_SHARED: pool_shared <= ring_in_data[8:0];
        ADDR_TRACK_RSV: begin
          track_rsv_req <= ring_in_data[5:0];
          track_rsv_rwd <= ring_in_data[13:8];
        end
        ADDR_HOSTMAP_LO: hostmap[23:0] <= ring_in_data[23:0];
        ADDR_HOSTMAP_HI: hostmap[47:24] <= ring_in_data[23:0];
        default: ;
      endcase
    end
  end

  assign cfg_pool_rsv = pool_rsv;
  assign cfg_pool_shared = pool_shared;
  assign cfg_track_rsv = {track_rsv_rwd, 2'd0, track_rsv_req};
  assign cfg_hostmap = hostmap;

  // Sticky core reset flag, write 1 to clear
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      reset_seen <= 1'b0;
    end else if (core_in_reset_ring) begin
      reset_seen <= 1'b1;
    end else if (mine & ring_in_write & (ring_in_addr == ADDR_STATUS) & ring_in_data[0]) begin
      reset_seen <= 1'b0;
    end
  end

  // Core access: wait for ack low, raise req, wait for ack or the core reset
  always_comb begin
    finish = 1'b0;
    finish_error = 1'b0;
    finish_rdata = hold_rdata;
    if (busy & core_in_reset_ring & ~(req & ack_ring)) begin
      finish = 1'b1;
      finish_error = 1'b1;
    end else if (busy & req & ack_ring) begin
      finish = 1'b1;
      finish_error = hold_error;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      busy <= 1'b0;
      req <= 1'b0;
    end else if (mine & core_space) begin
      busy <= 1'b1;
    end else if (finish) begin
      busy <= 1'b0;
      req <= 1'b0;
    end else if (busy & ~ack_ring) begin
      req <= 1'b1;
    end
  end

  // Request fields stay still from here until ack has fallen again
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      held_write <= 1'b0;
      held_addr <= '0;
      held_wdata <= '0;
    end else if (mine & core_space) begin
      held_write <= ring_in_write;
      held_addr <= ring_in_addr;
      held_wdata <= ring_in_data;
    end
  end

  // Outgoing frame
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_write <= 1'b0;
      ring_out_resp <= 1'b0;
      ring_out_error <= 1'b0;
      ring_out_port <= '0;
      ring_out_addr <= '0;
      ring_out_data <= '0;
    end else if (pass) begin
      ring_out_valid <= 1'b1;
      ring_out_write <= ring_in_write;
      ring_out_resp <= ring_in_resp;
      ring_out_error <= ring_in_error;
      ring_out_port <= ring_in_port;
      ring_out_addr <= ring_in_addr;
      ring_out_data <= ring_in_data;
    end else if (mine & ~core_space) begin
      ring_out_valid <= 1'b1;
      ring_out_write <= ring_in_write;
      ring_out_resp <= 1'b1;
      ring_out_port <= ring_in_port;
      ring_out_addr <= ring_in_addr;
      if (ring_in_write) begin
        ring_out_error <= ~ring_write_ok;
        ring_out_data <= '0;
      end else begin
        ring_out_error <= ~ring_read_ok;
        ring_out_data <= ring_read_ok ? ring_rdata : '0;
      end
    end else if (finish) begin
      ring_out_valid <= 1'b1;
      ring_out_write <= held_write;
      ring_out_resp <= 1'b1;
      ring_out_error <= finish_error;
      ring_out_port <= port_id;
      ring_out_addr <= held_addr;
      ring_out_data <= (held_write | finish_error) ? '0 : finish_rdata;
    end else begin
      ring_out_valid <= 1'b0;
    end
  end

  // Crossings from the clk domain. The synchronizers carry no reset: each input comes from a flop
  // reset in its own domain, and both resets last long enough to flush them.
  psb_sync u_ack_sync (
    .clk   (ring_clk),
    .d     (ack),
    .q     (ack_ring)
  );

  psb_sync u_reset_sync (
    .clk   (ring_clk),
    .d     (core_in_reset),
    .q     (core_in_reset_ring)
  );

  psb_sync u_enabled_sync (
    .clk   (ring_clk),
    .d     (core_enabled),
    .q     (enabled_ring)
  );

  // Core side of the handshake
  psb_sync u_req_sync (
    .clk   (clk),
    .d     (req),
    .q     (req_core)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack <= 1'b0;
      core_in_reset <= 1'b1;
    end else begin
      ack <= req_core;
      core_in_reset <= 1'b0;
    end
  end

  assign core_req = req_core & ~ack;
  assign core_write = held_write;
  assign core_addr = held_addr;
  assign core_wdata = held_wdata;

  // Read data loads with ack, only while the core is out of reset, and stays still while ack is
  // high and through a core reset, so the ring side never reads a register held in reset
  always_ff @(posedge clk) begin
    if (core_req & rst_n) begin
      hold_rdata <= core_rdata;
      hold_error <= core_error;
    end
  end

endmodule
