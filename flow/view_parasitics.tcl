# Parasitics of the routed block for the hand-off, extracted as sign-off does
# Inputs: VIEW_DEF, VIEW_SPEF, TECH_DIR

set flow_dir [file dirname [file normalize [info script]]]
set tech_dir [expr {[info exists ::env(TECH_DIR)] ? $::env(TECH_DIR) : "build/tech"}]
source $tech_dir/files.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(VIEW_DEF)

# Via resistance
# The technology LEF gives the cuts none, so extraction would join layers at
# no resistance. Sign-off sets them on the cut layers from the same values as
# the estimate table, in ohms.
set table [open $flow_dir/layer_rc.tsv]
foreach line [split [read $table] "\n"] {
  if {[regexp {^(V[0-9]+)\s+(\S+)} $line -> cut kohm]} {
    [[ord::get_db_tech] findLayer $cut] setResistance [expr {$kohm * 1000.0}]
  }
}
close $table

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $::env(VIEW_SPEF)
