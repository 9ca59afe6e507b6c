# ================================================================
# gds.py  Routed DEF merged with the cell layouts
# ================================================================
import sys

import pya


def fail(text):
    sys.stderr.write(f"gds: {text}\n")
    sys.exit(1)


# Given on the command line with -rd
names = {"def_file": def_file, "top": top, "out": out, "tech": tech}  # noqa: F821
lef_files = lefs.split()  # noqa: F821
cell_files = cells.split()  # noqa: F821

# ================================================================
# Routed design
# ================================================================
technology = pya.Technology()
technology.load(names["tech"])
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
# Cells come in as empty outlines, to be filled from their GDS
options.lefdef_config.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(names["def_file"], options)
top_cell = layout.cell(names["top"])
if top_cell is None:
    fail(f"the DEF has no cell {names['top']}")

# ================================================================
# Cell layouts
# ================================================================
# A cell that an earlier file brought keeps its layout. The slice and
# the SRAMs carry kit cells of their own, whose shapes would otherwise
# be added a second time.
cell_options = pya.LoadLayoutOptions()
cell_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.SkipNewCell
for path in cell_files:
    layout.read(path, cell_options)

for cell in layout.top_cells():
    if cell.cell_index() != top_cell.cell_index():
        cell.prune_cell()

empty = [layout.cell(index).name for index in top_cell.called_cells()
         if layout.cell(index).is_ghost_cell()]
if empty:
    fail(f"no layout for {len(empty)} cells, such as {', '.join(sorted(empty)[:5])}")

# ================================================================
# Pin shapes
# ================================================================
# The kit's rules and the top's router look for pins on datatype 20
# of each metal, while the DEF reader puts them on datatype 16.
copied = 0
for metal in range(68, 73):
    source = layout.find_layer(metal, 16)
    if source is None:
        continue
    target = layout.layer(metal, 20)
    for shape in top_cell.shapes(source).each(pya.Shapes.SBoxes | pya.Shapes.SPolygons | pya.Shapes.SPaths):
        top_cell.shapes(target).insert(shape)
        copied += 1
print(f"gds: {copied} pin shapes copied to datatype 20")

# ================================================================
# Small holes
# ================================================================
# The router can close a U of one net's wire into a hole under the
# kit's minimum hole area (0.17 um2 of met4 beside a hit buffer pin,
# against 0.2 um2 of rule m4.7), a rule that it does not check. A hole
# lies inside one merged shape, so it belongs to one net and is filled.
# The wires and the vias of the DEF count, the cells do not.
hole_limits = {68: 0.14, 69: 0.14, 70: 0.2, 71: 0.2, 72: 4.0}
for metal, limit in hole_limits.items():
    index = layout.find_layer(metal, 20)
    if index is None:
        continue
    routing = top_cell.begin_shapes_rec(index)
    routing.unselect_all_cells()
    routing.select_cells([cell.cell_index() for cell in layout.each_cell() if cell.name.startswith("VIA_")]
                         + [top_cell.cell_index()])
    merged = pya.Region(routing).merged()
    small = [hole for hole in merged.holes().each() if hole.area() * layout.dbu ** 2 < limit]
    for hole in small:
        top_cell.shapes(index).insert(hole)
    print(f"gds: {len(small)} holes under {limit} um2 filled on layer {metal}/20")

# No time stamps, so that a rebuild gives the same file
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(names["out"], save_options)
print(f"gds: wrote {names['out']} with {len(list(top_cell.each_inst()))} instances")
