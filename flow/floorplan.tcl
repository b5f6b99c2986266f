# Floorplan: outline, macros, rows, taps and pins

source [file join [file dirname [info script]] setup.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_verilog $::env(NETLIST)
link_design $block_name

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set db [ord::get_db]

# Revision tie cells
# Both cells of every revision bit and the bit's net are kept as they are
# from here on, so that a metal change can move the bit to the other cell.
foreach pair [revision_tie_pairs] {
  foreach inst $pair {
    $inst setDoNotTouch 1
  }
  foreach iterm [[lindex $pair 0] getITerms] {
    if {[$iterm isOutputSignal]} {
      [$iterm getNet] setDoNotTouch 1
    }
  }
}

# Outline
# The die and core are frozen settings, so a netlist change can't move them.
# The core must still be whole rows and sites from its lower left corner.
foreach lib [$db getLibs] {
  set found [$lib findSite $place_site]
  if {$found ne "NULL"} {
    set site $found
  }
}
set row_height [expr {[$site getHeight] / double($dbu)}]
set site_width [expr {[$site getWidth] / double($dbu)}]
lassign $die_area die_x0 die_y0 die_width die_height
lassign $core_area core_x0 core_y0 core_x1 core_y1
set rows [expr {($core_y1 - $core_y0) / $row_height}]
set sites [expr {($core_x1 - $core_x0) / $site_width}]
if {abs($rows - round($rows)) > 1e-6 || abs($sites - round($sites)) > 1e-6} {
  error "core area $core_area is not whole rows and sites of $place_site"
}

initialize_floorplan -die_area $die_area -core_area $core_area -site $place_site

# Utilization that results
# Flops are counted at the size of their scan twin, because the swap follows
# right after this stage.
set scan_master [$db findMaster $scan_flop_master]
set scan_area [expr {[$scan_master getWidth] * [$scan_master getHeight] / double($dbu * $dbu)}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match DFFHQN* [$master getName]]} {
    set cell_area [expr {$cell_area + $scan_area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_size [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
puts [format "floorplan: die %.3f x %.3f um, core %.1f um2, cells %.1f um2, macros %.1f um2, utilization %.1f%%" \
  $die_width $die_height $core_size $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / $core_size}]]

# Tracks
make_tracks M1 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
# M2 follows the seven pin tracks of a 0.27 um cell row.
foreach offset {0.045 0.081 0.117 0.153 0.189 0.225 0.270} {
  make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset $offset -y_pitch 0.270
}
make_tracks M3 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
make_tracks M4 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.012 -y_pitch 0.048
make_tracks M5 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.012 -y_pitch 0.048
make_tracks M6 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.016 -y_pitch 0.064
make_tracks M7 -x_offset 0.016 -x_pitch 0.064 -y_offset 0.016 -y_pitch 0.064
make_tracks M8 -x_offset 0.116 -x_pitch 0.080 -y_offset 0.116 -y_pitch 0.080
make_tracks M9 -x_offset 0.116 -x_pitch 0.080 -y_offset 0.116 -y_pitch 0.080

# Macro helpers
# A macro is moved by less than one track after it is placed, so that its M4
# pins of 24 nm sit on M4 tracks. An upright macro's pins are then put midway
# between M5 tracks, because a via dropped onto such a pin overhangs it into the
# macro's M4 obstruction, and the router must enter them along M4 instead. A
# turned macro's pins face north or south and can only be reached from M5, so
# they stay under M5 tracks.
proc snap_up {value offset pitch} {
  expr {$offset + $pitch * ceil(($value - $offset) / double($pitch) - 1e-9)}
}

proc place_macro_aligned {inst x y orient} {
  global dbu
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  set pin_box ""
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      set pin_box [$iterm getBBox]
      break
    }
  }
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
  if {$orient in {R0 MY}} {
    set shift_x [expr {[snap_up $pin_x 0.036 0.048] - $pin_x}]
  } else {
    set shift_x [expr {[snap_up $pin_x 0.012 0.048] - $pin_x}]
  }
  set shift_y [expr {[snap_up $pin_y 0.012 0.048] - $pin_y}]
  $inst setLocation [expr {round(($x + $shift_x) * $dbu)}] [expr {round(($y + $shift_y) * $dbu)}]
  $inst setPlacementStatus FIRM
}

