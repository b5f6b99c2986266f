# Power of the kedah_esh_b1 base layout at the slow corner (SS, 0.63 V, 100 C) with
# the workload of its sign-off run, for the standard-cell leakage there. Run
# with --only power; the whole sign-off is signoff/kedah_esh_b1.toml.
include = ["signoff/kedah_esh_b1.limits.toml", "signoff/kedah_esh_b1.power.toml", "signoff/kedah_esh_b1.checks.toml"]
design = "designs/kedah_esh_b1.json"
patience = 3

[files]
synth = "build/kedah_esh_b1/synth/kedah_esh_b1.v"
def = "build/kedah_esh_b1/layout/final.def"
gds = "build/kedah_esh_b1/layout/final.gds"

[power]
corner = "SS"

# Standard-cell leakage at this corner: the macros' fixed leakage of 128.9 uW
# each in their placeholder Liberty (2.320 mW for the eighteen) is taken out.
# Release 1.3 gave 3.532 - 2.320 = 1.212 mW (runs record "Power of release
# 1.3"), and the goal is 60% of that.
[[goal]]
figure = "cell_leakage_mw"
value = "leakage_power_mw - 2.320"
max = 0.727
