import os
import re
import sys

import pya

# Run as: klayout -zz -r flow/stream_gds.py -rd tech=... -rd design=... -rd def_file=...
#   -rd lefs="..." -rd gds="..." -rd out=...

# LEF and layer map paths in a .lyt count from the DEF's folder, and a DEF
# streamed from elsewhere then loses its vias with only a warning. Both are
# given here as absolute paths instead.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
config = options.lefdef_config
config.map_file = os.path.join(os.path.dirname(os.path.abspath(tech)), "sg13g2.map")
config.lef_files = [os.path.abspath(path) for path in lefs.split()]
config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)

# Cells come from their own GDS, so the abstracts read with the DEF are
# emptied first. Vias made from the LEF stay.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds.split():
    layout.read(path)

result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(design).copy_tree(top)

# The SRAMs' GDS holds empty placeholder cells of the bit array.
placeholder = re.compile(r"RM_IHPSG13_\dP_BITKIT_")
errors = 0
for cell in result.each_cell():
    if cell.is_empty() and not placeholder.match(cell.name):
        print(f"stream: cell {cell.name} has no layout")
        errors += 1

# CHECKS
# Vias read from the DEF become VIA_ cells under the top cell, so none there
# means that they were lost.
vias = 0
top_result = result.cell(design)
for instance in top_result.each_inst():
    if result.cell(instance.cell_index).name.startswith("VIA_"):
        vias += instance.size()
if not vias:
    print("stream: no via in the top cell, the vias were lost")
    errors += 1

result.write(out)
print(f"stream: {out}, {result.cells()} cells, {vias} vias in the top cell, {errors} errors")
sys.exit(1 if errors else 0)
