# Rehearsal metal ECO r1 on the two-bank block's base layout
# make metal-eco ECO=r1 builds what this configuration reads.
include = ["signoff/kedah_esh.limits.toml", "signoff/kedah_esh.power.toml", "signoff/kedah_esh.checks.toml"]
design = "designs/kedah_esh_r1.json"
patience = 3

[files]
synth = "build/eco/r1/synth/kedah_esh.v"
def = "build/eco/r1/final.def"
gds = "build/eco/r1/final.gds"

# Metal only: every cell of the base, fill included, keeps its master, place
# and orientation, and the clock tree, pins and outline are those of the base.
[frozen]
start = "build/layout/final.def"
keep = ["base_layers", "clock_tree", "pins", "pin_order", "outline", "ports"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
