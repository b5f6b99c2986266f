# Detailed placement and repair, with the setup guard band of this checkpoint

source [file join [file dirname [info script]] setup.tcl]
load_stage scan_stitch

read_sdc $::env(SDC)
set_dont_use [concat $tech_dont_use $tech_slvt_cells]

# Legal places first, so that repair sees real wires
detailed_placement
estimate_parasitics -placement

# Ports
buffer_ports

# Design rules
repair_design

# Setup
# Repair aims past zero by the checkpoint's guard band, which stands in for the
# clock tree and the detour of real routes. SLVT cells are free from here on,
# and the share is checked on the DEF against its 35% cap.
unset_dont_use $tech_slvt_cells
repair_timing -setup -setup_margin $setup_guard_band

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

# Reports, slow corner with the SDC's derates and uncertainty
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $report_dir/place_repair.paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $report_dir/place_repair.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/place_repair.drv.rpt
set summary [open $report_dir/place_repair.summary.rpt w]
puts $summary "wns_ps [sta::worst_slack -max]"
puts $summary "tns_ps [sta::total_negative_slack -max]"
puts $summary "hold_wns_ps [sta::worst_slack -min]"
puts $summary "design_area_um2 [format %.1f [expr {[rsz::design_area] * 1e12}]]"
puts $summary "instances [llength [[ord::get_db_block] getInsts]]"
close $summary
report_design_area

save_stage place_repair
