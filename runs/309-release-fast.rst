Run 309: release run of release 1.1, the 1.5 GHz grade
======================================================

``make -k signoff-fast SIGNOFF_FLAGS=--record`` from a clean clone of main at commit 680f946,
with an empty build folder and an empty HOME, one sign-off at a time, started at 14:34 and ended
at 17:57 (12,191 s, 3 h 23 min), exit 2. The non-zero exit is the grade's flat timing check, which
fails on the same setup paths as the top's listed miss; every other target was made. The clone's
``runs/signoff.csv`` gained the grade's recorded figures, which are copied into main.

It built release 1.0's base tile and top (6_final at +22.2 ps and +21.3 ps in the flow, as in
run 301), the grade's tile (6_final +30.6 ps) and the grade's top (6_final -29.5 ps, global route
-38.5 ps), in 1.0's outlines with 1.0's pin boxes::

    tile core 245.48 x 123.66 um (458 rows), die 247.64 x 125.82 um
    pins: 480 placed as in the released layout

Sign-off
--------

=============== ============ ========================================================================
level           verdict      open
=============== ============ ========================================================================
mocoa_tile_fast SIGNOFF PASS nothing (28 checks passed)
mocoa_fe_fast   SIGNOFF OPEN bench, coverage, mutants, gatesim (the ring fault of run 306), ir
                             ('tool:'), slack (setup at SS, the missed target); 23 checks passed
=============== ============ ========================================================================

::

    SIGNOFF PASS mocoa_tile_fast: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    OPEN  slack        38 of 39 items passed, 1478 s
            fail setup/func/SS: -0.025092 ns (at least 0), u_force_merge.g_lane[1].u_lane.fifo_read_ptr[4]$_SDFF_PP0_/QN
            to u_force_merge.g_lane[1].u_lane.word_done$_SDFF_PP0_/D; 168 of 33486 endpoints miss, by 1.615 ns in all
    OPEN  ir           0 of 2 items passed, 2874 s
            fail drop/VDD: 3.6249 % (at most 1.5), 25.4 mV at u_tile0 (157.086, 472.321)
    PASS  equiv        6 of 6 items passed, 368 s
    PASS  frozen       4 of 4 items passed, 685 s
    PASS  clocks       16 of 16 items passed, 2264 s
    PASS  drc          3 of 3 items passed, 4800 s
    SIGNOFF OPEN mocoa_fe_fast (not signed off): 23 passed; open: bench, coverage, mutants, gatesim, ir, slack;
    not applicable: lock, antenna, rebuilt, faults, record

The lock check is not applicable in a clone outside the project's own folder, and the record
check wrote the figures (``--record``) instead of comparing them.

====================================== ================ ================
figure (sign-off, run 309)             mocoa_tile_fast  mocoa_fe_fast
====================================== ================ ================
setup, func, SS / TT / FF              +29.5 ps         -25.1 / +55.8 / +100.8 ps
hold, func, FF                         +10.1 ps         +10.3 ps
setup, shift, SS                       +3,225.0 ps      +2,887.9 ps
port registers about the mean, SS      7.1 ps           23.2 ps (33.3 ps allowed)
register clock-pin slew, TT            28.7 ps          37.6 ps
clock insertion, SS                    328 ps           504 ps
static drop                            0.18%            3.62% (open, 'tool:')
power                                  77.8 mW          344.8 mW
synthesized / placed cells             62,476 / 77,555  33,884 / 64,616
die area                               31,158.6 um2     180,359.3 um2
DRC violations                         0                0
====================================== ================ ================

Our checks
----------

================================ ======================================================================
check                            result
================================ ======================================================================
flat timing, func, SS / TT / FF  setup -26.1 / +55.8 / +97.0 ps, hold +27.7 / +16.9 / +10.0 ps; fails at
                                 SS on the paths of the listed setup miss (TNS -2,136.5 ps)
flat timing, shift, SS / TT / FF setup +2,870.8 / +3,048.7 / +3,131.7 ps, hold +27.7 / +16.9 / +10.1 ps
clock-network slew, 90,890 pins  worst 59.6 ps at SS, 53.5 ps at TT, 51.7 ps at FF, in both modes, at
                                 ``clkbuf_leaf_6_u_distributor__0001_/A`` (limit 66 ps)
reset reach                      rst_n and ring_rst_n reach only the six synchronizer flops; with
                                 test_mode free, 344 register pins (exit 1, as it must)
static drop, tile current spread VDD 0.41%, VSS 0.42% (limit 1.5%); lumped 3.61% and 3.47%; fed at one
                                 pad, 87.86% (exit 1, as it must)
floorplan checks                 0 failed at both levels
SLVT share, final netlists       tile 9.1%, top 8.7% (limit 35%)
instance breakdown               tile 62,476 - 861 + 15,940 = 77,555 placed; top 33,884 - 330 + 31,062
                                 = 64,616 placed
equivalence (eqcheck)            tile and top final netlists EQUIVALENT to the RTL
scan shift                       the tile's 8 chains and the top's 37 pass on the final netlists
four-state simulation            4 runs pass
force-word latency               worst 5 cycles over 96 words (limit 6)
================================ ======================================================================

The 168 failing endpoints of the top's setup at SS, functional mode, grouped by endpoint register
name from the sign-off timing table of this run (build/signoff/mocoa_fe_fast/timing/func/SS, read
after the run; bit and lane indices folded):

========= ========== =========================================================================
endpoints worst (ps) endpoint class (worst start point)
========= ========== =========================================================================
1         -25.1      merge lane's word_done (the lane's read pointer)
16        -23.1      force merge output-stage clock gate (force_ready port)
1         -21.9      distributor clock gate (a merge lane's write_valid)
126       -14.6      link receiver word_data (pos_data ports)
1         -0.9       link receiver word_valid (pos_valid port)
16        -7.2       merge lanes' input words (a tile's drain valid)
5         -6.9       embed stage part registers (the embed stage's word)
2         -4.4       ring read data at the port units (a tile's cfg_ack)
========= ========== =========================================================================

The grade's tile equals run 303's development build. The top, built without the scan segments,
reads -29.5 ps in the flow and -25.1 ps at sign-off, against -29.9 ps and -35.6 ps for run 305's
build with the segments ahead of the tile chains. The shift time of the grade is release 1.0's,
set by the east strip's 4,096-flop chain.
