#!/usr/bin/env python3
"""Static IR drop at a multiple of the workload's power: the solver's inputs, then the verdict.

    ir_peak.py power LEVEL DIR --instances TSV --macros TOML --scale S --supply V
        [--partition CELL DIR --bumps TOML]
    ir_peak.py judge DIR PARTITION TOP --limit PCT
"""
import argparse
import math
import struct
import sys
import tomllib
import zlib

import numpy as np

POWER_HEADER = "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
VOLTAGE_HEADER = "Instance,Terminal,Layer,X location,Y location,Voltage"
NETS = ("VDD", "VSS")
# A bump point feeds the nodes of its strap within this square, one strap width across
FEED_UM = 1.5
PICTURE_SIZE = 500


class Failure(Exception):
    pass


def read_figures(path):
    figures = {}
    blocks = []
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Failure(f"{path}: {error.strerror}")
    for line in lines:
        fields = line.split()
        try:
            if fields[0] == "block" and len(fields) == 7:
                blocks.append((fields[1], fields[2], *map(float, fields[3:])))
            elif fields[0] == "die" and len(fields) == 5:
                figures["die"] = tuple(map(float, fields[1:]))
            elif len(fields) == 2:
                figures[fields[0]] = float(fields[1])
            else:
                raise ValueError
        except (ValueError, IndexError):
            raise Failure(f"{path}: unparsed line: {line}")
    return figures, blocks


def power(args):
    macros = tomllib.load(open(args.macros, "rb"))["power"]["macro_mw"]
    partition = None
    if args.partition:
        figures, _ = read_figures(f"{args.partition[1]}/power.txt")
        partition = (args.partition[0], figures["workload_w"])

    groups = {"cells": 0.0, "srams": 0.0, "partitions": 0.0}
    rows = []
    lines = open(args.instances).read().splitlines()
    if not lines or lines[0] != POWER_HEADER:
        raise Failure(f"{args.instances}: not an instance power table")
    for line in lines[1:]:
        fields = line.split("\t")
        try:
            if len(fields) != 6:
                raise ValueError
            name, cell = fields[:2]
            watts = float(fields[5])
        except ValueError:
            raise Failure(f"{args.instances}: unparsed line: {line}")
        if cell in macros:
            watts = macros[cell] * 1e-3
            groups["srams"] += watts
        elif partition and cell == partition[0]:
            watts = partition[1]
            groups["partitions"] += watts
        else:
            groups["cells"] += watts
        rows.append(f"{name}\t{watts * args.scale!r}")
    if not rows:
        raise Failure(f"{args.instances}: no instances")
    if partition and not groups["partitions"]:
        raise Failure(f"{args.instances}: no {partition[0]}")

    with open(f"{args.dir}/power.tsv", "w") as out:
        out.write("\n".join(rows) + "\n")
    total = sum(groups.values())
    with open(f"{args.dir}/power.txt", "w") as out:
        out.write(f"workload_w {total!r}\nscale {args.scale!r}\nscaled_w {total * args.scale!r}\n")
        for group, watts in groups.items():
            out.write(f"{group}_w {watts!r}\n")
    print(f"power {args.level}: {total * 1e3:.2f} mW at the workload (cells {groups['cells'] * 1e3:.2f}, "
          f"SRAMs {groups['srams'] * 1e3:.2f}, partitions {groups['partitions'] * 1e3:.2f}), "
          f"{total * args.scale * 1e3:.2f} mW at {args.scale:g} times")

    if args.bumps:
        sources = tomllib.load(open(args.bumps, "rb"))["power"]["sources"]
        for net in NETS:
            volts = args.supply if net == "VDD" else 0.0
            points = sources[net]
            if not points:
                raise Failure(f"{args.bumps}: no {net} sources")
            with open(f"{args.dir}/{net}.vsrc", "w") as out:
                for layer, x, y in points:
                    out.write(f"{float(x):.3f}, {float(y):.3f}, {FEED_UM}, {volts}\n")
            print(f"feed {net}: {len(points)} bump points")


