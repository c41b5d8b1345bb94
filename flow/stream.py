import sys

import pya

# Arguments come as klayout -rd NAME=VALUE: design (the DEF), out, tech, map, lefs and gds (lists).
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
config = options.lefdef_config
config.map_file = map
config.lef_files = lefs.split()
config.read_lef_with_def = False

layout = pya.Layout()
layout.read(design, options)
top = layout.top_cell()

# The router's view of each cell is its LEF abstract, which is emptied so that the cell's layout
# from the kit's GDS is merged into it.
masters = []
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
        masters.append(cell.name)

merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.AddToCell
for path in gds.split():
    layout.read(path, merge)

missing = [name for name in masters if layout.cell(name).bbox().empty()]
if missing:
    print("stream: no layout for %d cells, such as %s" % (len(missing), ", ".join(missing[:5])))
    sys.exit(1)

# cells of the kit's libraries that the design does not use
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)

if len(layout.top_cells()) != 1:
    print("stream: %d top cells" % len(layout.top_cells()))
    sys.exit(1)
layout.write(out)
print("stream: %s, %d cells merged from %d files" % (out, len(masters), len(gds.split())))
