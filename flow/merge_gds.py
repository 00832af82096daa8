# GDS merge of ddc_slice
# Run as: klayout -zz -rd def_file=F -rd gds_file=F -rd tech_file=F -rd lef_files="A B" -rd cell_gds="A B" -rd allow_empty=REGEX -r flow/merge_gds.py

import re
import sys

import pya

# Read the DEF with the layer map of the kit's technology
# The LEF paths of the technology file are relative, so they are named here.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.macro_resolution_mode = 1
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print(f"merge_gds: read {def_file}, top cell {top.name}")

# Replace each cell abstract by its drawn layout
drawn = set()
for path in cell_gds.split():
    library = pya.Layout()
    library.read(path)
    for cell in library.each_cell():
        if not layout.has_cell(cell.name):
            continue
        target = layout.cell(cell.name)
        if target.cell_index() == top.cell_index():
            continue
        target.clear()
        target.copy_tree(cell)
        drawn.add(cell.name)
    print(f"merge_gds: took cells from {path}")

# Check that only allowed cells stay abstract
missing = []
for index in top.called_cells():
    name = layout.cell(index).name
    if name not in drawn and not re.match(allow_empty, name) and not name.startswith("VIA"):
        missing.append(name)
# Empty the cells that have no drawn layout
# A kit SRAM without GDS stays a black box, as in stock blocks; its LEF
# obstructions, streamed as metal, broke M4 spacing against the pin wires.
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.name not in drawn and re.match(allow_empty, cell.name):
        cell.clear_shapes()

if missing:
    print(f"merge_gds: no drawn layout for {len(missing)} cells, such as {sorted(missing)[:5]}")
    sys.exit(1)

layout.write(gds_file)
print(f"merge_gds: wrote {gds_file} with {len(drawn)} drawn cells")
