# Metal-only ECO on the block's final routed database
#
# The netlist patch names nets of the base netlist and puts each new gate on a
# free spare cell. No cell is added, removed, resized or moved, so only the
# touched nets lose their wiring and are routed again.

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/route_setup.tcl

set eco_name  $::env(ECO_NAME)
set eco_patch $::env(ECO_PATCH)
set eco_dir   $::env(ECO_DIR)
set eco_reports $eco_dir/reports
file mkdir $eco_dir $eco_reports

# Patch
# One command a line: tie, flop, gate or move. Blank lines and comments after
# a hash are skipped, and anything else stops the stage before an edit.
proc patch_error {line_number message} {
  global eco_patch
  error "metal_eco: $eco_patch line $line_number: $message"
}

set commands {}
set labels {}
set line_number 0
set file [open $eco_patch]
foreach line [split [read $file] "\n"] {
  incr line_number
  set line [string trim [regsub {#.*$} $line ""]]
  if {$line eq ""} {
    continue
  }
  set words [regexp -all -inline {\S+} $line]
  set kind [lindex $words 0]
  switch -- $kind {
    tie {
      if {[llength $words] != 3 || [lsearch -exact {low high} [lindex $words 2]] < 0} {
        patch_error $line_number "expected: tie BIT_INSTANCE low|high"
      }
    }
    flop - gate {
      set first_pin [expr {$kind eq "flop" ? 2 : 3}]
      if {[llength $words] <= $first_pin} {
        patch_error $line_number "expected: $kind LABEL [expr {$kind eq "gate" ? "CELL " : ""}]PIN=NET ..."
      }
      set label [lindex $words 1]
      if {[lsearch -exact $labels $label] >= 0} {
        patch_error $line_number "label $label is used twice"
      }
      lappend labels $label
      foreach pair [lrange $words $first_pin end] {
        if {![regexp {^([A-Za-z0-9_]+)=(\S+)$} $pair]} {
          patch_error $line_number "expected PIN=NET, found $pair"
        }
      }
    }
    move {
      if {[llength $words] != 3 || ![regexp {^@.+:[A-Za-z0-9_]+$} [lindex $words 1]]} {
        patch_error $line_number "expected: move @INSTANCE:PIN NET"
      }
    }
    add - insert - create {
      patch_error $line_number "a metal-only ECO adds no cell: take a spare with gate or flop"
    }
    default {
      patch_error $line_number "unknown command $kind"
    }
  }
  lappend commands [list $line_number {*}$words]
}
close $file
if {![llength $commands]} {
  error "metal_eco: $eco_patch holds no command"
}

# Base
load_stage final
add_fast_corner

# The layer names are read again here, since load_stage keeps them in its own scope.
source $tech_dir/layers.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef $layout_dir/final.spef

set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc timing_figures {} {
  list setup_ps [format %.1f [sta::worst_slack -max]] hold_ps [format %.1f [sta::worst_slack -min]]
}
set timing_before [timing_figures]
puts "metal_eco: base setup [dict get $timing_before setup_ps] ps, hold [dict get $timing_before hold_ps] ps"

# Cells of the base, by name, master, place and orientation
proc cell_states {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $states
}
set cells_before [cell_states]

# Names
# The patch names cells and nets as the base netlist prints them. The database
# keeps brackets escaped.
proc find_inst {name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set inst [$block findInst $candidate]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  return NULL
}

proc find_net {name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set net [$block findNet $candidate]
    if {$net ne "NULL"} {
      return $net
    }
  }
  return NULL
}

proc inst_centre {inst} {
  global dbu
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# Free spares
# A spare gate is free while its output is open, and a spare flop while its D
# is on a tie cell. Spare tie cells serve their own cluster only.
proc tie_driven {net} {
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

set free [dict create]
set spare_count [dict create]
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} {
    continue
  }
  set master [[$inst getMaster] getName]
  if {[string match TIE* $master]} {
    continue
  }
  dict incr spare_count $master
  set is_free 1
  if {[[$inst getMaster] isSequential]} {
    set is_free [tie_driven [[$inst findITerm D] getNet]]
  } else {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set is_free 0
      }
    }
  }
  if {$is_free} {
    dict lappend free $master $inst
  }
}
if {![dict size $spare_count]} {
  error "metal_eco: the base has no spare cell"
}

