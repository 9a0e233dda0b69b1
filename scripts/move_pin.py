#!/usr/bin/env python3
"""Writes a copy of a DEF with one pin moved to another edge of the die, as a bad input for the
floorplan check. Usage: move_pin.py IN.def PIN west|east|north|south OUT.def"""
import re
import sys

source, pin, edge, target = sys.argv[1:5]
text = open(source).read()
die = re.search(r"^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \) ;", text, re.M)
if not die:
    sys.exit("move_pin: no DIEAREA in " + source)
x0, y0, x1, y1 = (int(value) for value in die.groups())
middle_x = (x0 + x1) // 2
middle_y = (y0 + y1) // 2
place = {"west": (x0 + 42, middle_y), "east": (x1 - 42, middle_y),
         "south": (middle_x, y0 + 42), "north": (middle_x, y1 - 42)}[edge]

pattern = re.compile(r"(^    - " + re.escape(pin) + r" \+ NET .*?\+ PLACED \( )-?\d+ -?\d+( \) \w+ ;)", re.M | re.S)
moved, count = pattern.subn(lambda match: f"{match.group(1)}{place[0]} {place[1]}{match.group(2)}", text, count=1)
if count != 1:
    sys.exit(f"move_pin: pin {pin} not found in {source}")
open(target, "w").write(moved)
