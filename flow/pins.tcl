# Block pins, by edge, in the order that the block settings give

proc bit_index {name} {
  if {[regexp {\[(\d+)\]$} $name -> index]} {
    return $index
  }
  return -1
}

proc ordered_ports {patterns} {
  set names [lmap bterm [[ord::get_db_block] getBTerms] {$bterm getName}]
  set ordered {}
  foreach pattern $patterns {
    set matched {}
    foreach name $names {
      if {[string match $pattern $name]} {
        lappend matched [list [bit_index $name] $name]
      }
    }
    if {$matched eq ""} {
      error "no port matches $pattern"
    }
    foreach entry [lsort -integer -index 0 $matched] {
      lappend ordered [lindex $entry 1]
    }
  }
  return $ordered
}

# Pins are centred on an edge and spaced by a whole number of tracks.
proc place_edge {edge patterns layer pitch} {
  global die_width die_height
  set names [ordered_ports $patterns]
  set span [expr {$pitch * ([llength $names] - 1)}]
  if {$edge eq "south" || $edge eq "north"} {
    set start [snap_up [expr {($die_width - $span) / 2.0}] 0.012 0.048]
    set y [expr {$edge eq "south" ? 0.144 : $die_height - 0.144}]
    foreach name $names {
      place_pin -pin_name $name -layer $layer -location [list $start $y] \
        -pin_size {0.024 0.288} -force_to_die_boundary
      set start [expr {$start + $pitch}]
    }
  } else {
    set start [snap_up [expr {($die_height - $span) / 2.0}] 0.012 0.048]
    set x [expr {$edge eq "west" ? 0.144 : $die_width - 0.144}]
    foreach name $names {
      place_pin -pin_name $name -layer $layer -location [list $x $start] \
        -pin_size {0.288 0.024} -force_to_die_boundary
      set start [expr {$start + $pitch}]
    }
  }
}

place_edge south $south_pins $pin_layer_south $south_pin_pitch
place_edge north $north_pins $pin_layer_north $north_pin_pitch
place_edge west $west_pins $pin_layer_side $side_pin_pitch
place_edge east $east_pins $pin_layer_side $side_pin_pitch

# Every port must have been placed by the lists above.
foreach bterm [[ord::get_db_block] getBTerms] {
  set placed 0
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] ne "NONE"} {
      set placed 1
    }
  }
  if {!$placed} {
    error "port [$bterm getName] has no pin"
  }
}