def read_voltages(path, net, supply):
    lines = open(path).read().splitlines()
    if not lines or lines[0] != VOLTAGE_HEADER:
        raise Failure(f"{path}: not a voltage table")
    names, places, drops = [], [], []
    for line in lines[1:]:
        fields = line.rsplit(",", 5)
        try:
            if len(fields) != 6:
                raise ValueError
            x, y, volts = float(fields[3]), float(fields[4]), float(fields[5])
        except ValueError:
            raise Failure(f"{path}: unparsed line: {line}")
        names.append(fields[0])
        places.append((x, y))
        drops.append(supply - volts if net == "VDD" else volts)
    if not drops:
        raise Failure(f"{path}: no pins")
    return names, np.array(places), np.array(drops)


def worst(names, places, drops, chosen=None):
    index = [i for i in range(len(names)) if chosen is None or names[i] in chosen]
    if not index:
        raise Failure("none of the chosen instances has a voltage")
    top = max(index, key=lambda i: drops[i])
    return drops[top], names[top], places[top]


def colour(share):
    # Blue through green and yellow to red
    stops = np.array([[40, 60, 200], [40, 180, 90], [240, 220, 40], [220, 40, 30]], float)
    position = np.clip(share, 0, 1) * (len(stops) - 1)
    low = np.minimum(position.astype(int), len(stops) - 2)
    part = (position - low)[..., None]
    return (stops[low] * (1 - part) + stops[low + 1] * part).astype(np.uint8)


def write_png(path, pixels):
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                  + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def picture(path, die, maps, blocks, full_scale):
    """VDD on the left, VSS on the right; a macro or partition takes the colour of its worst pin."""
    x0, y0, x1, y1 = die
    gap = 8
    scale = min(PICTURE_SIZE / (y1 - y0), (PICTURE_SIZE - gap) / (2 * (x1 - x0)))
    width = round((x1 - x0) * scale)
    height = round((y1 - y0) * scale)
    pixels = np.full((height, 2 * width + gap, 3), 255, np.uint8)
    for panel, (places, drops, block_drops) in enumerate(maps):
        image = np.full((height, width), -1.0)
        columns = np.clip(((places[:, 0] - x0) * scale).astype(int), 0, width - 1)
        rows = np.clip(((y1 - places[:, 1]) * scale).astype(int), 0, height - 1)
        np.maximum.at(image, (rows, columns), drops)

        # Pixels between rows of pins take their neighbours' worst
        for _ in range(2):
            padded = np.pad(image, 1, constant_values=-1.0)
            around = np.max([padded[1 + dy:1 + dy + height, 1 + dx:1 + dx + width]
                             for dy in (-1, 0, 1) for dx in (-1, 0, 1)], axis=0)
            image = np.where(image < 0, around, image)

        for (bx0, by0, bx1, by1), drop in zip(blocks, block_drops):
            columns = slice(int((bx0 - x0) * scale), int(math.ceil((bx1 - x0) * scale)))
            rows = slice(int((y1 - by1) * scale), int(math.ceil((y1 - by0) * scale)))
            image[rows, columns] = drop
        panel_pixels = colour(image / full_scale)
        panel_pixels[image < 0] = (70, 70, 70)
        left = panel * (width + gap)
        pixels[:, left:left + width] = panel_pixels
    write_png(path, pixels)