proc macro_size {inst} {
  global dbu
  set master [$inst getMaster]
  list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

proc plain_name {inst} {
  string map {\\ {}} [$inst getName]
}

proc heap_level {inst} {
  global heap_level_patterns
  foreach {pattern level} $heap_level_patterns {
    if {[string match $pattern [plain_name $inst]]} {
      return $level
    }
  }
  error "no heap level for macro [plain_name $inst]"
}

proc insts_matching {pattern insts} {
  lmap inst $insts {
    expr {[string match $pattern [plain_name $inst]] ? $inst : [continue]}
  }
}

proc compare_inst_x {a b} {
  expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}
}

proc mirror_orient {orient} {
  dict get {R0 MY MY R0 R90 MXR90 R270 MYR90} $orient
}

# Heap macros
# The heap macros stand in one row along the north edge. Each bank runs from
# its deepest level at the outer end to its shallowest macro, in back-to-back
# pairs whose pin edges face a channel. Bank 0 runs west from heap_row_start,
# and a second bank is its mirror image east of the centre. The two macros of
# a pair stand two tracks apart, because the pin alignment below may move each
# of them by up to one track.
if {[llength $bank_patterns] > 2} {
  error "the heap row takes one or two banks, not [llength $bank_patterns]"
}
set heap_insts [find_insts_of $heap_ram_masters]
set banked 0
set bank_index 0
foreach pattern $bank_patterns {
  set members {}
  foreach inst [insts_matching $pattern $heap_insts] {
    lappend members [list [heap_level $inst] [$inst getName] $inst]
  }
  foreach {level count} $heap_level_counts {
    set found [llength [lsearch -all -index 0 $members $level]]
    if {$found != $count} {
      error "bank $bank_index has $found heap macros of level $level, expected $count"
    }
  }
  set members [lsort -index 1 $members]
  set members [lsort -integer -decreasing -index 0 $members]
  dict set heap_banks $bank_index [lmap member $members {lindex $member 2}]
  incr banked [llength $members]
  incr bank_index
}
if {$banked != [llength $heap_insts]} {
  error "$banked of [llength $heap_insts] heap macros belong to a bank"
}

set centre_x [expr {$die_width / 2.0}]
set heap_top $core_y1
set x [expr {$centre_x + $heap_row_start}]
set slots {}
set position 1
foreach inst [lreverse [dict get $heap_banks 0]] {
  lassign [macro_size $inst] width height
  set x [expr {$x - $width}]
  set orient [expr {$position == 0 ? "R0" : "MY"}]
  lappend slots [list $x $width $height $orient]
  set x [expr {$x - ($position == 0 ? $heap_channel : $heap_pair_gap)}]
  set position [expr {1 - $position}]
}
set slots [lreverse $slots]
if {[lindex $slots 0 0] < $core_x0 + $macro_halo} {
  error "heap row of bank 0 starts at x [format %.3f [lindex $slots 0 0]], west of the core and its halo"
}

foreach inst [dict get $heap_banks 0] slot $slots {
  lassign $slot x width height orient
  place_macro_aligned $inst $x [expr {$heap_top - $height}] $orient
}
if {[dict exists $heap_banks 1]} {
  foreach inst [dict get $heap_banks 1] slot $slots {
    lassign $slot x width height orient
    set x [expr {$die_width - $x - $width}]
    place_macro_aligned $inst $x [expr {$heap_top - $height}] [mirror_orient $orient]
  }
}

