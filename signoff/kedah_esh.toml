# The supply feed points at the bumps are generated from the power grid
# (make power-sources).
include = ["signoff/kedah_esh.limits.toml", "signoff/kedah_esh.power.toml", "signoff/kedah_esh.checks.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/synth/kedah_esh.v"
def = "build/layout/final.def"
gds = "build/layout/final.gds"

# Standard-cell power at the typical corner with the workload of this run.
# Release 1.3 gave 177.77 - 145.34 = 32.43 mW (runs record "Power of release
# 1.3"), and the goal is 85% of that.
[[goal]]
figure = "cell_power_mw"
value = "power_mw - macro_power_mw"
max = 27.57
