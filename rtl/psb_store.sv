// Data store: two banks of four 256x64 SRAMs, each bank one beat wide. Beat b of line L lies at
// address L in bank b xor k(L). The writer and the reader each start a line in phase 1 and finish it
// in phase 0, so a new line takes k = 1 - k of the line read in the same cycle and the two never
// meet in one bank.
module psb_store
  import psb_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_mode,
  input  logic              phase,

  // Write, beat 0 in phase 1 (write_bank is its k), beat 1 in phase 0
  input  logic              write_valid,
  input  logic [LINE_W-1:0] write_line,
  output logic              write_bank,
  input  logic [DATA_W-1:0] write_data,

  // Read, beat 0 in phase 1, beat 1 in phase 0; read_data is the beat read in the previous cycle
  input  logic              read_valid,
  input  logic [LINE_W-1:0] read_line,
  input  logic              read_bank,
  output logic [DATA_W-1:0] read_data,

  // Memory BIST
  input  logic              bist_active,
  input  logic              bist_ce,
  input  logic              bist_we,
  input  logic [7:0]        bist_addr,
  input  logic              bist_value,
  input  logic              bist_check,
  input  logic              bist_expect,
  output logic [7:0]        bist_error
);

  localparam int SLICES = DATA_W / 64;

  logic              second_write;
  logic [LINE_W-1:0] second_write_line;
  logic              second_write_bank;
  logic              second_read;
  logic [LINE_W-1:0] second_read_line;
  logic              second_read_bank;
  logic              access_write;
  logic [LINE_W-1:0] access_write_line;
  logic              access_write_bank;
  logic              access_read;
  logic [LINE_W-1:0] access_read_line;
  logic              access_read_bank;
  logic              data_bank;
  logic [1:0]        bank_write;
  logic [1:0]        bank_read;
  logic [DATA_W-1:0] bank_data [2];

  // Bank of a new line
  assign write_bank = read_valid & ~read_bank;

  // Second beats
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_write <= 1'b0;
      second_write_line <= '0;
      second_write_bank <= 1'b0;
      second_read <= 1'b0;
      second_read_line <= '0;
      second_read_bank <= 1'b0;
    end else begin
      second_write <= write_valid;
      second_write_line <= write_line;
      second_write_bank <= ~write_bank;
      second_read <= read_valid;
      second_read_line <= read_line;
      second_read_bank <= ~read_bank;
    end
  end

  // This cycle's accesses
  assign access_write = write_valid | second_write;
  assign access_write_line = phase ? write_line : second_write_line;
  assign access_write_bank = phase ? write_bank : second_write_bank;
  assign access_read = read_valid | second_read;
  assign access_read_line = phase ? read_line : second_read_line;
  assign access_read_bank = phase ? read_bank : second_read_bank;

  // Banks
  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic [LINE_W-1:0] address;

    assign bank_write[b] = access_write & (access_write_bank == 1'(b));
    assign bank_read[b] = access_read & (access_read_bank == 1'(b));
    assign address = bank_write[b] ? access_write_line : access_read_line;

    for (genvar s = 0; s < SLICES; s++) begin : g_slice
      psb_sram_256x64 u_sram (
        .clk         (clk),
        .ce          (bank_write[b] | bank_read[b]),
        .we          (bank_write[b]),
        .addr        (address),
        .wdata       (write_data[64*s +: 64]),
        .rdata       (bank_data[b][64*s +: 64]),
        .bist_active (bist_active),
        .bist_ce     (bist_ce),
        .bist_we     (bist_we),
        .bist_addr   (bist_addr),
        .bist_value  (bist_value),
        .bist_check  (bist_check),
        .bist_expect (bist_expect),
        .bist_error  (bist_error[SLICES*b + s])
      );
    end
  end

  // Read data of the bank read in the previous cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_bank <= 1'b0;
    end else begin
      data_bank <= access_read_bank;
    end
  end

  assign read_data = data_bank ? bank_data[1] : bank_data[0];

  // Assertions wait for a reset held over four edges with test_mode low. From power-up, the top's
  // reset synchronizer and pipeline can give a unit a reset pulse of a cycle or two before the real
  // one, with the rest of the design still unreset. test_mode disarms them until such a reset,
  // because scan shift leaves every register arbitrary. Only assertions read these, so synthesis
  // removes them.
  logic [3:0] reset_history = '1;
  logic       asserts_armed = 1'b0;
  always @(posedge clk) begin
    if (test_mode !== 1'b0) begin
      reset_history <= '1;
      asserts_armed <= 1'b0;
    end else begin
      reset_history <= {reset_history[2:0], rst_n};
      if (reset_history == 4'b0000) asserts_armed <= 1'b1;
    end
  end

  // Starts only in phase 1, and no bank is read and written in one cycle
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || test_mode !== 1'b0 || !asserts_armed)
                   (write_valid || read_valid) |-> phase);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || test_mode !== 1'b0 || !asserts_armed)
                   !(bank_write[0] && bank_read[0]));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || test_mode !== 1'b0 || !asserts_armed)
                   !(bank_write[1] && bank_read[1]));

endmodule
