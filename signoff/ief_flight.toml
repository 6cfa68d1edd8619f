# Flight revision of the block, an ECO on the routed base layout
include = "signoff/ief_flight.limits.toml"
design = "design.json"
patience = 3

[vars]
layout = "build/flight"
base = "build/flow"
synth = "build/synth"

[files]
synth = "$synth/ief.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func_flight.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift_flight.sdc"]

# The ECO may resize and buffer data paths only. Ports, pins, outline and
# the clock tree stay exactly as in the base layout.
[frozen]
start = "$base/final.def"
keep = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]

# Ports that the locked budgets leave out. The clock and reset pins take the
# same driver as the data ports, and in shift the functional ports keep
# their functional budgets on the 40 ns shift clocks.
[[timing.port]]
name = "clk_*"
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "rst_*"
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "chan_*"
modes = ["shift"]
input_ns = [0.0, 2.7]
output_ns = [0.0, 2.7]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "res_*"
modes = ["shift"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]
driver = "sg13g2_buf_2"
load_ff = 20

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_egress.read_gray", "u_egress.write_gray"]
reason = "Gray pointers of the result FIFO, two flip-flops in the other domain"

[[crossing]]
scheme = "qualified"
from = ["u_egress.entries"]
to = ["u_egress.res_data"]
reason = "FIFO words, read only behind the synchronized write pointer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_core_n"]
to = ["u_core_reset_sync.stage1", "u_core_reset_sync.stage2"]
reason = "core reset pin, released through its own synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_pkt_n"]
to = ["u_pkt_reset_sync.stage1", "u_pkt_reset_sync.stage2"]
reason = "result-side reset pin, released through its own synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["u_core_reset_sync.stage2", "u_pkt_reset_sync.stage2"]
reason = "each domain's reset reaches the other only through a synchronizer that asserts and releases on the local clock"

# Power on the workload at the typical corner, the specification's clock
# power target for the second layout revision
[[goal]]
figure = "power_mw"
max = 80

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in the layout; the RTL ties scan_out low"

[decks]
extra_rules = false
