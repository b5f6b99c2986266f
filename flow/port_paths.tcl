# Worst setup and hold path through every port of the views' netlist, at one
# corner, with the block's own constraints or a hand-off file
# Inputs: BLOCK, PORT_PATHS_NETLIST, PORT_PATHS_SPEF, PORT_PATHS_SDC,
# PORT_PATHS_MODE, PORT_PATHS_CORNER, PORT_PATHS_CONSTRAINTS (block, handoff),
# PORT_PATHS_OUT (output), TECH_DIR

set corner $::env(PORT_PATHS_CORNER)
set session_corner $corner
set session_netlist $::env(PORT_PATHS_NETLIST)
set session_spef $::env(PORT_PATHS_SPEF)
source [file join [file dirname [info script]] sta_session.tcl]

# The block's constraints take the tree's state from this flag, as sign-off
# sets it. The hand-off files set their clocks propagated themselves.
set constraints $::env(PORT_PATHS_CONSTRAINTS)
if {$constraints eq "block"} {
  set ::clock_tree_built 1
}
read_sdc $::env(PORT_PATHS_SDC)

# Reference pin of each budget clock, as the helper gave it or as the
# hand-off file names it
set sdc_file [open $::env(PORT_PATHS_SDC)]
set sdc_text [read $sdc_file]
close $sdc_file
set references {}
foreach {line variable clock} [regexp -all -inline -line {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]} $sdc_text] {
  set words [set ::$variable]
  set at [lsearch -exact $words -reference_pin]
  if {$at < 0} {
    error "the helper gave $clock no reference pin"
  }
  dict set references $clock [get_full_name [lindex $words $at+1]]
}
foreach {line clock variable} [regexp -all -inline {\-clock\s+(\w+)\s+-reference_pin\s+\$(\w+)} $sdc_text] {
  dict set references $clock [get_full_name [set ::$variable]]
}
if {![dict size $references]} {
  error "no reference pin in $::env(PORT_PATHS_SDC)"
}

set dump [open $::env(PORT_PATHS_OUT) w]
puts $dump "mode $::env(PORT_PATHS_MODE)"
puts $dump "corner $corner"
puts $dump "constraints $constraints $::env(PORT_PATHS_SDC)"
puts $dump "helper [expr {[info commands at_mean_arrival] ne ""}]"
dict for {clock pin} $references {
  puts $dump "reference $clock $pin"
}
close $dump
report_worst_slack -max -digits 4 >> $::env(PORT_PATHS_OUT)
report_worst_slack -min -digits 4 >> $::env(PORT_PATHS_OUT)

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

# Worst path from each input and to each output, the clock ports left out
foreach {direction ports option} [list input [all_inputs] -from output [all_outputs] -to] {
  set named {}
  foreach port $ports {
    set name [get_full_name $port]
    if {$name ni $clock_ports} {
      lappend named [list $name $port]
    }
  }
  foreach pair [lsort -index 0 $named] {
    lassign $pair name port
    foreach delay {max min} {
      set lines [list "\n@ $direction $name $delay"]
      foreach end [find_timing_paths $option $port -path_delay $delay] {
        lappend lines "path [get_property $end slack] [get_full_name [get_property $end startpoint]]\
          [get_full_name [get_property $end endpoint]]"
      }
      set dump [open $::env(PORT_PATHS_OUT) a]
      puts $dump [join $lines \n]
      close $dump
    }
  }
}
