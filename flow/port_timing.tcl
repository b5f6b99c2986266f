# Worst path of every port of the routed block at one corner and in one mode,
# for the check of the timing views
# Inputs: VIEW_CORNER, VIEW_MODE, VIEW_ODB, VIEW_SPEF, VIEW_SDC, PORT_TIMING
# (output), PORT_SLEWS (input transitions in ps, one dump each), TECH_DIR

set tech_dir [expr {[info exists ::env(TECH_DIR)] ? $::env(TECH_DIR) : "build/tech"}]
source $tech_dir/files.tcl

# One corner's libraries only
set corner $::env(VIEW_CORNER)
foreach lib [set ${corner}_libs] {
  read_liberty $lib
}
read_db $::env(VIEW_ODB)

# Parasitics ahead of the constraints, whose port budgets read the clock
# arrivals as they are read
read_spef $::env(VIEW_SPEF)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)

# Common-path credit is turned off. The output budgets count from a register's
# clock pin, so the credit would rank a port's paths by how much of the tree
# each launching register shares with that pin as well as by arrival, and the
# worst path need not be the earliest or latest arrival that the Liberty arc
# holds.
set sta_crpr_enabled 0

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set inputs [lsort [lmap port [all_inputs] {get_full_name $port}]]
set outputs [lsort [lmap port [all_outputs] {get_full_name $port}]]

# Load of each output, as the constraints set it
set dump [open $::env(PORT_TIMING) w]
puts $dump "corner $corner"
puts $dump "mode $::env(VIEW_MODE)"
foreach port $outputs {
  with_output_to_variable text {report_net $port}
  if {![regexp {output port pin ([0-9.]+)} $text -> load]} {
    error "no load on output $port"
  }
  puts $dump "\n@ load $port $load"
}
close $dump

foreach slew $::env(PORT_SLEWS) {
  set_input_transition $slew [all_inputs]
  foreach port $inputs {
    if {$port in $clock_ports} {
      continue
    }
    foreach edge {rise fall} {
      foreach delay {max min} {
        set dump [open $::env(PORT_TIMING) a]
        puts $dump "\n@ input $port $edge $delay $slew"
        close $dump
        report_checks -${edge}_from [get_ports $port] -path_delay $delay -format json -digits 6 >> $::env(PORT_TIMING)

        # A port with a budget against each clock (scan_en in shift) has an
        # arc for each, and its worst path shows only one of them.
        foreach clock [all_clocks] {
          set dump [open $::env(PORT_TIMING) a]
          puts $dump "\n@ input $port $edge $delay $slew"
          close $dump
          report_checks -from $clock -${edge}_through [get_ports $port] -to $clock -path_delay $delay \
            -format json -digits 6 >> $::env(PORT_TIMING)
        }
      }
    }
  }
  foreach port $outputs {
    foreach edge {rise fall} {
      foreach delay {max min} {
        set dump [open $::env(PORT_TIMING) a]
        puts $dump "\n@ output $port $edge $delay $slew"
        close $dump
        report_checks -${edge}_to [get_ports $port] -path_delay $delay -format json -digits 6 >> $::env(PORT_TIMING)
      }
    }
  }
}
