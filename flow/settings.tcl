# Layout settings for kedah_esh, by stage

# Floorplan
# Outline frozen at RTL freeze: 62% starting utilization of the frozen netlist
# on a 2:1 die, with a 1.08 um margin to whole rows and sites
set die_area           {0 0 285.120 142.560}
set core_area          {1.08 1.08 284.04 141.48}
set core_utilization   0.62
set place_site         asap7sc7p5t
set tap_distance       25
set scan_flop_master   SDFHx1_ASAP7_75t_R

# Macros
set heap_ram_masters   {fakeregfile_128x64 fakeregfile_64x64}
set state_ram_master   fakeram7_2048x39
set profile_ram_master fakeram7_64x28
set bank_patterns      {*u_bank0.* *u_bank1.*}
# Level of each heap macro by instance name, first match wins. The macro that
# holds level 7 and the odd pairs of level 8 is the one left over.
set heap_level_patterns {
  *g_level?10?* 10
  *g_level?9?*  9
  *u_ram_even*  8
  *             7
}
set heap_level_counts  {10 4 9 2 8 1 7 1}
set heap_channel       5.0
set heap_pair_gap      0.096
set heap_center_gap    24.0
set state_ram_orient   {R270 R90}
set state_ram_1_bottom 0.42
set macro_halo         1.0
set profile_gap        6.0

# Pins
set pin_layer_south    M5
set pin_layer_north    M5
set pin_layer_side     M4
set south_pin_pitch    0.432
set north_pin_pitch    0.864
set side_pin_pitch     0.864

# Scan
set scan_chains_clk      16
set scan_chains_ring_clk 1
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
