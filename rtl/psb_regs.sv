// Core registers of a port and its open/close sequencing: the enable, the configuration copy taken
// at enable, BIST control and status, and the drain before tx_active falls. The port opens when
// ENABLE is set and no BIST runs; alloc_open follows at once, and tx_active falls 16 cycles after
// alloc_open. A port closed while tx_active still drains opens again only after tx_active has
// fallen, so every rise of alloc_open comes with a rise of tx_active.
module psb_regs
  import psb_pkg::*;
#(
  parameter int TRACKER_ENTRIES = 32
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_mode,

  input  logic                   core_req,
  input  logic                   core_write,
  input  logic [RING_ADDR_W-1:0] core_addr,
  // Only the low bits of a write and of TRACK_RSV's gap carry fields
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [RING_DATA_W-1:0] core_wdata,
  output logic [RING_DATA_W-1:0] core_rdata,
  output logic                   core_error,
  output logic                   core_enabled,

  // Configuration from the ring domain, and the copy the core uses
  input  logic [31:0]            cfg_pool_rsv,
  input  logic [8:0]             cfg_pool_shared,
  input  logic [13:0]            cfg_track_rsv,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [47:0]            cfg_hostmap,
  output logic [31:0]            pool_rsv,
  output logic [8:0]             pool_shared,
  output logic [5:0]             track_rsv_req,
  output logic [5:0]             track_rsv_rwd,
  output logic [47:0]            hostmap,

  // Port state
  output logic                   rx_open,
  output logic                   alloc_open,
  output logic                   tx_active,

  // BIST
  output logic                   bist_start,
  input  logic                   bist_busy,
  input  logic                   bist_done,
  input  logic                   bist_fail,
  input  logic                   bist_refused,

  // Status
  input  logic [8:0]             lines_held,
  input  logic                   cpl_unmatched
);

  localparam logic [7:0] ADDR_CTRL = 8'h00;
  localparam logic [7:0] ADDR_BIST = 8'h02;
  localparam logic [7:0] ADDR_LINES = 8'h03;
  localparam logic [7:0] ADDR_UNMATCHED = 8'h04;
  localparam int DRAIN_CYCLES = 16;

  // Reset values of the copy, as the configuration's
  localparam logic [31:0] POOL_RSV_RESET = 32'h1010_1010;
  localparam logic [8:0] POOL_SHARED_RESET = 9'd192;
  localparam logic [5:0] TRACK_RSV_RESET = 6'd8;
  localparam logic [23:0] HOSTMAP_HALF_RESET = {3'd7, 3'd6, 3'd5, 3'd4, 3'd3, 3'd2, 3'd1, 3'd0};

  logic        enable;
  logic        config_refused;
  logic        config_ok;
  logic        enable_refused;
  logic [10:0] pool_lines;
  logic [6:0]  track_entries;
  logic        write_ctrl;
  logic        write_unmatched;
  logic        take_copy;
  logic        open_now;
  logic        open_allowed;
  logic [3:0]  drain;
  logic [15:0] unmatched;

  assign write_ctrl = core_req & core_write & (core_addr == ADDR_CTRL);
  assign write_unmatched = core_req & core_write & (core_addr == ADDR_UNMATCHED);

  // Configuration check at the enable, on the registers that the copy takes. NDR needs a reserved
  // line: held requests keep their shared lines until their write's NDR has left, so with none
  // reserved they can fill the shared pool and keep that NDR out for good.
  assign pool_lines = 11'(cfg_pool_rsv[7:0]) + 11'(cfg_pool_rsv[15:8]) + 11'(cfg_pool_rsv[23:16]) + 11'(cfg_pool_rsv[31:24]) + 11'(cfg_pool_shared);
  assign track_entries = 7'(cfg_track_rsv[5:0]) + 7'(cfg_track_rsv[13:8]);
  assign config_ok = (pool_lines <= 11'd256) & (track_entries < 7'(TRACKER_ENTRIES)) & (cfg_pool_rsv[23:16] != 8'd0);
  assign take_copy = write_ctrl & core_wdata[0] & ~enable & config_ok;
  assign enable_refused = write_ctrl & core_wdata[0] & ~enable & ~config_ok;

  // Enable
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable <= 1'b0;
    end else if (write_ctrl) begin
      enable <= core_wdata[0] & (enable | config_ok);
    end
  end

  // Refused enable, sticky; a refusal wins over a clear in the same write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      config_refused <= 1'b0;
    end else if (enable_refused) begin
      config_refused <= 1'b1;
    end else if (write_ctrl & core_wdata[2]) begin
      config_refused <= 1'b0;
    end
  end

  assign core_enabled = enable;
  assign bist_start = write_ctrl & core_wdata[1];

  // Configuration copy, loaded only on the write that sets ENABLE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pool_rsv <= POOL_RSV_RESET;
      pool_shared <= POOL_SHARED_RESET;
      track_rsv_req <= TRACK_RSV_RESET;
      track_rsv_rwd <= TRACK_RSV_RESET;
      hostmap <= {HOSTMAP_HALF_RESET, HOSTMAP_HALF_RESET};
    end else if (take_copy) begin
      pool_rsv <= cfg_pool_rsv;
      pool_shared <= cfg_pool_shared;
      track_rsv_req <= cfg_track_rsv[5:0];
      track_rsv_rwd <= cfg_track_rsv[13:8];
      hostmap <= cfg_hostmap;
    end
  end

  // Open, allocator open and drain
  assign open_now = enable & ~bist_busy & ~test_mode;
  assign open_allowed = open_now & (alloc_open | ~tx_active);
  assign rx_open = open_now;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_open <= 1'b0;
      tx_active <= 1'b0;
      drain <= '0;
    end else begin
      alloc_open <= open_allowed;
      if (open_allowed) begin
        tx_active <= 1'b1;
        drain <= '0;
      end else if (tx_active & ~alloc_open) begin
        if (drain == 4'(DRAIN_CYCLES - 1)) begin
          tx_active <= 1'b0;
        end
        drain <= drain + 4'd1;
      end
    end
  end

  // Unmatched completions, saturating; a count in the cycle of the clearing write survives it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unmatched <= '0;
    end else if (write_unmatched) begin
      unmatched <= {15'd0, cpl_unmatched};
    end else if (cpl_unmatched & (unmatched != 16'hFFFF)) begin
      unmatched <= unmatched + 16'd1;
    end
  end

  // Register read and write
  always_comb begin
    core_rdata = '0;
    core_error = 1'b0;
    unique case (core_addr)
      ADDR_CTRL: core_rdata = {29'd0, config_refused, 1'b0, enable};
      ADDR_BIST: begin
        core_rdata = {28'd0, bist_refused, bist_fail, bist_done, bist_busy};
        core_error = core_write;
      end
      ADDR_LINES: begin
        core_rdata = {23'd0, lines_held};
        core_error = core_write;
      end
      ADDR_UNMATCHED: core_rdata = {16'd0, unmatched};
      default: core_error = 1'b1;
    endcase
    if (core_write) begin
      core_rdata = '0;
    end
  end

endmodule
