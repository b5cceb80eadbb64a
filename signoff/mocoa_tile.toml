include = "signoff/mocoa_tile.limits.toml"
design = "designs/mocoa_tile.json"

[files]
synth = "build/mocoa_tile/synth/netlist.v"
def = "build/mocoa_tile/6_final.def"
gds = "build/mocoa_tile/6_final.gds"
# The hand-off views that the top uses, written by make views-tile from the same layout:
#   build/mocoa_tile/views/mocoa_tile.lef                  abstract
#   build/mocoa_tile/views/mocoa_tile_{slow,typical,fast}.lib   timing, one corner a session
#   build/mocoa_tile/views/mocoa_tile.sdc                  constraints behind the tree
#   build/mocoa_tile/6_final.spef                          parasitics
#   build/mocoa_tile/6_final_logic.v                       netlist without fill and taps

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

# STRUCTURE
[[allow]]
what = "unread_input"
names = [
    "cmd_data[0]", "cmd_data[1]", "cmd_data[2]", "cmd_data[3]", "cmd_data[4]", "cmd_data[5]", "cmd_data[6]", "cmd_data[7]",
    "cmd_data[8]", "cmd_data[9]", "cmd_data[10]", "cmd_data[11]", "cmd_data[12]", "cmd_data[13]", "cmd_data[14]", "cmd_data[15]",
    "cmd_data[16]", "cmd_data[17]", "cmd_data[18]", "cmd_data[19]", "cmd_data[20]", "cmd_data[21]", "cmd_data[22]", "cmd_data[23]",
    "cmd_data[24]", "cmd_data[25]", "cmd_data[26]", "cmd_data[27]", "cmd_data[28]", "cmd_data[29]", "cmd_data[30]", "cmd_data[31]",
    "cmd_data[32]", "cmd_data[33]", "cmd_data[34]", "cmd_data[35]", "cmd_data[36]", "cmd_data[37]", "cmd_data[38]", "cmd_data[39]",
    "cmd_data[40]", "cmd_data[41]", "cmd_data[42]", "cmd_data[43]",
]
reason = "command word bits 43:0 are reserved and the tile never reads them"

[[allow]]
what = "unread_input"
names = ["ld_data[104]", "ld_data[105]", "ld_data[106]", "ld_data[107]", "ld_data[108]"]
reason = "bits 108:104 of a record or coefficient word carry no field"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the tile has no reset synchronizer or test mux, so test_mode is read only at the top"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are stitched in the layout; functional use holds scan_en and test_mode at 0"

# FAULTS
# The pipelines' clock check is bound into pair_pipe, which sign-off's bench may not do, so the
# project's own RTL runs of the bench carry it. No port shows this mutant of pair_pipe.v:94.
[[fault]]
name = "pair_pipe_clock_enable"
patch = "tests/faults/pair_pipe_clock_enable.patch"
command = "make bench-rtl-tile"
says = "the pipeline clock ticked while the pipeline held no pair"
