# kedah_esh scan shift mode, in ps and fF

# Both clocks shift at 100 MHz
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 25 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The macros have a typical view only, so they get twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_* */fakeram7_*}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeregfile_* */fakeram7_*}]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [get_ports {bl?_ready fb?_ready gnt_valid gnt_id* scan_out*}]
set_load 10 [get_ports {ring_out_valid ring_out_data*}]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# Scan enable is high while shifting, which selects the scan input of every
# flop and opens every clock gate through its test enable, and low for the
# capture cycles. It is not held at either value here, so that its own
# budget is timed to every scan flop and clock gate of both clocks, where it
# changes between shift and capture, together with the shift paths and the
# capture paths at the tester's clock.
set_input_delay {*}$core -max 4000 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
set_input_delay {*}$ring -max 4000 -add_delay [get_ports scan_en]
set_input_delay {*}$ring -min 0 -add_delay [get_ports scan_en]

# Each half of the scan_en budget holds at the flops of its own clock. Where
# scan_en timed against one clock reaches the other clock's flops, it gets
# the shift period, not the crossing bound of the functional handshake below.
set_max_delay 10000 -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks ring_clk]
set_max_delay 10000 -from [get_clocks ring_clk] -through [get_ports scan_en] -to [get_clocks clk]

# Scan chains, 0 to 15 on the core clock and 16 on the ring clock
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_input_delay {*}$core -max 4000 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 4000 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$ring -max 4000 [get_ports {scan_in[16]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$ring -max 4000 [get_ports {scan_out[16]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[16]}]

# Functional ports keep their functional budgets, so that hold at the ports is
# checked in this mode too
set_input_delay {*}$core -max 390 [get_ports {bl?_valid bl?_data*}]
set_input_delay {*}$core -min 0 [get_ports {bl?_valid bl?_data*}]
set_output_delay {*}$core -max 390 [get_ports {bl?_ready}]
set_output_delay {*}$core -min 0 [get_ports {bl?_ready}]
set_input_delay {*}$core -max 350 [get_ports {fb?_valid fb?_data*}]
set_input_delay {*}$core -min 0 [get_ports {fb?_valid fb?_data*}]
set_output_delay {*}$core -max 350 [get_ports {fb?_ready}]
set_output_delay {*}$core -min 0 [get_ports {fb?_ready}]
set_input_delay {*}$core -max 430 [get_ports {gnt_ready}]
set_input_delay {*}$core -min 0 [get_ports {gnt_ready}]
set_output_delay {*}$core -max 430 [get_ports {gnt_valid gnt_id*}]
set_output_delay {*}$core -min 0 [get_ports {gnt_valid gnt_id*}]
set_input_delay {*}$ring -max 1600 [get_ports {ring_in_valid ring_in_data*}]
set_input_delay {*}$ring -min 0 [get_ports {ring_in_valid ring_in_data*}]
set_output_delay {*}$ring -max 1600 [get_ports {ring_out_valid ring_out_data*}]
set_output_delay {*}$ring -min 0 [get_ports {ring_out_valid ring_out_data*}]

# The tester drives the two clocks independently, and no chain crosses between
# them. Paths that do cross in this mode are the functional handshake, whose
# data is held, so they keep the functional bound of one core period and no
# hold check.
set_max_delay 869 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 869 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# The tick toggle and both reset pins are asynchronous and enter through
# two-flop synchronizers, bounded as in functional mode. The input delay of 0
# on the synchronizing clock only gives the bound a start, and hold has no
# meaning for a signal that no clock launches.
set_input_delay 0 -clock clk [get_ports {tick rst_n}]
set_input_delay 0 -clock ring_clk [get_ports {ring_rst_n}]
set_max_delay 869 -ignore_clock_latency -from [get_ports {tick rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {tick rst_n ring_rst_n}]
