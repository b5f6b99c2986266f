# Block pins, by edge and in the order of the neighbouring blocks

# The wide interfaces face the queue manager and the egress scheduler along the
# south edge, west to east.
set south_groups {
  bl0_valid bl0_data* bl0_ready
  bl1_valid bl1_data* bl1_ready
  fb0_valid fb0_data* fb0_ready
  fb1_valid fb1_data* fb1_ready
  gnt_valid gnt_id* gnt_ready
}
set north_groups {
  ring_in_valid ring_in_data* ring_out_valid ring_out_data*
  tick clk ring_clk rst_n ring_rst_n
}
set west_groups {scan_en scan_in*}
set east_groups {scan_out*}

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

place_edge south $south_groups $pin_layer_south $south_pin_pitch
place_edge north $north_groups $pin_layer_north $north_pin_pitch
place_edge west $west_groups $pin_layer_side $side_pin_pitch
place_edge east $east_groups $pin_layer_side $side_pin_pitch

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
