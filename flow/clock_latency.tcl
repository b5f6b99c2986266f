# Clock insertion delay and skew of the routed block at one corner and mode
# Inputs: LATENCY_DEF, LATENCY_SPEF, LATENCY_CORNER (slow, fast), LATENCY_OUT
# (TSV), SDC, TECH_DIR

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/route_settings.tcl

set session_corner $::env(LATENCY_CORNER)
set session_def $::env(LATENCY_DEF)
set session_spef $::env(LATENCY_SPEF)
source $flow_dir/sta_session.tcl

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Latency of one sink, in ps
# The constraints derate early and late paths by 5% each way, so the midpoint
# of the two arrivals is the underated latency. It counts from the clock pin
# and includes the delay of the driver that the constraints put on it.
proc rise_arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]
      || abs($late) > 1e6 || abs($early) > 1e6} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

proc sink_figures {latencies} {
  set sorted [lsort -real $latencies]
  set count [llength $sorted]
  set mean [expr {[tcl::mathop::+ {*}$sorted] / $count}]
  set low [lindex $sorted 0]
  set high [lindex $sorted end]
  return [list $count $low $high $mean [expr {$high - $low}]]
}

set macro_masters [concat $heap_ram_masters [list $state_ram_master $profile_ram_master]]
set macro_pins {}
foreach master $macro_masters {
  foreach inst [get_cells -quiet -hierarchical -filter "ref_name == $master" *] {
    foreach pin [get_pins -of_objects $inst] {
      if {[lsearch -exact $macro_clock_pin_names [get_property $pin lib_pin_name]] >= 0} {
        lappend macro_pins $pin
      }
    }
  }
}

set report [open $::env(LATENCY_OUT) w]
puts $report "clock\tsinks\tcount\tmin_ps\tmax_ps\tmean_ps\tskew_ps\tdriver_ps"
set claimed {}
foreach name {clk ring_clk} {
  set clock [get_clocks -quiet $name]
  if {$clock eq ""} {
    error "no clock $name in $::env(SDC)"
  }
  report_clock_latency -clock $name

  # Driver delay, at the input of the root of the tree
  set driver ""
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet $name]] {
    if {[get_property $pin direction] eq "input"} {
      set driver [rise_arrival $pin]
    }
  }
  if {$driver eq ""} {
    error "no tree behind the clock pin $name"
  }

  # Flops only: clock gates pass the clock on and are no sinks of the tree.
  set registers {}
  foreach pin [all_registers -rise_clock $name -edge_triggered -clock_pins] {
    set inst [$pin instance]
    if {[lsearch -exact $macro_masters [get_property $inst ref_name]] >= 0} {
      continue
    }
    set arrival [rise_arrival $pin]
    if {$arrival eq ""} {
      error "no $name arrival at [get_full_name $pin]"
    }
    lappend registers $arrival
  }
  if {$registers eq ""} {
    error "no register clock pin on $name"
  }

  set macros {}
  foreach pin $macro_pins {
    set clocks [lmap clock_of_pin [get_property $pin clocks] {get_name $clock_of_pin}]
    if {[lsearch -exact $clocks $name] < 0} {
      continue
    }
    set arrival [rise_arrival $pin]
    if {$arrival eq ""} {
      error "no $name arrival at [get_full_name $pin]"
    }
    lappend macros $arrival
    lappend claimed [get_full_name $pin]
  }

  set rows [list registers $registers]
  if {$macros ne ""} {
    lappend rows macros $macros all [concat $registers $macros]
  }
  foreach {kind latencies} $rows {
    set figures [lmap value [sink_figures $latencies] {format %.1f $value}]
    lset figures 0 [llength $latencies]
    puts $report [join [list $name $kind {*}$figures [format %.1f $driver]] "\t"]
  }
}
close $report

# Every macro clock pin must belong to one of the two clocks.
if {$macro_pins eq ""} {
  error "no clock pin of a macro"
}
foreach pin $macro_pins {
  if {[lsearch -exact $claimed [get_full_name $pin]] < 0} {
    error "macro clock pin [get_full_name $pin] is reached by no clock"
  }
}
puts [exec cat $::env(LATENCY_OUT)]
