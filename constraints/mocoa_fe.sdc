# MODE
# Sign-off sets SIGNOFF_MODE to func or shift. The layout flow sets none and runs the functional
# clocks with scan_en free, so that shift paths get hold repair too.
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
    set ring_period 5000.0
} else {
    set clk_period $func_period
    set ring_period 10000.0
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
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
    # Scan is idle in functional use: scan_en is held at 0.
    set_case_analysis 0 [get_ports scan_en]
}
if {$mode ne "shift"} {
    # test_mode is 0 in functional use. The layout flow holds it too, since its reset bypass
    # would else tie the clk input delay to the ring outputs through ring_if's reset.
    set_case_analysis 0 [get_ports test_mode]
}
if {$mode eq "shift"} {
    # Shift holds both test controls at 1 and both resets inactive.
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 1 [get_ports rst_n]
    set_case_analysis 1 [get_ports ring_rst_n]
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
set clk_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# Chains 0 to 35 shift on clk and chain 36 on ring_clk.
set scan_clk_in_names {}
set scan_clk_out_names {}
for {set chain 0} {$chain < 36} {incr chain} {
    lappend scan_clk_in_names "scan_in\[$chain\]"
    lappend scan_clk_out_names "scan_out\[$chain\]"
}
set scan_clk_inputs [get_ports $scan_clk_in_names]
set scan_clk_outputs [get_ports $scan_clk_out_names]
set scan_ring_input [get_ports {scan_in[36]}]
set scan_ring_output [get_ports {scan_out[36]}]

if {$mode eq "shift"} {
    set clk_inputs [concat [get_ports {pos_data* pos_valid force_ready scan_en test_mode rst_n}] $scan_clk_inputs]
    set clk_outputs [concat [get_ports {pos_credit force_data* force_valid}] $scan_clk_outputs]
    set ring_inputs [concat [get_ports {ring_in_* ring_rst_n}] $scan_ring_input]
    set ring_outputs [concat [get_ports {ring_out_*}] $scan_ring_output]
    set_input_delay {*}$clk_outside -max 1500.0 $clk_inputs
    set_input_delay {*}$clk_outside -min 0.0 $clk_inputs
    set_output_delay {*}$clk_outside -max 1500.0 $clk_outputs
    set_output_delay {*}$clk_outside -min 0.0 $clk_outputs
    set_input_delay {*}$ring_outside -max 1500.0 $ring_inputs
    set_input_delay {*}$ring_outside -min 0.0 $ring_inputs
    set_output_delay {*}$ring_outside -max 1500.0 $ring_outputs
    set_output_delay {*}$ring_outside -min 0.0 $ring_outputs
} else {
    # position link, west
    set_input_delay {*}$clk_outside -max 330.0 [get_ports {pos_data* pos_valid}]
    set_input_delay {*}$clk_outside -min 0.0 [get_ports {pos_data* pos_valid}]
    set_output_delay {*}$clk_outside -max 330.0 [get_ports pos_credit]
    set_output_delay {*}$clk_outside -min 0.0 [get_ports pos_credit]

    # force stream, east
    set_output_delay {*}$clk_outside -max 370.0 [get_ports {force_data* force_valid}]
    set_output_delay {*}$clk_outside -min 0.0 [get_ports {force_data* force_valid}]
    set_input_delay {*}$clk_outside -max 370.0 [get_ports force_ready]
    set_input_delay {*}$clk_outside -min 0.0 [get_ports force_ready]

    # register ring, north
    set_input_delay {*}$ring_outside -max 4000.0 [get_ports {ring_in_*}]
    set_input_delay {*}$ring_outside -min 0.0 [get_ports {ring_in_*}]
    set_output_delay {*}$ring_outside -max 4000.0 [get_ports {ring_out_*}]
    set_output_delay {*}$ring_outside -min 0.0 [get_ports {ring_out_*}]

    # Test ports carry no functional data. In functional use they are held to 150 ps, as the
    # tile ports are, so that their paths stay timed.
    set_input_delay {*}$clk_outside -max 150.0 [concat [get_ports {scan_en test_mode}] $scan_clk_inputs]
    set_input_delay {*}$clk_outside -min 0.0 [concat [get_ports {scan_en test_mode}] $scan_clk_inputs]
    set_output_delay {*}$clk_outside -max 150.0 $scan_clk_outputs
    set_output_delay {*}$clk_outside -min 0.0 $scan_clk_outputs
    set_input_delay {*}$ring_outside -max 150.0 $scan_ring_input
    set_input_delay {*}$ring_outside -min 0.0 $scan_ring_input
    set_output_delay {*}$ring_outside -max 150.0 $scan_ring_output
    set_output_delay {*}$ring_outside -min 0.0 $scan_ring_output

    # ASYNCHRONOUS RESETS
    # Both resets are asynchronous at the ports and enter only their reset synchronizers,
    # so each is bounded by one period of its own clock and has no hold check.
    set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
    set_false_path -hold -from [get_ports rst_n]
    set_max_delay $ring_period -ignore_clock_latency -from [get_ports ring_rst_n]
    set_false_path -hold -from [get_ports ring_rst_n]
}

# CLOCK CROSSINGS
# ring_if crosses between clk and ring_clk through two-flop synchronizers and handshake-held
# registers. Every such path is bounded by one clk period, whatever the clock latencies, and
# has no hold check, since the two clocks keep no phase.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
