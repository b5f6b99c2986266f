# Layout tool extensions, sourced by flow/setup.tcl when LAYOUT_HOOKS names this file

# Opens, dead ends and loops of the routed metal, by the layout tool's own tracer
proc wiring_faults {} {
  check_wiring -verbose
}

# Hold repair of the ends that miss the margin, without the padding that the
# repair otherwise gives ends that meet it narrowly
proc repair_hold_misses {hold_margin setup_margin} {
  repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -hold_missed_only
}

# Downsizes that the power recovery of repair_timing proposes, as pairs of
# instance name and master. It runs in a trial that is undone with its
# constraints: the ends given are out of setup timing and the cells given
# are dont_touch for the trial only. Its finish is left out, since where it
# ends a little under its aim it takes back every downsize with it.
proc proposed_downsizes {setup_margin ends held} {
  set block [ord::get_db_block]
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
  }
  begin_trial
  foreach inst $held {
    $inst setDoNotTouch 1
  }
  if {[llength $ends]} {
    set_false_path -setup -to $ends
  }
  repair_timing -recover_power 100 -setup_margin $setup_margin -skip_vt_swap -skip_pin_swap -skip_remap \
    -skip_buffering -skip_buffer_removal -skip_gate_cloning -skip_last_gasp
  set proposed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [[$inst getMaster] getName] ne [dict get $before $name]} {
      lappend proposed $name [[$inst getMaster] getName]
    }
  }
  end_trial -undo
  foreach inst $held {
    $inst setDoNotTouch 0
  }
  return $proposed
}
