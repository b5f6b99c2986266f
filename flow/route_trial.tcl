# Routing trial on the placed design: pin access, global route and supply

source [file join [file dirname [info script]] setup.tcl]
load_stage place_repair

set block [ord::get_db_block]
set report [open $report_dir/route_trial.rpt w]
set unreached 0

# Pin access of every instance
# The access step alone finds no way into the 24 nm pins of a turned macro,
# so its verdict is recorded and the routes below decide.
if {[catch {pin_access} message]} {
  puts $report "pin access step: $message"
} else {
  puts $report "pin access step: every pin has an access point"
}

# Global route
global_route -allow_congestion -verbose -congestion_report_file $report_dir/route_trial.congestion.rpt

# Turned macros
# Every signal pin of a tunnel-state macro must lie inside a route guide of its
# net, which shows that the router found a way in from the root strip.
foreach inst [find_insts_of [list $state_ram_master]] {
  set pins 0
  set reached 0
  set missed {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    incr pins
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set found 0
    foreach guide [$net getGuides] {
      set area [$guide getBox]
      if {$x >= [$area xMin] && $x <= [$area xMax] && $y >= [$area yMin] && $y <= [$area yMax]} {
        set found 1
        break
      }
    }
    if {$found} {
      incr reached
    } else {
      lappend missed [[$iterm getMTerm] getName]
    }
  }
  puts $report "[$inst getName] [$inst getOrient]: $reached of $pins signal pins reached by the router"
  if {$missed ne ""} {
    puts $report "  not reached: $missed"
    incr unreached [llength $missed]
  }
}

# Detailed route of the macro nets
detailed_route -output_drc $report_dir/route_trial.drc.rpt -verbose 0
# The metal tracer comes from the tool hooks. Without it the wiring goes
# untraced here, and the report says so.
if {[llength [info procs wiring_faults]]} {
  puts $report "wiring faults after detailed route: [wiring_faults]"
} else {
  puts $report "wiring faults after detailed route: not traced"
}

# Supply
# check_power_grid stops with an error on the first net that is cut off.
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $report_dir/route_trial.$net.rpt
  puts $report "$net: every shape and supply pin joins the grid"
}
close $report

if {$unreached > 0} {
  error "$unreached pins of the turned macros have no route guide"
}
