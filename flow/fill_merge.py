import pya

layout = pya.Layout()
layout.read(gds)
top = layout.top_cell()

# each layer's fill lands in the block's top cell, whose name its file shares
for path in fills.split():
    layout.read(path)
    if len(layout.top_cells()) != 1:
        raise RuntimeError("%s: its top cell is not %s" % (path, top.name))

layout.write(out)
print("wrote", out, "top", top.name)
