# Inputs common to every layout stage

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl

set tech_dir   [expr {[info exists ::env(TECH_DIR)] ? $::env(TECH_DIR) : "build/tech"}]
set layout_dir [expr {[info exists ::env(LAYOUT_DIR)] ? $::env(LAYOUT_DIR) : "build/layout"}]
set report_dir $layout_dir/reports
file mkdir $layout_dir $report_dir

source $tech_dir/files.tcl
source $tech_dir/cells.tcl
set_thread_count $thread_count

foreach lib $slow_libs {
  read_liberty $lib
}

# Tool-specific settings live outside the flow scripts
if {[info exists ::env(LAYOUT_HOOKS)] && $::env(LAYOUT_HOOKS) ne ""} {
  source $::env(LAYOUT_HOOKS)
}

proc save_stage {name} {
  global layout_dir
  write_db $layout_dir/$name.odb
  write_def $layout_dir/$name.def
}

proc load_stage {name} {
  global layout_dir tech_dir
  read_db $layout_dir/$name.odb
  source $tech_dir/layers.tcl
  source $tech_dir/rc.tcl
}

proc find_insts_of {masters} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[lsearch -exact $masters [[$inst getMaster] getName]] >= 0} {
      lappend found $inst
    }
  }
  return [lsort -command compare_inst_names $found]
}

proc compare_inst_names {a b} {
  string compare [$a getName] [$b getName]
}
