# Spare cells: a cluster of gates and a scan flop at each site of a lattice
# over the standard-cell area

source [file join [file dirname [info script]] setup.tcl]
load_stage pdn

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

proc to_dbu {value} {
  global dbu
  expr {round($value * $dbu)}
}

# Cluster
# The cells are packed in their listed order into rows of at most
# spare_row_width, so that a cluster is a small block of whole rows.
set cluster_rows {{}}
set row_width 0
foreach {function master_name count} $spare_cells {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "spare cell master $master_name is not in the libraries"
  }
  for {set n 1} {$n <= $count} {incr n} {
    if {$row_width + [$master getWidth] > [to_dbu $spare_row_width]} {
      lappend cluster_rows {}
      set row_width 0
    }
    lset cluster_rows end end+1 [list ${function}_$n $master]
    incr row_width [$master getWidth]
  }
}
set cluster_widths [lmap cells $cluster_rows {
  tcl::mathop::+ 0 {*}[lmap cell $cells {[lindex $cell 1] getWidth}]
}]
set cluster_cells [llength [concat {*}$cluster_rows]]

# Rows
# Each row height holds the spans of its rows and the spans already taken:
# macros with their halos, placement blockages and tap cells.
set row_spans [dict create]
set row_orient [dict create]
set row_area 0
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  set span [list $x [expr {$x + [$row getSiteCount] * [$row getSpacing]}]]
  dict lappend row_spans $y $span
  dict set row_orient $y [$row getOrient]
  set site_width [$row getSpacing]
  set row_height [[$row getSite] getHeight]
  set row_area [expr {$row_area + [$row getSiteCount] * $site_width * $row_height}]
}
set row_levels [lsort -integer [dict keys $row_spans]]