# A patch names a cell by its type, with or without the library suffix.
proc spare_master {type line_number} {
  global spare_count
  foreach master [dict keys $spare_count] {
    if {$master eq $type || [regsub {_ASAP7_75t_\w+$} $master ""] eq $type} {
      return $master
    }
  }
  patch_error $line_number "no spare cell is a $type (spares: [lsort [dict keys $spare_count]])"
}

# Net operands: @INSTANCE:PIN is the net on a pin of the base, %LABEL:PIN the
# net on a pin of a spare that the patch has taken, eco_NAME a new net, and
# any other word a net of the base.
set placed [dict create]
proc operand_net {operand line_number {create 1}} {
  global placed block
  if {[regexp {^@(.+):([A-Za-z0-9_]+)$} $operand -> inst_name pin]} {
    set inst [find_inst $inst_name]
    if {$inst eq "NULL"} {
      patch_error $line_number "no cell $inst_name in the base"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      patch_error $line_number "pin $pin of $inst_name is missing or open"
    }
    return [$iterm getNet]
  }
  if {[regexp {^%(.+):([A-Za-z0-9_]+)$} $operand -> label pin]} {
    if {![dict exists $placed $label]} {
      patch_error $line_number "label $label is used before its line"
    }
    set net [[[dict get $placed $label] findITerm $pin] getNet]
    if {$net eq "NULL"} {
      patch_error $line_number "pin $pin of $label is open"
    }
    return $net
  }
  if {[string match eco_* $operand]} {
    set net [$block findNet $operand]
    if {$net eq "NULL" && $create} {
      set net [odb::dbNet_create $block $operand]
    }
    return $net
  }
  set net [find_net $operand]
  if {$net eq "NULL"} {
    patch_error $line_number "no net $operand in the base"
  }
  return $net
}

# Where a new gate belongs: the mean place of the cells on the nets that it
# joins, the new nets' later loads included.
proc anchor_points {operand line_number} {
  global commands placed
  set points {}
  if {[regexp {^@(.+):[A-Za-z0-9_]+$} $operand -> inst_name]} {
    lappend points [inst_centre [find_inst $inst_name]]
  } elseif {[regexp {^%(.+):[A-Za-z0-9_]+$} $operand -> label]} {
    lappend points [inst_centre [dict get $placed $label]]
  } elseif {[string match eco_* $operand]} {
    foreach command $commands {
      set words [lrange $command 1 end]
      if {[lindex $words 0] eq "move" && [lindex $words 2] eq $operand} {
        regexp {^@(.+):} [lindex $words 1] -> inst_name
        lappend points [inst_centre [find_inst $inst_name]]
      }
      if {[lsearch -exact {gate flop} [lindex $words 0]] < 0 || [lsearch -glob $words *=$operand] < 0} {
        continue
      }
      if {[dict exists $placed [lindex $words 1]]} {
        lappend points [inst_centre [dict get $placed [lindex $words 1]]]
        continue
      }
      # A gate still to be placed counts by the base cells on its pins.
      foreach pair [lrange $words 2 end] {
        if {[regexp {=@(.+):[A-Za-z0-9_]+$} $pair -> inst_name] && [find_inst $inst_name] ne "NULL"} {
          lappend points [inst_centre [find_inst $inst_name]]
        }
      }
    }
  } else {
    set net [operand_net $operand $line_number 0]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend points [inst_centre [$iterm getInst]]
      }
    }
  }
  return $points
}

proc take_spare {master points line_number} {
  global free metal_eco_spare_reach
  if {![llength $points]} {
    patch_error $line_number "no placed cell to find a spare near"
  }
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0] / [llength $points]}]
    set y [expr {$y + [lindex $point 1] / [llength $points]}]
  }
  set best ""
  set best_distance 0
  foreach inst [expr {[dict exists $free $master] ? [dict get $free $master] : {}}] {
    lassign [inst_centre $inst] spare_x spare_y
    set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq "" || $best_distance > $metal_eco_spare_reach} {
    patch_error $line_number [format "no free %s within %.0f um of (%.1f, %.1f)" $master $metal_eco_spare_reach $x $y]
  }
  dict set free $master [lsearch -all -inline -not -exact [dict get $free $master] $best]
  return [list $best $best_distance]
}

# Edits
global_route -start_incremental

set touched [dict create]
proc touch {net} {
  global touched
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set touched [$net getName] $net
  }
}

