# Filler cells in every free site of the rows

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/route_setup.tcl
load_stage eco

# Fillers
# Only the plain fillers go in. Decap cells placed after routing can break
# spacing to the wires above them.
set fillers [lsearch -all -inline $tech_fill_cells FILLER*]
filler_placement $fillers

# Supplies of the new cells
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose

save_stage fill

# Summary
# Fillers change no timing, so the routed estimate serves for the figures.
set filled 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} {
    incr filled
  }
}
add_fast_corner
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -global_routing
write_stage_summary fill [list filler_cells $filled]
