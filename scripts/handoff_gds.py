# Read-back of a level's hand-off GDS by the viewer, exit 1 on a miss
# klayout -zz -r scripts/handoff_gds.py -rd gds=GDS -rd design=NAME -rd lef=LEF
import re
import sys

import pya as db

# The kit's rails are centred on the row edges, so cell shapes stand out of the die by up to 23 nm
OVERHANG_UM = 0.05

misses = []
layout = db.Layout()
layout.read(gds)
tops = [cell.name for cell in layout.top_cells()]
if tops != [design]:
    print("gds %s: top cells %s, not %s alone" % (design, " ".join(tops) or "none", design))
    sys.exit(1)
top = layout.top_cell()

with open(lef) as file:
    size = re.search(r"^MACRO %s\b.*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)" % re.escape(design), file.read(),
                     re.MULTILINE | re.DOTALL)
if not size:
    print("gds %s: no SIZE of macro %s in %s" % (design, design, lef))
    sys.exit(1)
width, height = float(size.group(1)), float(size.group(2))
box = top.dbbox()
gaps = [-box.left, -box.bottom, box.right - width, box.top - height]
if min(gaps) < -0.0005 or max(gaps) > OVERHANG_UM:
    misses.append("bounding box %s against the outline (0,0;%g,%g)" % (box, width, height))

drawn = sorted((layout.get_info(index).layer, layout.get_info(index).datatype)
               for index in layout.layer_indexes() if not top.dbbox_per_layer(index).empty())
if not drawn:
    misses.append("nothing drawn")

# Cells without a layout: only the SRAMs, whose kit views are abstracts
empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
unexpected = [name for name in empty if not name.startswith("fakeram")]
if unexpected:
    misses.append("cells without a layout: " + " ".join(unexpected))

for miss in misses:
    print("gds %s: %s" % (design, miss))
print("gds %s: top %s, bounding box %s um, %d layer and datatype pairs drawn, %d cells, empty %s" % (
    design, top.name, box, len(drawn), layout.cells(), " ".join(empty) or "none"))
print("gds %s: %s" % (design, "FAIL" if misses else "pass"))
sys.exit(1 if misses else 0)
