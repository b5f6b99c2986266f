# Setup slack of every endpoint at the slow corner, on the routed layout with
# the parasitics that sign-off extracted
# Inputs: SLACK_DEF (routed DEF), SLACK_SPEF, SLACK_OUT (TSV), SDC, TECH_DIR

set session_corner slow
set session_def $::env(SLACK_DEF)
set session_spef $::env(SLACK_SPEF)
source [file join [file dirname [info script]] sta_session.tcl]

# The port budgets count from the mean clock arrival at the registers, which
# the constraints take from the timer as they are read, so the parasitics come
# first. The tree is built, so the constraints also propagate the clocks.
set ::clock_tree_built 1
read_sdc $::env(SDC)

# Every endpoint once, with its worst path
set report [open $::env(SLACK_OUT) w]
puts $report "endpoint\tslack_ps"
foreach path_end [find_timing_paths -path_delay max -group_path_count 1000000 \
                    -endpoint_path_count 1 -unique_paths_to_endpoint] {
  puts $report "[get_full_name [$path_end pin]]\t[format %.1f [expr {[$path_end slack] * 1e12}]]"
}
close $report
