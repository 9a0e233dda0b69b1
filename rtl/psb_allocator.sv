// Egress allocator: matches sources to destinations once a slot and counts the transmit credits of
// every destination and class. The match is one round of request, grant and accept, all computed
// in parallel in phase 1 on inputs registered at the end of phase 0, and registered at the end of
// phase 1. Each destination grants one requesting source and each source accepts one granting
// destination, both from rotating pointers that move only on an accepted grant, as in iSLIP. The
// class of each (destination, source) pair comes from that pair's own rotating class pointer, so
// the source and class rotations never lock together.
//
// Depth rule. A queue granted at the end of phase 1 of slot n is dequeued by its partition at the
// end of phase 1 of slot n+1, so the depth registered at the end of phase 0 of slot n+1 still counts
// that line and the depth of slot n+2 no longer does. The depth seen by the match of slot n+1 is
// therefore stale by exactly the grant of slot n and by no other, so that match takes such a queue
// only on a depth of two or more and every other queue on a depth of one. The whole match is one
// cycle, because the depth of slot n+1 arrives only at the end of its phase 0.
module psb_allocator
  import psb_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                phase,
  input  logic                                test_mode,

  // From the partitions
  input  logic [PORTS-1:0][2*QUEUES-1:0]      depth,
  input  logic [PORTS-1:0][CLASSES-1:0]       credit,
  input  logic [PORTS-1:0]                    open,

  // Grants, one a source
  output logic [PORTS-1:0]                    grant_valid,
  output logic [PORTS-1:0][PORT_W-1:0]        grant_dest,
  output logic [PORTS-1:0][1:0]               grant_class,

  // Match of each destination, one-hot by source, held for the slot after the match
  output logic [PORTS-1:0][PORTS-1:0]         match
);

  // Input registers
  logic [PORTS-1:0][2*QUEUES-1:0] depth_q;
  logic [PORTS-1:0][CLASSES-1:0]  credit_q;
  logic [PORTS-1:0]               open_q;

  // Credits and pointers
  logic [PORTS-1:0][CLASSES-1:0][7:0]  credits;
  logic [PORTS-1:0][CLASSES-1:0]       has_credit;
  logic [PORTS-1:0][CLASSES-1:0]       match_class;
  logic [PORTS-1:0][PORT_W-1:0]        grant_pointer;
  logic [PORTS-1:0][PORT_W-1:0]        accept_pointer;
  logic [PORTS-1:0][PORTS-1:0][1:0]    class_pointer;

  // Request and grant, indexed [destination][source]
  logic [PORTS-1:0][PORTS-1:0][CLASSES-1:0] eligible;
  logic [PORTS-1:0][PORTS-1:0]              request;
  logic [PORTS-1:0][PORTS-1:0][CLASSES-1:0] pair_class;
  logic [PORTS-1:0][PORTS-1:0]              offer;

  // Accept, indexed [source][destination]
  logic [PORTS-1:0][PORTS-1:0]              offered;
  logic [PORTS-1:0][PORTS-1:0]              accept;

  // Match, indexed [destination][source]
  logic [PORTS-1:0][PORTS-1:0]              pick;
  logic [PORTS-1:0][CLASSES-1:0]            pick_class;
  logic [PORTS-1:0][CLASSES-1:0]            source_class;

  // Lowest set bit, each output from an OR of the bits below it rather than a ripple
  function automatic logic [PORTS-1:0] lowest(input logic [PORTS-1:0] request_bits);
    logic [PORTS-1:0] result;
    for (int i = 0; i < PORTS; i++) begin
      result[i] = request_bits[i] & ~|(request_bits & ((PORTS'(1) << i) - PORTS'(1)));
    end
    return result;
  endfunction

  // Rotating priority: the lowest request at or after the pointer, else the lowest of all
  function automatic logic [PORTS-1:0] first_from(input logic [PORTS-1:0] request_bits, input logic [PORT_W-1:0] pointer);
    logic [PORTS-1:0] upper;
    for (int i = 0; i < PORTS; i++) begin
      upper[i] = request_bits[i] & (PORT_W'(i) >= pointer);
    end
    return lowest(upper) | (lowest(request_bits) & {PORTS{~|upper}});
  endfunction

  function automatic logic [CLASSES-1:0] class_from(input logic [CLASSES-1:0] request_bits, input logic [1:0] pointer);
    logic [CLASSES-1:0] upper;
    logic [CLASSES-1:0] upper_first;
    logic [CLASSES-1:0] all_first;
    for (int i = 0; i < CLASSES; i++) begin
      upper[i] = request_bits[i] & (2'(i) >= pointer);
    end
    for (int i = 0; i < CLASSES; i++) begin
      upper_first[i] = upper[i] & ~|(upper & ((CLASSES'(1) << i) - CLASSES'(1)));
      all_first[i] = request_bits[i] & ~|(request_bits & ((CLASSES'(1) << i) - CLASSES'(1)));
    end
    return upper_first | (all_first & {CLASSES{~|upper}});
  endfunction

  function automatic logic [1:0] encode_class(input logic [CLASSES-1:0] one_hot);
    logic [1:0] result;
    result = '0;
    for (int i = 0; i < CLASSES; i++) begin
      if (one_hot[i]) begin
        result = result | 2'(i);
      end
    end
    return result;
  endfunction

  function automatic logic [PORT_W-1:0] encode(input logic [PORTS-1:0] one_hot);
    logic [PORT_W-1:0] result;
    result = '0;
    for (int i = 0; i < PORTS; i++) begin
      if (one_hot[i]) begin
        result = result | PORT_W'(i);
      end
    end
    return result;
  endfunction

  always_ff @(posedge clk) begin
    depth_q <= depth;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_q <= '0;
      open_q <= '0;
    end else begin
      credit_q <= credit;
      open_q <= open;
    end
  end

  // Transmit credits, cleared while the destination is closed; a match is debited in the phase 0
  // after it is registered. The nonzero flag is a flop of its own to keep the count out of the match.
  for (genvar d = 0; d < PORTS; d++) begin : g_credit
    for (genvar c = 0; c < CLASSES; c++) begin : g_class
      logic       debit;
      logic [7:0] credits_next;

      assign debit = ~phase & match_class[d][c];
      assign credits_next = open_q[d] ? credits[d][c] + {7'd0, credit_q[d][c]} - {7'd0, debit} : 8'd0;

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          credits[d][c] <= '0;
          has_credit[d][c] <= 1'b0;
        end else begin
          credits[d][c] <= credits_next;
          has_credit[d][c] <= credits_next != 8'd0;
        end
      end
    end
  end

  // Request; match and match_class still hold the previous slot's match here
  for (genvar d = 0; d < PORTS; d++) begin : g_dest
    for (genvar s = 0; s < PORTS; s++) begin : g_source
      for (genvar c = 0; c < CLASSES; c++) begin : g_class
        logic [1:0] queue_depth;
        logic       granted_before;
        logic       enough;

        assign queue_depth = depth_q[s][2*(CLASSES*d+c) +: 2];
        assign granted_before = match[d][s] & match_class[d][c];
        assign enough = queue_depth[1] | (queue_depth[0] & ~granted_before);
        assign eligible[d][s][c] = enough & has_credit[d][c] & open_q[d];
      end

      assign request[d][s] = |eligible[d][s];
      assign pair_class[d][s] = class_from(eligible[d][s], class_pointer[d][s]);
    end
  end

  // Grant
  for (genvar d = 0; d < PORTS; d++) begin : g_grant
    assign offer[d] = first_from(request[d], grant_pointer[d]);
  end

  // Accept
  for (genvar s = 0; s < PORTS; s++) begin : g_accept
    for (genvar d = 0; d < PORTS; d++) begin : g_dest
      assign offered[s][d] = offer[d][s];
      assign pick[d][s] = accept[s][d];
    end

    assign accept[s] = first_from(offered[s], accept_pointer[s]);
  end

  // Class of each match
  always_comb begin
    for (int d = 0; d < PORTS; d++) begin
      pick_class[d] = '0;
      for (int s = 0; s < PORTS; s++) begin
        pick_class[d] = pick_class[d] | (pair_class[d][s] & {CLASSES{pick[d][s]}});
      end
    end
  end

  always_comb begin
    for (int s = 0; s < PORTS; s++) begin
      source_class[s] = '0;
      for (int d = 0; d < PORTS; d++) begin
        source_class[s] = source_class[s] | (pair_class[d][s] & {CLASSES{accept[s][d]}});
      end
    end
  end

  // Match registers, loaded at the end of phase 1. The pointers move past an accepted grant in
  // the following phase 0, which keeps them out of the match path.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      match <= '0;
      match_class <= '0;
      grant_pointer <= '0;
      accept_pointer <= '0;
      class_pointer <= '0;
    end else if (phase) begin
      match <= pick;
      match_class <= pick_class;
    end else begin
      for (int d = 0; d < PORTS; d++) begin
        if (|match[d]) begin
          grant_pointer[d] <= encode(match[d]) + PORT_W'(1);
        end
        for (int s = 0; s < PORTS; s++) begin
          if (match[d][s]) begin
            class_pointer[d][s] <= encode_class(match_class[d]) + 2'd1;
          end
        end
      end
      for (int s = 0; s < PORTS; s++) begin
        if (grant_valid[s]) begin
          accept_pointer[s] <= grant_dest[s] + PORT_W'(1);
        end
      end
    end
  end

  // Grants to the sources: valid for the one cycle after the match
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_valid <= '0;
      grant_dest <= '0;
      grant_class <= '0;
    end else if (phase) begin
      for (int s = 0; s < PORTS; s++) begin
        grant_valid[s] <= |accept[s];
        grant_dest[s] <= encode(accept[s]);
        grant_class[s] <= encode_class(source_class[s]);
      end
    end else begin
      grant_valid <= '0;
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

  // A grant never reaches beyond the depth that its match saw
  for (genvar d = 0; d < PORTS; d++) begin : g_check
    for (genvar s = 0; s < PORTS; s++) begin : g_source
      for (genvar c = 0; c < CLASSES; c++) begin : g_class
        assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || test_mode !== 1'b0 || !asserts_armed)
          phase & pick[d][s] & pick_class[d][c]
          |-> (depth_q[s][2*(CLASSES*d+c) +: 2] >= ((match[d][s] & match_class[d][c]) ? 2'd2 : 2'd1)));
      end
    end
  end

  // One source for each destination and one destination for each source
  for (genvar p = 0; p < PORTS; p++) begin : g_single
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || test_mode !== 1'b0 || !asserts_armed)
                     $onehot0(pick[p]) & $onehot0(accept[p]));
  end

endmodule