set macros [find_insts_of [concat $heap_ram_masters [list $state_ram_master $profile_ram_master]]]
set keepouts {}
foreach inst $macros {
  set box [$inst getBBox]
  set halo [$inst getHalo]
  lappend keepouts [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
    [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set taken [dict create]
proc take {x0 y0 x1 y1} {
  global taken row_levels row_height
  set first [lindex $row_levels 0]
  set low [expr {max(0, ($y0 - $first) / $row_height)}]
  set high [expr {($y1 - $first + $row_height - 1) / $row_height - 1}]
  for {set level $low} {$level <= $high} {incr level} {
    dict lappend taken [expr {$first + $level * $row_height}] [list $x0 $x1]
  }
}
foreach box $keepouts {
  take {*}$box
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst isPlaced]} {
    set box [$inst getBBox]
    take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

# Whether a cluster fits with its lower left corner on row level index
# $level at x: every row of it whole, on the site grid and free
proc cluster_fits {level x} {
  global cluster_widths row_levels row_spans taken site_width row_height
  set y [lindex $row_levels $level]
  foreach width $cluster_widths {
    set row_y [lindex $row_levels $level]
    if {$row_y eq "" || $row_y != $y} {
      return 0
    }
    set inside 0
    foreach span [dict get $row_spans $row_y] {
      lassign $span x0 x1
      if {$x >= $x0 && $x + $width <= $x1 && ($x - $x0) % $site_width == 0} {
        set inside 1
      }
    }
    if {!$inside} {
      return 0
    }
    if {[dict exists $taken $row_y]} {
      foreach span [dict get $taken $row_y] {
        lassign $span x0 x1
        if {$x < $x1 && $x + $width > $x0} {
          return 0
        }
      }
    }
    incr level
    incr y $row_height
  }
  return 1
}

# Lattice
# Sites are the cluster centres. A site over a macro, its halo or a placement
# blockage is left out. One that lands on a tap cell or a row end moves to
# the nearest place within spare_search where the cluster fits.
set clock_net [[$block findBTerm clk] getNet]
set enable_net [[$block findBTerm scan_en] getNet]
if {$clock_net eq "NULL" || $enable_net eq "NULL"} {
  error "ports clk and scan_en must have nets"
}

lassign $core_area core_x0 core_y0 core_x1 core_y1
lassign $spare_pitch pitch_x pitch_y
lassign $spare_offset offset_x offset_y
lassign $spare_root_region root_x0 root_y0 root_x1 root_y1
set cluster_height [expr {[llength $cluster_rows] * $row_height}]
set search_sites [expr {int($spare_search * $dbu / $site_width)}]
set search_rows [expr {int($spare_search * $dbu / $row_height)}]
set row_offsets [list 0]
for {set i 1} {$i <= $search_rows} {incr i} {
  lappend row_offsets $i -$i
}

set csv [open $layout_dir/spares.csv w]
puts $csv "name,master,x_um,y_um,orientation"
set clusters 0
set over_macro 0
set thinned 0
set no_room {}
set spare_area 0
for {set row 0} {$core_y0 + $offset_y + $row * $pitch_y < $core_y1} {incr row} {
  for {set column 0} {$core_x0 + $offset_x + $column * $pitch_x < $core_x1} {incr column} {
    set centre_x [expr {$core_x0 + $offset_x + $column * $pitch_x}]
    set centre_y [expr {$core_y0 + $offset_y + $row * $pitch_y}]
    set point_x [to_dbu $centre_x]
    set point_y [to_dbu $centre_y]
    set covered 0
    foreach box $keepouts {
      lassign $box x0 y0 x1 y1
      if {$point_x >= $x0 && $point_x <= $x1 && $point_y >= $y0 && $point_y <= $y1} {
        set covered 1
      }
    }
    if {$covered} {
      incr over_macro
      continue
    }

    # In the root region only every spare_root_thinning-th column keeps its
    # cluster, because the grant loop runs along these rows with the least
    # slack of the block.
    if {$centre_x >= $root_x0 && $centre_x <= $root_x1 && $centre_y >= $root_y0 && $centre_y <= $root_y1
        && $column % $spare_root_thinning != 0} {
      incr thinned
      continue
    }

    # Nearest fit
    set want_x [expr {$point_x - [lindex [lsort -integer $cluster_widths] end] / 2}]
    set want_x [expr {$want_x - ($want_x - [to_dbu $core_x0]) % $site_width}]
    set want_y [expr {$point_y - $cluster_height / 2}]
    set nearest 0
    foreach level $row_levels {
      if {abs($level - $want_y) < abs([lindex $row_levels $nearest] - $want_y)} {
        set nearest [lsearch -exact -integer $row_levels $level]
      }
    }
    set found ""
    foreach row_offset $row_offsets {
      set level [expr {$nearest + $row_offset}]
      if {$level < 0 || $level >= [llength $row_levels]} {
        continue
      }
      for {set i 0} {$i <= $search_sites && $found eq ""} {incr i} {
        foreach x [lsort -unique [list [expr {$want_x + $i * $site_width}] [expr {$want_x - $i * $site_width}]]] {
          if {$found eq "" && [cluster_fits $level $x]} {
            set found [list $level $x]
          }
        }
      }
      if {$found ne ""} {
        break
      }
    }
    if {$found eq ""} {
      lappend no_room "${column}_$row"
      continue
    }

    # Cells, nets and placement
    lassign $found level x
    set prefix spare_${column}_$row
    set insts [dict create]
    foreach cells $cluster_rows {
      set y [lindex $row_levels $level]
      set cell_x $x
      foreach cell $cells {
        lassign $cell name master
        set inst [odb::dbInst_create $block $master ${prefix}_$name]
        $inst setOrient [dict get $row_orient $y]
        $inst setLocation $cell_x $y
        $inst setPlacementStatus FIRM
        dict set insts $name $inst
        incr cell_x [$master getWidth]
        set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight]}]
      }
      take $x $y $cell_x [expr {$y + $row_height}]
      incr level
    }

    set tie_net [odb::dbNet_create $block ${prefix}_tie_low]
    foreach iterm [[dict get $insts tielo_1] getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $tie_net
      }
    }
    dict for {name inst} $insts {
      if {[string match flop_* $name]} {
        [$inst findITerm D] connect $tie_net
        [$inst findITerm CLK] connect $clock_net
        [$inst findITerm SE] connect $enable_net
        continue
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
          $iterm connect $tie_net
        }
      }
      $inst setDoNotTouch 1
    }
    $tie_net setDoNotTouch 1

    dict for {name inst} $insts {
      lassign [$inst getLocation] inst_x inst_y
      puts $csv [format "%s,%s,%.3f,%.3f,%s" [$inst getName] [[$inst getMaster] getName] \
        [expr {$inst_x / double($dbu)}] [expr {$inst_y / double($dbu)}] \
        [dict get {R0 N MX FS R180 S MY FN} [$inst getOrient]]]
    }
    incr clusters
  }
}
close $csv

global_connect

# Counts and utilization
# Utilization is counted as at the floorplan stage: every cell but the taps,
# registers at the size of their scan twin, and the macros.
set scan_master [$db findMaster $scan_flop_master]
set scan_area [expr {[$scan_master getWidth] * [$scan_master getHeight]}]
set used 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  if {[string match DFFHQN* [$master getName]]} {
    set used [expr {$used + $scan_area}]
  } else {
    set used [expr {$used + [$master getWidth] * [$master getHeight]}]
  }
}
set core_size [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0) * $dbu * $dbu}]
puts [format "spares: %d clusters of %d cells, %d cells, %.1f um2" $clusters $cluster_cells \
  [expr {$clusters * $cluster_cells}] [expr {$spare_area / double($dbu * $dbu)}]]
puts [format "spares: %.1f um2 of rows, %.1f um2 for each cluster" [expr {$row_area / double($dbu * $dbu)}] \
  [expr {$row_area / double($dbu * $dbu) / max($clusters, 1)}]]
puts "spares: $over_macro sites over a macro or keep-out, $thinned left out in the root region"
if {$no_room ne ""} {
  puts "spares: no room at sites $no_room"
}
puts [format "spares: utilization %.2f%% without spares, %.2f%% with them" \
  [expr {100.0 * ($used - $spare_area) / $core_size}] [expr {100.0 * $used / $core_size}]]

save_stage spares
