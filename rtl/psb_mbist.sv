// March C- memory BIST for the port's ten SRAMs, all run at once. Six elements walk the 256
// addresses: w0 up, (r0 w1) up, (r1 w0) up, (r0 w1) down, (r1 w0) down, r0 up. A read and its
// write take two cycles at one address. The compare enables are registered, so they reach the
// wrappers in the cycle the read data appears, and a mismatch there sets FAIL.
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

  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  logic       start;
  logic       step_valid;
  logic [2:0] element;
  logic       write_step;
  logic       pair;
  logic       down;
  logic       read_now;
  logic       read_value;
  logic       last_address;
  logic [2:0] next_element;
  logic [7:0] first_address;

  assign start = start_ring | start_pin;

  // Element decode
  assign pair = (element != 3'd0) & (element != LAST_ELEMENT);
  assign down = (element == 3'd3) | (element == 3'd4);
  assign read_value = (element == 3'd2) | (element == 3'd4);
  assign read_now = step_valid & (element != 3'd0) & ~write_step;
  assign last_address = down ? (bist_addr == 8'd0) : (bist_addr == 8'd255);
  assign next_element = element + 3'd1;
  assign first_address = ((next_element == 3'd3) | (next_element == 3'd4)) ? 8'd255 : 8'd0;

  // Sequencer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      fail <= 1'b0;
      refused <= 1'b0;
      step_valid <= 1'b0;
      element <= '0;
      write_step <= 1'b0;
      bist_addr <= '0;
    end else if (start & ~busy) begin
      busy <= allowed;
      done <= ~allowed;
      fail <= 1'b0;
      refused <= ~allowed;
      step_valid <= allowed;
      element <= '0;
      write_step <= 1'b0;
      bist_addr <= '0;
    end else if (step_valid) begin
      if (pair & ~write_step) begin
        write_step <= 1'b1;
      end else begin
        write_step <= 1'b0;
        if (last_address) begin
          element <= next_element;
          bist_addr <= first_address;
          step_valid <= (element != LAST_ELEMENT);
        end else if (down) begin
          bist_addr <= bist_addr - 8'd1;
        end else begin
          bist_addr <= bist_addr + 8'd1;
        end
      end
    end else if (busy & ~bist_check) begin
      // The last compare has been taken
      busy <= 1'b0;
      done <= 1'b1;
    end
    if (rst_n & busy & (|bist_error)) begin
      fail <= 1'b1;
    end
  end

  // Compare enables, one cycle after the read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_check <= 1'b0;
      bist_expect <= 1'b0;
      bist_small_check <= 1'b0;
    end else begin
      bist_check <= read_now;
      bist_expect <= read_value;
      bist_small_check <= read_now & (bist_addr[7:6] == 2'd0);
    end
  end

  assign bist_active = busy;
  assign bist_ce = step_valid;
  assign bist_we = step_valid & ~read_now;
  assign bist_value = (element == 3'd1) | (element == 3'd3);
  assign bist_small_ce = step_valid & (bist_addr[7:6] == 2'd0);

endmodule
