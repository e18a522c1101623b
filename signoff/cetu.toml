include = ["signoff/cetu.limits.toml", "signoff/cetu_common.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/synth/cetu.v"
def = "build/pnr/final.def"
gds = "build/pnr/final.gds"

# release 1.3 is a metal-only change of release 1.2.1's routed layout, which make builds from that release's commit
[frozen]
start = "build/base/tree/build/pnr/final.def"
keep = ["base_layers", "pins", "pin_order", "outline", "ports"]
layers = ["Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "the rx_lost flag and the ID revision use spare and tie cells and Metal1 to Metal3 with Via1 and Via2 alone, so every mask from Via3 up is release 1.2.1's"
