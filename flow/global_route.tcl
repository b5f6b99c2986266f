# Global route, and repair against the routed wires with this checkpoint's guard band

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/route_setup.tcl
source $flow_dir/crowding_estimate.tcl
source $flow_dir/macro_access.tcl
source $flow_dir/recovery.tcl
load_stage cts
add_fast_corner

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_dont_use $tech_dont_use

# Macro pin access
puts "macro pin edges: [block_vias_over_pin_edges [macro_insts]] strips of M5 blocked"

# Route
# The router stops with an error on any overflow, since congestion is not
# allowed here, so a saved stage has none.
global_route -congestion_report_file $report_dir/global_route.congestion.rpt -verbose
estimate_crowded_parasitics $report_dir/global_route

# Port budgets
# Read again on the estimated wires, as sign-off reads them on extracted ones,
# so that they count from the register nearest the mean clock arrival on these
# wires. Read before any wires, they gave the backlog inputs 9 ps less slack
# than on the estimate.
read_sdc $::env(SDC)
puts "global route: wns [sta::worst_slack -max] hold [sta::worst_slack -min] before repair"

# Repair, LVT before SLVT
# Unsetting the SLVT list also frees the weak SLVT cells that the production
# list bars, so that list is set again for the second pass.
global_route -start_incremental
repair_design
set_dont_use $tech_slvt_cells
repair_timing -setup -setup_margin $route_setup_guard_band
unset_dont_use $tech_slvt_cells
set_dont_use $tech_dont_use
repair_timing -setup -setup_margin $route_setup_guard_band

# Hold
set hold_buffers [count_added_cells {
  unset_dont_use $tech_hold_cells
  repair_timing -hold -hold_margin $route_hold_guard_band -setup_margin $route_setup_guard_band
  set_dont_use $tech_hold_cells
}]

detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $report_dir/global_route.congestion.rpt

# Estimate for the reports and the RC correlation
# Repair re-estimates the nets that it changed without the crowding model, so
# every net is estimated again here.
estimate_crowded_parasitics $report_dir/global_route

# Leakage
# Downsized cells get their nets routed and estimated again before they are
# checked. Threshold swaps keep the footprint and so the routes.
recover_leakage global_route $route_recovery_margin $route_hold_guard_band \
  {global_route -start_incremental} \
  "global_route -end_incremental -congestion_report_file $report_dir/global_route.congestion.rpt
   estimate_crowded_parasitics $report_dir/global_route"
check_placement -verbose

# Worst setup endpoints at the slow corner, for the movement check against
# sign-off. The path count is per path group, so the list is cut after sorting.
set endpoint_slacks {}
foreach path_end [find_timing_paths -path_delay max -scenes slow -group_path_count 1000 \
                    -endpoint_path_count 1 -unique_paths_to_endpoint] {
  lappend endpoint_slacks [list [get_full_name [$path_end pin]] [expr {[$path_end slack] * 1e12}]]
}
set endpoint_report [open $report_dir/global_route.endpoints.tsv w]
puts $endpoint_report "endpoint\tslack_ps"
foreach entry [lrange [lsort -real -index 1 $endpoint_slacks] 0 999] {
  puts $endpoint_report "[lindex $entry 0]\t[format %.1f [lindex $entry 1]]"
}
close $endpoint_report

write_stage_paths global_route
write_stage_summary global_route [list overflow 0 hold_buffers $hold_buffers]
save_stage global_route
check_slvt_share global_route