# Tunnel-state macros
# Each lies east-west, a quarter turn from its LEF, with its pin edge facing the
# root strip. Read data leaves from the pin end nearest the LEF origin, which
# the turn puts at the west end of an R270 macro and the east end of an R90
# macro. The R270 macro is therefore placed against the east side and the R90
# macro against the west side, so that both read ends meet near the centre
# where the roots and the merge sit.
set state_insts [find_insts_of [list $state_ram_master]]
if {[llength $state_insts] != [llength $state_ram_patterns]} {
  error "expected [llength $state_ram_patterns] $state_ram_master, found [llength $state_insts]"
}
set core_height [expr {$core_y1 - $core_y0}]
set state_slots {}
foreach pattern $state_ram_patterns orient $state_ram_orient {
  set matched [insts_matching $pattern $state_insts]
  if {[llength $matched] != 1} {
    error "[llength $matched] $state_ram_master match $pattern, expected 1"
  }
  set inst [lindex $matched 0]
  lassign [macro_size $inst] state_width state_length
  switch $orient {
    R270 {
      place_macro_aligned $inst [expr {$core_x1 - $state_length}] $core_y0 R270
    }
    R90 {
      place_macro_aligned $inst $core_x0 [expr {$core_y0 + $state_ram_1_bottom * $core_height}] R90
    }
    default {
      error "tunnel-state macro orientation $orient is neither R270 nor R90"
    }
  }
  lappend state_slots $inst
}

# Profile macros
# Each profile RAM feeds the multiply whose result is written into the tunnel
# state, so it is placed in the root strip beside its tunnel-state macro, pin
# edge toward it. It is centred on the given x where the block settings give
# one, and otherwise opposite the middle of the macro's write-data pins.
set profile_insts [find_insts_of [list $profile_ram_master]]
if {[llength $profile_insts] != [llength $profile_ram_patterns]} {
  error "expected [llength $profile_ram_patterns] $profile_ram_master, found [llength $profile_insts]"
}
if {![info exists profile_ram_centre_x]} {
  set profile_ram_centre_x {}
}
foreach pattern $profile_ram_patterns state $state_slots orient $state_ram_orient centre_x $profile_ram_centre_x {
  if {$pattern eq ""} {
    continue
  }
  foreach inst [insts_matching $pattern $profile_insts] {
    set pin_x {}
    foreach iterm [$state getITerms] {
      if {[string match wd_in* [[$iterm getMTerm] getName]]} {
        set box [$iterm getBBox]
        lappend pin_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      }
    }
    set pin_centre [expr {([tcl::mathfunc::min {*}$pin_x] + [tcl::mathfunc::max {*}$pin_x]) / 2.0}]
    if {$centre_x ne ""} {
      set pin_centre $centre_x
    }
    lassign [macro_size $inst] width height
    set state_box [$state getBBox]
    if {$orient eq "R270"} {
      set y [expr {[$state_box yMax] / double($dbu) + $profile_gap}]
      place_macro_aligned $inst [expr {$pin_centre - $width / 2.0}] $y R0
    } else {
      set y [expr {[$state_box yMin] / double($dbu) - $profile_gap - $height}]
      place_macro_aligned $inst [expr {$pin_centre - $width / 2.0}] $y MY
    }
  }
}

# Keep-outs
# Every macro gets a halo, which also cuts the rows around it. The channels
# between facing pin edges of the heap row are kept free of cells in global
# placement for the routes that leave the pins. That blockage is soft, because
# the end caps of the short rows in a channel lie under it.
foreach inst [find_insts_of [concat $heap_ram_masters $state_ram_master $profile_ram_master]] {
  set halo [expr {round($macro_halo * $dbu)}]
  odb::dbBox_create $inst $halo $halo $halo $halo
}
dict for {bank insts} $heap_banks {
  set row [lsort -command compare_inst_x $insts]
  foreach left [lrange $row 0 end-1] right [lrange $row 1 end] {
    if {[$left getOrient] ne "MY" || [$right getOrient] ne "R0"} {
      continue
    }
    set left_box [$left getBBox]
    set right_box [$right getBBox]
    set blockage [odb::dbBlockage_create $block [$left_box xMax] [$left_box yMin] [$right_box xMin] [$left_box yMax]]
    $blockage setSoft
  }
}

# Rows and taps
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
tapcell -tapcell_master $tech_tap_cell -endcap_master $tech_tap_cell -distance $tap_distance \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Pins
source $flow_dir/pins.tcl

save_stage floorplan
