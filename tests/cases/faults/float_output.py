#!/usr/bin/env python3
"""Deliberate test bug: leaves the input of the cell that drives an output port unconnected, so the
port reads X in simulation. Usage: float_output.py NETLIST PORT"""
import os
import re
import sys

path, port = sys.argv[1:3]
text = open(path).read()

at = text.find(f".Y({port}));")
if at < 0:
    sys.exit(f"float_output: no cell drives {port} in {path}")
start = text.rfind(";", 0, at) + 1
end = at + len(f".Y({port}));")
cell, count = re.subn(r"\.A\([^)]*\)", ".A()", text[start:end], count=1)
if count != 1:
    sys.exit(f"float_output: the driver of {port} has no A input")
text = text[:start] + cell + text[end:]

with open(path + ".float", "w") as out:
    out.write(text)
os.replace(path + ".float", path)
print(f"float_output: {' '.join(cell.split()[:2])} left without an input")
