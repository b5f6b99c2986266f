# Layout settings shared by both blocks, by stage

# Block
# The block's own outline, macro placement, pins and scan chains follow at the
# end, from flow/blocks.
set block_name [expr {[info exists ::env(BLOCK)] && $::env(BLOCK) ne "" ? $::env(BLOCK) : "kedah_esh"}]

# Floorplan
set core_utilization   0.62
set place_site         asap7sc7p5t
set tap_distance       25
set scan_flop_master   SDFHx1_ASAP7_75t_R

# Revision tie cells
# Each bit of the metal revision field has a tie-high and a tie-low cell, one
# of which drives the bit.
set revision_tie_pattern {*u_revision.g_bit?*?.u_tie_*}
set revision_bits        8

# Macros
set heap_ram_masters   {fakeregfile_128x64 fakeregfile_64x64}
set state_ram_master   fakeram7_2048x39
set profile_ram_master fakeram7_64x28
set heap_channel       5.0
set heap_pair_gap      0.096
set macro_halo         1.0
set profile_gap        6.0

# Pins
set pin_layer_south    M5
set pin_layer_north    M5
set pin_layer_side     M4
set south_pin_pitch    0.432
set north_pin_pitch    0.864
set side_pin_pitch     0.864

# Spares
# Each cluster holds these cells (function word, master, count), packed in
# this order into rows of at most spare_row_width um. The tie-low cell feeds
# every input of the cluster but the flop's clock, enable and scan input.
set spare_cells {
  flop  SDFHx1_ASAP7_75t_R  1
  xor2  XOR2x1_ASAP7_75t_R  1
  aoi22 AOI22x1_ASAP7_75t_R 1
  oai22 OAI22x1_ASAP7_75t_R 1
  nand2 NAND2x1_ASAP7_75t_R 2
  tielo TIELOx1_ASAP7_75t_R 1
  nor2  NOR2x1_ASAP7_75t_R  2
  inv   INVx2_ASAP7_75t_R   2
  buf   BUFx4_ASAP7_75t_R   1
  hold  HB1xp67_ASAP7_75t_R 1
  tiehi TIEHIx1_ASAP7_75t_R 1
}
set spare_row_width    2.052
set spare_search       4.0

# Scan
set scan_column_width    10.0
set async_input_ports    {tick rst_n ring_rst_n}
set scan_buffer_master   BUFx2_ASAP7_75t_R
set scan_enable_buffer_master BUFx4_ASAP7_75t_R
set scan_enable_fanout   24

# Placement
set place_density      0.70
set setup_guard_band   70
set hold_guard_band    0
set thread_count       6

set block_settings [file join [file dirname [file normalize [info script]]] blocks $block_name.tcl]
if {![file exists $block_settings]} {
  error "no layout settings for block $block_name ($block_settings)"
}
source $block_settings
