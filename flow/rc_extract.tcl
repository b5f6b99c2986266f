# Extraction of a routed layout with the kit's rules, for the RC correlation
# Inputs: RC_DEF (routed DEF), RC_SPEF (output), TECH_DIR

set tech_dir [expr {[info exists ::env(TECH_DIR)] ? $::env(TECH_DIR) : "build/tech"}]
source $tech_dir/files.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(RC_DEF)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $::env(RC_SPEF)
