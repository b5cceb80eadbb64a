Run 007: the tile's tree built to the clock-path transition limit
=================================================================

Both constraints now hold every clock-network pin to 74 ps (set_max_transition -clock_path, a
tenth of the clk period; derived in the plan). Measured flat on run 006's layout with sign-off's
SS parasitics, the tile's tree reached 83.9 ps on the inputs of the pipelines' leaf buffers
(clkbuf_leaf_0_g_pipe_0__u_pipe__1512_/A), and 12 of its pins were over 70 ps. The tree builder
aims its slew at the register clock pins only, so the aim went from 60 to 40 ps. Judged at the
tree stage and then routed in a scratch folder before the real run:

======================================== ============ ============
figure                                   aim 60 ps    aim 40 ps
======================================== ============ ============
clock-network slew, routed, flow's SS    82.2 ps      62.6 ps (trial on run 006's placement)
setup WNS after detailed route           34.0 ps      31.9 ps
======================================== ============ ============

The tile was then rebuilt from synthesis (the synthesis inputs changed only in the reset
synchronizer's file, which the tile does not use; the netlist is the same, 61,492 cells) and
signed off whole at 693ea1d's flow. The layout did not change when later commits touched the
flow's shared procedures: the rebuilt 6_final.def is byte-equal to the one signed off.

::

    SIGNOFF PASS mocoa_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    slack setup/func/SS 0.036645 ns, g_pipe[0].u_pipe.u_squares.partial_rows[100] to ...r2_q[25]
    slack hold/func/FF 0.010114 ns, ld_data_q[25] to ld_data_q[17]/SI
    clocks port_skew/func/SS/clk 0.017687 ns (at most 0.037035)
    clocks slew/func/TT 29.414 ps (at most 60)
    ir drop/VSS 0.20443 % (at most 0.5)

================================ ============= =============
figure                           run 006       run 007
================================ ============= =============
setup WNS (func, SS)             +34.0 ps      +36.6 ps
hold WNS (FF)                    +9.2 ps       +10.1 ps
clock insertion at SS            310 ps        356 ps
port skew, SS                    17.2 ps       17.7 ps
register clock-pin slew, TT      44.8 ps       29.4 ps
clock-network slew, flow's SS    82.2 ps       49.1 ps
static drop, worst rail          0.30%         0.20%
power                            72.1 mW       73.0 mW
placed cells                     76,769        78,344
================================ ============= =============

The tighter aim costs about 46 ps of insertion and 1,600 cells of tree; the top's tree takes the
later tile clock pins from the tile's timing views. The sign-off run used the benches as they
stood at 693ea1d; the benches changed afterwards (more runs), and the clean-checkout run of
make signoff repeats this sign-off with them.
