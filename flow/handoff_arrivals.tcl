# Clock arrivals at the registers of the routed block, for the reference pins
# of the hand-off constraints, at one corner and in one mode
# Inputs: BLOCK, HANDOFF_NETLIST, HANDOFF_SPEF, HANDOFF_SDC, HANDOFF_CORNER,
# HANDOFF_ARRIVALS (output), TECH_DIR

set corner $::env(HANDOFF_CORNER)
set session_corner $corner
set session_netlist $::env(HANDOFF_NETLIST)
set session_spef $::env(HANDOFF_SPEF)
source [file join [file dirname [info script]] sta_session.tcl]

# The mode's constraints as sign-off reads them, helper included
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)

# Budget clocks and the helper's reference pins at this corner
set sdc_file [open $::env(HANDOFF_SDC)]
set sdc_text [read $sdc_file]
close $sdc_file
set budgets [regexp -all -inline -line {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]} $sdc_text]
if {$budgets eq ""} {
  error "no at_mean_arrival in $::env(HANDOFF_SDC)"
}

set macro_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} {
      lappend macro_masters [$master getName]
    }
  }
}

set table [open $::env(HANDOFF_ARRIVALS) w]
puts $table "corner\t$corner"
foreach {line variable clock} $budgets {
  set words [set ::$variable]
  set at [lsearch -exact $words -reference_pin]
  if {$at < 0} {
    error "the helper gave $clock no reference pin"
  }
  puts $table "pick\t$clock\t$variable\t[get_full_name [lindex $words $at+1]]"

  # Rising arrival of every register of the clock, midway between early and
  # late. Registers that the clock does not reach in this mode have none.
  set missing 0
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {[get_property [$pin instance] ref_name] in $macro_masters} {
      continue
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]
        || abs($early) > 1e6 || abs($late) > 1e6} {
      incr missing
      continue
    }
    puts $table "register\t$clock\t[get_full_name $pin]\t[format %.4f [expr {($early + $late) / 2.0}]]"
  }
  puts $table "unclocked\t$clock\t$missing"
}
close $table
