# Layout settings from clock tree to final, by stage

# Clock tree
# Skew and slew in ps, at the slow corner. The clock-pin slew limit of 60 ps
# holds at the typical corner, where edges are about a third faster.
set cts_max_skew          30
set cts_max_slew          75
set cts_setup_guard_band  45
set macro_clock_pin_names {clk rclk wclk}

# Clock tree leakage recovery
# Downsizes and threshold swaps keep each changed cell's setup slack at the
# guard band plus what the release 1.3 paths lost to the next checkpoint, in ps.
set cts_recovery_margins(kedah_esh)    66 ;# 45 + 21.0 lost from clock tree to global route
set cts_recovery_margins(kedah_esh_b1) 78 ;# 45 + 32.4 lost from clock tree to global route, rounded up
set cts_recovery_margin $cts_recovery_margins($block_name)

# Global route
set route_setup_guard_band 25
set route_hold_guard_band  5

# Global route leakage recovery
set route_recovery_margin 25 ;# guard band alone, since both blocks gained slack from global route to final

# Detailed route
set antenna_ratio_margin 10

# Post-route repair
set eco_setup_guard_band 0
set eco_hold_guard_band  2
set eco_slew_margin      10 ;# percent, for the hold buffers that settle near the limit once rerouted

# Fill and hand-off
set hand_off_corners {slow fast typical}

# Metal-only ECO
# A new gate takes the nearest free spare of its type within this distance, in
# um. About two lattice pitches, so that a gate still finds one when the
# nearest cluster's is taken.
set metal_eco_spare_reach 45