def judge(args):
    results = {}
    lines = []
    for level in (args.partition, args.top):
        figures, blocks = read_figures(f"{args.dir}/{level}/solve.txt")
        power_figures, _ = read_figures(f"{args.dir}/{level}/power.txt")
        supply = figures["supply_v"]
        if not math.isclose(figures["power_w"], power_figures["scaled_w"], rel_tol=1e-6):
            raise Failure(f"{level}: the solver took {figures['power_w']} W, not {power_figures['scaled_w']} W")
        partitions = {name: box for name, cell, *box in blocks if cell == args.partition}
        macros = {name: box for name, cell, *box in blocks}
        if level == args.top and not partitions:
            raise Failure(f"{level}: no {args.partition} in the layout")
        maps = []
        for net in NETS:
            names, places, drops = read_voltages(f"{args.dir}/{level}/{net}.voltage.csv", net, supply)
            results[level, net] = worst(names, places, drops)
            if level == args.top:
                results["pins", net] = worst(names, places, drops, partitions)
            by_name = dict(zip(names, drops))
            maps.append((places, drops, [by_name.get(name, -1.0) for name in macros]))
            drop, name, (x, y) = results[level, net]
            lines.append(f"{level} {net}: worst {drop * 1e3:.2f} mV ({100 * drop / supply:.2f}%) "
                         f"at {name} ({x:.2f}, {y:.2f})")
            if level == args.top:
                drop, name, _ = results["pins", net]
                lines.append(f"{level} {net}: worst at {args.partition} pins {drop * 1e3:.2f} mV "
                             f"({100 * drop / supply:.2f}%) at {name}")
        full_scale = max(results[level, net][0] for net in NETS)
        picture(f"{args.dir}/{level}.png", figures["die"], maps, list(macros.values()), full_scale)
        lines.append(f"{level}: {power_figures['scaled_w'] * 1e3:.2f} mW at {power_figures['scale']:g} times, "
                     f"picture {args.dir}/{level}.png (red {full_scale * 1e3:.2f} mV)")

    misses = []
    for net in NETS:
        total = results["pins", net][0] + results[args.partition, net][0]
        share = 100 * total / supply
        lines.append(f"sum {net}: {results['pins', net][0] * 1e3:.2f} + {results[args.partition, net][0] * 1e3:.2f}"
                     f" = {total * 1e3:.2f} mV ({share:.2f}%), at most {args.limit:g}%")
        if share > args.limit:
            misses.append(f"{net} {share:.2f}% over {args.limit:g}%")
        # The top's own worst can lie away from the partitions, above the sum at their pins
        anywhere = max(total, results[args.top, net][0])
        where = "the sum" if anywhere == total else f"the top's own worst, at {results[args.top, net][1]}"
        lines.append(f"block {net}: worst anywhere {anywhere * 1e3:.2f} mV ({100 * anywhere / supply:.2f}%), {where}")
        for level in (args.partition, args.top):
            if 100 * results[level, net][0] / supply > args.limit:
                misses.append(f"{level} {net} alone over {args.limit:g}%")
    lines.append(f"ir-peak: FAIL, {', '.join(misses)}" if misses else "ir-peak: pass")
    with open(f"{args.dir}/ir_peak.txt", "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if misses else 0


def main():
    parser = argparse.ArgumentParser()
    steps = parser.add_subparsers(dest="step", required=True)
    step = steps.add_parser("power")
    step.add_argument("level")
    step.add_argument("dir")
    step.add_argument("--instances", required=True)
    step.add_argument("--macros", required=True)
    step.add_argument("--scale", type=float, required=True)
    step.add_argument("--supply", type=float, required=True)
    step.add_argument("--partition", nargs=2, metavar=("CELL", "DIR"))
    step.add_argument("--bumps")
    step = steps.add_parser("judge")
    step.add_argument("dir")
    step.add_argument("partition")
    step.add_argument("top")
    step.add_argument("--limit", type=float, required=True)
    args = parser.parse_args()
    try:
        if args.step == "power":
            power(args)
            return 0
        return judge(args)
    except (Failure, OSError, tomllib.TOMLDecodeError) as error:
        print(f"ir-peak: FAIL, {error}")
        return 1
    except KeyError as error:
        print(f"ir-peak: FAIL, no {error} in an input")
        return 1


if __name__ == "__main__":
    sys.exit(main())
