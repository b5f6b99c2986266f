# Detailed placement and repair, with the setup guard band of this checkpoint

source [file join [file dirname [info script]] setup.tcl]
load_stage scan_stitch

read_sdc $::env(SDC)
set_dont_use [concat $tech_dont_use $tech_slvt_cells]

# Legal places first, so that repair sees real wires
detailed_placement

# Revision tie cells
# The open tie cell of each revision bit is moved to abut the cell that
# drives the bit, on its row, and both are fixed there, so that a metal
# change finds the two side by side. Where a fixed cell or a row end is in
# the way, the pair slides along the row to the nearest free place. The last
# legalization below moves the cells that the open one now covers.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set row_boxes [lmap row [$block getRows] {
  set box [$row getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]
set site_width [[lindex [$block getRows] 0] getSpacing]
set fixed_boxes {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
    set box [$inst getBBox]
    lappend fixed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc pair_fits {x y width height} {
  global row_boxes fixed_boxes
  set inside 0
  foreach box $row_boxes {
    lassign $box x0 y0 x1 y1
    if {$y == $y0 && $x >= $x0 && $x + $width <= $x1} {
      set inside 1
    }
  }
  if {!$inside} {
    return 0
  }
  foreach box $fixed_boxes {
    lassign $box x0 y0 x1 y1
    if {$x < $x1 && $x + $width > $x0 && $y < $y1 && $y + $height > $y0} {
      return 0
    }
  }
  return 1
}

foreach pair [revision_tie_pairs] {
  lassign $pair driving open
  lassign [$driving getLocation] x y
  set driving_width [[$driving getMaster] getWidth]
  set width [expr {$driving_width + [[$open getMaster] getWidth]}]
  set height [[$driving getMaster] getHeight]
  set found ""
  for {set step 0} {$step <= 100 && $found eq ""} {incr step} {
    foreach candidate [list [expr {$x - $step * $site_width}] [expr {$x + $step * $site_width}]] {
      if {$found eq "" && [pair_fits $candidate $y $width $height]} {
        set found $candidate
      }
    }
  }
  if {$found eq ""} {
    error "no free place on the row of [$driving getName] for its revision tie pair"
  }
  $driving setLocation $found $y
  $open setOrient [$driving getOrient]
  $open setLocation [expr {$found + $driving_width}] $y
  foreach inst $pair {
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
  }
  lappend fixed_boxes [list $found $y [expr {$found + $width}] [expr {$y + $height}]]
  puts [format "revision ties: %s at (%.3f, %.3f) um, moved %.3f um, %s beside it" [$driving getName] \
    [expr {$found / double($dbu)}] [expr {$y / double($dbu)}] [expr {($found - $x) / double($dbu)}] [$open getName]]
}

estimate_parasitics -placement

# Ports
buffer_ports

# Design rules
repair_design

# Setup
# Repair aims past zero by the checkpoint's guard band, which stands in for the
# clock tree and the detour of real routes. LVT cells go first, and SLVT cells
# are freed only for the paths that they leave short. The share is checked on
# the DEF against its 35% cap.
repair_timing -setup -setup_margin $setup_guard_band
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
