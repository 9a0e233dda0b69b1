// Free lines of the store: one flop a line, and the lowest free line kept ready in a register.
// The search runs over two cycles (a lowest line per group of 32, then the lowest group), so the
// line handed out in phase 1 was found from the vector as it stood after the previous take. A line
// returned in phase 0 is seen by the search that starts in the next cycle.
module psb_free_lines
  import psb_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_mode,

  // Take of take_line, phase 1
  input  logic              take,
  output logic [LINE_W-1:0] take_line,

  // Return of a line after its last read, phase 0
  input  logic              release_valid,
  input  logic [LINE_W-1:0] release_line
);

  localparam int GROUPS = 8;
  localparam int GROUP_W = LINES / GROUPS;

  logic [LINES-1:0]   free;
  logic [LINES-1:0]   taken;
  logic [LINES-1:0]   released;
  logic [LINES-1:0]   candidates;
  logic [GROUPS-1:0]  group_any;
  logic [4:0]         group_lowest [GROUPS];
  logic [GROUPS-1:0]  group_any_next;
  logic [4:0]         group_lowest_next [GROUPS];
  logic [2:0]         first_group;

  // Lowest set bit of 32, as the lowest nibble with a bit set and the lowest bit in that nibble.
  // Both parts are shallow and computed side by side, which keeps the search near ten gates deep.
  function automatic logic [4:0] lowest_of_32(input logic [31:0] bits);
    logic [7:0]       nibble_any;
    logic [1:0]       nibble_lowest [8];
    logic [2:0]       nibble;
    for (int j = 0; j < 8; j++) begin
      nibble_any[j] = |bits[4*j +: 4];
      nibble_lowest[j][0] = ~bits[4*j] & (bits[4*j + 1] | ~bits[4*j + 2]);
      nibble_lowest[j][1] = ~bits[4*j] & ~bits[4*j + 1];
    end
    nibble[2] = ~|nibble_any[3:0];
    nibble[1] = nibble[2] ? ~|nibble_any[5:4] : ~|nibble_any[1:0];
    nibble[0] = ~nibble_any[{nibble[2:1], 1'b0}];
    return {nibble, nibble_lowest[nibble]};
  endfunction

  // Vector update
  always_comb begin
    taken = '0;
    released = '0;
    taken[take_line] = take;
    released[release_line] = release_valid;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free <= '1;
    end else begin
      free <= (free & ~taken) | released;
    end
  end

  // Search, first cycle: lowest free line of each group
  assign candidates = free & ~taken;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_any_next[g] = |candidates[g*GROUP_W +: GROUP_W];
      group_lowest_next[g] = lowest_of_32(candidates[g*GROUP_W +: GROUP_W]);
    end
  end

  // The search registers have no reset: they settle from the vector within two cycles of the
  // reset, which lasts far longer, and the reset would otherwise sit on the end of the search.
  always_ff @(posedge clk) begin
    group_any <= group_any_next;
    for (int g = 0; g < GROUPS; g++) begin
      group_lowest[g] <= group_lowest_next[g];
    end
  end

  // Search, second cycle: lowest group with a free line
  always_comb begin
    first_group = '0;
    for (int g = GROUPS - 1; g >= 0; g--) begin
      if (group_any[g]) begin
        first_group = 3'(g);
      end
    end
  end

  always_ff @(posedge clk) begin
    take_line <= {first_group, group_lowest[first_group]};
  end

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

  // A line is handed out only while free, and returned only while held
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || test_mode !== 1'b0 || !asserts_armed) take |-> free[take_line]);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || test_mode !== 1'b0 || !asserts_armed)
                   release_valid |-> !free[release_line]);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || test_mode !== 1'b0 || !asserts_armed) !(take && release_valid));

endmodule
