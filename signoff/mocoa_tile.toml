include = ["signoff/mocoa_tile.limits.toml", "signoff/mocoa_tile.verification.toml"]
design = "designs/mocoa_tile.json"

[files]
synth = "build/mocoa_tile/synth/netlist.v"
def = "build/mocoa_tile/6_final.def"
gds = "build/mocoa_tile/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/mocoa_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mocoa_tile.sdc"]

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

# PORT BUDGETS
# Every tile port meets a register of the top beside the tile edge, which takes 150 ps of the
# cycle: its clock-to-output or setup, a buffer, the channel wire and 30 ps of skew.
[[timing.port]]
name = ["ld_*", "cmd_*", "cfg_*", "drn_*", "rst_n", "scan_en", "test_mode", "scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.15]
output_ns = [0.0, 0.15]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 1.5]
output_ns = [0.0, 1.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are stitched in the layout; functional use holds scan_en and test_mode at 0"
