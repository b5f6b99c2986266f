# Pin access of the SRAM macros

# The SRAM pins are 24 nm stubs of M4 at an upright macro's west or east edge,
# and the macro's own M4 (obstruction and supply stripes) starts 48 to 100 nm
# inside that edge. A via up to M5 dropped on a track just inside the edge
# needs an M4 patch of 84 nm (the layer's minimum area), which the router grows
# into the macro and so breaks the end-of-line spacing to that M4. M5 is
# therefore blocked over the strip between the pin edge and the macro's M4, so
# that every such pin is entered along M4 from outside the macro and its via
# stands in the channel. A turned macro's pins face north or south, across M4,
# and can only be reached by a via on the pin, so its edge is left free.
proc block_vias_over_pin_edges {insts} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set via_layer [$tech findLayer M5]
  set pin_layer [$tech findLayer M4]
  set supply [supply_boxes $via_layer]
  set strips 0

  foreach inst $insts {
    set master [$inst getMaster]
    set orient [$inst getOrient]
    set inst_box [$inst getBBox]

    # Pin edge, from the placed signal pins
    set edges {}
    set depth 0
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
        continue
      }
      set box [$iterm getBBox]
      if {[$box xMin] == [$inst_box xMin]} {
        dict set edges west 1
      } elseif {[$box xMax] == [$inst_box xMax]} {
        dict set edges east 1
      } elseif {[$box yMin] == [$inst_box yMin] || [$box yMax] == [$inst_box yMax]} {
        dict set edges across 1
      } else {
        error "pin [$iterm getName] of [$inst getName] lies on no edge"
      }
      set depth [expr {max($depth, [$box dx])}]
    }
    if {[dict size $edges] != 1} {
      error "[$inst getName]: signal pins on more than one edge ([dict keys $edges])"
    }
    set edge [lindex [dict keys $edges] 0]
    if {$edge eq "across"} {
      continue
    }

    # Depth of the free M4 strip inside the pin edge, up to the obstruction, in
    # the master's frame where the pins stand at x = 0 (west) or at the width
    set width [$master getWidth]
    set master_edge [expr {($edge eq "west") == ($orient in {R0 MX}) ? "low" : "high"}]
    set gap $width
    foreach shape [$master getObstructions] {
      if {[$shape getTechLayer] ne $pin_layer} {
        continue
      }
      if {$master_edge eq "low"} {
        set gap [expr {min($gap, [$shape xMin])}]
      } else {
        set gap [expr {min($gap, $width - [$shape xMax])}]
      }
    }
    set strip [expr {max($gap, $depth)}]

    if {$edge eq "west"} {
      set x1 [$inst_box xMin]
      set x2 [expr {$x1 + $strip}]
    } else {
      set x2 [$inst_box xMax]
      set x1 [expr {$x2 - $strip}]
    }
    foreach piece [clear_of_supply [list [list $x1 [$inst_box yMin] $x2 [$inst_box yMax]]] $supply] {
      odb::dbObstruction_create $block $via_layer {*}$piece
      incr strips
    }
  }
  return $strips
}

# Supply straps of a layer
proc supply_boxes {layer} {
  set boxes {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [$box getTechLayer] eq $layer} {
          lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  return $boxes
}

# Pieces of a strip clear of the supply straps on M5, by the layer's spacing
# to wide metal. No via can stand that close to a strap anyway, and a blockage
# over a strap counts as a short in the final check.
proc clear_of_supply {pieces supply} {
  set dbu [[ord::get_db_block] getDefUnits]
  set spacing [expr {round(0.072 * $dbu)}]
  set narrowest [expr {round(0.024 * $dbu)}]
  foreach strap $supply {
    lassign $strap left bottom right top
    set left [expr {$left - $spacing}]
    set bottom [expr {$bottom - $spacing}]
    set right [expr {$right + $spacing}]
    set top [expr {$top + $spacing}]
    set kept {}
    foreach piece $pieces {
      lassign $piece x1 y1 x2 y2
      if {$x2 <= $left || $x1 >= $right || $y2 <= $bottom || $y1 >= $top} {
        lappend kept $piece
        continue
      }
      lappend kept [list $x1 $y1 [expr {min($x2, $left)}] $y2]
      lappend kept [list [expr {max($x1, $right)}] $y1 $x2 $y2]
      lappend kept [list [expr {max($x1, $left)}] $y1 [expr {min($x2, $right)}] [expr {min($y2, $bottom)}]]
      lappend kept [list [expr {max($x1, $left)}] [expr {max($y1, $top)}] [expr {min($x2, $right)}] $y2]
    }
    set pieces [lmap piece $kept {
      lassign $piece x1 y1 x2 y2
      if {$x2 - $x1 < $narrowest || $y2 - $y1 < $narrowest} continue
      set piece
    }]
  }
  return $pieces
}
