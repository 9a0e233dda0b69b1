#!/usr/bin/env python3
"""Scan shift of a level's final netlist: writes the testbench and its patterns, then judges what came out.

    scan_flush.py bench LEVEL DIR NETLIST...    chains traced in the netlist, flops outside them counted,
                                                DIR/scan_tb.sv, DIR/patterns.mem
    scan_flush.py judge LEVEL DIR               compares DIR/scan_out.txt with the patterns; an unscanned
                                                flop that is neither a synchronizer nor a spare fails
"""
import json
import re
import sys

import gate_netlist

CHAINS = {"psb_port": 8, "dolphin_psb": 72}
CLOCKS = ("clk", "ring_clk")
HELD_HIGH = ("test_mode", "scan_en", "rst_n", "ring_rst_n")
PATTERNS = ("zeros", "ones", "walking_one", "walking_zero", "alternate", "pairs")
LONGEST = 1100
FLOP = re.compile(r"^(DFF|SDF)")
SYNCHRONIZER = re.compile(r"u_[a-z_]*sync\.")
SPARE_PREFIX = "spare_"


def pattern(name, cycles):
    if name == "zeros":
        return [0] * cycles
    if name == "ones":
        return [1] * cycles
    if name == "walking_one":
        return [1 if i % 97 == 0 else 0 for i in range(cycles)]
    if name == "walking_zero":
        return [0 if i % 89 == 0 else 1 for i in range(cycles)]
    if name == "alternate":
        return [i % 2 for i in range(cycles)]
    return [(i // 2) % 2 for i in range(cycles)]


# The patterns, then zeros to push the last one out
def full_stream(phase):
    stream = []
    for name in PATTERNS:
        stream += pattern(name, phase)
    return stream + [0] * phase


# Flops of the level and its blocks that no chain passes: synchronizers and spares are listed
# apart, and the rest fail the judgement
def outside_chains(modules, level, reached):
    names = [level] + sorted({master for master, _ in modules[level].instances.values() if master in modules})
    outside = {}
    for name in names:
        entry = {"synchronizers": 0, "spares": 0, "unscanned": []}
        for instance, (master, _) in modules[name].instances.items():
            if not FLOP.match(master) or instance in reached.get(name, set()):
                continue
            if instance.lstrip("\\").startswith(SPARE_PREFIX):
                entry["spares"] += 1
            elif SYNCHRONIZER.search(instance):
                entry["synchronizers"] += 1
            else:
                entry["unscanned"].append(instance)
        outside[name] = entry
    return outside


def bench(level, folder, netlists):
    modules = gate_netlist.read(netlists)
    top = modules[level]
    chains = top.ports["scan_in"][1]
    traced = {}
    reached = {}
    for chain in range(chains):
        result = gate_netlist.trace(modules, level, f"scan_in[{chain}]", reached)
        if isinstance(result, str):
            traced[chain] = {"error": result}
        elif result[2] != f"scan_out[{chain}]":
            traced[chain] = {"error": f"ends at {result[2]}"}
        else:
            traced[chain] = {"length": result[0], "inversion": result[1]}
    phase = max([LONGEST] + [entry.get("length", 0) for entry in traced.values()]) + 16
    stream = full_stream(phase)
    outside = outside_chains(modules, level, reached)
    json.dump({"chains": chains, "phase": phase, "traced": traced, "outside": outside},
              open(f"{folder}/chains.json", "w"), indent=1)

    # Every chain gets the same stream; the least significant bit is chain 0
    with open(f"{folder}/patterns.mem", "w") as out:
        for bit in stream:
            out.write(("1" if bit else "0") * chains + "\n")

    connections = []
    for name, (direction, width) in sorted(top.ports.items()):
        if name in CLOCKS or name in ("scan_in", "scan_out"):
            continue
        if direction == "input":
            value = "1'b1" if name in HELD_HIGH else "'0"
            connections.append(f"    .{name}({value})")
    ports = ",\n".join(connections)
    with open(f"{folder}/scan_tb.sv", "w") as out:
        out.write(f"""`timescale 1ns/1ps
module scan_tb;
  localparam CHAINS = {chains};
  localparam CYCLES = {len(stream)};
  logic clk = 0;
  logic ring_clk = 0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] stream [0:CYCLES-1];
  integer record;

  // Shift at 100 MHz on both clocks
  always #5 clk = ~clk;
  always #5 ring_clk = ~ring_clk;

  {level} dut (
    .clk(clk),
    .ring_clk(ring_clk),
    .scan_in(scan_in),
    .scan_out(scan_out),
{ports}
  );

  // Each cycle: record the chain ends, then drive the next bit before the rising edge
  initial begin
    $readmemb("patterns.mem", stream);
    record = $fopen("scan_out.txt", "w");
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      $fwrite(record, "%b\\n", scan_out);
      scan_in = stream[cycle];
    end
    @(negedge clk);
    $fwrite(record, "%b\\n", scan_out);
    $fclose(record);
    $finish;
  end
endmodule
""")
    print(f"{level}: {chains} chains, {len(stream)} shift cycles")
    for name, entry in outside.items():
        print(f"{name}: outside the chains {entry['synchronizers']} synchronizer flops, "
              f"{entry['spares']} spare flops, {len(entry['unscanned'])} unscanned flops")


def judge(level, folder):
    setup = json.load(open(f"{folder}/chains.json"))
    chains, phase, traced = setup["chains"], setup["phase"], setup["traced"]
    stream = full_stream(phase)
    lines = [line.strip() for line in open(f"{folder}/scan_out.txt") if line.strip()]
    misses = []
    if chains != CHAINS[level]:
        misses.append(f"{chains} chains, {level} has {CHAINS[level]}")
    if len(lines) != len(stream) + 1:
        misses.append(f"{len(lines)} records for {len(stream) + 1} cycles")

    print(f"{'chain':>5} {'flops':>6} {'inverts':>8} {'learned':>8}  result")
    for chain in range(chains):
        entry = traced[str(chain)]
        length, inversion = entry.get("length"), entry.get("inversion")
        seen = [line[chains - 1 - chain] for line in lines]
        problems = [f"netlist: {entry['error']}"] if "error" in entry else []

        # Polarity from the two flushes, taken at the end of each
        learned = []
        for flush, value in ((0, 0), (1, 1)):
            bit = seen[(flush + 1) * phase] if (flush + 1) * phase < len(seen) else "x"
            learned.append(int(bit) ^ value if bit in "01" else None)
        polarity = learned[0] if learned[0] == learned[1] else None
        if polarity is None:
            problems.append(f"the flushes of zeros and ones give {seen[phase]} and {seen[2 * phase]}")
        elif inversion is not None and polarity != inversion:
            problems.append(f"learned inversion {polarity}, netlist {inversion}")

        # Every pattern, from the cycle its first bit reaches scan_out
        for number, name in enumerate(PATTERNS):
            if length is None or polarity is None:
                break
            wrong = 0
            for cycle in range(number * phase, (number + 1) * phase):
                bit = seen[cycle + length] if cycle + length < len(seen) else "x"
                if bit not in "01" or polarity is None or int(bit) != stream[cycle] ^ polarity:
                    wrong += 1
            if wrong:
                problems.append(f"{name} {wrong} of {phase} bits wrong")
        result = "pass" if not problems else "FAIL " + "; ".join(problems)
        if problems:
            misses.append(f"chain {chain}: {'; '.join(problems)}")
        columns = ["-" if value is None else str(value) for value in (length, inversion, polarity)]
        print(f"{chain:>5} {columns[0]:>6} {columns[1]:>8} {columns[2]:>8}  {result}")

    if "outside" not in setup:
        misses.append("the bench did not count the flops outside the chains")
    for name, entry in setup.get("outside", {}).items():
        print(f"{name}: outside the chains {entry['synchronizers']} synchronizer flops, "
              f"{entry['spares']} spare flops, {len(entry['unscanned'])} unscanned flops")
        if entry["unscanned"]:
            misses.append(f"{name}: {len(entry['unscanned'])} unscanned flops, {', '.join(entry['unscanned'][:5])}")

    for miss in misses:
        print(f"miss: {miss}")
    print(f"scan shift {level}: {'FAIL' if misses else 'pass'} ({chains} chains, {len(PATTERNS)} patterns)")
    return 1 if misses else 0


if __name__ == "__main__":
    if len(sys.argv) >= 5 and sys.argv[1] == "bench":
        bench(sys.argv[2], sys.argv[3], sys.argv[4:])
    elif len(sys.argv) == 4 and sys.argv[1] == "judge":
        sys.exit(judge(sys.argv[2], sys.argv[3]))
    else:
        sys.exit(__doc__)
