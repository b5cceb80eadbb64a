Run 109: the top's tree built to the clock-path transition limit
=================================================================

Run 108's top tree reached 101 ps at TT, and more at SS, on the inputs of its upper buffers, and
neither constraint file limited clock-path transition then. Both now hold every clock-network pin
to 74 ps. The top's tree was rebuilt with buffers from BUFx4 to BUFx16f (root BUFx16f), a slew aim
of 50 ps, new buffers loaded to half of their limit, and BUFx8 for the SRAMs' own clock buffers.
After the tree is built, any tree buffer whose loads see more than 70 ps on the tree stage's
estimate is sized up, and on the routed design's extracted wires the ECO stage sizes up any tree
buffer whose loads see more than nine tenths of the limit.

The west strip's link input registers were moved to the mean arrival by the tree's structure
rather than by a buffer's generated name: the tree stage removes the lowest one-load buffer that
every register behind the pos_ ports shares. Routed, those registers came 42 ps after the mean at
SS with the buffer in place and 4 ps after it without.

``signoff run signoff/mocoa_fe.toml`` on the layout of commit 3716014 passed every check but two:

::

    PASS  crossings    6 of 6 (the reset synchronizers' bypass now of kit cells, commit b08eb41)
    PASS  slack        setup func SS +16.1 ps (pos_data[67] to its link register); hold FF +8.2 ps
    PASS  clocks       port skew 21.8 ps (window 37.0); clock-pin slew 38.4 ps at TT
    PASS  drc          0 violations
    OPEN  ir           drop/VDD 3.40%, drop/VSS 3.27% ('tool:' row, unchanged cause)
    FAIL  record       excepted_endpoints 362 against 380, wire_length 6.04e5 against 5.92e5 um

The record failed only because the tree changed; the figures were not recorded from this run,
since the next check failed. The flat clock-slew check (``make clock-slew-top``), which reads
both levels' netlists with sign-off's parasitics, found one pin over the limit:

::

    clock slew func SS: worst 79.3 ps at clkbuf_leaf_0_clk/A, 1 pin over 74.0 ps

The flow's own extraction read that branch net under 67 ps, so the sizing aim of nine tenths of
the limit left too little for sign-off's maximum-RC extraction at SS. The next run sizes the top's
tree drivers to eight tenths of the limit and follows the sizing with one more repair round, since
earlier branches take setup slack from some paths.

================================== ============ ============
figure                             run 108      run 109
================================== ============ ============
setup WNS (func, SS)               +20.1 ps     +16.1 ps
hold WNS (FF)                      +10.8 ps     +8.2 ps
port skew, SS                      29.9 ps      21.8 ps
register clock-pin slew, TT        40.2 ps      38.4 ps
clock-network slew, flat, SS       not limited  79.3 ps
power                              320.9 mW     325 mW
placed cells                       62,820       63,608
================================== ============ ============

Output setup to force_valid had +96.5 ps against the budget counted from the top's own registers,
so the port budgets needed no RTL change once the reference was stated in the interface note.
