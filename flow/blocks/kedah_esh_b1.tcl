# Layout settings of kedah_esh_b1, the one-bank derivative, by stage

# Floorplan
# Outline frozen from the first netlist: 62% starting utilization on a 2:1
# die, with a 1.08 um margin to whole rows and sites
set die_area           {0 0 267.300 133.650}
set core_area          {1.08 1.08 266.22 132.57}

# Heap macros
# The one bank runs west from its level 8 macro to the core's west edge, where
# the odd level 11 macro stands alone with its back to the edge. That puts the
# shallow end 29.6 um east of the die centre, above the root strip.
set bank_patterns      {*u_bank0.*}
set heap_level_patterns {
  *g_level?11?* 11
  *g_level?10?* 10
  *g_level?9?*  9
  *g_level?8?*  8
}
set heap_level_counts  {11 8 10 4 9 2 8 1}
set heap_row_start     29.6

# Tunnel-state and profile macros
# The bank's two tunnel-state macros take the places of the two-bank block's
# pair, with both read ends toward the root strip. The eligibility unit lands
# west of the south macro, so the profile macro is placed there beside it.
# Opposite the write-data pins, as in the two-bank block, it stood 55 um east
# of the unit.
set state_ram_patterns {*u_tunnel_state.g_macro?0?.* *u_tunnel_state.g_macro?1?.*}
set state_ram_orient   {R270 R90}
set state_ram_1_bottom 0.42
set profile_ram_patterns {*u_bank0.u_eligibility.*}
set profile_ram_centre_x {80.0}

# Pins
set south_pins {
  bl0_valid bl0_data* bl0_ready
  fb0_valid fb0_data* fb0_ready
  gnt_valid gnt_id* gnt_ready
}
set north_pins {
  ring_in_valid ring_in_data* ring_out_valid ring_out_data*
  tick clk ring_clk rst_n ring_rst_n
}
set west_pins          {scan_en scan_in*}
set east_pins          {scan_out*}

# Spares
# The lattice of the two-bank block. The root region holds the bank's root
# and the merge, between the tunnel-state macros.
set spare_pitch        {19.0 19.0}
set spare_offset       {9.5 9.5}
set spare_root_region  {110.0 21.4 180.0 56.4}
set spare_root_thinning 2
set spare_count_range  {54 66}

# Scan
set scan_chains_clk      16
set scan_chains_ring_clk 1

# Bumps
# The die is 133.65 um high, so with the two-bank block's rows (VDD from
# 12.5 um, VSS from 37.5 um) the VSS row at 137.5 um falls off it and the
# north third of the block hangs on two VSS rows (4.3% drop). The block is
# placed on the chip's bump lattice with its lowest VDD row at 4.5 um, which
# gives each rail three rows.
set bump_first_row     {4.5 29.5}
