include = ["signoff/eag.limits.toml", "signoff/common.toml", "signoff/faults.toml"]
design = "design.json"

[files]
synth = "build/synth/eag.v"
def = "build/backend/results/7_final.def"
gds = "build/backend/results/7_final.gds"
