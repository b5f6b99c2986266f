# Scan chains stitched by location, and the scan enable tree

source [file join [file dirname [info script]] setup.tcl]
load_stage global_place

set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    return $bterm
  }
  return ""
}

# Clock domain of a register: the clock port behind its buffers and gates
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {1} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      error "clock net [$net getName] has no driver"
    }
    if {[$driver getTypeName] eq "dbBTerm"} {
      return [$driver getName]
    }
    set inst [$driver getInst]
    set input ""
    foreach candidate [$inst getITerms] {
      if {[$candidate isInputSignal] && [$candidate getNet] ne "NULL"
          && [string match CLK* [[$candidate getMTerm] getName]]} {
        set input $candidate
      }
    }
    if {$input eq ""} {
      foreach candidate [$inst getITerms] {
        if {[$candidate isInputSignal] && [$candidate getNet] ne "NULL"} {
          set input $candidate
        }
      }
    }
    set net [$input getNet]
  }
}

# Data source of a register, through buffers and inverters
proc data_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 4} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "" || [$driver getTypeName] eq "dbBTerm"} {
      return $driver
    }
    set inst [$driver getInst]
    set inputs [lmap candidate [$inst getITerms] {
      expr {[$candidate isInputSignal] && [$candidate getNet] ne "NULL" ? $candidate : [continue]}
    }]
    if {[llength $inputs] != 1 || [[$inst getMaster] isSequential]} {
      return $driver
    }
    set net [[lindex $inputs 0] getNet]
  }
  return $driver
}