# Spares, revision ties and their nets keep their dont_touch, which is lifted
# only while a pin moves.
proc move_pin {iterm net} {
  set objects [list [$iterm getInst]]
  foreach other [list [$iterm getNet] $net] {
    if {$other ne "NULL"} {
      lappend objects $other
    }
  }
  set kept [lmap object $objects {$object isDoNotTouch}]
  foreach object $objects {
    $object setDoNotTouch 0
  }
  $iterm disconnect
  if {$net ne "NULL"} {
    $iterm connect $net
  }
  foreach object $objects flag $kept {
    $object setDoNotTouch $flag
  }
}

proc reconnect {iterm net} {
  touch [$iterm getNet]
  move_pin $iterm $net
  touch $net
}

set use_rows {}
foreach command $commands {
  set words [lassign $command line_number kind]
  switch -- $kind {
    tie {
      lassign $words bit value
      set high [find_inst $bit.u_tie_high]
      set low [find_inst $bit.u_tie_low]
      if {$high eq "NULL" || $low eq "NULL"} {
        patch_error $line_number "no tie pair under $bit"
      }
      set high_pin [$high findITerm H]
      set low_pin [$low findITerm L]
      lassign [expr {$value eq "high" ? [list $low_pin $high_pin] : [list $high_pin $low_pin]}] from to
      # Synthesis leaves the open tie on a net of its own without loads. The
      # two ties swap nets, so that neither is left unconnected, which the
      # frozen check would count as a removed cell.
      set net [$from getNet]
      set open_net [$to getNet]
      if {$net eq "NULL" || $open_net eq "NULL" || [llength [$open_net getITerms]] != 1
          || [llength [$open_net getBTerms]]} {
        patch_error $line_number "$bit is already $value, or its open tie is not on a net of its own"
      }
      touch $net
      touch $open_net
      move_pin $to NULL
      move_pin $from $open_net
      move_pin $to $net
      lappend use_rows [list revision [[$to getInst] getName] [[[$to getInst] getMaster] getName] \
        {*}[inst_centre [$to getInst]] 0.0 "[[$to getMTerm] getName]=[$net getName]"]
    }
    flop - gate {
      set label [lindex $words 0]
      if {$kind eq "flop"} {
        set master ""
        foreach candidate [dict keys $spare_count] {
          if {[[[ord::get_db] findMaster $candidate] isSequential]} {
            set master $candidate
          }
        }
        if {$master eq ""} {
          patch_error $line_number "no spare flop in the base"
        }
        set pairs [lrange $words 1 end]
      } else {
        set master [spare_master [lindex $words 1] $line_number]
        set pairs [lrange $words 2 end]
      }
      set points {}
      foreach pair $pairs {
        regexp {^([^=]+)=(.+)$} $pair -> pin operand
        lappend points {*}[anchor_points $operand $line_number]
      }
      lassign [take_spare $master $points $line_number] spare distance
      set connections {}
      set named {}
      foreach pair $pairs {
        regexp {^([^=]+)=(.+)$} $pair -> pin operand
        set iterm [$spare findITerm $pin]
        if {$iterm eq "NULL"} {
          patch_error $line_number "$master has no pin $pin"
        }
        if {$kind eq "flop" && $pin ne "D"} {
          patch_error $line_number "only D of a spare flop may be reconnected, so that it stays in its chain"
        }
        reconnect $iterm [operand_net $operand $line_number]
        lappend named $pin
        lappend connections "$pin=[[$iterm getNet] getName]"
      }
      foreach iterm [$spare getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {$kind eq "gate" && [$iterm isInputSignal] && [lsearch -exact $named $pin] < 0} {
          patch_error $line_number "input $pin of $label is not connected by the patch"
        }
      }
      dict set placed $label $spare
      lappend use_rows [list $label [$spare getName] $master {*}[inst_centre $spare] \
        [format %.1f $distance] [join $connections " "]]
    }
    move {
      lassign $words target operand
      regexp {^@(.+):([A-Za-z0-9_]+)$} $target -> inst_name pin
      set inst [find_inst $inst_name]
      if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
        patch_error $line_number "no pin $pin on $inst_name"
      }
      reconnect [$inst findITerm $pin] [operand_net $operand $line_number]
    }
  }
}

# Every new net has one driver and a load.
foreach net [dict values $touched] {
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } else {
      incr loads
    }
  }
  incr loads [llength [$net getBTerms]]
  if {[string match eco_* [$net getName]] && ($drivers != 1 || $loads == 0)} {
    error "metal_eco: new net [$net getName] has $drivers drivers and $loads loads"
  }
}

