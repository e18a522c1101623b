import pya

# top layout from the DEF
# pin shapes land on datatype 2 and their labels on 25 through the kit's map, which is where the decks read them
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.map_file = layer_map
lefdef.read_lef_with_def = False
lefdef.lef_files = lefs.split()
lefdef.produce_lef_pins = True
lefdef.dbu = 0.001
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()


def drawing(source, index):
    cell = source.cell(index)
    found = {}
    for layer in source.layer_indexes():
        region = pya.Region(cell.begin_shapes_rec(layer))
        if not region.is_empty():
            info = source.get_info(layer)
            found[info.layer, info.datatype] = region.transformed(pya.ICplxTrans(source.dbu / layout.dbu))
    return found


def drawn_alike(source, index):
    theirs, ours = drawing(source, index), drawing(layout, layout.cell(source.cell(index).name).cell_index())
    return theirs.keys() == ours.keys() and all((theirs[key] ^ ours[key]).is_empty() for key in ours)


# the block's own layout names its via and device cells freely, so a cell that both layouts hold under one name
# must be drawn alike, or the merge would put one drawing in place of the other
block = pya.Layout()
block.read(block_gds)
kit_cells = pya.Layout()
for gds in cell_gds.split():
    kit_cells.read(gds)
kit_names = {cell.name for cell in kit_cells.each_cell()}
clashes = []
shared = 0
for cell in block.each_cell():
    if cell.name == block_name or cell.name in kit_names or not layout.has_cell(cell.name):
        continue
    shared += 1
    if not drawn_alike(block, cell.cell_index()):
        clashes.append(cell.name)
if clashes:
    raise RuntimeError("cells drawn otherwise in the block's layout: " + " ".join(sorted(clashes)))
print("cells of both layouts drawn alike:", shared)

# cell layouts in place of the abstracts, the block's last
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for gds in cell_gds.split() + [block_gds]:
    layout.read(gds, merge)

for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

missing = [layout.cell(index).name for index in top.each_child_cell() if layout.cell(index).is_empty()]
if missing:
    raise RuntimeError("cells without layout: " + " ".join(sorted(set(missing))))

layout.write(gds_out)
print("wrote", gds_out, "top", top.name, "cells", layout.cells())
