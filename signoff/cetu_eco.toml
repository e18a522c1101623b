include = ["signoff/cetu.limits.toml", "signoff/cetu_common.toml"]
name = "cetu-eco"
design = "build/eco/design.json"
patience = 3

[files]
synth = "build/eco/synth/cetu.v"
def = "build/eco/pnr/final.def"
gds = "build/eco/pnr/final.gds"

# the routed block of the frozen sources, which the change edits
# the new cells take the sites of decap cells, which build/eco/pnr/reports/eco_link_enable_cells.txt names. the
# check counts no decap or fill cell as a start cell, and an exception that matches no change fails, so none is listed
[frozen]
start = "build/pnr/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]

# targets of the change, from its gate-level difference: 12 gates of the interlock and a buffer for each link's
# enable, 16 gates of the waiting bit, a copy of each of up to four repeaters whose sinks split, no repeater left
# without a sink and no start cell moved, and the 74 nets that the new gates join or that lose a sink, with room
# for the neighbours that the router rips up
[[goal]]
figure = "cells_added"
max = 36

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 140
