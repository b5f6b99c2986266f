# Static supply drop of the routed block for a given set of feed points
# Inputs: DROP_DEF (routed DEF), DROP_POWER (power per instance, TSV),
# DROP_LIMITS (macro power estimates), DROP_SOURCES (feed points, TOML),
# DROP_DIR (output folder), TECH_DIR, FLOW_HOME

foreach input {DROP_DEF DROP_POWER DROP_LIMITS DROP_SOURCES} {
  if {![info exists ::env($input)] || ![file isfile $::env($input)]} {
    error "supply drop: no input file for $input"
  }
}
set out_dir $::env(DROP_DIR)
file mkdir $out_dir

set tech_dir [expr {[info exists ::env(TECH_DIR)] ? $::env(TECH_DIR) : "build/tech"}]
source $tech_dir/files.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(DROP_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Supply at the typical corner, where the instance power was computed
set supply ""
set file [open [lindex $typical_libs 0]]
while {[gets $file line] >= 0} {
  if {[regexp {voltage_map\s*\(\s*VDD\s*,\s*([0-9.]+)\s*\)} $line -> supply]} {
    break
  }
}
close $file
if {$supply eq ""} {
  error "supply drop: no VDD voltage in [lindex $typical_libs 0]"
}

# Sheet and cut resistance
# The kit gives each metal in kohm per um of a minimum-width wire, so a square
# is that times the width, and each cut in kohm. It has no figure for M8 and
# M9, which take the sheet resistance of M7.
set kit_rc $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set file [open $kit_rc]
set sheet {}
while {[gets $file line] >= 0} {
  if {[regexp {^set_layer_rc\s+-layer\s+(M\d)\s+-resistance\s+(\S+)} $line -> name kohm_per_um]} {
    set width [ord::dbu_to_microns [[$tech findLayer $name] getWidth]]
    dict set sheet $name [expr {$kohm_per_um * 1000.0 * $width}]
  } elseif {[regexp {^set_layer_rc\s+-via\s+(V\d)\s+-resistance\s+(\S+)} $line -> name kohm]} {
    dict set sheet $name [expr {$kohm * 1000.0}]
  }
}
close $file
if {![dict exists $sheet M7] || ![dict exists $sheet V8]} {
  error "supply drop: no M7 or V8 resistance in $kit_rc"
}
dict set sheet M8 [dict get $sheet M7]
dict set sheet M9 [dict get $sheet M7]
dict for {name ohms} $sheet {
  [$tech findLayer $name] setResistance $ohms
}

# Macro power
# The per-instance power holds each macro's Liberty figure, and the
# specification's estimate for the macro comes on top of it.
set macro_watts {}
set section ""
set file [open $::env(DROP_LIMITS)]
while {[gets $file line] >= 0} {
  if {[regexp {^\s*\[([^\]]+)\]} $line -> section]} {
    continue
  }
  if {$section eq "power.macro_mw" && [regexp {^\s*(\w+)\s*=\s*([0-9.]+)} $line -> master mw]} {
    dict set macro_watts $master [expr {$mw / 1000.0}]
  }
}
close $file
if {![dict size $macro_watts]} {
  error "supply drop: no \[power.macro_mw\] in $::env(DROP_LIMITS)"
}

# Instance power
set watts {}
set file [open $::env(DROP_POWER)]
gets $file header
if {[lrange [split $header "\t"] 0 1] ne {instance cell} || [lindex [split $header "\t"] end] ne "total_w"} {
  error "supply drop: $::env(DROP_POWER) is no instance power table"
}
while {[gets $file line] >= 0} {
  set fields [split $line "\t"]
  dict set watts [lindex $fields 0] [lindex $fields end]
}
close $file

set total 0.0
set matched 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![dict exists $watts $name]} {
    continue
  }
  set power [dict get $watts $name]
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_watts $master]} {
    set power [expr {$power + [dict get $macro_watts $master]}]
  }
  incr matched
  if {$power > 0} {
    psm::set_inst_power $inst [sta::cmd_scene] $power
    set total [expr {$total + $power}]
  }
}
if {$matched != [dict size $watts]} {
  error "supply drop: [expr {[dict size $watts] - $matched}] instances of $::env(DROP_POWER) are not in the layout"
}
puts "supply drop: [format %.1f [expr {$total * 1000}]] mW on $matched instances at $supply V"

# Feed points
set sources {}
set file [open $::env(DROP_SOURCES)]
while {[gets $file line] >= 0} {
  if {[regexp {^sources\.(\w+)\s*=\s*\[(.*)\]\s*$} $line -> net list]} {
    dict set sources $net [regexp -all -inline {\[\s*"(\w+)"\s*,\s*([-0-9.]+)\s*,\s*([-0-9.]+)\s*\]} $list]
  }
}
close $file

# The analysis feeds a net at its pins. The block's own supply pins therefore
# become plain wires of the grid, and the feed points, 2 um square each, form
# the only pin of the net.
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
set half [ord::microns_to_dbu 1.0]
set report [open $out_dir/drop.tsv w]
puts $report "net\tfeed_points\tpower_mw\tsupply_v\tworst_mv\tworst_pct"
foreach net_name {VDD VSS} {
  if {![dict exists $sources $net_name] || ![llength [dict get $sources $net_name]]} {
    error "supply drop: no feed point of $net_name in $::env(DROP_SOURCES)"
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "supply drop: no net $net_name in the layout"
  }

  set wire [odb::dbSWire_create $net ROUTED]
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
      }
      odb::dbBPin_destroy $bpin
    }
  }
  set bterm [lindex [$net getBTerms] 0]
  if {$bterm eq ""} {
    set bterm [odb::dbBTerm_create $net ${net_name}_feed]
  }
  set pin [odb::dbBPin_create $bterm]
  set count 0
  foreach {match layer_name x y} [dict get $sources $net_name] {
    set layer [$tech findLayer $layer_name]
    set x [ord::microns_to_dbu $x]
    set y [ord::microns_to_dbu $y]
    odb::dbBox_create $pin $layer [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
    incr count
  }
  $pin setPlacementStatus FIRM

  set voltages $out_dir/$net_name.csv
  file delete $voltages
  analyze_power_grid -net $net_name -voltage_file $voltages

  # Worst terminal of any instance
  set file [open $voltages]
  gets $file
  set worst ""
  while {[gets $file line] >= 0} {
    set volts [lindex [split $line ","] end]
    set drop [expr {$net_name eq "VDD" ? $supply - $volts : $volts}]
    if {$worst eq "" || $drop > $worst} {
      set worst $drop
    }
  }
  close $file
  if {$worst eq ""} {
    error "supply drop: no voltage in $voltages"
  }
  puts $report [join [list $net_name $count [format %.1f [expr {$total * 1000}]] $supply \
                        [format %.2f [expr {$worst * 1000}]] [format %.2f [expr {$worst / $supply * 100}]]] "\t"]
}
close $report
puts [exec cat $out_dir/drop.tsv]
