# Two clocks, of which ring_clk drives no register
create_clock -name clk -period 869 [get_ports clk]
create_clock -name ring_clk -period 4000 [get_ports ring_clk]
set_input_delay 0 -clock clk [get_ports d]
set_output_delay 0 -clock clk [get_ports q]
