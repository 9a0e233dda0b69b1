#!/usr/bin/env python3
"""Four-state reset testbench for a level's final netlist: reset_bench.py LEVEL DIR NETLIST...

The bench starts every register at X, runs both clocks, holds both resets for their minimum
length and releases them together, then fails on any judged output that is X or Z.
"""
import re
import sys

import gate_netlist

# Control outputs are judged. The rest are payload and header fields (data, addr, tag, host,
# class, the ring frame's write, error, port, addr and data, ring_rsp_rdata and ring_rsp_error),
# which mean something only while their valid is high, and scan_out, which carries flop contents.
CONTROL = re.compile(r"_(valid|ready|first|active|credit|open|grant|depth|done|fail|resp)$")
CLOCK_NS = {"clk": 1.25, "ring_clk": 10.0}
# rst_n: 16 clk and 4 ring_clk cycles; ring_rst_n: 4 ring_clk cycles
RESET_NS = 40.0
AFTER_CYCLES = 200


def main(level, folder, netlists):
    top = gate_netlist.read(netlists)[level]
    judged = []
    data = []
    for name, (direction, width) in sorted(top.ports.items()):
        if direction == "output":
            (judged if CONTROL.search(name) else data).append(name)
    inputs = [name for name, (direction, _) in sorted(top.ports.items())
              if direction == "input" and name not in CLOCK_NS and name not in ("rst_n", "ring_rst_n")]
    print(f"{level}: judged {' '.join(judged)}")
    print(f"{level}: data {' '.join(data)}")

    reset_cycles = round(RESET_NS / CLOCK_NS["clk"])
    tied = ",\n".join(f"    .{name}('0)" for name in inputs)
    checks = "\n".join(
        f'      if ($isunknown(dut.{name})) begin\n'
        f'        if (!reported[{number}]) $display("unknown: {name} = %b at clk cycle %0d", dut.{name}, cycle);\n'
        f'        reported[{number}] = 1;\n'
        f'        misses++;\n'
        f'      end'
        for number, name in enumerate(judged))
    with open(f"{folder}/reset_tb.sv", "w") as out:
        out.write(f"""`timescale 1ns/1ps
module reset_tb;
  logic clk = 0;
  logic ring_clk = 0;
  logic rst_n = 0;
  logic ring_rst_n = 0;
  logic [{len(judged) - 1}:0] reported = '0;
  int misses = 0;

  always #{CLOCK_NS["clk"] / 2} clk = ~clk;
  always #{CLOCK_NS["ring_clk"] / 2} ring_clk = ~ring_clk;

  // Every other input is held at 0: no traffic, functional mode
  {level} dut (
    .clk(clk),
    .ring_clk(ring_clk),
    .rst_n(rst_n),
    .ring_rst_n(ring_rst_n),
{tied}
  );

  // Both resets for their minimum length, released together on a falling clk edge
  initial begin
    for (int cycle = 0; cycle < {reset_cycles + AFTER_CYCLES}; cycle++) begin
      @(negedge clk);
      if (cycle == {reset_cycles}) begin
        rst_n = 1;
        ring_rst_n = 1;
      end
      if (cycle >= {reset_cycles}) begin
{checks}
      end
    end
    $display("reset {level}: {len(judged)} control outputs over {AFTER_CYCLES} clk cycles from the release, %0d unknown samples", misses);
    if (misses) $error("control outputs unknown after reset");
    $finish;
  end
endmodule
""")


if __name__ == "__main__":
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    main(sys.argv[1], sys.argv[2], sys.argv[3:])