# Route
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "metal_eco: [dict size $touched] nets rerouted"
global_route -end_incremental
detailed_route -bottom_routing_layer $tech_min_signal_layer -top_routing_layer $tech_max_signal_layer \
  -output_drc $eco_reports/metal_eco.drc.rpt -verbose 1
set violations [count_violations $eco_reports/metal_eco.drc.rpt]
set rerouted [dict size $touched]

# Nets of any violation left lose their wiring and are routed again, up to
# three times.
for {set round 1} {$violations > 0 && $round <= 3} {incr round} {
  set report [open $eco_reports/metal_eco.drc.rpt]
  set names [lsort -unique [regexp -all -inline {net:[^ \n]+} [read $report]]]
  close $report
  global_route -start_incremental
  foreach name $names {
    set net [$block findNet [string range $name 4 end]]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
  puts "metal_eco: cleanup round $round reroutes [llength $names] nets"
  global_route -end_incremental
  detailed_route -bottom_routing_layer $tech_min_signal_layer -top_routing_layer $tech_max_signal_layer \
    -output_drc $eco_reports/metal_eco.drc.rpt -verbose 1
  set violations [count_violations $eco_reports/metal_eco.drc.rpt]
}

# Nothing moved
set cells_after [cell_states]
if {$cells_after ne $cells_before} {
  set changed [llength [lmap name [dict keys $cells_after] {
    expr {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [dict get $cells_after $name] ? [continue] : $name}
  }]]
  error "metal_eco: [expr {abs([dict size $cells_after] - [dict size $cells_before])}] cells added or removed and $changed changed"
}

# Results
write_db $eco_dir/metal_eco.odb
write_def $eco_dir/final.def
write_verilog $eco_dir/final.v

drt::check_drc -output_file $eco_reports/final.drc.rpt
set final_violations [count_violations $eco_reports/final.drc.rpt]
set antennas [check_antennas -report_file $eco_reports/final.antenna.rpt]

extract_parasitics -ext_model_file $rcx_rules
write_spef $eco_dir/final.spef
read_spef $eco_dir/final.spef
set timing_after [timing_figures]

report_checks -path_delay max -scenes slow -group_path_count 10 -sort_by_slack -digits 1 > $eco_reports/paths.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -sort_by_slack -digits 1 > $eco_reports/hold.rpt

# Paths through the spares that the patch took
close [open $eco_reports/spare_paths.rpt w]
foreach spare [dict values $placed] {
  set name [$spare getName]
  if {[[$spare getMaster] isSequential]} {
    set through [list -to [get_pins $name/D]]
  } else {
    set through [list -through [get_pins $name/Y]]
  }
  report_checks -path_delay max -scenes slow {*}$through -digits 1 >> $eco_reports/spare_paths.rpt
  report_checks -path_delay min -scenes fast {*}$through -digits 1 >> $eco_reports/spare_paths.rpt
}

# Spare use
set record [open $eco_dir/spare_use.csv w]
puts $record "label,cell,type,x_um,y_um,distance_um,connections"
foreach row $use_rows {
  lassign $row label cell type x y distance connections
  puts $record [format "%s,%s,%s,%.2f,%.2f,%s,%s" $label $cell $type $x $y $distance $connections]
}
close $record

set summary [open $eco_reports/metal_eco.summary.rpt w]
puts $summary "eco $eco_name"
puts $summary "setup_before_ps [dict get $timing_before setup_ps]"
puts $summary "hold_before_ps [dict get $timing_before hold_ps]"
puts $summary "setup_after_ps [dict get $timing_after setup_ps]"
puts $summary "hold_after_ps [dict get $timing_after hold_ps]"
puts $summary "nets_rerouted $rerouted"
puts $summary "router_violations $final_violations"
puts $summary "antenna_violations $antennas"
puts $summary "spares_used [dict size $placed]"
foreach master [lsort [dict keys $spare_count]] {
  set left [expr {[dict exists $free $master] ? [llength [dict get $free $master]] : 0}]
  puts $summary "spares_left $master $left of [dict get $spare_count $master]"
}
close $summary
puts [exec cat $eco_reports/metal_eco.summary.rpt]

if {$violations > 0 || $final_violations > 0 || $antennas > 0} {
  error "metal_eco: $final_violations router violations and $antennas antenna violations after the ECO"
}
if {[dict get $timing_after setup_ps] < 0 || [dict get $timing_after hold_ps] < 0} {
  error "metal_eco: negative slack after the ECO (setup [dict get $timing_after setup_ps] ps, hold [dict get $timing_after hold_ps] ps); repair it in the patch with spare buffers or hold cells"
}
