Run 303: the grade's tile at 666.7 ps
=====================================

The first build of the 1.5 GHz grade's tile (commit 5a4f8b1 with the outline reader of the same
day): the base revision's RTL synthesized at 666.7 ps, laid out in release 1.0's outline with
1.0's pin shapes, without the late change's reserve and room, and otherwise with the base's
settings. Run 302 had timed 1.0's own tile at the new period at -37.4 ps, mostly in the squares,
the multiplies and the accumulators.

Synthesis at the shorter period maps those stages for it: 62,476 cells against 61,492, and
8.4% SLVT against 4.9%. The outline is taken from 1.0's floorplan, so the starting utilization
is 62.4% of the same core. The floorplan log and a comparison of the PINS sections show the die
and all 482 pins equal to 1.0's final DEF::

    tile core 245.48 x 123.66 um (458 rows), die 247.64 x 125.82 um
    pins: 480 placed as in the released layout
    die True DIEAREA ( 0 0 ) ( 247644 125820 ) ;
    pins 482 482 differ 0 []

A first try placed the pins with place_pin at their centres, which rounded every pin's width
by one database unit (69 against 70); the pins are now copied as boxes.

==================================== ========== ========== ==========
stage (flow timing, SS)              setup WNS  hold WNS   clock slew
==================================== ========== ========== ==========
3_place                              +5.9 ps
4_cts                                +13.3 ps   +10.0 ps   50.4 ps
5_1_grt                              +18.4 ps   +10.0 ps   54.5 ps
5_2_route                            +22.2 ps   +10.8 ps   49.9 ps
6_final                              +22.2 ps   +10.8 ps   49.9 ps
==================================== ========== ========== ==========

The ECO stage had nothing to mend (0 rounds, no tree buffer sized). The tree's latency is 351 to
363 ps at SS, as in 1.0, with 11.7 ps of skew; the worst clock-network pin reads 49.9 ps against
the grade's 66 ps.

Sign-off's timing, electrical and frozen checks on this layout
(``signoff run signoff/mocoa_tile_fast.toml --only slack,clocks,electrical,frozen``) passed:
setup +29.5 ps at SS and hold +10.1 ps at FF in the functional mode (36 of 36 slack items), 10
of 10 clock items, 13 of 13 electrical items, and ports, pins, pin order and outline equal to
1.0's final DEF (4 of 4 frozen items)::

    PASS  frozen       4 of 4 items passed, 252 s
    PASS  electrical   13 of 13 items passed, 355 s
    PASS  slack        36 of 36 items passed, 357 s
    PASS  clocks       10 of 10 items passed, 1553 s
    figures: period_ns=0.6667 setup_slack_ns=0.029522 hold_slack_ns=0.010103

The whole sign-off of the grade is in the release run.

Nothing in the tile needed a change beyond synthesis at the grade's period and the dropped
reserve, so the tile's plan stays as in 1.0: the same tree settings and margins.
