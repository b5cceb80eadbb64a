include = ["signoff/mocoa_fe_fast.limits.toml", "signoff/mocoa_fe.power.toml"]
design = "designs/mocoa_fe_fast.json"

# The grade's tile build folder, whose views and GDS the top was made with, and the top's own build
# folder (-D tile=... or -D top=... for a kept copy).
[vars]
tile = "build/fast/mocoa_tile"
top = "build/fast/mocoa_fe"

[files]
synth = "${top}/synth/netlist.v"
def = "${top}/6_final.def"
gds = "${top}/6_final.gds"

# 1.5 GHZ GRADE
# The grade is the base revision's RTL closed at 666.7 ps, a drop-in for the base revision's
# engine: its outline, ports, pin shapes and pin order are those of the base top's final layout.
[frozen]
start = "build/mocoa_fe/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the grade replaces release 1.0's engine in the same node floorplan"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/mocoa_fe.sdc"]
vars = { MOCOA_PERIOD_PS = "666.7" }

[[mode]]
name = "shift"
sdc = ["constraints/mocoa_fe.sdc"]
vars = { MOCOA_PERIOD_PS = "666.7" }

# MACROS
# The kit gives a typical view only; the copies carry its timing without its power.
[[macro]]
name = "fakeram_256x128"
lib = { slow = "build/lib/fakeram_256x128.lib", typical = "build/lib/fakeram_256x128.lib", fast = "build/lib/fakeram_256x128.lib" }
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
lib = { slow = "build/lib/fakeram_256x64.lib", typical = "build/lib/fakeram_256x64.lib", fast = "build/lib/fakeram_256x64.lib" }
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "mocoa_tile"
lef = "${tile}/views/mocoa_tile.lef"
gds = "${tile}/6_final.gds"
lib = { slow = "${tile}/views/mocoa_tile_slow.lib", typical = "${tile}/views/mocoa_tile_typical.lib", fast = "${tile}/views/mocoa_tile_fast.lib" }

# PORT BUDGETS
# Scan ports carry no functional data. In functional use they are held to the tile ports' 150 ps.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.15]
output_ns = [0.0, 0.15]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "both resets are asynchronous at the ports and pass through their reset synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_if.u_ring_port.request*", "u_ring_if.u_cfg_master.ack*", "u_ring_if.u_cfg_master.in_reset*",
        "u_ring_if.u_in_reset_sync.stage2*"]
reason = "four-phase request and acknowledge, the clk side's in-reset flag and the ring side's view of it returned to clk, each through two flops"

[[crossing]]
scheme = "qualified"
from = ["u_ring_if.u_ring_port.req_write*", "u_ring_if.u_ring_port.req_addr*", "u_ring_if.u_ring_port.req_wdata*"]
reason = "request fields change only while the request is low and are read after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring_if.u_cfg_master.resp_status*", "u_ring_if.u_cfg_master.resp_data*"]
reason = "response fields change only while the acknowledge is low and are read after the synchronized acknowledge"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are stitched in the layout; functional use holds scan_en and test_mode at 0"
