Run 317: release run of release 1.3
===================================

``make -k signoff SIGNOFF_FLAGS=--record TILE_CPUS=0-7 TOP_CPUS=0-7`` from a clean clone of main at
commit c0daf42 with an empty build folder, started at 21:53:51 and ended at 03:01:40 (5 h 8 min) with exit
0, with no step by hand. It built the base and late-change revisions at both levels from
RTL, ran the four whole sign-off runs, wrote the hand-off views and ran every own check of both
revisions, with the seed sweep beside it (6,800 of 6,800 runs pass, 44.9 minutes on cores 9-14).
The clone's ``runs/signoff.csv`` gained the recorded figures of the four levels, which are copied
into main; its grade rows stay run 315's, since the grade top's run below counted no tile current.

``make signoff-fast`` was not run at c0daf42 in this session; its release run at c0daf42 is run
318. The two targets take about five and
a half hours one after the other, with their whole sign-off runs one at a time, which did not fit
the session. In its place, the grade's top was built in a second clean clone at c0daf42 (``make
finish-top-fast``, cores 8-14; its final DEF equals the working tree's of run 316 by digest), and its
whole sign-off ran there alone, after the late-change top's had ended, with ``make signoff-top-fast
SIGNOFF_FLAGS=--record`` (01:46:20 to 02:41:55). The grade's tile, release 1.1's byte for byte,
was signed off after it in the same clone (``make signoff-tile-fast``, 02:50 to 03:11:21, SIGNOFF
PASS), and the grade top's SLVT share, instance breakdown and reset reach ran there by their make
targets: top 9.3% SLVT, 34,605 - 429 + 33,136 = 67,312 placed cells, 6 synchronizer flops with 351
pins when test_mode is free (exit 1, as it must).

CI (``.ci/run`` on a third clean clone at c0daf42, no HOME, cores 8-14, started after the sweep
had ended) passed in 1,866 s.

Sign-off
--------

=============== ============ ==================================================================
level           verdict      figures
=============== ============ ==================================================================
mocoa_tile      SIGNOFF PASS setup +36.6 ps, hold +10.1 ps; byte for byte release 1.0's tile
mocoa_fe        SIGNOFF OPEN ir only ('tool:', 3.40% and 3.27%); setup +33.4 ps, hold +10.1 ps
mocoa_tile_eco  SIGNOFF PASS setup +36.9 ps, hold +10.1 ps; 112 cells added, 0 moved
mocoa_fe_eco    SIGNOFF OPEN ir only ('tool:', 3.40% and 3.27%); frozen to the base top's routed
                             database, 0 changes; setup +33.4 ps, hold +10.1 ps
mocoa_tile_fast SIGNOFF PASS in the second clone, after the top: setup +29.5 ps, hold +10.1 ps
mocoa_fe_fast   SIGNOFF FAIL alone in the second clone: 28 checks pass, setup +4.5 ps, hold +10.1
                             ps; fails ``levels`` (no run of the grade tile's own in that clone),
                             and counts no tile current in power (33.5 mW) and drop
=============== ============ ==================================================================

::

    SIGNOFF PASS mocoa_tile: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record
    SIGNOFF OPEN mocoa_fe (not signed off): 27 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS mocoa_tile_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, record
    SIGNOFF OPEN mocoa_fe_eco (not signed off): 28 passed; open: ir; not applicable: lock, antenna, rebuilt, faults, record
    SIGNOFF PASS mocoa_tile_fast: 29 passed; not applicable: lock, antenna, rebuilt, levels, record
    SIGNOFF FAIL mocoa_fe_fast (not signed off): 28 passed; failed: levels; not applicable: lock, antenna, rebuilt, faults, record

The drop rows were tried again and read as before: the solver still draws each tile's current on
its centre line. Every bench run passes on the RTL and on the netlists of every level, with the
coverage and mutant figures of the verification notes (Reference model and test cases, Results).

Layouts
-------

The tiles of both revisions are release 1.2's byte for byte (final DEF digests f1fe1bfc... and
2fe059e8...), since their flow keeps its extraction. The base top's final DEF (05d91320...) equals
the working tree's of run 316, attempt 3, and so does the grade top's (3cdcd9fa...), built in the
second clone. The base top's ECO stage sized 3 tree buffers and repeated the two far loads of its
root; the grade's sized 8 and repeated ``clkbuf_leaf_2_clk/A``::

    5_3_eco: clkbuf_2_0__f_clk/A repeated halfway from clkbuf_0_clk by clkbuf_repeat38369
    5_3_eco: clkbuf_2_1__f_clk/A repeated halfway from clkbuf_0_clk by clkbuf_repeat38370
    5_3_eco: 3 tree buffers sized up, 2 loads repeated
    5_3_eco: clock slew worst 66.3 ps at clkbuf_4_9__f_u_port3__0001_/A, 0 pins over 74.0 ps

Own checks
----------

================================ ========================== ==========================
check                            base revision              late change
================================ ========================== ==========================
flat timing, func, SS            setup +9.0 ps              setup +9.1 ps
flat timing, func, TT / FF       setup +127.5 / +172.0 ps   setup +127.5 / +172.0 ps
hold, func, SS / TT / FF         +25.5 / +15.9 / +5.0 ps    +25.5 / +15.9 / +5.1 ps
flat timing, shift, SS           setup +2,918.3 ps          setup +2,918.4 ps
clock-network slew               66.3 ps at SS over 91,839  66.3 ps at SS over 91,879
                                 pins (limit 74)            pins (limit 74)
reset reach                      6 synchronizer flops; 351  6 synchronizer flops; 351
                                 pins with test_mode free   pins with test_mode free
                                 (exit 1)                   (exit 1)
static drop, current spread      VDD 0.41%, VSS 0.37%; one  VDD 0.41%, VSS 0.37%; one
                                 pad 82.9% (exit 1)         pad 82.9% (exit 1)
floorplan checks                 0 failed at both levels    the base's layouts
SLVT share, final netlists       tile 5.6%, top 7.6%        tile 5.6%, top 7.6%
instance breakdown               tile 61,492 - 644 + 17,496 the base's, with the
                                 = 78,344; top 34,552 - 334 patch's 112 cells
                                 + 31,061 = 65,279
equivalence (eqcheck)            final top EQUIVALENT       patched tile and final top
                                                            EQUIVALENT
scan shift                       8 and 37 chains pass       8 and 37 chains pass
four-state simulation            4 runs pass                4 runs pass (+revision=1)
force-word latency               worst 5 cycles, 96 words   worst 5 cycles, 96 words
================================ ========================== ==========================

The grade's top, run 316 on the same layout (the flow's final SPEF equals sign-off's): flat setup
+0.2 ps at func SS (a scan input into u_tile0's first chain flop), hold +27.7 ps at SS and +6.9 ps
at FF, shift setup +2,901.4 ps; clock-network slew 63.1 ps at SS and 56.8 ps at FF over 91,567 pins
(limit 66).
