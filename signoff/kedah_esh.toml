# The supply feed points at the bumps are generated from the power grid
# (make power-sources).
include = ["signoff/kedah_esh.limits.toml", "signoff/kedah_esh.power.toml", "signoff/kedah_esh.checks.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/synth/kedah_esh.v"
def = "build/layout/final.def"
gds = "build/layout/final.gds"
