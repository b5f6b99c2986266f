# Routed netlists and abstract of the block for the chip
# Inputs: BLOCK, VIEW_ODB, VIEWS_DIR, VIEW_ABSTRACT, TECH_DIR

set tech_dir [expr {[info exists ::env(TECH_DIR)] ? $::env(TECH_DIR) : "build/tech"}]
source $tech_dir/files.tcl
source $tech_dir/cells.tcl
read_db $::env(VIEW_ODB)
set views_dir $::env(VIEWS_DIR)
set cell $::env(BLOCK)

# Netlists
# The chip's timing and simulation take the logic alone. Its LVS needs the
# taps and fill as well, with their supplies.
write_verilog -remove_cells [concat $tech_fill_cells [list $tech_tap_cell]] $views_dir/$cell.v
write_verilog -include_pwr_gnd $views_dir/${cell}_physical.v

# Abstract, with its obstructions set afterwards
write_abstract_lef -bloat_occupied_layers $::env(VIEW_ABSTRACT)
