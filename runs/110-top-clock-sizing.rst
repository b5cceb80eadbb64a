Run 110: the top's tree drivers sized to eight tenths of the limit
==================================================================

Run 109 left one clock-network pin over the 74 ps limit on sign-off's SS parasitics (79.3 ps at
``clkbuf_leaf_0_clk/A``), where the flow's own extraction read under 67 ps. The ECO stage now
sizes a tree driver up the buffer list (to BUFx24 at most) while its loads see more than eight
tenths of the limit on the extracted wires, and then runs one more repair round, since the earlier
branches take some setup slack (commit 4cffe42). The top was rebuilt from the tree stage on.

::

    5_1_grt: clock slew worst 96.9 ps at clkbuf_leaf_28_clk/A, 18 pins over 74.0 ps
    5_3_eco: hold WNS 10.6 ps, TNS 0.0 ps
    5_3_eco: clock slew worst 71.2 ps at clkbuf_sram_2/A, 0 pins over 74.0 ps
    6_final: setup WNS 21.3 ps, TNS 0.0 ps

The global-route figure is the tree stage's estimate before the sizing. Sign-off's parasitics
(``signoff run signoff/mocoa_fe.toml --only parasitics``) and the flat clock-slew check of both
levels (``make clock-slew-top`` on them and on the tile's own run) then gave:

::

    clock slew func SS: 90910 clock network pins, worst 73.7 ps at clkbuf_sram_2/A; 0 over the limit of 74.0 ps
    clock slew func TT: 90910 clock network pins, worst 68.9 ps at clkbuf_sram_2/A; 0 over the limit of 74.0 ps
    clock slew func FF: 90910 clock network pins, worst 67.2 ps at clkbuf_sram_2/A; 0 over the limit of 74.0 ps
    clock slew shift SS: 90910 clock network pins, worst 73.7 ps at clkbuf_sram_2/A; 0 over the limit of 74.0 ps

====================================== ============ ============
figure                                 run 109      run 110
====================================== ============ ============
flow setup WNS (func, SS)              +16.2 ps     +21.3 ps
clock-network slew, flat, SS           79.3 ps      73.7 ps
worst pin                              leaf input   SRAM buffer input
====================================== ============ ============

The worst pin is now the input of the east strip's SRAM clock buffer ``clkbuf_sram_2``, 134 um
from its driver ``clkbuf_12_7__f_clk``, which is already a BUFx24. It passes by 0.3 ps. Giving
it margin needs the SRAM buffer's branch split or driven from a nearer net, which we did not do.

A whole sign-off of this layout was started with ``--record`` while two checks of the late-change
revision ran beside it; the machine ran out of memory and stopped it and one of the others after
30 minutes. Every check that had finished passed: lock, size, structure, design, bench (16 of 16),
crossings (6 of 6), coverage, equiv, rtl, placement, grid, gatesim (24 of 24), power and macros.
The whole sign-off of this layout is the clean-checkout run 300. Sign-off runs go one at a time
from here on.
