#!/usr/bin/env python3
"""Deliberate test bug: ties the scan input of one flop in a netlist to 0, which cuts its chain.
Usage: cut_scan_chain.py NETLIST"""
import os
import re
import sys

path = sys.argv[1]
text = open(path).read()

# The first scan flop whose SI is driven by a net
flop = re.search(r"^ *(SDFH\w+) +(\S+) +\([^;]*?\.SI\(([^)]+)\)", text, re.M)
if not flop:
    sys.exit(f"cut_scan_chain: no scan flop in {path}")
start, end = flop.span(3)
text = text[:start] + "1'b0" + text[end:]

# Written beside the netlist and moved over it, so that a linked copy of the file stays whole
with open(path + ".cut", "w") as out:
    out.write(text)
os.replace(path + ".cut", path)
print(f"cut_scan_chain: SI of {flop.group(2)} tied to 0, was {flop.group(3)}")
