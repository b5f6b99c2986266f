# Leakage recovery at a checkpoint: downsizing, then threshold swaps

# Cells left as they are
# Clock tree cells and clock gates, hold cells, spares, revision ties and
# every dont_touch cell keep their masters. Hold repair names its buffers
# hold*, and some of them are not of the hold masters.
proc recovery_fixed_insts {} {
  global tech_hold_cells revision_tie_pattern
  set fixed [dict create]
  foreach inst [clock_tree_insts] {
    dict set fixed $inst 1
  }
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    if {[$inst isDoNotTouch] || [$master isBlock] || [$master getName] in $tech_hold_cells
        || [string match hold* $name] || [string match spare_* $name]
        || [string match $revision_tie_pattern [string map {\\ {}} $name]]} {
      dict set fixed $inst 1
    }
  }
  return $fixed
}

# Standard-cell leakage at the slow corner in uW: the sequential,
# combinational and clock groups of the power report
proc std_cell_leakage_uw {} {
  set power [sta::design_power [sta::find_scene slow]]
  expr {([lindex $power 6] + [lindex $power 10] + [lindex $power 14]) * 1e6}
}

# Worst setup and hold slack over the pins of a cell, 1e30 where untimed
proc cell_slacks {inst} {
  set setup 1e30
  set hold 1e30
  foreach pin [get_pins -of_objects $inst] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $setup} {
      set setup $slack
    }
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack < $hold} {
      set hold $slack
    }
  }
  list $setup $hold
}

# Latest output arrival less latest input arrival. Pins without an arrival
# read as an empty or infinite value.
proc cell_delay {inst} {
  set latest_in ""
  set latest_out ""
  foreach pin [get_pins -of_objects $inst] {
    set arrival [get_property $pin arrival_max]
    if {![string is double -strict $arrival] || abs($arrival) > 1e20} {
      continue
    }
    if {[get_property $pin direction] eq "output"} {
      if {$latest_out eq "" || $arrival > $latest_out} {
        set latest_out $arrival
      }
    } elseif {$latest_in eq "" || $arrival > $latest_in} {
      set latest_in $arrival
    }
  }
  if {$latest_in eq "" || $latest_out eq ""} {
    return 0.0
  }
  expr {max(0.0, $latest_out - $latest_in)}
}

proc threshold_of {master} {
  regexp {_ASAP7_75t_(SL|L|R)$} $master -> flavour
  return $flavour
}

# Timing ends under the margins, setup and hold apart, each with its slack
# in ps and its pin
proc ends_under {margin {hold_margin ""}} {
  set ends [dict create]
  set limits [list max $margin]
  if {$hold_margin ne ""} {
    lappend limits min $hold_margin
  }
  foreach {delay limit} $limits {
    foreach path_end [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 \
                        -unique_paths_to_endpoint -slack_max $limit] {
      set pin [$path_end pin]
      dict set ends [list $delay [get_full_name $pin]] [list [expr {[$path_end slack] * 1e12}] $pin]
    }
  }
  return $ends
}

proc without {items removed} {
  set gone [dict create]
  foreach item $removed {
    dict set gone $item 1
  }
  set left {}
  foreach item $items {
    if {![dict exists $gone $item]} {
      lappend left $item
    }
  }
  return $left
}

