# MODE
# Sign-off sets SIGNOFF_MODE to func or shift. The layout flow sets none and runs the functional
# clocks with scan_en and test_mode free, so that shift paths get hold repair too.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} { set mode $::env(SIGNOFF_MODE) }
if {[info exists ::SIGNOFF_MODE]} { set mode $::SIGNOFF_MODE }

# CLOCKS
# ASAP7 times are in ps and loads in fF. The functional clk period is 740.7 ps (1.35 GHz); a
# speed grade names its own in MOCOA_PERIOD_PS, which the layout flow takes from the environment
# and sign-off from the mode's variables (666.7 ps for the 1.5 GHz grade).
set func_period 740.7
if {[info exists ::env(MOCOA_PERIOD_PS)]} { set func_period $::env(MOCOA_PERIOD_PS) }
if {[info exists ::MOCOA_PERIOD_PS]} { set func_period $::MOCOA_PERIOD_PS }
if {$mode eq "shift"} {
    set clk_period 5000.0
} else {
    set clk_period $func_period
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 22.0 [all_clocks]
set_clock_uncertainty -hold 8.0 [all_clocks]

# CLOCK TRANSITION
# Every pin of the clock network, tree buffers and gates included, is held to a tenth of the
# functional clk period, in whole ps, at every corner (derived in the plan): 74 ps at 1.35 GHz
# and 66 ps at 1.5 GHz.
set clock_path_transition [expr {floor($func_period / 10.0)}]
set_max_transition -clock_path $clock_path_transition [all_clocks]

# MODES
if {$mode eq "func"} {
    # Scan is idle in functional use: scan_en and test_mode are held at 0.
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
}
if {$mode eq "shift"} {
    # Shift holds both test controls at 1 and the tile reset inactive.
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 1 [get_ports rst_n]
}

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAMs have a typical view only, so their arcs carry 10% either way at every corner.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x*]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5.0 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set inputs [get_ports {rst_n ld_* cmd_valid cmd_data* cfg_valid cfg_write cfg_addr* cfg_wdata* drn_credit scan_en test_mode scan_in*}]
set outputs [get_ports {cmd_credit cfg_ack cfg_rdata* drn_valid drn_data* scan_out*}]

if {$mode eq "shift"} {
    set_input_delay {*}$outside -max 1500.0 $inputs
    set_input_delay {*}$outside -min 0.0 $inputs
    set_output_delay {*}$outside -max 1500.0 $outputs
    set_output_delay {*}$outside -min 0.0 $outputs
} else {
    # Each tile port meets a register of the top beside the tile edge: 150 ps covers that
    # register's clock-to-output or setup, a buffer and the channel wire, and 30 ps of skew.
    set_input_delay {*}$outside -max 150.0 $inputs
    set_input_delay {*}$outside -min 0.0 $inputs
    set_output_delay {*}$outside -max 150.0 $outputs
    set_output_delay {*}$outside -min 0.0 $outputs
}
