"""Copy of a netlist without its scan_out port, for the equivalence check (the RTL ties it low)."""
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
header_end = text.index(");")
header = re.sub(r",\s*scan_out\b", "", text[:header_end])
header = re.sub(r"\bscan_out\s*,", "", header)
body = re.sub(r"^\s*output\s+\[7:0\]\s+scan_out;", " wire [7:0] scan_out;", text[header_end:], count=1, flags=re.M)
if "scan_out" in header or "output [7:0] scan_out" in body:
    sys.exit("scan_out is still a port")
open(target, "w").write(header + body)
