// Line pools: each class holds lines from its own reservation first and from the shared pool after
// that, and a line goes back to the pool it came from. Takes happen only in phase 1 and returns only
// in phase 0, so a counter never sees both in one cycle. pool_ok tells, in phase 1, whether class c
// can take a line in the next slot once this cycle's take is counted.
module psb_pools
  import psb_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_mode,

  // Configuration copy, static while the port is enabled
  input  logic [31:0]         pool_rsv,
  input  logic [8:0]          pool_shared,

  // Take, phase 1; take_pool is 1 when the line comes from the shared pool
  input  logic                take,
  input  logic [1:0]          take_class,
  output logic                take_pool,
  output logic [CLASSES-1:0]  pool_ok,

  // Return after the line's last read, phase 0
  input  logic                release_valid,
  input  logic [1:0]          release_class,
  input  logic                release_pool,

  output logic [8:0]          lines_held
);

  logic [7:0]         reserved_used [CLASSES];
  logic [8:0]         shared_used;
  logic [CLASSES-1:0] reserved_room;
  logic [CLASSES-1:0] reserved_room_after_one;
  logic [CLASSES-1:0] reserved_take;
  logic [CLASSES-1:0] reserved_release;
  logic               shared_room;
  logic               shared_room_after_one;
  logic               shared_take;
  logic               shared_release;

  // Room now, and room after one more line, both from the counters
  always_comb begin
    for (int c = 0; c < CLASSES; c++) begin
      reserved_room[c] = reserved_used[c] < pool_rsv[8*c +: 8];
      reserved_room_after_one[c] = {1'b0, reserved_used[c]} + 9'd1 < {1'b0, pool_rsv[8*c +: 8]};
    end
  end

  assign shared_room = shared_used < pool_shared;
  assign shared_room_after_one = {1'b0, shared_used} + 10'd1 < {1'b0, pool_shared};

  // Charge and return
  assign take_pool = ~reserved_room[take_class];
  assign shared_take = take & take_pool;
  assign shared_release = release_valid & release_pool;

  always_comb begin
    for (int c = 0; c < CLASSES; c++) begin
      reserved_take[c] = take & ~take_pool & (take_class == 2'(c));
      reserved_release[c] = release_valid & ~release_pool & (release_class == 2'(c));
    end
  end

  // A free line in absolute terms too, since a configuration copied while lines are still held
  // under an older one can promise more lines than the store has
  logic line_room;

  assign line_room = take ? (lines_held < 9'd255) : (lines_held < 9'd256);

  // Availability for the next slot, counting this take
  always_comb begin
    for (int c = 0; c < CLASSES; c++) begin
      pool_ok[c] = line_room & ((reserved_take[c] ? reserved_room_after_one[c] : reserved_room[c])
                 | (shared_take ? shared_room_after_one : shared_room));
    end
  end

  // Counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int c = 0; c < CLASSES; c++) begin
        reserved_used[c] <= '0;
      end
      shared_used <= '0;
      lines_held <= '0;
    end else begin
      for (int c = 0; c < CLASSES; c++) begin
        if (reserved_take[c]) begin
          reserved_used[c] <= reserved_used[c] + 8'd1;
        end else if (reserved_release[c]) begin
          reserved_used[c] <= reserved_used[c] - 8'd1;
        end
      end
      if (shared_take) begin
        shared_used <= shared_used + 9'd1;
      end else if (shared_release) begin
        shared_used <= shared_used - 9'd1;
      end
      if (take) begin
        lines_held <= lines_held + 9'd1;
      end else if (release_valid) begin
        lines_held <= lines_held - 9'd1;
      end
    end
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

  // No pool is overdrawn and no return finds its pool empty
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || test_mode !== 1'b0 || !asserts_armed) !(take && release_valid));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || test_mode !== 1'b0 || !asserts_armed) shared_take |-> shared_room);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || test_mode !== 1'b0 || !asserts_armed)
                   shared_release |-> shared_used != '0);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || test_mode !== 1'b0 || !asserts_armed)
    release_valid && !release_pool |-> reserved_used[release_class] != '0);

endmodule
