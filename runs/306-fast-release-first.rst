Run 306: the grade's first release build, stopped
=================================================

``make -k signoff-fast SIGNOFF_FLAGS=--record`` from a clean clone at commit 2aec5fc, with an
empty build folder and an empty HOME, started at 12:39. It rebuilt release 1.0's base tile and
top (6_final at +22.2 ps and +21.3 ps in the flow, as in 1.0), the grade's tile and top (6_final
at +30.6 ps and -29.9 ps), and ran the two whole sign-off runs. It was stopped at 14:05, while the
top's views were written and its ir and routing checks were still running, because the top's
sign-off had shown two failures that were not listed (below). The build of each layout equals
the development builds of runs 303 and 305.

The grade's tile gave SIGNOFF PASS (28 checks passed), with the figures of run 303: setup
+29.5 ps at SS and hold +10.1 ps at FF in the functional mode, and 1.0's outline and pins.

The grade's top failed on checks beyond the listed setup miss::

    FAIL  bench        15 of 16 items passed, 284 s
            fail run/test=reset_short,seed=11: BENCH FAIL (1 errors), after: [7979.994 ns] ERROR 3006
            reads d7277c06 after a write across a 11.1 ns rst_n pulse at 10.8 ns (status 1), expected 0
    ERROR coverage     1 of 2 items passed, 261 s
    ERROR mutants      0 of 1 items passed, 804 s
    FAIL  gatesim      22 of 24 items passed, 892 s
    FAIL  equiv        5 of 6 items passed, 686 s
            fail macros: 32 of 2145 macro inputs differ from the synthesised netlist: u_tile3/scan_in[0],
            u_tile3/scan_in[1], u_tile3/scan_in[2], u_tile3/scan_in[3], u_tile3/scan_in[4] and 27 more
    OPEN  slack        38 of 39 items passed, 1683 s

Every other check that finished passed: size, structure, design, placement, crossings, frozen,
grid, macros, parasitics, electrical, corners, power, exceptions, constrained, clocks and sdc.
The routing check and the VSS drop were cut off by the stop (exit -15); VDD read 3.625%, under
the grade's 'tool:' row.

The bench failure
-----------------

The top's bench runs at the design's period, so the grade runs it at 666.7 ps. Its run
reset_short with seed 11 found a fault of the RTL: a ring write across an 11.1 ns rst_n pulse was
answered with status 1 and yet performed after the pulse. The ring side sees the clk side's
reset only through two ring_clk flops, so a pulse of 10 to 14 ns is over on the clk side before
the ring side learns of it. cfg_master leaves ARM once the request line is low, which it is only
because the ring side has not yet raised it; the ring side then raises it on its late view of the
reset, and aborts one ring cycle later with status 1, while the clk side has already accepted
the request and performs the write. The interface note says that an access in flight across a
pulse is never performed after it.

A sweep of reset_short outside sign-off, with sign-off's own Verilator commands on a copy of the
RTL and bench, gives:

=================== ===== =============
period              seeds failing runs
=================== ===== =============
740.7 ps (1.0)      200   56
666.7 ps (grade)    200   51
=================== ===== =============

The fault is in release 1.0's RTL as well; run 301's draw of seeds (seed 11 at 740.7 ps) missed
it. On a copy of the RTL, cfg_master taking no request for 64 clk cycles after reset makes all
200 seeds and all twelve sign-off runs pass at both periods. The RTL is not changed in this job,
so the bench run, the coverage and mutant runs that need every bench run to pass, and the two
netlist simulations of the same run stand in ``signoff/pending`` with this cause and fix.

The equivalence failure
-----------------------

The grade's scan segments stood ahead of the tile chains, so each tile's scan_in pins were driven
by a segment's last flop instead of by the port. Sign-off's equivalence check compares a block's
inputs with the synthesized netlist's, and [[inserted]] names only ports: in a separate
``--only equiv`` run an entry for the tiles' pins was refused ("matches no port of the final
netlist"). The segments now follow the tile
chains (commit 8f52e17): each runs from the tile's scan_out pin to the port, so the tiles' scan
inputs stay on their ports, and the top's chains hold 1,821 to 1,860 flops. On the scan stage's
netlist the tracer found all 37 chains and the shift simulation passed on all of them.

The release build was then started again (runs 308 and 309).
