# writes a small layout whose gate wire is charged on Metal1 before the driver's diffusion joins it on Metal2
# the kit's antenna deck counts that diffusion as the net's diode, the stricter copy must not
import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("antenna_case")
layers = {name: layout.layer(number, 0) for name, number in
          (("Activ", 1), ("GatPoly", 5), ("Cont", 6), ("Metal1", 8), ("Metal2", 10), ("Via1", 19))}


def box(layer, x1, y1, x2, y2):
    top.shapes(layers[layer]).insert(db.DBox(x1, y1, x2, y2))


# one gate of 0.13 x 1.0 um with its poly led out to a contact
box("Activ", 0.0, 0.0, 1.0, 1.0)
box("GatPoly", 0.435, -0.3, 0.565, 1.6)
box("GatPoly", 0.3, 1.3, 0.7, 1.7)
box("Cont", 0.42, 1.42, 0.58, 1.58)

# a Metal1 wire of 0.3 x 200 um on the gate, far above the ratio of 200 without a diode
box("Metal1", 0.35, 1.35, 0.65, 201.35)

# a contacted diffusion of 2 x 2 um that joins the wire only through Metal2
box("Activ", 10.0, 190.0, 12.0, 192.0)
box("Cont", 10.92, 190.92, 11.08, 191.08)
box("Metal1", 10.8, 190.8, 11.2, 191.2)
box("Via1", 10.905, 190.905, 11.095, 191.095)
box("Metal2", 0.3, 190.75, 11.25, 191.25)
box("Via1", 0.405, 190.905, 0.595, 191.095)

layout.write(sys.argv[1])
print(f"wrote {sys.argv[1]}")
