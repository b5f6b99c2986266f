# Global-route estimate scaled by the track use along each net's route

# Gcell capacity and use of the routing layers, one gcell column a line, and
# the guide boxes of every signal net
proc write_route_use {grid_file guide_file} {
  set block [ord::get_db_block]
  set grid [$block getGCellGrid]
  if {$grid eq "NULL"} {
    error "no gcell grid: global route has not run"
  }
  set tech [ord::get_db_tech]
  set columns [$grid getGridX]
  set rows [$grid getGridY]

  set out [open $grid_file w]
  puts $out "grid\t[join $columns ,]\t[join $rows ,]\t[$block getDbUnitsPerMicron]"
  foreach layer [$tech getLayers] {
    if {[$layer getRoutingLevel] == 0} {
      continue
    }
    for {set column 0} {$column < [llength $columns]} {incr column} {
      set capacity {}
      set use {}
      for {set row 0} {$row < [llength $rows]} {incr row} {
        lappend capacity [$grid getCapacity $layer $column $row]
        lappend use [$grid getUsage $layer $column $row]
      }
      puts $out "[$layer getName]\t$column\t[join $capacity ,]\t[join $use ,]"
    }
  }
  close $out

  set out [open $guide_file w]
  foreach net [$block getNets] {
    set type [$net getSigType]
    if {$type in {POWER GROUND}} {
      continue
    }
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      puts $out "[$net getName]\t$type\t[[$guide getLayer] getName]\t[$box xMin]\t[$box yMin]\t[$box xMax]\t[$box yMax]"
    }
  }
  close $out
}

# The router's estimate goes to NAME.stock.spef, and the scaled copy to
# NAME.spef, which the timer then reads for every scene.
proc estimate_crowded_parasitics {name} {
  global flow_dir
  set stock $name.stock.spef
  estimate_parasitics -global_routing -spef_file $stock

  # With two scenes the estimate is written once for each, with the scene's
  # name appended. Both carry the same wires and RC, so the slow one is kept.
  set scene_files [glob -nocomplain $name.stock_*.spef]
  if {[llength $scene_files] > 0} {
    file rename -force $name.stock_slow.spef $stock
    foreach scene_file $scene_files {
      file delete $scene_file
    }
  }

  write_route_use $name.grid.tsv $name.guides.tsv
  puts [exec python3 scripts/rc_crowding.py scale --spef $stock --out $name.spef \
          --grid $name.grid.tsv --guides $name.guides.tsv \
          --table $flow_dir/layer_rc.tsv --model $flow_dir/rc_crowding.tsv 2>@1]
  read_spef $name.spef
}
