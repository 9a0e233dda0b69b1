#!/usr/bin/env python3
"""Per-endpoint hold slack of the flow against sign-off's on the same layout, one level and mode."""

import argparse
import re
import sys

MATCH_FLOOR = 0.95
REPAIRED = 25.0
WORST_COUNT = 20
NEAR_COUNT = 10


class Unreadable(Exception):
    pass


def read_lines(path):
    try:
        with open(path) as handle:
            return handle.read().split("\n")
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")


def number(text, path, line_number):
    try:
        return float(text)
    except ValueError:
        raise Unreadable(f"{path}:{line_number}: not a number: {text!r}")


def read_flow(path):
    """Endpoint -> (kind, role, {corner: slack in ps}) from the flow's table."""
    lines = read_lines(path)
    if lines and lines[-1] == "":
        lines.pop()
    if not lines or lines[0].split("\t") != ["endpoint", "kind", "role", "ff_ps", "ss_ps"]:
        raise Unreadable(f"{path}:1: not the flow's hold table")
    endpoints = {}
    ended = None
    for line_number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if ended is not None:
            raise Unreadable(f"{path}:{line_number}: line after the end line")
        if fields[0] == "end" and len(fields) == 2 and fields[1].isdigit():
            ended = int(fields[1])
            continue
        if len(fields) != 5 or fields[1] not in ("port", "partition", "sram", "clock_gate", "register"):
            raise Unreadable(f"{path}:{line_number}: unparsed line: {line!r}")
        name, kind, role = fields[:3]
        slacks = {}
        for corner, text in zip(("FF", "SS"), fields[3:]):
            if text != "-":
                slacks[corner] = number(text, path, line_number)
        if name in endpoints:
            raise Unreadable(f"{path}:{line_number}: endpoint listed twice: {name}")
        endpoints[name] = (kind, role, slacks)
    if ended is None:
        raise Unreadable(f"{path}: no end line, the table is cut short")
    if ended != len(endpoints):
        raise Unreadable(f"{path}: end line counts {ended} endpoints, the table holds {len(endpoints)}")
    return endpoints


def read_signoff(path):
    """Endpoint -> (role, slack in ps), and the worst hold slack, from sign-off's sta.tsv."""
    lines = read_lines(path)
    if lines and lines[-1] == "":
        lines.pop()
    endpoints = {}
    worst = None
    ended = False
    for line_number, line in enumerate(lines, start=1):
        fields = line.split("\t")
        if ended:
            raise Unreadable(f"{path}:{line_number}: line after the end line")
        if not re.fullmatch(r"[a-z_]+", fields[0]):
            raise Unreadable(f"{path}:{line_number}: unparsed line: {line[:120]!r}")
        if fields[0] == "end":
            ended = True
        elif fields[0] == "worst" and len(fields) == 3 and fields[1] == "min":
            worst = number(fields[2], path, line_number) * 1000.0
        elif fields[0] == "slack":
            if len(fields) != 7 or fields[1] not in ("min", "max"):
                raise Unreadable(f"{path}:{line_number}: unparsed slack line: {line[:120]!r}")
            if fields[1] != "min":
                continue
            slack = number(fields[4], path, line_number) * 1000.0
            name = fields[5]
            if name not in endpoints or slack < endpoints[name][1]:
                endpoints[name] = (fields[2], slack)
    if not ended:
        raise Unreadable(f"{path}: no end line, the file is cut short")
    if worst is None or not endpoints:
        raise Unreadable(f"{path}: no hold slacks")
    return endpoints, worst


def percentile(ordered, share):
    """Linear interpolation between closest ranks of an ascending list."""
    place = share * (len(ordered) - 1)
    low = int(place)
    high = min(low + 1, len(ordered) - 1)
    return ordered[low] + (ordered[high] - ordered[low]) * (place - low)


def spread(differences):
    ordered = sorted(differences)
    return (ordered[-1], percentile(ordered, 0.999), percentile(ordered, 0.99), ordered[0])


