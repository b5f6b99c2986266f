# Timer session of the routed block at one corner

# The sourcing script sets session_corner, session_spef, and session_def or
# session_netlist.

set tech_dir [expr {[info exists ::env(TECH_DIR)] ? $::env(TECH_DIR) : "build/tech"}]
source $tech_dir/files.tcl

# One corner a session, as sign-off times them. With the fast libraries read
# as a second corner, the XOR, XNOR and half-adder cells lose arcs that the
# slow libraries lack.
if {$session_corner ni {slow fast typical}} {
  error "no corner $session_corner: slow, fast or typical"
}
foreach lib [set ${session_corner}_libs] {
  read_liberty $lib
}

# The LEF masters tell the port budget helper which cells are macros.
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}

if {[info exists session_def]} {
  read_def $session_def
} else {
  read_verilog $session_netlist
  link_design $::env(BLOCK)
}
read_spef $session_spef
