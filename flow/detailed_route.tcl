# Detailed route of every signal and clock net on M1 to M7

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/route_setup.tcl
load_stage global_route
add_fast_corner

# The layer names are read again here, since load_stage keeps them in its own scope.
source $tech_dir/layers.tcl

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_dont_use $tech_dont_use

# Route
# M1 is reached only for pin access, and M8 and M9 carry the supply mesh.
detailed_route -bottom_routing_layer $tech_min_signal_layer -top_routing_layer $tech_max_signal_layer \
  -output_drc $report_dir/detailed_route.drc.rpt -verbose 1

# Router violations and antennas
set violations [count_violations $report_dir/detailed_route.drc.rpt]
set antennas [check_antennas -report_file $report_dir/detailed_route.antenna.rpt]

# Timing on the routed wires
# The global-route estimate stands in until extraction in the next stage.
estimate_parasitics -global_routing
write_stage_paths detailed_route
write_stage_summary detailed_route [list drc $violations antenna $antennas]
save_stage detailed_route

# Violations left here are routed again by the ECO stage, which fails if any remain.
if {$violations > 0 || $antennas > 0} {
  puts "detailed_route: $violations router violations and $antennas antenna violations left for the ECO stage"
}