# Cells that may have slowed the worst path to a timing end, nearest first:
# the path's own cells and their side inputs' drivers, then the whole fan-in
# with the sinks of the end's clock nets, then nothing
proc end_causes {delay pin level} {
  set causes {}
  if {$level == 0} {
    set path_end [lindex [find_timing_paths -path_delay $delay -to $pin] 0]
    if {$path_end eq ""} {
      return {}
    }
    foreach point [get_property $path_end points] {
      set point_pin [get_property $point pin]
      if {[get_property $point_pin is_port]} {
        continue
      }
      set inst [get_property $point_pin instance]
      lappend causes $inst
      foreach iterm [[sta::sta_to_db_inst $inst] getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal]} {
          continue
        }
        foreach other [$net getITerms] {
          if {[$other isOutputSignal]} {
            lappend causes [sta::db_inst_to_sta [$other getInst]]
          }
        }
      }
    }
  } elseif {$level == 1} {
    set causes [get_fanin -to $pin -flat -only_cells]
    if {![get_property $pin is_port] && [get_property [get_property $pin instance] is_sequential]} {
      set owner [get_property $pin instance]
      foreach iterm [[sta::sta_to_db_inst $owner] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && [$iterm isInputSignal]} {
          foreach sink [$net getITerms] {
            lappend causes [sta::db_inst_to_sta [$sink getInst]]
          }
        }
      }
    }
  }
  return $causes
}

# Changes to take back
# A changed cell goes back where it ends under the setup margin, or under the
# hold margin with less hold slack than at the start. Its own pins do not
# tell all: the output slew of a gate is the worst over its inputs, so a
# slower side input slows paths that never pass the changed cell, and a
# register of another threshold or size loads its clock net differently,
# which moves the clock edge of the net's other sinks. So every timing end
# that is newly under a margin, or further under it than at the start, also
# takes back changes near it, further out each time that it is still short
# (end_causes). Where none is found, as under a clock gate, all changed
# registers go back. An end that is still short then moved with the routes
# of other nets, and is only reported.
# START holds the slacks of the changed cells, START_ENDS the ends under the
# margins at the start, and LEVELS_NAME the caller's count of tries by end.
proc changes_to_undo {changed margin hold_margin start start_ends levels_name} {
  upvar 1 $levels_name levels
  set undo [dict create]
  set changed_set [dict create]
  foreach inst $changed {
    dict set changed_set $inst 1
    lassign [cell_slacks $inst] setup hold
    lassign [dict get $start $inst] setup_before hold_before
    if {$setup < $margin || ($hold < $hold_margin && $hold < $hold_before)} {
      dict set undo $inst 1
    }
  }

  set unexplained 0
  dict for {end entry} [ends_under $margin $hold_margin] {
    lassign $entry slack pin
    if {[dict exists $start_ends $end] && $slack >= [lindex [dict get $start_ends $end] 0] - 0.01} {
      continue
    }
    set found 0
    if {![dict exists $levels $end]} {
      dict set levels $end 0
    }
    while {!$found && [dict get $levels $end] < 2} {
      foreach cause [end_causes [lindex $end 0] $pin [dict get $levels $end]] {
        if {[dict exists $changed_set $cause]} {
          dict set undo $cause 1
          set found 1
        }
      }
      dict incr levels $end
    }
    if {!$found} {
      incr unexplained
    }
  }

  if {[dict size $undo] == 0 && $unexplained > 0} {
    foreach inst $changed {
      if {[get_property $inst is_sequential]} {
        dict set undo $inst 1
      }
    }
    if {[dict size $undo] == 0} {
      puts "recovery: $unexplained ends newly short with no change near them"
    }
  }
  return [dict keys $undo]
}

