# Layout tool extensions, sourced by flow/setup.tcl when LAYOUT_HOOKS names this file

# Opens, dead ends and loops of the routed metal, by the layout tool's own tracer
proc wiring_faults {} {
  check_wiring -verbose
}
