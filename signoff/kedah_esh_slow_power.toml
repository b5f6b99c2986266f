# Power of the kedah_esh base layout at the slow corner (SS, 0.63 V, 100 C) with
# the workload of its sign-off run, for the standard-cell leakage there. Run
# with --only power; the whole sign-off is signoff/kedah_esh.toml.
include = ["signoff/kedah_esh.limits.toml", "signoff/kedah_esh.power.toml", "signoff/kedah_esh.checks.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/synth/kedah_esh.v"
def = "build/layout/final.def"
gds = "build/layout/final.gds"

[power]
corner = "SS"

# Standard-cell leakage at this corner: the macros' fixed leakage of 128.9 uW
# each in their placeholder Liberty (2.578 mW for the twenty) is taken out.
# Release 1.3 gave 4.060 - 2.578 = 1.482 mW (runs record "Power of release
# 1.3"), and the goal is 60% of that.
[[goal]]
figure = "cell_leakage_mw"
value = "leakage_power_mw - 2.578"
max = 0.889
