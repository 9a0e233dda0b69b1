// Bound into every SRAM model: counts its accesses and checks each read against the last write
module sram_watch #(
  parameter int WIDTH = 64,
  parameter int DEPTH = 256
) (
  input logic                     clk,
  input logic                     ce_in,
  input logic                     we_in,
  input logic [$clog2(DEPTH)-1:0] addr_in,
  input logic [WIDTH-1:0]         wd_in,
  input logic [WIDTH-1:0]         rd_out
);

  string name;
  logic [WIDTH-1:0] shadow [DEPTH];
  bit written [DEPTH];
  bit counting_before;
  bit read_pending;
  logic [WIDTH-1:0] read_expected;
  int read_address;

  initial begin
    name = $sformatf("%m");
    // The model's own path, without this instance's name
    for (int i = name.len() - 1; i > 0; i--) begin
      if (name[i] == ".") begin
        name = name.substr(0, i - 1);
        break;
      end
    end
    sram_watch_pkg::depth[name] = DEPTH;
    sram_watch_pkg::reads[name] = 0;
    sram_watch_pkg::writes[name] = 0;
    sram_watch_pkg::mismatches[name] = 0;
  end

  // Inputs are taken on the rising edge, as the model takes them. Words written before the
  // window are forgotten, since writes outside it are not followed.
  always @(posedge clk) begin
    read_pending = 1'b0;
    if (sram_watch_pkg::counting && !counting_before) begin
      written = '{default: 1'b0};
    end
    counting_before = sram_watch_pkg::counting;
    if (sram_watch_pkg::counting && ce_in === 1'b1 && !$isunknown(addr_in)) begin
      if (we_in === 1'b1) begin
        sram_watch_pkg::writes[name]++;
        shadow[addr_in] = wd_in;
        written[addr_in] = 1'b1;
      end else if (we_in === 1'b0 && written[addr_in]) begin
        sram_watch_pkg::reads[name]++;
        read_pending = 1'b1;
        read_expected = shadow[addr_in];
        read_address = int'(addr_in);
      end
    end
  end

  // The model's read data has settled by the falling edge
  always @(negedge clk) begin
    if (read_pending && rd_out !== read_expected) begin
      if (sram_watch_pkg::mismatches[name] < 4) begin
        $display("sram %s: word %0d reads %h, written %h", name, read_address, rd_out, read_expected);
      end
      sram_watch_pkg::mismatches[name]++;
    end
    read_pending = 1'b0;
  end

endmodule
