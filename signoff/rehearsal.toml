include = ["signoff/cetu.limits.toml", "signoff/cetu_common.toml"]
design = "design.json"
patience = 3

# the routed layout of the build and its rehearsed copy, which make passes with -D
[vars]
base = "build/pnr"
rehearsal = "build/rehearsal"
def = "build/rehearsal/rehearsed.def"

[files]
synth = "build/synth/cetu.v"
def = "$def"
gds = "$rehearsal/rehearsed.gds"

# a metal-only change of release 1.4 moves each revision net to the other tie cell of its pair
[frozen]
start = "$base/final.def"
keep = ["base_layers", "pins", "pin_order", "outline", "ports"]
layers = ["Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "the metal revision changes on Metal1, Via1 and Metal2 alone, so every mask from Via2 up is the routed layout's"
