# KEDAH-ESH egress shaper, one flat level on ASAP7
kind = "block"
kit = "asap7"
cells = 160000                 # ceiling: twice the planned 80,000 standard cells

[limits]
ir_drop_pct = 3.0              # static drop per rail

[routing]
top_layer = "M7"               # signals on M1 to M7
top_supply_layer = "M9"        # M8 and M9 carry power only

[power]
workload = "test=workload"     # activity of the sustained workload run, whole run

[power.macro_mw]               # estimated macro power
fakeregfile_64x64 = 1.5
fakeregfile_128x64 = 1.5
fakeram7_2048x39 = 3.0
fakeram7_64x28 = 0.5

# Clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.869              # 1.15 GHz
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 4.0                # 250 MHz, asynchronous to clk
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.025]

# Port budgets, each for both directions of its interface
[[timing.port]]
name = "bl*"
modes = ["func"]
input_ns = [0.0, 0.39]
output_ns = [0.0, 0.39]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "fb*"
modes = ["func"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "gnt*"
modes = ["func"]
input_ns = [0.0, 0.43]
output_ns = [0.0, 0.43]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "ring_in*"
modes = ["func"]
input_ns = [0.0, 1.6]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "ring_out*"
modes = ["func"]
output_ns = [0.0, 1.6]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Throughput, from the workload run with both banks backlogged
[[goal]]
figure = "bench_grants_per_kcycle"
min = 1000

# Outline at RTL freeze: 62% starting utilization of the frozen netlist on a
# 2:1 die, 285.12 x 142.56 um
[[goal]]
figure = "die_area_um2"
max = 40650
