include = ["signoff/cetu.limits.toml", "signoff/cetu_common.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/synth/cetu.v"
def = "build/pnr/final.def"
gds = "build/pnr/final.gds"
