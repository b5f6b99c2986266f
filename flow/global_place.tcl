# Global placement, timing-driven

source [file join [file dirname [info script]] setup.tcl]
load_stage scan_swap

read_sdc $::env(SDC)
set_dont_use [concat $tech_dont_use $tech_slvt_cells]

global_placement -timing_driven -density $place_density -random_seed 1

estimate_parasitics -placement
report_wns > $report_dir/global_place.wns.rpt
report_tns >> $report_dir/global_place.wns.rpt

save_stage global_place
