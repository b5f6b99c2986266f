# Layout settings of kedah_esh, the two-bank block, by stage

# Floorplan
# Outline frozen at RTL freeze: 62% starting utilization of the frozen netlist
# on a 2:1 die, with a 1.08 um margin to whole rows and sites
set die_area           {0 0 285.120 142.560}
set core_area          {1.08 1.08 284.04 141.48}

# Heap macros
# Level of each heap macro by instance name, first match wins. The macro that
# holds level 7 and the odd pairs of level 8 is the one left over. Bank 0's
# row runs west from its shallowest macro, 12 um west of the die centre, and
# bank 1's row is its mirror image.
set bank_patterns      {*u_bank0.* *u_bank1.*}
set heap_level_patterns {
  *g_level?10?* 10
  *g_level?9?*  9
  *u_ram_even*  8
  *             7
}
set heap_level_counts  {10 4 9 2 8 1 7 1}
set heap_row_start     -12.0

# Tunnel-state and profile macros
# One tunnel-state macro for each pattern, turned as given: R270 lies along
# the south edge against the east side, R90 against the west side with its
# bottom at the given fraction of the core height. The profile macro of each
# pattern faces the tunnel-state macro in the same place of the list.
set state_ram_patterns {*u_bank0.* *u_bank1.*}
set state_ram_orient   {R270 R90}
set state_ram_1_bottom 0.42
set profile_ram_patterns {*u_bank0.* *u_bank1.*}

# Pins
# South edge west to east in the pin order of the queue manager and the egress
# scheduler
set south_pins {
  bl0_valid bl0_data* bl0_ready
  bl1_valid bl1_data* bl1_ready
  fb0_valid fb0_data* fb0_ready
  fb1_valid fb1_data* fb1_ready
  gnt_valid gnt_id* gnt_ready
}
set north_pins {
  ring_in_valid ring_in_data* ring_out_valid ring_out_data*
  tick clk ring_clk rst_n ring_rst_n
}
set west_pins          {scan_en scan_in*}
set east_pins          {scan_out*}

# Spares
# Cluster centres stand on a lattice from the core's lower left corner (um),
# which gives one cluster for about 390 um2 of standard-cell area. The root
# region is the strip between the tunnel-state macros where the placement
# puts bank 1's root and the merge. The grant loop's worst paths run along
# its rows, so only every second column there keeps its cluster.
set spare_pitch        {19.0 19.0}
set spare_offset       {9.5 9.5}
set spare_root_region  {70.0 21.4 240.0 60.0}
set spare_root_thinning 2
set spare_count_range  {63 77}

# Scan
set scan_chains_clk      16
set scan_chains_ring_clk 1