# Downsizing
# The repair's power recovery keeps one margin over the whole design, with
# an aim of about 1.5% of the period on top, and takes all its changes back
# where any path ends under that. So it is asked for downsizes at the
# recovery margin less 1.5% of the period, with the ends under the margin
# plus 3% of the period out of setup timing and every cell under that slack
# held dont_touch, as are the fixed cells. On the one-bank clock tree of
# release 1.3 a 2% reach gave no downsize at all, and 3% gave the most (708
# kept, against 471 at 4% and 537 at 5%). The layout hook proposed_downsizes
# runs the repair in a trial that it undoes, constraints and all, and the
# downsizes that keep their threshold are then made between the two
# scripts, which re-estimate the wires. Every downsize that changes_to_undo
# names goes back, until none is named. A downsized cell keeps its origin
# and fits where the larger one stood, so neither step needs legalizing.
proc recover_sizes {margin hold_margin begin_changes end_changes} {
  global tech_dont_use tech_hold_cells
  if {[llength [info procs proposed_downsizes]] == 0} {
    puts "recovery: no downsizing, since the layout hooks do not propose downsizes"
    return 0
  }
  set block [ord::get_db_block]
  set db [ord::get_db]
  set period 1e30
  foreach clock [all_clocks] {
    set period [expr {min($period, [get_property $clock period])}]
  }
  set reach [expr {$margin + 0.03 * $period}]

  set fixed [recovery_fixed_insts]
  set start [dict create]
  set held {}
  foreach inst [$block getInsts] {
    set slacks [cell_slacks [sta::db_inst_to_sta $inst]]
    dict set start [sta::db_inst_to_sta $inst] $slacks
    if {![$inst isDoNotTouch] && ([dict exists $fixed $inst] || [lindex $slacks 0] < $reach)} {
      lappend held $inst
    }
  }
  set start_ends [ends_under $margin $hold_margin]
  set short_ends {}
  dict for {end entry} [ends_under $reach] {
    lappend short_ends [lindex $entry 1]
  }

  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
  }
  set_dont_use [concat $tech_dont_use $tech_hold_cells]
  set proposed [proposed_downsizes [expr {$margin - 0.015 * $period}] $short_ends $held]

  set changed {}
  uplevel #0 $begin_changes
  foreach {name master} $proposed {
    set was [dict get $before $name]
    if {[threshold_of $master] eq [threshold_of $was]
        && [[$db findMaster $master] getWidth] < [[$db findMaster $was] getWidth]} {
      set inst [sta::db_inst_to_sta [$block findInst $name]]
      replace_cell $inst $master
      lappend changed $inst
    }
  }
  uplevel #0 $end_changes

  set levels [dict create]
  while {1} {
    set undo [changes_to_undo $changed $margin $hold_margin $start $start_ends levels]
    if {[llength $undo] == 0} {
      break
    }
    puts "recovery: [llength $undo] of [llength $changed] downsizes taken back"
    uplevel #0 $begin_changes
    foreach inst $undo {
      replace_cell $inst [dict get $before [[sta::sta_to_db_inst $inst] getName]]
    }
    uplevel #0 $end_changes
    set changed [without $changed $undo]
  }
  return [llength $changed]
}

