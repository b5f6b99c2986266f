# Final database, netlist, parasitics and reports

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/route_setup.tcl
load_stage fill
add_fast_corner

set ::clock_tree_built 1
read_sdc $::env(SDC)

# Database and netlist
# Both are written ahead of extraction, which drops the router's patches.
save_stage final
write_verilog $layout_dir/final.v

# Router check of the finished layout, fillers included
drt::check_drc -output_file $report_dir/final.drc.rpt
set violations [count_violations $report_dir/final.drc.rpt]
set antennas [check_antennas -report_file $report_dir/final.antenna.rpt]

# Extracted parasitics
extract_parasitics -ext_model_file $rcx_rules
write_spef $layout_dir/final.spef
read_spef $layout_dir/final.spef

write_stage_paths final
report_clock_skew -digits 1 > $report_dir/final.skew.rpt
report_clock_skew -hold -digits 1 >> $report_dir/final.skew.rpt
write_stage_summary final [list drc $violations antenna $antennas]
check_slvt_share final

if {$violations > 0 || $antennas > 0} {
  error "$violations router violations and $antennas antenna violations in the final layout"
}
