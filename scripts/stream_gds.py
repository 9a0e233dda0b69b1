# Routed DEF to GDS, the cells kept as instances of the kit's layouts.
# klayout -zz -r scripts/stream_gds.py -rd routed=DEF -rd out=GDS -rd lefs="TECH.lef CELLS.lef ..." -rd cells="A.gds ..."
# Optional: -rd blocks="BLOCK.gds ...", the streamed layouts of hardened blocks placed in the DEF
import os
import sys

import pya as db

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
tech = db.Technology()
tech.load(os.path.join(platform, "KLayout", "asap7.lyt"))

# The technology's layer map, pins on their .PIN datatype; the LEF paths are given in full, since
# the .lyt counts its own from the DEF's folder
options = tech.load_layout_options
config = options.lefdef_config
config.lef_files = [os.path.abspath(path) for path in lefs.split()]
config.read_lef_with_def = False
# Placement blockages and regions have no layer of the kit
config.produce_placement_blockages = False
config.produce_regions = False
options.lefdef_config = config

layout = db.Layout()
layout.read(routed, options)
top = layout.top_cell()

# A LEF macro with FOREIGN becomes an empty cell; the kit's GDS fills it by name
for path in cells.split():
    layout.read(path)

# A block's GDS holds its own copies of the kit's cells, which are skipped, since their content
# is already read; the block's own cell is still empty and is filled
block_options = db.LoadLayoutOptions()
block_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.SkipNewCell
for path in globals().get("blocks", "").split():
    layout.read(path, block_options)

empty = sorted(cell.name for cell in layout.each_cell()
               if cell.is_empty() and cell.cell_index() != top.cell_index() and not cell.name.startswith("fakeram"))
used = set()
for inst in top.each_inst():
    used.add(inst.cell.name)
missing = sorted(name for name in empty if name in used)
if missing:
    print("gds: no layout for " + " ".join(missing))
    sys.exit(1)

# Drop the kit's cells that the design does not use
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.delete_cell_rec(cell.cell_index())

layout.write(out)
print("gds: %s, %d cells, top %s" % (out, layout.cells(), top.name))
