# Liberty timing view of the block at one corner (HAND_OFF_CORNER)

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/route_setup.tcl
load_stage final

set corner $::env(HAND_OFF_CORNER)
set libs [dict get [dict create slow $slow_libs fast $fast_libs typical $typical_libs] $corner]
if {$corner ne "slow"} {
  foreach lib $libs {
    read_liberty $lib
  }
}
define_scene $corner -liberty $libs

# Constraints without the port drivers
# A driving cell on the clock port would be counted into every arc of the
# view, and the parent gives its own drivers anyway.
set source [open $::env(SDC)]
set lines [lsearch -all -inline -not -regexp [split [read $source] "\n"] {^\s*set_driving_cell}]
close $source
set view_sdc $layout_dir/timing_view_$corner.sdc
set copy [open $view_sdc w]
puts $copy [join $lines "\n"]
close $copy

set ::clock_tree_built 1
read_sdc $view_sdc
read_spef $layout_dir/final.spef

write_timing_model -scene $corner -library_name kedah_esh_$corner -cell_name kedah_esh \
  $layout_dir/kedah_esh_$corner.lib
