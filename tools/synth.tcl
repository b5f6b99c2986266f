# gatesyn script for kedah_esh and kedah_esh_b1, run from the repository root:
#   gatesyn tools/synth.tcl OUT_DIR TOP BANKS THREADS SLVT
# BANKS sets the parameter of the two-bank top only; kedah_esh_b1 sets its own.

lassign $argv out_dir top banks threads slvt
if {$out_dir eq ""} { set out_dir build/synth }
if {$top eq ""} { set top kedah_esh }
if {$banks eq ""} { set banks 2 }
if {$threads eq ""} { set threads 4 }
if {$slvt eq ""} { set slvt 0 }
file mkdir $out_dir
set_thread_count $threads

# Libraries: slow corner, macros last
set tech_dir [expr {[info exists ::env(TECH_DIR)] ? $::env(TECH_DIR) : "build/tech"}]
source $tech_dir/files.tcl
source $tech_dir/cells.tcl
foreach lib $slow_libs {
  read_liberty $lib
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
source $tech_dir/rc.tcl

# SLVT is left to timing repair in the layout unless SLVT is 1, and the share
# is checked on the netlist either way. The clock gate cell is barred for new
# logic but stays where esh_clock_gate instantiates it.
if {$slvt} {
  set_dont_use $tech_dont_use
} else {
  set_dont_use [concat $tech_dont_use $tech_slvt_cells]
}
unset_dont_use ICGx1_ASAP7_75t_R
set_tie_cells -high $tech_tie_high -low $tech_tie_low -per_port

# Registers keep their names and polarity, so that the register-by-register
# checks against the RTL can pair every one of them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros
set_reset_inputs {rst_n ring_rst_n}

# RTL without the macro models, whose cells come from Liberty. RTL_DIR names
# a patched copy of rtl/ for a metal ECO.
set rtl_dir [expr {[info exists ::env(RTL_DIR)] && $::env(RTL_DIR) ne "" ? $::env(RTL_DIR) : "rtl"}]
set sources [lsort [glob $rtl_dir/*.sv]]
set package [lsearch -inline $sources */esh_pkg.sv]
set sources [concat [list $package] [lsearch -all -inline -not $sources */esh_pkg.sv]]
if {$top eq "kedah_esh"} {
  read_rtl -top $top -parameter BANKS=$banks {*}$sources
} else {
  read_rtl -top $top {*}$sources
}

read_sdc -read_dir /opt/signoff constraints/func.sdc

# Clock gates are instantiated through esh_clock_gate only
set_dont_touch [get_cells -hierarchical *u_icg]

# Both tie cells of every revision bit stay, and their nets reach the ID read
# logic as they are, so a metal change can move them.
set_dont_touch [get_cells -hierarchical *u_revision*u_tie_*]
set_dont_touch [get_nets -hierarchical *u_revision*]

# High effort costs about a minute and is needed, since the deep heap levels
# miss the clock at the slow corner without it.
synthesize -effort high -stages $out_dir/stages

write_netlist $out_dir/$top.v
report_results > $out_dir/$top.results.txt
report_cell_usage -flat > $out_dir/$top.stat.txt
report_design_area >> $out_dir/$top.stat.txt
report_checks -path_count 20 -format end > $out_dir/$top.ends.txt
report_checks > $out_dir/$top.path.txt
report_estimate -path_count 4 > $out_dir/$top.estimate.txt
report_results