proc location {inst} {
  global dbu
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# Registers by clock
set flops [find_insts_of [list $scan_flop_master]]
set domain {}
foreach flop $flops {
  dict set domain $flop [clock_root [$flop findITerm CLK]]
}

# Synchronizer stages
# A first stage takes an asynchronous pin or a register of the other clock. Its
# own second stage follows it in the chain, so that the first stage never
# drives a scan output and its QN has no load outside the synchronizer.
set sources {}
set readers {}
foreach flop $flops {
  set source [data_source [$flop findITerm D]]
  dict set sources $flop $source
  if {$source ne "" && [$source getTypeName] eq "dbITerm"} {
    dict lappend readers [$source getInst] $flop
  }
}

set follower {}
set followed {}
foreach flop $flops {
  set source [dict get $sources $flop]
  if {$source eq ""} {
    continue
  }
  if {[$source getTypeName] eq "dbBTerm"} {
    set first [expr {[lsearch -exact $async_input_ports [$source getName]] >= 0}]
  } else {
    set driver [$source getInst]
    set first [expr {[dict exists $domain $driver] && [dict get $domain $driver] ne [dict get $domain $flop]}]
  }
  if {!$first} {
    continue
  }
  if {![dict exists $readers $flop] || [llength [dict get $readers $flop]] != 1} {
    error "synchronizer stage [$flop getName] has no single second stage"
  }
  set next [lindex [dict get $readers $flop] 0]
  dict set follower $flop $next
  dict set followed $next $flop
}
puts "scan stitch: [dict size $follower] synchronizer first stages"

# Chain order
# Each chain covers one horizontal band of equal register count and snakes
# west to east through columns, from its scan_in on the west edge to its
# scan_out on the east edge.
proc order_band {flops column_width} {
  set keyed {}
  foreach flop $flops {
    lassign [location $flop] x y
    set column [expr {int($x / $column_width)}]
    set y_key [expr {$column % 2 == 0 ? $y : -$y}]
    lappend keyed [list $column $y_key $flop]
  }
  set keyed [lsort -real -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  lmap entry $keyed {lindex $entry 2}
}

proc build_chains {flops count column_width} {
  set keyed [lmap flop $flops {list [lindex [location $flop] 1] $flop}]
  set sorted [lmap entry [lsort -real -index 0 $keyed] {lindex $entry 1}]
  set total [llength $sorted]
  set chains {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    lappend chains [order_band [lrange $sorted $first $last] $column_width]
  }
  return $chains
}

set chain_plan {}
foreach {clock count} [list clk $scan_chains_clk ring_clk $scan_chains_ring_clk] {
  set members [lmap flop $flops {
    expr {[dict get $domain $flop] eq $clock && ![dict exists $followed $flop] ? $flop : [continue]}
  }]
  foreach chain [build_chains $members $count $scan_column_width] {
    set linked {}
    foreach flop $chain {
      lappend linked $flop
      if {[dict exists $follower $flop]} {
        lappend linked [dict get $follower $flop]
      }
    }
    lappend chain_plan $linked
  }
}
set all_in_chains [llength [concat {*}$chain_plan]]
if {$all_in_chains != [llength $flops]} {
  error "chains hold $all_in_chains of [llength $flops] registers; some clock is not clk or ring_clk"
}

# Stitching
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc place_near {inst x y} {
  global dbu
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
}

set buffer_master [[ord::get_db] findMaster $scan_buffer_master]
set chain_index 0
foreach chain $chain_plan {
  set scan_in_net [port_net "scan_in\[$chain_index\]"]
  [[lindex $chain 0] findITerm SI] connect $scan_in_net
  for {set i 1} {$i < [llength $chain]} {incr i} {
    set previous [lindex $chain [expr {$i - 1}]]
    set qn [$previous findITerm QN]
    if {[$qn getNet] eq "NULL"} {
      set net [odb::dbNet_create $block "scan_link_${chain_index}_$i"]
      $qn connect $net
    }
    [[lindex $chain $i] findITerm SI] connect [$qn getNet]
  }

  # The scan output was tied low in the netlist. Its tie cell goes, and a
  # buffer from the last register drives the port.
  set scan_out_net [port_net "scan_out\[$chain_index\]"]
  foreach iterm [$scan_out_net getITerms] {
    if {![$iterm isOutputSignal]} {
      error "scan_out\[$chain_index\] also feeds [[$iterm getInst] getName]"
    }
    odb::dbInst_destroy [$iterm getInst]
  }
  set last [lindex $chain end]
  set qn [$last findITerm QN]
  if {[$qn getNet] eq "NULL"} {
    set net [odb::dbNet_create $block "scan_link_${chain_index}_end"]
    $qn connect $net
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain_index"]
  [$buffer findITerm A] connect [$qn getNet]
  [$buffer findITerm Y] connect $scan_out_net
  place_near $buffer {*}[location $last]

  puts "scan stitch: chain $chain_index has [llength $chain] registers on [dict get $domain $last]"
  incr chain_index
}

# Scan enable tree
# Sinks are split at the median of their wider spread until each group fits
# one buffer, and each level of buffers is grouped again up to the port.
proc split_groups {sinks limit} {
  if {[llength $sinks] <= $limit} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$spread_x >= $spread_y ? 1 : 2}]
  set sorted [lsort -real -index $axis $sinks]
  set half [expr {[llength $sorted] / 2}]
  concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [split_groups [lrange $sorted $half end] $limit]
}

# Buffers on the enable are taken out first. An inverter there means that
# repair got past the enable's dont_touch, and its pair would stay in the tree.
proc enable_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match *INV* $master]} {
      error "scan_en reaches [$inst getName], a $master, before the stitch"
    }
    if {[string match BUF* $master]} {
      set output [$inst findITerm Y]
      set inner [$output getNet]
      lappend loads {*}[enable_loads $inner]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $inner
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

set enable_net [port_net scan_en]
$enable_net setDoNotTouch 0
set sinks {}
foreach iterm [enable_loads $enable_net] {
  $iterm connect $enable_net
  lappend sinks [list $iterm {*}[location [$iterm getInst]]]
}
puts "scan stitch: scan_en has [llength $sinks] loads"
set tree_nets [list $enable_net]
set level 0
set enable_buffer_master [[ord::get_db] findMaster $scan_enable_buffer_master]
while {[llength $sinks] > $scan_enable_fanout} {
  set next_sinks {}
  set group_index 0
  foreach group [split_groups $sinks $scan_enable_fanout] {
    set buffer [odb::dbInst_create $block $enable_buffer_master "scan_en_buffer_${level}_$group_index"]
    set net [odb::dbNet_create $block "scan_en_${level}_$group_index"]
    lappend tree_nets $net
    [$buffer findITerm Y] connect $net
    set sum_x 0.0
    set sum_y 0.0
    foreach sink $group {
      lassign $sink iterm x y
      $iterm disconnect
      $iterm connect $net
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set x [expr {$sum_x / [llength $group]}]
    set y [expr {$sum_y / [llength $group]}]
    place_near $buffer $x $y
    lappend next_sinks [list [$buffer findITerm A] $x $y]
    incr group_index
  }
  foreach sink $next_sinks {
    [lindex $sink 0] connect $enable_net
  }
  puts "scan stitch: scan_en level $level has $group_index buffers"
  set sinks $next_sinks
  incr level
}

# The tree's nets stay dont_touch to the end, so that no later repair buffers
# them. Its buffers are left free to be sized.
foreach net $tree_nets {
  $net setDoNotTouch 1
}

global_connect

save_stage scan_stitch
