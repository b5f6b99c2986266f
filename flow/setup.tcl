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

# Tie cell pairs of the metal revision field, one for each bit: the cell that
# drives the bit, then its partner with the open output
proc revision_tie_pairs {} {
  global revision_tie_pattern revision_bits
  set bits [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[string match $revision_tie_pattern $name]} {
      dict lappend bits [regsub {\.[^.]*$} $name ""] $inst
    }
  }
  if {[dict size $bits] != $revision_bits} {
    error "[dict size $bits] revision bits have tie cells matching $revision_tie_pattern, expected $revision_bits"
  }
  set pairs {}
  dict for {bit insts} $bits {
    set driving {}
    set open {}
    foreach inst $insts {
      set net NULL
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          set net [$iterm getNet]
        }
      }
      if {$net ne "NULL" && [llength [$net getITerms]] > 1} {
        lappend driving $inst
      } else {
        lappend open $inst
      }
    }
    if {[llength $driving] != 1 || [llength $open] != 1} {
      error "revision bit $bit has [llength $driving] tie cells on its net and [llength $open] open, expected one of each"
    }
    lappend pairs [list [lindex $driving 0] [lindex $open 0]]
  }
  return $pairs
}
