#!/usr/bin/env python3
"""Boundary arcs and register latency of two builds of a partition, against a bound.

compare_views.py OLD_DIR NEW_DIR [--bound PS] [--out FILE]

Each DIR is a partition build folder with views/psb_port_SS.lib, views/psb_port_FF.lib and
reports/final.txt. Every table of every timing arc is compared at the breakpoints that both views'
tables span (the model writer picks them per view), with linear interpolation between them, and so
are the pin capacitances and the register latency that the final report gives for each clock.

The last line says whether anything moved by more than the bound, which calls for a hold ECO on
the top. The exit status is 0 either way, and 1 when either side lacks a view, an arc or a latency
line, so that the comparison was not made.
"""

import argparse
import re
import sys


def numbers(text):
    return [float(number) for number in re.findall(r"-?[\d.]+(?:e-?\d+)?", text)]


def liberty_tables(path):
    """{(pin, related_pin, timing_type, table): (index_1, index_2, values)} and {pin: capacitance}."""
    tables = {}
    capacitance = {}
    templates = {}
    template = None
    pin = related = kind = table = None
    values = []
    in_values = False
    with open(path) as view:
        for line in view:
            text = line.strip()
            match = re.match(r"lu_table_template\((\w+)\)", text)
            if match:
                template = match.group(1)
                templates[template] = [[], None]
                continue
            if template and text.startswith("index_1("):
                templates[template][0] = numbers(text[len("index_1("):])
                continue
            if template and text.startswith("index_2("):
                templates[template][1] = numbers(text[len("index_2("):])
                continue
            if template and text == "}":
                template = None
                continue
            match = re.match(r'pin\("?([^")]+)"?\)', text)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r"capacitance : ([-\d.eE]+);", text)
            if match and pin:
                capacitance[pin] = float(match.group(1))
                continue
            if text.startswith("timing()"):
                related = kind = None
                continue
            match = re.match(r'related_pin : "([^"]+)";', text)
            if match:
                related = match.group(1)
                continue
            match = re.match(r"timing_type : (\w+);", text)
            if match:
                kind = match.group(1)
                continue
            match = re.match(r"(\w+)\((\w*)\) \{", text)
            if match and related:
                table = match.group(1)
                table_template = templates.get(match.group(2), [[], None])
                continue
            if text.startswith("values("):
                in_values = True
                values = []
            if in_values:
                values += numbers(text.replace("values(", ""))
                if text.endswith(");"):
                    in_values = False
                    tables[(pin, related, kind or "combinational", table)] = (table_template[0], table_template[1], values)
    return tables, capacitance


def interpolate(points, values, x):
    """Linear interpolation of a 1-D table, extended at its ends."""
    if len(points) < 2:
        return values[0]
    for index in range(len(points) - 1):
        if x <= points[index + 1] or index == len(points) - 2:
            x0, x1 = points[index], points[index + 1]
            return values[index] + (values[index + 1] - values[index]) * (x - x0) / (x1 - x0)


def evaluate(table, x, y):
    index_1, index_2, values = table
    if not index_1:
        return values[0]
    if not index_2:
        return interpolate(index_1, values, x)
    rows = [values[row * len(index_2):(row + 1) * len(index_2)] for row in range(len(index_1))]
    return interpolate(index_1, [interpolate(index_2, row, y) for row in rows], x)


def table_move(old, new):
    """Largest difference of two tables over the breakpoints that lie inside both."""
    def shared(old_index, new_index):
        if not old_index or not new_index:
            return [0.0]
        low = max(min(old_index), min(new_index))
        high = min(max(old_index), max(new_index))
        return sorted({x for x in old_index + new_index if low <= x <= high}) or [low]
    xs = shared(old[0], new[0])
    ys = shared(old[1], new[1]) if old[1] and new[1] else [0.0]
    return max(abs(evaluate(old, x, y) - evaluate(new, x, y)) for x in xs for y in ys)


def latencies(path):
    """{clock: (low, high)} at SS and FF from a final report's register latency lines."""
    found = {}
    with open(path) as report:
        for line in report:
            match = re.match(r"register latency (\w+)\s+([\d.]+) to ([\d.]+) ps \(ss\), ([\d.]+) to ([\d.]+) ps \(ff\)", line)
            if match:
                numbers = [float(match.group(index)) for index in range(2, 6)]
                found[match.group(1)] = {"SS": numbers[0:2], "FF": numbers[2:4]}
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--bound", type=float, default=2.0)
    parser.add_argument("--out")
    args = parser.parse_args()

    lines = []
    failed = False
    moved_any = False
    for corner in ("SS", "FF"):
        old_tables, old_caps = liberty_tables(f"{args.old}/views/psb_port_{corner}.lib")
        new_tables, new_caps = liberty_tables(f"{args.new}/views/psb_port_{corner}.lib")
        if not old_tables or set(old_tables) != set(new_tables):
            lines.append(f"{corner}: arcs differ or are missing: {len(old_tables)} against {len(new_tables)}")
            failed = True
            continue
        moves = []
        for key, old_table in old_tables.items():
            moves.append((table_move(old_table, new_tables[key]), key))
        moves.sort(key=lambda move: move[0], reverse=True)
        worst = moves[0][0] if moves else 0.0
        moved = [move for move in moves if move[0] > args.bound]
        lines.append(f"{corner}: {len(moves)} arc tables, largest move {worst:.2f} ps, {len(moved)} over {args.bound} ps")
        for size, (pin, related, kind, table) in moves[:8]:
            lines.append(f"  {size:7.2f} ps  {pin} from {related} {kind} {table}")
        moved_any |= bool(moved)
        cap_moves = sorted(((abs(old_caps[pin] - new_caps.get(pin, 0.0)), pin) for pin in old_caps), key=lambda move: move[0], reverse=True)
        lines.append(f"{corner}: largest pin capacitance change {cap_moves[0][0]:.4f} fF at {cap_moves[0][1]}")

    old_latency = latencies(f"{args.old}/reports/final.txt")
    new_latency = latencies(f"{args.new}/reports/final.txt")
    if not old_latency or set(old_latency) != set(new_latency):
        lines.append("register latency lines missing")
        failed = True
    for clock in sorted(old_latency):
        for corner in ("SS", "FF"):
            old_range = old_latency[clock][corner]
            new_range = new_latency.get(clock, {}).get(corner, [float("nan")] * 2)
            move = max(abs(a - b) for a, b in zip(old_range, new_range))
            lines.append(f"register latency {clock} {corner}: {old_range[0]:.1f} to {old_range[1]:.1f} ps, "
                         f"now {new_range[0]:.1f} to {new_range[1]:.1f} ps, moved {move:.1f} ps")
            if move != move:
                failed = True
            moved_any |= move > args.bound

    if failed:
        verdict = "compare views: FAIL, the views could not be compared"
    elif moved_any:
        verdict = f"compare views: moved over {args.bound} ps, a hold ECO on the top follows"
    else:
        verdict = f"compare views: within {args.bound} ps"
    lines.append(verdict)
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.out:
        with open(args.out, "w") as out:
            out.write(text)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
