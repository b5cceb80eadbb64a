Run 318: release run of the 1.5 GHz grade at release 1.3
========================================================

``make -k signoff-fast SIGNOFF_FLAGS=--record TILE_CPUS=0-7 TOP_CPUS=0-7`` from a clean clone of
main at commit c0daf42 with an empty build folder, alone on the machine, started at 07:39:50 and
ended at 10:13:36 (2 h 34 min) with exit 0, with no step by hand. It built release 1.0's base tile
and the base top, whose outline and pins the grade keeps, then the grade's tile and top from RTL to
GDS, ran the grade's two whole sign-off runs one after the other, wrote their hand-off views, proved
both final netlists equivalent to the RTL and ran every own check on the grade, with the seed sweep
beside it (6,800 of 6,800 runs pass, 52.2 minutes on cores 9-14). The clone's ``runs/signoff.csv``
gained the recorded figures of the grade's two levels, which are copied into main. With run 317's
``make signoff`` at the same commit, both release targets have now run at c0daf42, each from a clean
checkout and to its end. ``.ci/run`` on a clean clone of 043a960, the commit of this record, with
no HOME, passed in 1,776 s after the run had ended.

Layouts
-------

Every final DEF equals the earlier builds' by digest: the base tile f1fe1bfc... and base top
05d91320... (run 317), the grade's tile c150b23b... (release 1.1's) and the grade's top 3cdcd9fa...
(run 316, attempt 3, and run 317's second clone). The grade top's ECO stage sized 8 tree buffers and
repeated one load::

    5_2_route: clock slew worst 75.6 ps at clkbuf_leaf_2_clk/A, 7 pins over 66.0 ps
    5_3_eco: clock slew worst 63.1 ps at clkbuf_4_0_0_clk/A, 0 pins over 66.0 ps
    6_final: clock slew worst 63.1 ps at clkbuf_4_0_0_clk/A, 0 pins over 66.0 ps

Sign-off
--------

=============== ============ ==================================================================
level           verdict      figures
=============== ============ ==================================================================
mocoa_tile_fast SIGNOFF PASS setup +29.5 ps, hold +10.1 ps, power 77.8 mW, drop 0.18%
mocoa_fe_fast   SIGNOFF OPEN ir only ('tool:', 3.62% on VDD and 3.48% on VSS); setup +4.5 ps,
                             hold +10.1 ps, power 344.7 mW with the four tiles, levels passes
=============== ============ ==================================================================

::

    SIGNOFF PASS mocoa_tile_fast: 29 passed; not applicable: lock, antenna, rebuilt, levels, record
    SIGNOFF OPEN mocoa_fe_fast (not signed off): 28 passed; open: ir; not applicable: lock, antenna, rebuilt, faults, record

The drop row was tried again and read as in run 315: the solver draws each tile's current at one
node of each of the tile's M6 supply pins, on the tile's centre line::

    fail drop/VDD: 3.6249 % (at most 1.5), 25.4 mV at u_tile0 (157.086, 472.321)
    fail drop/VSS: 3.4813 % (at most 1.5), 24.4 mV at u_tile3 (157.086, 62.081)

Other figures of the top's run: clock latency 502.8 ps, register clock skew 52.0 ps, port registers
27.4 ps from the mean clock arrival (limit 33.3), register clock-pin slew 33.3 ps, 69,303 timed
endpoints, pipeline occupancy 0.982. Mutant survivors are as before: ``pair_issue.v:188`` and
``pair_pipe.v:94`` (control draw) in the tile, ``rr_arbiter.v:25`` in the top.

Own checks
----------

================================ ==================================================================
check                            1.5 GHz grade
================================ ==================================================================
flat timing, func, SS / TT / FF  setup +0.2 / +73.3 / +115.6 ps
hold, func, SS / TT / FF         +27.7 / +16.6 / +6.9 ps
flat timing, shift, SS           setup +2,901.4 ps
clock-network slew               SS 63.1 ps, TT 58.7 ps, FF 56.8 ps at clkbuf_4_0_0_clk/A over
                                 91,567 pins, in both modes (limit 66)
reset reach                      6 synchronizer flops, 0 violations; 351 pins when test_mode is
                                 free (exit 1, as it must)
static drop, current spread      VDD 0.61%, VSS 0.35% (lumped, as sign-off: 3.61% and 3.47%);
                                 fed at one pad 87.9% (exit 1, as it must)
floorplan checks                 0 failed at both levels
SLVT share, final netlists       tile 9.1%, top 9.3%
instance breakdown               tile 62,476 - 861 + 15,940 = 77,555 placed; top 34,605 - 429 +
                                 33,136 = 67,312 placed
equivalence (eqcheck)            final tile and final top EQUIVALENT
scan shift                       8 and 37 chains pass
four-state simulation            4 runs pass
force-word latency               worst 5 cycles, 96 words
================================ ==================================================================

The grade's flat setup margin at SS stays 0.2 ps, on a scan input into u_tile0's first chain flop
(run 316), which the top's repair times by the tile's view.
