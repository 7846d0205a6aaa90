import os
import sys

import klayout.db as db

def_file, map_file, gds_out = sys.argv[1:4]
lef_files = os.environ["MERGE_LEFS"].split()
gds_files = os.environ["MERGE_GDS"].split()
block_gds_files = os.environ["MERGE_BLOCK_GDS"].split()

# layout from the routed DEF, layers by the kit's stream map
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = os.path.abspath(map_file)
config.lef_files = [os.path.abspath(path) for path in lef_files]
config.read_lef_with_def = False
config.produce_cell_outlines = False
layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# every macro of the design must have a drawn layout in the kit's files or in a hardened block's
macros = set()
for path in lef_files:
    with open(path) as lef:
        macros.update(line.split()[1] for line in lef if line.startswith("MACRO "))
drawn = set()
for path in gds_files + block_gds_files:
    library = db.Layout()
    library.read(path)
    drawn.update(cell.name for cell in library.each_cell())
used = {layout.cell(index).name for index in top.called_cells()}
missing = sorted((used & macros) - drawn)
if missing:
    sys.exit(f"merge_top_gds: cells without layout: {' '.join(missing)}")
for name in used & macros:
    layout.cell(layout.cell_by_name(name)).clear()

# a hardened block's GDS carries its own copies of the kit's cells, so cells read again replace the earlier ones
# instead of adding a second set of shapes to them. a via cell of the same name must then be the same via.
def signature(cell):
    return (cell.bbox().to_s(), sum(cell.shapes(index).size() for index in cell.layout().layer_indexes()))

for path in block_gds_files:
    library = db.Layout()
    library.read(path)
    for cell in library.each_cell():
        if cell.name in macros or not layout.has_cell(cell.name):
            continue
        if signature(cell) != signature(layout.cell(cell.name)):
            sys.exit(f"merge_top_gds: {cell.name} differs between {path} and the top")

replace = db.LoadLayoutOptions()
replace.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in gds_files + block_gds_files:
    layout.read(path, replace)

for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

# the top's pin shapes go on the drawing datatype too, or the level above can stop short of them
metal_layers = (8, 10, 30, 50, 67, 126, 134)
pin_datatype = 2
drawing_datatype = 0
copied = 0
for number in metal_layers:
    pin_layer = layout.find_layer(number, pin_datatype)
    if pin_layer is None:
        continue
    drawing_layer = layout.layer(number, drawing_datatype)
    for shape in top.shapes(pin_layer).each():
        if shape.is_box() or shape.is_polygon() or shape.is_path():
            top.shapes(drawing_layer).insert(shape)
            copied += 1

partial = gds_out.replace(".gds", ".partial.gds")
layout.write(partial)
os.replace(partial, gds_out)
print(f"merge_top_gds: {top.name}, {len(used & macros)} masters, {copied} pin shapes on drawing layers, {gds_out}")
