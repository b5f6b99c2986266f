# Post-route repair on extracted wires, as a scripted ECO on the routed database

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/route_setup.tcl
load_stage detailed_route
add_fast_corner

# The layer names are read again here, since load_stage keeps them in its own scope.
source $tech_dir/layers.tcl

set_dont_use $tech_dont_use
set block [ord::get_db_block]

# Extracted wires
extract_parasitics -ext_model_file $rcx_rules -for_timing

# Constraints
# Read on the extracted wires, as sign-off reads them, so that the port budgets
# count from the register nearest the mean clock arrival on these wires.
set ::clock_tree_built 1
read_sdc $::env(SDC)
puts "eco: wns [sta::worst_slack -max] hold [sta::worst_slack -min] before repair"

# Cells before the repair, by name and master
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Repair
# The design rules are repaired on the extracted wires first, with a margin,
# since many hold buffers into the heap macros drive two macro pins near the
# slew limit, and the estimate of the global route can miss a slow edge. They
# are repaired once more on that estimate with the other changes. The
# functional constraints hold scan_en at 0, which leaves its buffer tree out
# of the repair, although its edges must meet the limits in shift mode, so
# the constant is lifted for the first pass.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $eco_slew_margin

# scan_en tree drivers over the slew limit
# Each buffer of the tree drives up to 16 buffers over long wires, and the
# repair leaves the tree as it is, so a tree buffer that drives a pin over
# the limit becomes a BUFx12f.
with_output_to_variable violators {report_check_types -max_slew -violators}
set tree_drivers {}
foreach {line pin} [regexp -all -line -inline {^(\S+/\S+)\s.*VIOLATED} $violators] {
  foreach driver [get_pins -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == output"] {
    set name [get_full_name [get_cells -of_objects $driver]]
    if {[string match scan_en_buffer_* $name] && $name ni $tree_drivers} {
      lappend tree_drivers $name
    }
  }
}
foreach name $tree_drivers {
  replace_cell $name BUFx12f_ASAP7_75t_R
  puts "eco: scan_en tree buffer $name over the slew limit, now a BUFx12f"
}
set_case_analysis 0 [get_ports scan_en]
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $eco_setup_guard_band

# Hold
# The checkpoint repaired hold with margin on its estimate, so here only the
# ends that miss the guard band on extracted wires get buffers (tool hook).
# Without the hook the repair also pads ends that meet it narrowly.
set hold_buffers [count_added_cells {
  unset_dont_use $tech_hold_cells
  if {[llength [info procs repair_hold_misses]]} {
    repair_hold_misses $eco_hold_guard_band $eco_setup_guard_band
  } else {
    repair_timing -hold -hold_margin $eco_hold_guard_band -setup_margin $eco_setup_guard_band
  }
  set_dont_use $tech_hold_cells
}]

# Design rules after the hold buffers
# A hold buffer has slow edges, and one that drives a long wire can miss the
# slew limit, so the design rules are repaired once more.
repair_design

# Legalize only what changed
# Unchanged cells are locked, so that only new and resized cells move and the
# wiring of the rest stays valid.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Touched nets
# Every net on a new, resized or moved cell loses its wiring and is routed
# again, since its pins may have changed shape or place.
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set state [list [[$inst getMaster] getName] [$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $state} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}

# Nets that the router left with violations are routed again too
set report [open $report_dir/detailed_route.drc.rpt]
foreach name [regexp -all -inline {net:[^ \n]+} [read $report]] {
  set net [$block findNet [string range $name 4 end]]
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set touched [$net getName] $net
  }
}
close $report

foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets rerouted"

global_route -end_incremental
detailed_route -bottom_routing_layer $tech_min_signal_layer -top_routing_layer $tech_max_signal_layer \
  -output_drc $report_dir/eco.drc.rpt -verbose 1

set violations [count_violations $report_dir/eco.drc.rpt]

# Cleanup rounds
# The nets of any violation left lose their wiring and are routed again, up
# to three times, since the router settles a few pin accesses only from a
# fresh start.
for {set round 1} {$violations > 0 && $round <= 3} {incr round} {
  set report [open $report_dir/eco.drc.rpt]
  set names [lsort -unique [regexp -all -inline {net:[^ \n]+} [read $report]]]
  close $report
  global_route -start_incremental
  foreach name $names {
    set net [$block findNet [string range $name 4 end]]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: cleanup round $round reroutes [llength $names] nets"
  global_route -end_incremental
  detailed_route -bottom_routing_layer $tech_min_signal_layer -top_routing_layer $tech_max_signal_layer \
    -output_drc $report_dir/eco.drc.rpt -verbose 1
  set violations [count_violations $report_dir/eco.drc.rpt]
}
set antennas [check_antennas -report_file $report_dir/eco.antenna.rpt]

# Database first, since extraction below must not change what is saved
save_stage eco
extract_parasitics -ext_model_file $rcx_rules -for_timing
write_stage_paths eco
write_stage_summary eco [list drc $violations antenna $antennas rerouted_nets [dict size $touched] \
  hold_buffers $hold_buffers]
check_slvt_share eco

if {$violations > 0 || $antennas > 0} {
  error "$violations router violations and $antennas antenna violations left"
}
unset_case_analysis [get_ports scan_en]
set slews [sta::max_slew_violation_count]
set loads [sta::max_capacitance_violation_count]
set_case_analysis 0 [get_ports scan_en]
if {$slews > 0 || $loads > 0} {
  error "$slews slew and $loads capacitance violations left on extracted wires"
}
