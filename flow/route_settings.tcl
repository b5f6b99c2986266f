# Layout settings from clock tree to final, by stage

# Clock tree
# Skew and slew in ps, at the slow corner. The clock-pin slew limit of 60 ps
# holds at the typical corner, where edges are about a third faster.
set cts_max_skew          30
set cts_max_slew          75
set cts_setup_guard_band  45
set macro_clock_pin_names {clk rclk wclk}

# Global route
set route_setup_guard_band 25
set route_hold_guard_band  5

# Detailed route
set antenna_ratio_margin 10

# Post-route repair
set eco_setup_guard_band 0
set eco_hold_guard_band  2

# Fill and hand-off
set hand_off_corners {slow fast typical}

# Metal-only ECO
# A new gate takes the nearest free spare of its type within this distance, in
# um. About two lattice pitches, so that a gate still finds one when the
# nearest cluster's is taken.
set metal_eco_spare_reach 45
