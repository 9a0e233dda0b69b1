// Tracker: this port's outstanding requests. Each request takes an entry at admission and is compared
// with the youngest outstanding write of its host to its line; a match waits in that write's list.
// A completion leaving the port frees its entry, or puts it in the releasing state while its waiters
// are linked one a slot. Match fields and lists are flops; the rest sits in a 64x28 SRAM.
module psb_tracker
  import psb_pkg::*;
#(
  parameter int TRACKER_ENTRIES = 48
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 phase,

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

endmodule
