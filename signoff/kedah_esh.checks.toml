# Modes, macros, scan, port budgets and crossings of kedah_esh, shared by the
# sign-off of its base layout and of each metal ECO

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Macros with our own models
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

# The layout uses the abstract with M4 clear along the pin edge (technology setup).
[[macro]]
name = "fakeram7_2048x39"
lef = "build/tech/lef/fakeram7_2048x39.lef"
model = ["rtl/macros/fakeram7_2048x39.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["rtl/macros/fakeram7_64x28.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Port budgets that the specification leaves to the block
# Scan ports in shift mode take half of the 10 ns shift period each way.
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Clocks, resets and tick, and the functional ports in shift mode, carry no budget of their own.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.0]
output_ns = [0.0, 0.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["tick"]
reason = "the timer tick is an asynchronous toggle from outside the block"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.ring_req", "u_config.ring_ack", "u_config.ring_req_seen"]
reason = "request, acknowledge and seen levels of the four-phase handshake between ring_clk and clk"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
reason = "resets are asynchronous at the pins and synchronized in their own domains"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.ring_req_write", "u_ring_node.ring_req_address", "u_ring_node.ring_req_wdata", "u_ring_node.ring_req_drops"]
gated_by = ["u_ring_node.ring_req"]
reason = "request fields are held while the request level is high and taken after it is synchronized"

[[crossing]]
scheme = "qualified"
from = ["u_config.ring_ack_error", "u_config.ring_ack_rdata"]
gated_by = ["u_config.ring_ack"]
reason = "response fields are held while the acknowledge level is high and taken after it is synchronized"
