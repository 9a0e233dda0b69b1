// March C- memory BIST for the port's ten SRAMs, all run at once.
module psb_mbist (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       start_ring,
  input  logic       start_pin,
  input  logic       allowed,
  output logic       busy,
  output logic       done,
  output logic       fail,
  output logic       refused,

  // To every SRAM wrapper; the small SRAM has its own enables for addresses below 64
  output logic       bist_active,
  output logic       bist_ce,
  output logic       bist_we,
  output logic [7:0] bist_addr,
  output logic       bist_value,
  output logic       bist_check,
  output logic       bist_expect,
  output logic       bist_small_ce,
  output logic       bist_small_check,
  input  logic [9:0] bist_error
);

endmodule
