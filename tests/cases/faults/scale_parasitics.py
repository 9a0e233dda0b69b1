#!/usr/bin/env python3
"""Deliberate test bug: multiplies every capacitance of a SPEF file, each net's total and its
ground and coupling entries. Usage: scale_parasitics.py SPEF FACTOR"""
import os
import sys

path, factor = sys.argv[1], float(sys.argv[2])
section = None
nets = 0
with open(path) as spef, open(path + ".scaled", "w") as out:
    for line in spef:
        fields = line.split()
        if fields and fields[0].startswith("*"):
            section = fields[0]
            if section == "*D_NET":
                fields[2] = repr(float(fields[2]) * factor)
                line = " ".join(fields) + "\n"
                nets += 1
        elif section == "*CAP" and len(fields) in (3, 4):
            fields[-1] = repr(float(fields[-1]) * factor)
            line = " ".join(fields) + "\n"
        out.write(line)
if not nets:
    sys.exit(f"scale_parasitics: no net in {path}")
os.replace(path + ".scaled", path)
print(f"scale_parasitics: {nets} nets of {path} with {factor:g} times their capacitance")
