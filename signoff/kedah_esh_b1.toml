# One-bank derivative

# The supply feed points at the bumps are generated from the power grid
# (make power-sources).
include = ["signoff/kedah_esh_b1.limits.toml", "signoff/kedah_esh_b1.power.toml", "signoff/kedah_esh_b1.checks.toml"]
design = "designs/kedah_esh_b1.json"
patience = 3

[files]
synth = "build/kedah_esh_b1/synth/kedah_esh_b1.v"
def = "build/kedah_esh_b1/layout/final.def"
gds = "build/kedah_esh_b1/layout/final.gds"

# Standard-cell power at the typical corner with the workload of this run.
# Release 1.3 gave 154.28 - 133.60 = 20.68 mW (runs record "Power of release
# 1.3"), and the goal is 85% of that.
[[goal]]
figure = "cell_power_mw"
value = "power_mw - macro_power_mw"
max = 17.58