# Threshold swaps
# SLVT goes to LVT and LVT to RVT of the same footprint, one step a round.
# Each round takes every candidate over the margin and groups those with the
# same worst slack, which mostly share their worst path. Within a group the
# leakiest cells are swapped first while their cost fits in the group's slack
# over the margin. The cost of a swap is taken as 0.8 of the cell's delay,
# which recovered the most of the values tried on the two-bank clock tree of
# release 1.3 (0.35, 0.6, 0.8 and 1.1), since low values undo many swaps and
# high ones try few. The swaps that changes_to_undo names are undone, and
# the rest checked again until none is named. A cell undone twice is left as
# it is.
proc recover_thresholds {margin hold_margin} {
  set scene [sta::find_scene slow]
  set fixed [recovery_fixed_insts]
  set candidates {}
  set twins {}
  foreach inst [get_cells *] {
    set master [get_property $inst ref_name]
    if {[regexp {^(.*)_ASAP7_75t_(SL|L)$} $master -> base]
        && ![dict exists $fixed [sta::sta_to_db_inst $inst]]} {
      lappend candidates $inst
      lappend twins ${base}_ASAP7_75t_L ${base}_ASAP7_75t_R
    }
  }

  # The twins of weak cells and scan flops are barred from the repair. A
  # swap of the same footprint adds none, so the bar is lifted for this step.
  set barred {}
  foreach twin [lsort -unique $twins] {
    set cell [lindex [get_lib_cells -quiet $twin] 0]
    if {$cell ne "" && [get_property $cell dont_use]} {
      lappend barred $twin
    }
  }
  if {[llength $barred]} {
    unset_dont_use $barred
  }

  set swaps [dict create SL 0 L 0]
  set undone [dict create]
  set leakage [dict create]
  for {set round 1} {$round <= 30} {incr round} {
    set groups [dict create]
    set start [dict create]
    foreach inst $candidates {
      set master [get_property $inst ref_name]
      if {![regexp {_ASAP7_75t_(SL|L)$} $master]
          || ([dict exists $undone $inst] && [dict get $undone $inst] >= 2)} {
        continue
      }
      set slacks [cell_slacks $inst]
      set setup [lindex $slacks 0]
      if {$setup < $margin + 1.0} {
        continue
      }
      dict set start $inst $slacks
      if {![dict exists $leakage $master]} {
        dict set leakage $master [lindex [sta::instance_power $inst $scene] 2]
      }
      set group [expr {$setup >= 1e29 ? "untimed" : [format %.1f $setup]}]
      dict lappend groups $group [list $inst [dict get $leakage $master]]
    }

    set batch {}
    dict for {group members} $groups {
      set budget [expr {$group eq "untimed" ? 1e30 : $group - $margin}]
      foreach member [lsort -real -decreasing -index 1 $members] {
        set inst [lindex $member 0]
        set cost [expr {max(1.0, 0.8 * [cell_delay $inst])}]
        if {$cost <= $budget} {
          set budget [expr {$budget - $cost}]
          lappend batch $inst
        }
      }
    }
    if {[llength $batch] == 0} {
      break
    }
    set start_ends [ends_under $margin $hold_margin]

    foreach inst $batch {
      regexp {^(.*)_ASAP7_75t_(SL|L)$} [get_property $inst ref_name] -> base flavour
      replace_cell $inst ${base}_ASAP7_75t_[dict get {SL L L R} $flavour]
    }

    set kept $batch
    set undo_count 0
    set levels [dict create]
    while {1} {
      set undo [changes_to_undo $kept $margin $hold_margin $start $start_ends levels]
      if {[llength $undo] == 0} {
        break
      }
      foreach inst $undo {
        regexp {^(.*)_ASAP7_75t_(L|R)$} [get_property $inst ref_name] -> base flavour
        replace_cell $inst ${base}_ASAP7_75t_[dict get {L SL R L} $flavour]
        dict incr undone $inst
      }
      incr undo_count [llength $undo]
      set kept [without $kept $undo]
    }
    foreach inst $kept {
      dict incr swaps [dict get {L SL R L} [threshold_of [get_property $inst ref_name]]]
    }
    puts "recovery: threshold round $round, [llength $kept] swaps kept, $undo_count undone"
  }

  if {[llength $barred]} {
    set_dont_use $barred
  }
  return $swaps
}

# Both steps, with the figures of each in reports/STAGE.recovery.rpt
proc recover_leakage {stage margin hold_margin begin_changes end_changes} {
  global report_dir
  set start [clock seconds]
  set figures [list margin_ps $margin hold_margin_ps $hold_margin \
    leakage_before_uw [format %.1f [std_cell_leakage_uw]] wns_before_ps [format %.1f [sta::worst_slack -max]]]

  set downsized [recover_sizes $margin $hold_margin $begin_changes $end_changes]
  lappend figures downsized $downsized leakage_after_sizes_uw [format %.1f [std_cell_leakage_uw]] \
    wns_after_sizes_ps [format %.1f [sta::worst_slack -max]]

  set swaps [recover_thresholds $margin $hold_margin]
  lappend figures slvt_to_lvt [dict get $swaps SL] lvt_to_rvt [dict get $swaps L] \
    leakage_after_swaps_uw [format %.1f [std_cell_leakage_uw]] \
    wns_ps [format %.1f [sta::worst_slack -max]] hold_wns_ps [format %.1f [sta::worst_slack -min]] \
    runtime_s [expr {[clock seconds] - $start}]

  set report [open $report_dir/$stage.recovery.rpt w]
  foreach {name value} $figures {
    puts $report "$name $value"
  }
  close $report
  puts "recovery: $figures"
}