def compare(label, corner, flow, signoff_path, near):
    signoff, signoff_worst = read_signoff(signoff_path)
    timed = {name: entry for name, entry in flow.items() if corner in entry[2]}
    matched = sorted(set(timed) & set(signoff))
    flow_only = sorted(set(timed) - set(signoff))
    signoff_only = sorted(set(signoff) - set(timed))
    share = len(matched) / max(len(timed), len(signoff))
    print(f"{label} {corner}")
    print(f"  endpoints: flow {len(timed)}, sign-off {len(signoff)}, matched {len(matched)} ({100 * share:.1f}%), "
          f"flow only {len(flow_only)}, sign-off only {len(signoff_only)}")
    for side, names in (("flow only", flow_only), ("sign-off only", signoff_only)):
        for name in names[:5]:
            print(f"    {side}: {name}")

    rows = []
    for name in matched:
        kind, _, slacks = timed[name]
        rows.append((slacks[corner] - signoff[name][1], slacks[corner], signoff[name][1], kind, name))
    if not rows:
        print("  FAIL: no endpoint matched")
        return False
    worst, upper, high, least = spread([row[0] for row in rows])
    print(f"  difference flow - sign-off: worst {worst:+.2f} ps, 99.9th {upper:+.2f} ps, 99th {high:+.2f} ps, "
          f"least {least:+.2f} ps")
    close = [row for row in rows if row[2] < near]
    if close:
        worst, upper, high, least = spread([row[0] for row in close])
        print(f"  under {near:g} ps at sign-off ({len(close)}): worst {worst:+.2f} ps, 99.9th {upper:+.2f} ps, "
              f"99th {high:+.2f} ps")
    for difference, flow_slack, signoff_slack, kind, name in sorted(close, reverse=True)[:NEAR_COUNT]:
        print(f"    {difference:+7.2f} {flow_slack:8.2f} {signoff_slack:8.2f}  {kind:<10} {name}")
    # The endpoints that a repair leaves near its margin, which set the margin
    repaired = [row for row in rows if row[1] < REPAIRED]
    if repaired:
        worst, upper, high, least = spread([row[0] for row in repaired])
        print(f"  under {REPAIRED:g} ps in the flow ({len(repaired)}): worst {worst:+.2f} ps, 99.9th {upper:+.2f} ps, "
              f"99th {high:+.2f} ps")
        for difference, flow_slack, signoff_slack, kind, name in sorted(repaired, reverse=True)[:NEAR_COUNT]:
            print(f"    {difference:+7.2f} {flow_slack:8.2f} {signoff_slack:8.2f}  {kind:<10} {name}")
    for kind in ("partition", "port", "sram", "clock_gate", "register"):
        subset = [row[0] for row in rows if row[3] == kind]
        if subset:
            worst, upper, high, least = spread(subset)
            print(f"  {kind:<10} {len(subset):6d}: worst {worst:+.2f} ps, 99th {high:+.2f} ps, least {least:+.2f} ps")
    flow_worst = min(entry[2][corner] for entry in timed.values())
    print(f"  worst slack: flow {flow_worst:.2f} ps, sign-off {signoff_worst:.2f} ps, "
          f"difference {flow_worst - signoff_worst:+.2f} ps")
    print(f"  {WORST_COUNT} worst endpoints (difference, flow, sign-off, kind, endpoint):")
    for difference, flow_slack, signoff_slack, kind, name in sorted(rows, reverse=True)[:WORST_COUNT]:
        print(f"    {difference:+7.2f} {flow_slack:8.2f} {signoff_slack:8.2f}  {kind:<10} {name}")
    if share < MATCH_FLOOR:
        print(f"  FAIL: {100 * share:.1f}% of the endpoints matched, under {100 * MATCH_FLOOR:.0f}%")
        return False
    return True


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("flow", help="the flow's hold table")
    parser.add_argument("--ff", required=True, help="sign-off's sta.tsv at FF")
    parser.add_argument("--ss", help="sign-off's sta.tsv at SS")
    parser.add_argument("--label", default="", help="level and mode, for the report")
    parser.add_argument("--near", type=float, default=50.0, help="sign-off slack, in ps, under which endpoints "
                        "are also summarized apart")
    arguments = parser.parse_args()
    try:
        flow = read_flow(arguments.flow)
        passed = True
        for corner, path in (("FF", arguments.ff), ("SS", arguments.ss)):
            if path:
                passed &= compare(arguments.label, corner, flow, path, arguments.near)
    except Unreadable as error:
        print(f"hold compare: FAIL, {error}")
        return 1
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
