include = ["signoff/mocoa_fe.limits.toml", "signoff/mocoa_fe.verification.toml"]
design = "designs/mocoa_fe_eco.json"

# The late-change revision: the base top's layout, finished again with the changed tile's views
# and GDS in build/eco/mocoa_fe.
[vars]
tile = "build/eco/mocoa_tile"
top = "build/eco/mocoa_fe"

[files]
synth = "build/mocoa_fe/synth/netlist.v"      # the top's RTL is unchanged and the tiles are boxes in it
def = "${top}/6_final.def"
gds = "${top}/6_final.gds"

# LATE CHANGE
# The top's RTL and layout are the base's and only the tiles inside it change. The revision's top
# is finished from the base top's routed database (5_3_eco), so its cells, places, pins, outline
# and clock tree must equal that database's. The base top's final DEF cannot serve as the start,
# since the revision's final DEF equals it.
[frozen]
start = "build/eco/mocoa_fe/5_3_eco.def"
keep = ["ports", "netlist", "placement", "pins", "pin_order", "outline", "clock_tree"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# MODES
[[mode]]
name = "func"
sdc = ["constraints/mocoa_fe.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mocoa_fe.sdc"]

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
from = ["u_ring_if.u_ring_port.request*", "u_ring_if.u_cfg_master.ack*", "u_ring_if.u_cfg_master.in_reset*"]
reason = "four-phase request and acknowledge, and the clk side's in-reset flag, each through two flops"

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

# POWER
# The supply comes in at bumps on M9, on a 40 um grid for each rail. Each bump sits on one of its
# rail's M9 straps (VDD at x = 16.08 + 40k um, rows from y = 20 um; VSS 10 um east and 20 um north
# of that) and feeds the strap over the length of a 16 um pad, given as five points 4 um apart.
[power]
sources.VDD = [
    ["M9", 16.08, 12.0], ["M9", 16.08, 16.0], ["M9", 16.08, 20.0], ["M9", 16.08, 24.0], ["M9", 16.08, 28.0],
    ["M9", 16.08, 52.0], ["M9", 16.08, 56.0], ["M9", 16.08, 60.0], ["M9", 16.08, 64.0], ["M9", 16.08, 68.0],
    ["M9", 16.08, 92.0], ["M9", 16.08, 96.0], ["M9", 16.08, 100.0], ["M9", 16.08, 104.0], ["M9", 16.08, 108.0],
    ["M9", 16.08, 132.0], ["M9", 16.08, 136.0], ["M9", 16.08, 140.0], ["M9", 16.08, 144.0], ["M9", 16.08, 148.0],
    ["M9", 16.08, 172.0], ["M9", 16.08, 176.0], ["M9", 16.08, 180.0], ["M9", 16.08, 184.0], ["M9", 16.08, 188.0],
    ["M9", 16.08, 212.0], ["M9", 16.08, 216.0], ["M9", 16.08, 220.0], ["M9", 16.08, 224.0], ["M9", 16.08, 228.0],
    ["M9", 16.08, 252.0], ["M9", 16.08, 256.0], ["M9", 16.08, 260.0], ["M9", 16.08, 264.0], ["M9", 16.08, 268.0],
    ["M9", 16.08, 292.0], ["M9", 16.08, 296.0], ["M9", 16.08, 300.0], ["M9", 16.08, 304.0], ["M9", 16.08, 308.0],
    ["M9", 16.08, 332.0], ["M9", 16.08, 336.0], ["M9", 16.08, 340.0], ["M9", 16.08, 344.0], ["M9", 16.08, 348.0],
    ["M9", 16.08, 372.0], ["M9", 16.08, 376.0], ["M9", 16.08, 380.0], ["M9", 16.08, 384.0], ["M9", 16.08, 388.0],
    ["M9", 16.08, 412.0], ["M9", 16.08, 416.0], ["M9", 16.08, 420.0], ["M9", 16.08, 424.0], ["M9", 16.08, 428.0],
    ["M9", 16.08, 452.0], ["M9", 16.08, 456.0], ["M9", 16.08, 460.0], ["M9", 16.08, 464.0], ["M9", 16.08, 468.0],
    ["M9", 16.08, 492.0], ["M9", 16.08, 496.0], ["M9", 16.08, 500.0], ["M9", 16.08, 504.0], ["M9", 16.08, 508.0],
    ["M9", 56.08, 12.0], ["M9", 56.08, 16.0], ["M9", 56.08, 20.0], ["M9", 56.08, 24.0], ["M9", 56.08, 28.0],
    ["M9", 56.08, 52.0], ["M9", 56.08, 56.0], ["M9", 56.08, 60.0], ["M9", 56.08, 64.0], ["M9", 56.08, 68.0],
    ["M9", 56.08, 92.0], ["M9", 56.08, 96.0], ["M9", 56.08, 100.0], ["M9", 56.08, 104.0], ["M9", 56.08, 108.0],
    ["M9", 56.08, 132.0], ["M9", 56.08, 136.0], ["M9", 56.08, 140.0], ["M9", 56.08, 144.0], ["M9", 56.08, 148.0],
    ["M9", 56.08, 172.0], ["M9", 56.08, 176.0], ["M9", 56.08, 180.0], ["M9", 56.08, 184.0], ["M9", 56.08, 188.0],
    ["M9", 56.08, 212.0], ["M9", 56.08, 216.0], ["M9", 56.08, 220.0], ["M9", 56.08, 224.0], ["M9", 56.08, 228.0],
    ["M9", 56.08, 252.0], ["M9", 56.08, 256.0], ["M9", 56.08, 260.0], ["M9", 56.08, 264.0], ["M9", 56.08, 268.0],
    ["M9", 56.08, 292.0], ["M9", 56.08, 296.0], ["M9", 56.08, 300.0], ["M9", 56.08, 304.0], ["M9", 56.08, 308.0],
    ["M9", 56.08, 332.0], ["M9", 56.08, 336.0], ["M9", 56.08, 340.0], ["M9", 56.08, 344.0], ["M9", 56.08, 348.0],
    ["M9", 56.08, 372.0], ["M9", 56.08, 376.0], ["M9", 56.08, 380.0], ["M9", 56.08, 384.0], ["M9", 56.08, 388.0],
    ["M9", 56.08, 412.0], ["M9", 56.08, 416.0], ["M9", 56.08, 420.0], ["M9", 56.08, 424.0], ["M9", 56.08, 428.0],
    ["M9", 56.08, 452.0], ["M9", 56.08, 456.0], ["M9", 56.08, 460.0], ["M9", 56.08, 464.0], ["M9", 56.08, 468.0],
    ["M9", 56.08, 492.0], ["M9", 56.08, 496.0], ["M9", 56.08, 500.0], ["M9", 56.08, 504.0], ["M9", 56.08, 508.0],
    ["M9", 96.08, 12.0], ["M9", 96.08, 16.0], ["M9", 96.08, 20.0], ["M9", 96.08, 24.0], ["M9", 96.08, 28.0],
    ["M9", 96.08, 52.0], ["M9", 96.08, 56.0], ["M9", 96.08, 60.0], ["M9", 96.08, 64.0], ["M9", 96.08, 68.0],
    ["M9", 96.08, 92.0], ["M9", 96.08, 96.0], ["M9", 96.08, 100.0], ["M9", 96.08, 104.0], ["M9", 96.08, 108.0],
    ["M9", 96.08, 132.0], ["M9", 96.08, 136.0], ["M9", 96.08, 140.0], ["M9", 96.08, 144.0], ["M9", 96.08, 148.0],
    ["M9", 96.08, 172.0], ["M9", 96.08, 176.0], ["M9", 96.08, 180.0], ["M9", 96.08, 184.0], ["M9", 96.08, 188.0],
    ["M9", 96.08, 212.0], ["M9", 96.08, 216.0], ["M9", 96.08, 220.0], ["M9", 96.08, 224.0], ["M9", 96.08, 228.0],
    ["M9", 96.08, 252.0], ["M9", 96.08, 256.0], ["M9", 96.08, 260.0], ["M9", 96.08, 264.0], ["M9", 96.08, 268.0],
    ["M9", 96.08, 292.0], ["M9", 96.08, 296.0], ["M9", 96.08, 300.0], ["M9", 96.08, 304.0], ["M9", 96.08, 308.0],
    ["M9", 96.08, 332.0], ["M9", 96.08, 336.0], ["M9", 96.08, 340.0], ["M9", 96.08, 344.0], ["M9", 96.08, 348.0],
    ["M9", 96.08, 372.0], ["M9", 96.08, 376.0], ["M9", 96.08, 380.0], ["M9", 96.08, 384.0], ["M9", 96.08, 388.0],
    ["M9", 96.08, 412.0], ["M9", 96.08, 416.0], ["M9", 96.08, 420.0], ["M9", 96.08, 424.0], ["M9", 96.08, 428.0],
    ["M9", 96.08, 452.0], ["M9", 96.08, 456.0], ["M9", 96.08, 460.0], ["M9", 96.08, 464.0], ["M9", 96.08, 468.0],
    ["M9", 96.08, 492.0], ["M9", 96.08, 496.0], ["M9", 96.08, 500.0], ["M9", 96.08, 504.0], ["M9", 96.08, 508.0],
    ["M9", 136.08, 12.0], ["M9", 136.08, 16.0], ["M9", 136.08, 20.0], ["M9", 136.08, 24.0], ["M9", 136.08, 28.0],
    ["M9", 136.08, 52.0], ["M9", 136.08, 56.0], ["M9", 136.08, 60.0], ["M9", 136.08, 64.0], ["M9", 136.08, 68.0],
    ["M9", 136.08, 92.0], ["M9", 136.08, 96.0], ["M9", 136.08, 100.0], ["M9", 136.08, 104.0], ["M9", 136.08, 108.0],
    ["M9", 136.08, 132.0], ["M9", 136.08, 136.0], ["M9", 136.08, 140.0], ["M9", 136.08, 144.0], ["M9", 136.08, 148.0],
    ["M9", 136.08, 172.0], ["M9", 136.08, 176.0], ["M9", 136.08, 180.0], ["M9", 136.08, 184.0], ["M9", 136.08, 188.0],
    ["M9", 136.08, 212.0], ["M9", 136.08, 216.0], ["M9", 136.08, 220.0], ["M9", 136.08, 224.0], ["M9", 136.08, 228.0],
    ["M9", 136.08, 252.0], ["M9", 136.08, 256.0], ["M9", 136.08, 260.0], ["M9", 136.08, 264.0], ["M9", 136.08, 268.0],
    ["M9", 136.08, 292.0], ["M9", 136.08, 296.0], ["M9", 136.08, 300.0], ["M9", 136.08, 304.0], ["M9", 136.08, 308.0],
    ["M9", 136.08, 332.0], ["M9", 136.08, 336.0], ["M9", 136.08, 340.0], ["M9", 136.08, 344.0], ["M9", 136.08, 348.0],
    ["M9", 136.08, 372.0], ["M9", 136.08, 376.0], ["M9", 136.08, 380.0], ["M9", 136.08, 384.0], ["M9", 136.08, 388.0],
    ["M9", 136.08, 412.0], ["M9", 136.08, 416.0], ["M9", 136.08, 420.0], ["M9", 136.08, 424.0], ["M9", 136.08, 428.0],
    ["M9", 136.08, 452.0], ["M9", 136.08, 456.0], ["M9", 136.08, 460.0], ["M9", 136.08, 464.0], ["M9", 136.08, 468.0],
    ["M9", 136.08, 492.0], ["M9", 136.08, 496.0], ["M9", 136.08, 500.0], ["M9", 136.08, 504.0], ["M9", 136.08, 508.0],
    ["M9", 176.08, 12.0], ["M9", 176.08, 16.0], ["M9", 176.08, 20.0], ["M9", 176.08, 24.0], ["M9", 176.08, 28.0],
    ["M9", 176.08, 52.0], ["M9", 176.08, 56.0], ["M9", 176.08, 60.0], ["M9", 176.08, 64.0], ["M9", 176.08, 68.0],
    ["M9", 176.08, 92.0], ["M9", 176.08, 96.0], ["M9", 176.08, 100.0], ["M9", 176.08, 104.0], ["M9", 176.08, 108.0],
    ["M9", 176.08, 132.0], ["M9", 176.08, 136.0], ["M9", 176.08, 140.0], ["M9", 176.08, 144.0], ["M9", 176.08, 148.0],
    ["M9", 176.08, 172.0], ["M9", 176.08, 176.0], ["M9", 176.08, 180.0], ["M9", 176.08, 184.0], ["M9", 176.08, 188.0],
    ["M9", 176.08, 212.0], ["M9", 176.08, 216.0], ["M9", 176.08, 220.0], ["M9", 176.08, 224.0], ["M9", 176.08, 228.0],
    ["M9", 176.08, 252.0], ["M9", 176.08, 256.0], ["M9", 176.08, 260.0], ["M9", 176.08, 264.0], ["M9", 176.08, 268.0],
    ["M9", 176.08, 292.0], ["M9", 176.08, 296.0], ["M9", 176.08, 300.0], ["M9", 176.08, 304.0], ["M9", 176.08, 308.0],
    ["M9", 176.08, 332.0], ["M9", 176.08, 336.0], ["M9", 176.08, 340.0], ["M9", 176.08, 344.0], ["M9", 176.08, 348.0],
    ["M9", 176.08, 372.0], ["M9", 176.08, 376.0], ["M9", 176.08, 380.0], ["M9", 176.08, 384.0], ["M9", 176.08, 388.0],
    ["M9", 176.08, 412.0], ["M9", 176.08, 416.0], ["M9", 176.08, 420.0], ["M9", 176.08, 424.0], ["M9", 176.08, 428.0],
    ["M9", 176.08, 452.0], ["M9", 176.08, 456.0], ["M9", 176.08, 460.0], ["M9", 176.08, 464.0], ["M9", 176.08, 468.0],
    ["M9", 176.08, 492.0], ["M9", 176.08, 496.0], ["M9", 176.08, 500.0], ["M9", 176.08, 504.0], ["M9", 176.08, 508.0],
    ["M9", 216.08, 12.0], ["M9", 216.08, 16.0], ["M9", 216.08, 20.0], ["M9", 216.08, 24.0], ["M9", 216.08, 28.0],
    ["M9", 216.08, 52.0], ["M9", 216.08, 56.0], ["M9", 216.08, 60.0], ["M9", 216.08, 64.0], ["M9", 216.08, 68.0],
    ["M9", 216.08, 92.0], ["M9", 216.08, 96.0], ["M9", 216.08, 100.0], ["M9", 216.08, 104.0], ["M9", 216.08, 108.0],
    ["M9", 216.08, 132.0], ["M9", 216.08, 136.0], ["M9", 216.08, 140.0], ["M9", 216.08, 144.0], ["M9", 216.08, 148.0],
    ["M9", 216.08, 172.0], ["M9", 216.08, 176.0], ["M9", 216.08, 180.0], ["M9", 216.08, 184.0], ["M9", 216.08, 188.0],
    ["M9", 216.08, 212.0], ["M9", 216.08, 216.0], ["M9", 216.08, 220.0], ["M9", 216.08, 224.0], ["M9", 216.08, 228.0],
    ["M9", 216.08, 252.0], ["M9", 216.08, 256.0], ["M9", 216.08, 260.0], ["M9", 216.08, 264.0], ["M9", 216.08, 268.0],
    ["M9", 216.08, 292.0], ["M9", 216.08, 296.0], ["M9", 216.08, 300.0], ["M9", 216.08, 304.0], ["M9", 216.08, 308.0],
    ["M9", 216.08, 332.0], ["M9", 216.08, 336.0], ["M9", 216.08, 340.0], ["M9", 216.08, 344.0], ["M9", 216.08, 348.0],
    ["M9", 216.08, 372.0], ["M9", 216.08, 376.0], ["M9", 216.08, 380.0], ["M9", 216.08, 384.0], ["M9", 216.08, 388.0],
    ["M9", 216.08, 412.0], ["M9", 216.08, 416.0], ["M9", 216.08, 420.0], ["M9", 216.08, 424.0], ["M9", 216.08, 428.0],
    ["M9", 216.08, 452.0], ["M9", 216.08, 456.0], ["M9", 216.08, 460.0], ["M9", 216.08, 464.0], ["M9", 216.08, 468.0],
    ["M9", 216.08, 492.0], ["M9", 216.08, 496.0], ["M9", 216.08, 500.0], ["M9", 216.08, 504.0], ["M9", 216.08, 508.0],
    ["M9", 256.08, 12.0], ["M9", 256.08, 16.0], ["M9", 256.08, 20.0], ["M9", 256.08, 24.0], ["M9", 256.08, 28.0],
    ["M9", 256.08, 52.0], ["M9", 256.08, 56.0], ["M9", 256.08, 60.0], ["M9", 256.08, 64.0], ["M9", 256.08, 68.0],
    ["M9", 256.08, 92.0], ["M9", 256.08, 96.0], ["M9", 256.08, 100.0], ["M9", 256.08, 104.0], ["M9", 256.08, 108.0],
    ["M9", 256.08, 132.0], ["M9", 256.08, 136.0], ["M9", 256.08, 140.0], ["M9", 256.08, 144.0], ["M9", 256.08, 148.0],
    ["M9", 256.08, 172.0], ["M9", 256.08, 176.0], ["M9", 256.08, 180.0], ["M9", 256.08, 184.0], ["M9", 256.08, 188.0],
    ["M9", 256.08, 212.0], ["M9", 256.08, 216.0], ["M9", 256.08, 220.0], ["M9", 256.08, 224.0], ["M9", 256.08, 228.0],
    ["M9", 256.08, 252.0], ["M9", 256.08, 256.0], ["M9", 256.08, 260.0], ["M9", 256.08, 264.0], ["M9", 256.08, 268.0],
    ["M9", 256.08, 292.0], ["M9", 256.08, 296.0], ["M9", 256.08, 300.0], ["M9", 256.08, 304.0], ["M9", 256.08, 308.0],
    ["M9", 256.08, 332.0], ["M9", 256.08, 336.0], ["M9", 256.08, 340.0], ["M9", 256.08, 344.0], ["M9", 256.08, 348.0],
    ["M9", 256.08, 372.0], ["M9", 256.08, 376.0], ["M9", 256.08, 380.0], ["M9", 256.08, 384.0], ["M9", 256.08, 388.0],
    ["M9", 256.08, 412.0], ["M9", 256.08, 416.0], ["M9", 256.08, 420.0], ["M9", 256.08, 424.0], ["M9", 256.08, 428.0],
    ["M9", 256.08, 452.0], ["M9", 256.08, 456.0], ["M9", 256.08, 460.0], ["M9", 256.08, 464.0], ["M9", 256.08, 468.0],
    ["M9", 256.08, 492.0], ["M9", 256.08, 496.0], ["M9", 256.08, 500.0], ["M9", 256.08, 504.0], ["M9", 256.08, 508.0],
    ["M9", 296.08, 12.0], ["M9", 296.08, 16.0], ["M9", 296.08, 20.0], ["M9", 296.08, 24.0], ["M9", 296.08, 28.0],
    ["M9", 296.08, 52.0], ["M9", 296.08, 56.0], ["M9", 296.08, 60.0], ["M9", 296.08, 64.0], ["M9", 296.08, 68.0],
    ["M9", 296.08, 92.0], ["M9", 296.08, 96.0], ["M9", 296.08, 100.0], ["M9", 296.08, 104.0], ["M9", 296.08, 108.0],
    ["M9", 296.08, 132.0], ["M9", 296.08, 136.0], ["M9", 296.08, 140.0], ["M9", 296.08, 144.0], ["M9", 296.08, 148.0],
    ["M9", 296.08, 172.0], ["M9", 296.08, 176.0], ["M9", 296.08, 180.0], ["M9", 296.08, 184.0], ["M9", 296.08, 188.0],
    ["M9", 296.08, 212.0], ["M9", 296.08, 216.0], ["M9", 296.08, 220.0], ["M9", 296.08, 224.0], ["M9", 296.08, 228.0],
    ["M9", 296.08, 252.0], ["M9", 296.08, 256.0], ["M9", 296.08, 260.0], ["M9", 296.08, 264.0], ["M9", 296.08, 268.0],
    ["M9", 296.08, 292.0], ["M9", 296.08, 296.0], ["M9", 296.08, 300.0], ["M9", 296.08, 304.0], ["M9", 296.08, 308.0],
    ["M9", 296.08, 332.0], ["M9", 296.08, 336.0], ["M9", 296.08, 340.0], ["M9", 296.08, 344.0], ["M9", 296.08, 348.0],
    ["M9", 296.08, 372.0], ["M9", 296.08, 376.0], ["M9", 296.08, 380.0], ["M9", 296.08, 384.0], ["M9", 296.08, 388.0],
    ["M9", 296.08, 412.0], ["M9", 296.08, 416.0], ["M9", 296.08, 420.0], ["M9", 296.08, 424.0], ["M9", 296.08, 428.0],
    ["M9", 296.08, 452.0], ["M9", 296.08, 456.0], ["M9", 296.08, 460.0], ["M9", 296.08, 464.0], ["M9", 296.08, 468.0],
    ["M9", 296.08, 492.0], ["M9", 296.08, 496.0], ["M9", 296.08, 500.0], ["M9", 296.08, 504.0], ["M9", 296.08, 508.0],
]
sources.VSS = [
    ["M9", 26.08, 32.0], ["M9", 26.08, 36.0], ["M9", 26.08, 40.0], ["M9", 26.08, 44.0], ["M9", 26.08, 48.0],
    ["M9", 26.08, 72.0], ["M9", 26.08, 76.0], ["M9", 26.08, 80.0], ["M9", 26.08, 84.0], ["M9", 26.08, 88.0],
    ["M9", 26.08, 112.0], ["M9", 26.08, 116.0], ["M9", 26.08, 120.0], ["M9", 26.08, 124.0], ["M9", 26.08, 128.0],
    ["M9", 26.08, 152.0], ["M9", 26.08, 156.0], ["M9", 26.08, 160.0], ["M9", 26.08, 164.0], ["M9", 26.08, 168.0],
    ["M9", 26.08, 192.0], ["M9", 26.08, 196.0], ["M9", 26.08, 200.0], ["M9", 26.08, 204.0], ["M9", 26.08, 208.0],
    ["M9", 26.08, 232.0], ["M9", 26.08, 236.0], ["M9", 26.08, 240.0], ["M9", 26.08, 244.0], ["M9", 26.08, 248.0],
    ["M9", 26.08, 272.0], ["M9", 26.08, 276.0], ["M9", 26.08, 280.0], ["M9", 26.08, 284.0], ["M9", 26.08, 288.0],
    ["M9", 26.08, 312.0], ["M9", 26.08, 316.0], ["M9", 26.08, 320.0], ["M9", 26.08, 324.0], ["M9", 26.08, 328.0],
    ["M9", 26.08, 352.0], ["M9", 26.08, 356.0], ["M9", 26.08, 360.0], ["M9", 26.08, 364.0], ["M9", 26.08, 368.0],
    ["M9", 26.08, 392.0], ["M9", 26.08, 396.0], ["M9", 26.08, 400.0], ["M9", 26.08, 404.0], ["M9", 26.08, 408.0],
    ["M9", 26.08, 432.0], ["M9", 26.08, 436.0], ["M9", 26.08, 440.0], ["M9", 26.08, 444.0], ["M9", 26.08, 448.0],
    ["M9", 26.08, 472.0], ["M9", 26.08, 476.0], ["M9", 26.08, 480.0], ["M9", 26.08, 484.0], ["M9", 26.08, 488.0],
    ["M9", 26.08, 512.0], ["M9", 26.08, 516.0], ["M9", 26.08, 520.0], ["M9", 26.08, 524.0], ["M9", 26.08, 528.0],
    ["M9", 66.08, 32.0], ["M9", 66.08, 36.0], ["M9", 66.08, 40.0], ["M9", 66.08, 44.0], ["M9", 66.08, 48.0],
    ["M9", 66.08, 72.0], ["M9", 66.08, 76.0], ["M9", 66.08, 80.0], ["M9", 66.08, 84.0], ["M9", 66.08, 88.0],
    ["M9", 66.08, 112.0], ["M9", 66.08, 116.0], ["M9", 66.08, 120.0], ["M9", 66.08, 124.0], ["M9", 66.08, 128.0],
    ["M9", 66.08, 152.0], ["M9", 66.08, 156.0], ["M9", 66.08, 160.0], ["M9", 66.08, 164.0], ["M9", 66.08, 168.0],
    ["M9", 66.08, 192.0], ["M9", 66.08, 196.0], ["M9", 66.08, 200.0], ["M9", 66.08, 204.0], ["M9", 66.08, 208.0],
    ["M9", 66.08, 232.0], ["M9", 66.08, 236.0], ["M9", 66.08, 240.0], ["M9", 66.08, 244.0], ["M9", 66.08, 248.0],
    ["M9", 66.08, 272.0], ["M9", 66.08, 276.0], ["M9", 66.08, 280.0], ["M9", 66.08, 284.0], ["M9", 66.08, 288.0],
    ["M9", 66.08, 312.0], ["M9", 66.08, 316.0], ["M9", 66.08, 320.0], ["M9", 66.08, 324.0], ["M9", 66.08, 328.0],
    ["M9", 66.08, 352.0], ["M9", 66.08, 356.0], ["M9", 66.08, 360.0], ["M9", 66.08, 364.0], ["M9", 66.08, 368.0],
    ["M9", 66.08, 392.0], ["M9", 66.08, 396.0], ["M9", 66.08, 400.0], ["M9", 66.08, 404.0], ["M9", 66.08, 408.0],
    ["M9", 66.08, 432.0], ["M9", 66.08, 436.0], ["M9", 66.08, 440.0], ["M9", 66.08, 444.0], ["M9", 66.08, 448.0],
    ["M9", 66.08, 472.0], ["M9", 66.08, 476.0], ["M9", 66.08, 480.0], ["M9", 66.08, 484.0], ["M9", 66.08, 488.0],
    ["M9", 66.08, 512.0], ["M9", 66.08, 516.0], ["M9", 66.08, 520.0], ["M9", 66.08, 524.0], ["M9", 66.08, 528.0],
    ["M9", 106.08, 32.0], ["M9", 106.08, 36.0], ["M9", 106.08, 40.0], ["M9", 106.08, 44.0], ["M9", 106.08, 48.0],
    ["M9", 106.08, 72.0], ["M9", 106.08, 76.0], ["M9", 106.08, 80.0], ["M9", 106.08, 84.0], ["M9", 106.08, 88.0],
    ["M9", 106.08, 112.0], ["M9", 106.08, 116.0], ["M9", 106.08, 120.0], ["M9", 106.08, 124.0], ["M9", 106.08, 128.0],
    ["M9", 106.08, 152.0], ["M9", 106.08, 156.0], ["M9", 106.08, 160.0], ["M9", 106.08, 164.0], ["M9", 106.08, 168.0],
    ["M9", 106.08, 192.0], ["M9", 106.08, 196.0], ["M9", 106.08, 200.0], ["M9", 106.08, 204.0], ["M9", 106.08, 208.0],
    ["M9", 106.08, 232.0], ["M9", 106.08, 236.0], ["M9", 106.08, 240.0], ["M9", 106.08, 244.0], ["M9", 106.08, 248.0],
    ["M9", 106.08, 272.0], ["M9", 106.08, 276.0], ["M9", 106.08, 280.0], ["M9", 106.08, 284.0], ["M9", 106.08, 288.0],
    ["M9", 106.08, 312.0], ["M9", 106.08, 316.0], ["M9", 106.08, 320.0], ["M9", 106.08, 324.0], ["M9", 106.08, 328.0],
    ["M9", 106.08, 352.0], ["M9", 106.08, 356.0], ["M9", 106.08, 360.0], ["M9", 106.08, 364.0], ["M9", 106.08, 368.0],
    ["M9", 106.08, 392.0], ["M9", 106.08, 396.0], ["M9", 106.08, 400.0], ["M9", 106.08, 404.0], ["M9", 106.08, 408.0],
    ["M9", 106.08, 432.0], ["M9", 106.08, 436.0], ["M9", 106.08, 440.0], ["M9", 106.08, 444.0], ["M9", 106.08, 448.0],
    ["M9", 106.08, 472.0], ["M9", 106.08, 476.0], ["M9", 106.08, 480.0], ["M9", 106.08, 484.0], ["M9", 106.08, 488.0],
    ["M9", 106.08, 512.0], ["M9", 106.08, 516.0], ["M9", 106.08, 520.0], ["M9", 106.08, 524.0], ["M9", 106.08, 528.0],
    ["M9", 146.08, 32.0], ["M9", 146.08, 36.0], ["M9", 146.08, 40.0], ["M9", 146.08, 44.0], ["M9", 146.08, 48.0],
    ["M9", 146.08, 72.0], ["M9", 146.08, 76.0], ["M9", 146.08, 80.0], ["M9", 146.08, 84.0], ["M9", 146.08, 88.0],
    ["M9", 146.08, 112.0], ["M9", 146.08, 116.0], ["M9", 146.08, 120.0], ["M9", 146.08, 124.0], ["M9", 146.08, 128.0],
    ["M9", 146.08, 152.0], ["M9", 146.08, 156.0], ["M9", 146.08, 160.0], ["M9", 146.08, 164.0], ["M9", 146.08, 168.0],
    ["M9", 146.08, 192.0], ["M9", 146.08, 196.0], ["M9", 146.08, 200.0], ["M9", 146.08, 204.0], ["M9", 146.08, 208.0],
    ["M9", 146.08, 232.0], ["M9", 146.08, 236.0], ["M9", 146.08, 240.0], ["M9", 146.08, 244.0], ["M9", 146.08, 248.0],
    ["M9", 146.08, 272.0], ["M9", 146.08, 276.0], ["M9", 146.08, 280.0], ["M9", 146.08, 284.0], ["M9", 146.08, 288.0],
    ["M9", 146.08, 312.0], ["M9", 146.08, 316.0], ["M9", 146.08, 320.0], ["M9", 146.08, 324.0], ["M9", 146.08, 328.0],
    ["M9", 146.08, 352.0], ["M9", 146.08, 356.0], ["M9", 146.08, 360.0], ["M9", 146.08, 364.0], ["M9", 146.08, 368.0],
    ["M9", 146.08, 392.0], ["M9", 146.08, 396.0], ["M9", 146.08, 400.0], ["M9", 146.08, 404.0], ["M9", 146.08, 408.0],
    ["M9", 146.08, 432.0], ["M9", 146.08, 436.0], ["M9", 146.08, 440.0], ["M9", 146.08, 444.0], ["M9", 146.08, 448.0],
    ["M9", 146.08, 472.0], ["M9", 146.08, 476.0], ["M9", 146.08, 480.0], ["M9", 146.08, 484.0], ["M9", 146.08, 488.0],
    ["M9", 146.08, 512.0], ["M9", 146.08, 516.0], ["M9", 146.08, 520.0], ["M9", 146.08, 524.0], ["M9", 146.08, 528.0],
    ["M9", 186.08, 32.0], ["M9", 186.08, 36.0], ["M9", 186.08, 40.0], ["M9", 186.08, 44.0], ["M9", 186.08, 48.0],
    ["M9", 186.08, 72.0], ["M9", 186.08, 76.0], ["M9", 186.08, 80.0], ["M9", 186.08, 84.0], ["M9", 186.08, 88.0],
    ["M9", 186.08, 112.0], ["M9", 186.08, 116.0], ["M9", 186.08, 120.0], ["M9", 186.08, 124.0], ["M9", 186.08, 128.0],
    ["M9", 186.08, 152.0], ["M9", 186.08, 156.0], ["M9", 186.08, 160.0], ["M9", 186.08, 164.0], ["M9", 186.08, 168.0],
    ["M9", 186.08, 192.0], ["M9", 186.08, 196.0], ["M9", 186.08, 200.0], ["M9", 186.08, 204.0], ["M9", 186.08, 208.0],
    ["M9", 186.08, 232.0], ["M9", 186.08, 236.0], ["M9", 186.08, 240.0], ["M9", 186.08, 244.0], ["M9", 186.08, 248.0],
    ["M9", 186.08, 272.0], ["M9", 186.08, 276.0], ["M9", 186.08, 280.0], ["M9", 186.08, 284.0], ["M9", 186.08, 288.0],
    ["M9", 186.08, 312.0], ["M9", 186.08, 316.0], ["M9", 186.08, 320.0], ["M9", 186.08, 324.0], ["M9", 186.08, 328.0],
    ["M9", 186.08, 352.0], ["M9", 186.08, 356.0], ["M9", 186.08, 360.0], ["M9", 186.08, 364.0], ["M9", 186.08, 368.0],
    ["M9", 186.08, 392.0], ["M9", 186.08, 396.0], ["M9", 186.08, 400.0], ["M9", 186.08, 404.0], ["M9", 186.08, 408.0],
    ["M9", 186.08, 432.0], ["M9", 186.08, 436.0], ["M9", 186.08, 440.0], ["M9", 186.08, 444.0], ["M9", 186.08, 448.0],
    ["M9", 186.08, 472.0], ["M9", 186.08, 476.0], ["M9", 186.08, 480.0], ["M9", 186.08, 484.0], ["M9", 186.08, 488.0],
    ["M9", 186.08, 512.0], ["M9", 186.08, 516.0], ["M9", 186.08, 520.0], ["M9", 186.08, 524.0], ["M9", 186.08, 528.0],
    ["M9", 226.08, 32.0], ["M9", 226.08, 36.0], ["M9", 226.08, 40.0], ["M9", 226.08, 44.0], ["M9", 226.08, 48.0],
    ["M9", 226.08, 72.0], ["M9", 226.08, 76.0], ["M9", 226.08, 80.0], ["M9", 226.08, 84.0], ["M9", 226.08, 88.0],
    ["M9", 226.08, 112.0], ["M9", 226.08, 116.0], ["M9", 226.08, 120.0], ["M9", 226.08, 124.0], ["M9", 226.08, 128.0],
    ["M9", 226.08, 152.0], ["M9", 226.08, 156.0], ["M9", 226.08, 160.0], ["M9", 226.08, 164.0], ["M9", 226.08, 168.0],
    ["M9", 226.08, 192.0], ["M9", 226.08, 196.0], ["M9", 226.08, 200.0], ["M9", 226.08, 204.0], ["M9", 226.08, 208.0],
    ["M9", 226.08, 232.0], ["M9", 226.08, 236.0], ["M9", 226.08, 240.0], ["M9", 226.08, 244.0], ["M9", 226.08, 248.0],
    ["M9", 226.08, 272.0], ["M9", 226.08, 276.0], ["M9", 226.08, 280.0], ["M9", 226.08, 284.0], ["M9", 226.08, 288.0],
    ["M9", 226.08, 312.0], ["M9", 226.08, 316.0], ["M9", 226.08, 320.0], ["M9", 226.08, 324.0], ["M9", 226.08, 328.0],
    ["M9", 226.08, 352.0], ["M9", 226.08, 356.0], ["M9", 226.08, 360.0], ["M9", 226.08, 364.0], ["M9", 226.08, 368.0],
    ["M9", 226.08, 392.0], ["M9", 226.08, 396.0], ["M9", 226.08, 400.0], ["M9", 226.08, 404.0], ["M9", 226.08, 408.0],
    ["M9", 226.08, 432.0], ["M9", 226.08, 436.0], ["M9", 226.08, 440.0], ["M9", 226.08, 444.0], ["M9", 226.08, 448.0],
    ["M9", 226.08, 472.0], ["M9", 226.08, 476.0], ["M9", 226.08, 480.0], ["M9", 226.08, 484.0], ["M9", 226.08, 488.0],
    ["M9", 226.08, 512.0], ["M9", 226.08, 516.0], ["M9", 226.08, 520.0], ["M9", 226.08, 524.0], ["M9", 226.08, 528.0],
    ["M9", 266.08, 32.0], ["M9", 266.08, 36.0], ["M9", 266.08, 40.0], ["M9", 266.08, 44.0], ["M9", 266.08, 48.0],
    ["M9", 266.08, 72.0], ["M9", 266.08, 76.0], ["M9", 266.08, 80.0], ["M9", 266.08, 84.0], ["M9", 266.08, 88.0],
    ["M9", 266.08, 112.0], ["M9", 266.08, 116.0], ["M9", 266.08, 120.0], ["M9", 266.08, 124.0], ["M9", 266.08, 128.0],
    ["M9", 266.08, 152.0], ["M9", 266.08, 156.0], ["M9", 266.08, 160.0], ["M9", 266.08, 164.0], ["M9", 266.08, 168.0],
    ["M9", 266.08, 192.0], ["M9", 266.08, 196.0], ["M9", 266.08, 200.0], ["M9", 266.08, 204.0], ["M9", 266.08, 208.0],
    ["M9", 266.08, 232.0], ["M9", 266.08, 236.0], ["M9", 266.08, 240.0], ["M9", 266.08, 244.0], ["M9", 266.08, 248.0],
    ["M9", 266.08, 272.0], ["M9", 266.08, 276.0], ["M9", 266.08, 280.0], ["M9", 266.08, 284.0], ["M9", 266.08, 288.0],
    ["M9", 266.08, 312.0], ["M9", 266.08, 316.0], ["M9", 266.08, 320.0], ["M9", 266.08, 324.0], ["M9", 266.08, 328.0],
    ["M9", 266.08, 352.0], ["M9", 266.08, 356.0], ["M9", 266.08, 360.0], ["M9", 266.08, 364.0], ["M9", 266.08, 368.0],
    ["M9", 266.08, 392.0], ["M9", 266.08, 396.0], ["M9", 266.08, 400.0], ["M9", 266.08, 404.0], ["M9", 266.08, 408.0],
    ["M9", 266.08, 432.0], ["M9", 266.08, 436.0], ["M9", 266.08, 440.0], ["M9", 266.08, 444.0], ["M9", 266.08, 448.0],
    ["M9", 266.08, 472.0], ["M9", 266.08, 476.0], ["M9", 266.08, 480.0], ["M9", 266.08, 484.0], ["M9", 266.08, 488.0],
    ["M9", 266.08, 512.0], ["M9", 266.08, 516.0], ["M9", 266.08, 520.0], ["M9", 266.08, 524.0], ["M9", 266.08, 528.0],
    ["M9", 306.08, 32.0], ["M9", 306.08, 36.0], ["M9", 306.08, 40.0], ["M9", 306.08, 44.0], ["M9", 306.08, 48.0],
    ["M9", 306.08, 72.0], ["M9", 306.08, 76.0], ["M9", 306.08, 80.0], ["M9", 306.08, 84.0], ["M9", 306.08, 88.0],
    ["M9", 306.08, 112.0], ["M9", 306.08, 116.0], ["M9", 306.08, 120.0], ["M9", 306.08, 124.0], ["M9", 306.08, 128.0],
    ["M9", 306.08, 152.0], ["M9", 306.08, 156.0], ["M9", 306.08, 160.0], ["M9", 306.08, 164.0], ["M9", 306.08, 168.0],
    ["M9", 306.08, 192.0], ["M9", 306.08, 196.0], ["M9", 306.08, 200.0], ["M9", 306.08, 204.0], ["M9", 306.08, 208.0],
    ["M9", 306.08, 232.0], ["M9", 306.08, 236.0], ["M9", 306.08, 240.0], ["M9", 306.08, 244.0], ["M9", 306.08, 248.0],
    ["M9", 306.08, 272.0], ["M9", 306.08, 276.0], ["M9", 306.08, 280.0], ["M9", 306.08, 284.0], ["M9", 306.08, 288.0],
    ["M9", 306.08, 312.0], ["M9", 306.08, 316.0], ["M9", 306.08, 320.0], ["M9", 306.08, 324.0], ["M9", 306.08, 328.0],
    ["M9", 306.08, 352.0], ["M9", 306.08, 356.0], ["M9", 306.08, 360.0], ["M9", 306.08, 364.0], ["M9", 306.08, 368.0],
    ["M9", 306.08, 392.0], ["M9", 306.08, 396.0], ["M9", 306.08, 400.0], ["M9", 306.08, 404.0], ["M9", 306.08, 408.0],
    ["M9", 306.08, 432.0], ["M9", 306.08, 436.0], ["M9", 306.08, 440.0], ["M9", 306.08, 444.0], ["M9", 306.08, 448.0],
    ["M9", 306.08, 472.0], ["M9", 306.08, 476.0], ["M9", 306.08, 480.0], ["M9", 306.08, 484.0], ["M9", 306.08, 488.0],
    ["M9", 306.08, 512.0], ["M9", 306.08, 516.0], ["M9", 306.08, 520.0], ["M9", 306.08, 524.0], ["M9", 306.08, 528.0],
]
