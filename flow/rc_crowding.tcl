# Crowding estimate of a saved global-route checkpoint, with the grid and
# guides that the model reads, for fitting flow/rc_crowding.tsv
# Inputs: RC_CROWDING_DIR (output folder), LAYOUT_DIR, TECH_DIR, SDC

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/route_setup.tcl
source $flow_dir/crowding_estimate.tcl
load_stage global_route
add_fast_corner
set ::clock_tree_built 1
read_sdc $::env(SDC)

file mkdir $::env(RC_CROWDING_DIR)
estimate_crowded_parasitics $::env(RC_CROWDING_DIR)/global_route
puts "crowding estimate: wns [sta::worst_slack -max]"
