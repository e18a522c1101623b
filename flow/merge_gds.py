import pya

# layout from the DEF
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

# cell layouts in place of the abstracts
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for gds in cell_gds.split():
    layout.read(gds, merge)

for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

missing = [layout.cell(index).name for index in top.each_child_cell() if layout.cell(index).is_empty()]
empty_allowed = [name for name in missing if name.startswith("RM_IHPSG13_2P_BITKIT")]
if len(missing) != len(empty_allowed):
    raise RuntimeError("cells without layout: " + " ".join(sorted(set(missing) - set(empty_allowed))))

layout.write(gds_out)
print("wrote", gds_out, "top", top.name, "cells", layout.cells())

# picture
view = pya.LayoutView()
view.load_layout(gds_out, False)
view.load_layer_props(layer_props)
view.max_hier()
view.zoom_fit()
width = int(picture_width)
box = layout.top_cell().bbox()
height = max(1, int(width * box.height() / box.width()))
view.save_image(picture, width, height)
print("wrote", picture, width, "x", height)
