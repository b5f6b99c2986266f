# Liberty timing view of the block at one corner, in one mode
# Inputs: BLOCK, VIEW_CORNER, VIEW_MODE (func, shift), VIEW_ODB, VIEW_SPEF,
# VIEW_SDC, VIEW_LIBERTY, TECH_DIR

set tech_dir [expr {[info exists ::env(TECH_DIR)] ? $::env(TECH_DIR) : "build/tech"}]
source $tech_dir/files.tcl

# The session reads its own corner's libraries and no other. A fast view
# written after the slow libraries had the same arcs here, but the typical
# conditions (0.70 V, 25 C) in its header.
set corner $::env(VIEW_CORNER)
foreach lib [set ${corner}_libs] {
  read_liberty $lib
}
read_db $::env(VIEW_ODB)

# Parasitics ahead of the constraints, whose port budgets read the clock
# arrivals as they are read
read_spef $::env(VIEW_SPEF)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)

set cell $::env(BLOCK)
set library ${cell}_$corner
if {$::env(VIEW_MODE) ne "func"} {
  set library ${cell}_$::env(VIEW_MODE)_$corner
}
write_timing_model -library_name $library -cell_name $cell $::env(VIEW_LIBERTY)
