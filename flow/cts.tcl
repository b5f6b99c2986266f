# Clock trees, then setup and hold repair against the propagated clocks

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/route_setup.tcl
source $flow_dir/recovery.tcl
load_stage place_repair
add_fast_corner

read_sdc $::env(SDC)
set_dont_use [concat $tech_dont_use $tech_slvt_cells]
set block [ord::get_db_block]

# Trees
clock_tree_synthesis -buf_list $tech_cts_buffers -root_buf $tech_cts_root_buffer \
  -max_skew $cts_max_skew -max_slew $cts_max_slew

# Macro clock pins
# The tree builder takes the SRAM clock pins as sinks of the register tree and
# balances them with the registers, with no macro tree of its own. The check
# below holds each macro pin to the depth of the register pins, counted in
# tree cells from the clock port, and stops the stage if one is off.
proc tree_depth {iterm} {
  set depth 0
  set net [$iterm getNet]
  while {[llength [$net getBTerms]] == 0} {
    set driver NULL
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq "NULL" || ![regexp {^(BUF|INV|CKINV)} [[$driver getMaster] getName]]} {
      return -1
    }
    incr depth
    foreach pin [$driver getITerms] {
      if {[$pin getIoType] eq "INPUT"} {
        set net [$pin getNet]
      }
    }
  }
  return $depth
}

set register_depths {}
foreach net [$block getNets] {
  if {![string match clknet_leaf_* [$net getName]]} {
    continue
  }
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm getIoType] eq "INPUT" && [$master isSequential] && [$master getType] ne "BLOCK"} {
      lappend register_depths [tree_depth $iterm]
      break
    }
  }
}
set register_depths [lsort -integer -unique $register_depths]
set shallowest [lindex $register_depths 0]
set deepest [lindex $register_depths end]

set hookup [open $report_dir/cts.macro_clock.rpt w]
puts $hookup "register depth $shallowest to $deepest"
set off_tree 0
foreach inst [macro_insts] {
  foreach iterm [$inst getITerms] {
    if {[lsearch -exact $macro_clock_pin_names [[$iterm getMTerm] getName]] < 0} {
      continue
    }
    set depth [tree_depth $iterm]
    puts $hookup "[$inst getName]/[[$iterm getMTerm] getName] [[$iterm getNet] getName] depth $depth"
    if {$depth < $shallowest || $depth > $deepest} {
      incr off_tree
    }
  }
}
close $hookup
if {$off_tree > 0} {
  error "$off_tree macro clock pins are off the depth of the register tree"
}

# Timing with the built trees
# The SDC is read again once the tree stands and its wires are estimated, so
# that the port budgets count from the register nearest the mean clock arrival
# on those wires, as at sign-off.
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $::env(SDC)
report_clock_skew -digits 1 > $report_dir/cts.skew.rpt
report_clock_skew -hold -digits 1 >> $report_dir/cts.skew.rpt

repair_design

# Setup, LVT before SLVT
# SLVT is freed only for the paths that LVT cells leave short.
repair_timing -setup -setup_margin $cts_setup_guard_band
unset_dont_use $tech_slvt_cells
repair_timing -setup -setup_margin $cts_setup_guard_band

# Hold at the fast corner
# The hold cells are barred by the production list and freed for this step.
# Hold buffers may not take setup below the checkpoint's guard band.
unset_dont_use $tech_hold_cells
repair_timing -hold -hold_margin $hold_guard_band -setup_margin $cts_setup_guard_band
set_dont_use $tech_hold_cells

# Clock tree masters
# No later step may change these, and make check-clock-masters holds the
# final layout to this list.
set listing [open $report_dir/cts.clock_masters.rpt w]
foreach inst [clock_tree_insts] {
  puts $listing "[$inst getName] [[$inst getMaster] getName]"
}
close $listing

detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Leakage
recover_leakage cts $cts_recovery_margin $hold_guard_band {} {estimate_parasitics -placement}
check_placement -verbose

write_stage_paths cts
report_clock_skew -digits 1 >> $report_dir/cts.skew.rpt
write_stage_summary cts
save_stage cts
check_slvt_share cts
