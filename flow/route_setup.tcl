# Corners and reports used by every stage from clock tree to final

source $flow_dir/route_settings.tcl

# Fast corner
# The session starts with the slow libraries alone. The fast ones join as a
# second scene, so that hold is repaired and reported where it binds. The
# macros have one typical view, read again here under the fast folder.
proc add_fast_corner {} {
  global slow_libs fast_libs
  foreach lib $fast_libs {
    read_liberty $lib
  }
  define_scene slow -liberty $slow_libs
  define_scene fast -liberty $fast_libs
}

proc macro_insts {} {
  global heap_ram_masters state_ram_master profile_ram_master
  return [find_insts_of [concat $heap_ram_masters [list $state_ram_master $profile_ram_master]]]
}

# Clock tree cells and clock gates: the drivers of clock nets, and every ICG
proc clock_tree_insts {} {
  set block [ord::get_db_block]
  set insts [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        dict set insts [$iterm getInst] 1
      }
    }
  }
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      dict set insts $inst 1
    }
  }
  return [lsort -command compare_inst_names [dict keys $insts]]
}

# Cells that a repair step adds, such as the buffers of hold repair. The step
# runs in the caller's scope.
proc count_added_cells {step} {
  set before [llength [[ord::get_db_block] getInsts]]
  uplevel 1 $step
  expr {[llength [[ord::get_db_block] getInsts]] - $before}
}

proc stage_area_um2 {} {
  return [format %.1f [expr {[rsz::design_area] * 1e12}]]
}

# Stage summary
# Setup figures come from the slow scene and hold from the fast one. Extra
# figures of the stage (overflow, router violations) are passed as pairs.
proc write_stage_summary {stage {extra {}}} {
  global report_dir
  set summary [open $report_dir/$stage.summary.rpt w]
  puts $summary "wns_ps [format %.1f [sta::worst_slack -max]]"
  puts $summary "tns_ps [format %.1f [sta::total_negative_slack -max]]"
  puts $summary "hold_wns_ps [format %.1f [sta::worst_slack -min]]"
  puts $summary "hold_tns_ps [format %.1f [sta::total_negative_slack -min]]"
  foreach {name value} $extra {
    puts $summary "$name $value"
  }
  puts $summary "instances [llength [[ord::get_db_block] getInsts]]"
  puts $summary "design_area_um2 [stage_area_um2]"
  close $summary
}

proc write_stage_paths {stage} {
  global report_dir
  report_checks -path_delay max -scenes slow -group_path_count 10 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $report_dir/$stage.paths.rpt
  report_checks -path_delay min -scenes fast -group_path_count 10 -sort_by_slack -format full_clock_expanded \
    -digits 1 > $report_dir/$stage.hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/$stage.drv.rpt
}

# Router violations
# A missing report counts as a failed check, never as a clean route.
proc count_violations {report} {
  if {![file exists $report]} {
    error "no router report $report"
  }
  set count 0
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*violation type} $line]} {
      incr count
    }
  }
  close $file
  return $count
}

# SLVT share
# Every repair stage may spend SLVT cells, so each one ends with the cap
# check on its own DEF and stops when the share is over.
proc check_slvt_share {stage} {
  global layout_dir report_dir
  set status [catch {exec python3 scripts/check_vt.py $layout_dir/$stage.def} message]
  set report [open $report_dir/$stage.vt.rpt w]
  puts $report $message
  close $report
  if {$status} {
    error "SLVT share over the cap after $stage: $message"
  }
}
