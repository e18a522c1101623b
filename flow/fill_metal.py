import json
import re

import pya

with open(rules) as handle:
    config = json.load(handle)
settings = config["layers"][layer]

source = pya.Layout()
source.read(gds)
tops = source.top_cells()
if len(tops) != 1:
    raise RuntimeError("%s: expected one top cell, found %d" % (gds, len(tops)))
top = tops[0]


def to_dbu(microns):
    return int(round(microns / source.dbu))


def shapes(pair):
    index = source.find_layer(*pair)
    if index is None:
        return pya.Region()
    return pya.Region(top.begin_shapes_rec(index))


# macro sizes from their abstracts
sizes = {}
for path in lefs.split():
    with open(path) as handle:
        for name, width, height in re.findall(r"^\s*MACRO (\S+)\s.*?^\s*SIZE (\S+) BY (\S+) ;", handle.read(),
                                              re.MULTILINE | re.DOTALL):
            sizes[name] = (float(width), float(height))

# macro outlines from the placement, each checked against the macro's boundary in the GDS
with open(layout_def) as handle:
    text = handle.read()
units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.MULTILINE)
components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.MULTILINE | re.DOTALL)
if not units or not components:
    raise RuntimeError("%s: no units or no components" % layout_def)
del text
boundary = source.find_layer(*config["boundary"])
macro_outlines = pya.Region()
for macro, rule in config["macros"].items():
    if macro not in sizes:
        raise RuntimeError("%s: no SIZE in %s" % (macro, lefs))
    found = pya.Region()
    for statement in components.group(1).split(";"):
        fields = statement.split()
        if len(fields) < 3 or fields[0] != "-" or fields[2] != macro:
            continue
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if not place:
            raise RuntimeError("%s: %s is not placed" % (layout_def, fields[1]))
        width, height = sizes[macro]
        if place.group(3) in ("E", "W", "FE", "FW"):
            width, height = height, width
        left, bottom = (int(value) / int(units.group(1)) for value in place.group(1, 2))
        found.insert(pya.DBox(left, bottom, left + width, bottom + height).to_itype(source.dbu))
    drawn = pya.Region()
    for instance in top.each_inst():
        if instance.cell.name == macro and boundary is not None:
            drawn.insert(instance.bbox_per_layer(boundary))
    if found.is_empty() or (found ^ drawn).count():
        raise RuntimeError("%s: %d placed in %s, %d drawn in %s, not the same" % (macro, found.count(), layout_def,
                                                                                drawn.count(), gds))
    if layer in rule["no_fill"]:
        macro_outlines += found.sized(to_dbu(rule["keep_out_um"]))
    print("%s: %d placed, %s" % (macro, found.count(), "kept free of fill" if layer in rule["no_fill"] else "filled over"))

# what the fill must keep away from
drawing = shapes(settings["drawing"])
earlier = shapes(settings["fill"])
slits = shapes(settings["slit"])
blocked = drawing.sized(to_dbu(config["keep_out_um"]))
blocked += earlier.sized(to_dbu(config["space_um"]))
blocked += shapes(config["trans"]).sized(to_dbu(config["trans_keep_out_um"]))
blocked += shapes(config["no_metal_fill"]) + shapes(settings["no_fill"]) + slits + macro_outlines

# the block's outline is its extent, as for the density deck
# fill keeps the same distance from the edge as from metal, so that the chip top's wires at the edge keep it too
outline = top.bbox()
free = pya.Region(outline).sized(-to_dbu(config["keep_out_um"])) - blocked

# squares, largest first, each size placed again from a new origin until nothing more fits
space = to_dbu(config["space_um"])
fill_layer = source.layer(*settings["fill"])
for size_um in config["squares_um"]:
    size = to_dbu(size_um)
    cell = source.create_cell("%s_fill_%s" % (layer, str(size_um).replace(".", "p")))
    cell.shapes(fill_layer).insert(pya.Box(0, 0, size, size))
    left = pya.Region()
    top.fill_region_multi(free, cell.cell_index(), pya.Box(0, 0, size, size), pya.Vector(size + space, 0),
                          pya.Vector(0, size + space), pya.Vector(space, space), left)
    free = left

fill = pya.Region(top.begin_shapes_rec(fill_layer)) - earlier
if fill.is_empty():
    raise RuntimeError("%s: no fill placed" % layer)

# fill only, flat, for the merge, and its squares in nanometres for the extraction
result = pya.Layout()
result.dbu = source.dbu
result.create_cell(top.name).shapes(result.layer(*settings["fill"])).insert(fill)
result.write(out)
scale = source.dbu * 1000.0
with open(rects, "w") as handle:
    for polygon in fill.each():
        box = polygon.bbox()
        handle.write("%s %d %d %d %d\n" % (layer, round(box.left * scale), round(box.bottom * scale),
                                           round(box.right * scale), round(box.top * scale)))

# area of the layer as the density deck counts it, before and after
before = (drawing + earlier - slits).merged().area()
after = (drawing + earlier + fill - slits).merged().area()
with open(table, "w") as handle:
    handle.write("layer\toutline_um2\tbefore_um2\tafter_um2\tsquares\n")
    handle.write("%s\t%.3f\t%.3f\t%.3f\t%d\n" % (layer, outline.area() * source.dbu ** 2, before * source.dbu ** 2,
                                                  after * source.dbu ** 2, fill.count()))
print("%s: %d squares, %.2f%% before, %.2f%% after" % (layer, fill.count(), 100.0 * before / outline.area(),
                                                        100.0 * after / outline.area()))
