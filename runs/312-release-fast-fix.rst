Run 312: release run of the grade in release 1.2
================================================

``make -k signoff-fast SIGNOFF_FLAGS=--record`` from a clean clone of main at commit 984049d,
with an empty build folder, started at 22:44 and ended at 02:09 (3 h 25 min), exit 2. It rebuilt
release 1.0's base tile and top (for the grade's outline and pins) and release 1.1's grade tile
and top from RTL, applied the ring fix's ECO to the grade's top, signed off both levels, and ran
every own check of the grade, with the seed sweep beside them. The two targets that failed are
the grade's flat timing, on the listed setup miss, and the instance breakdown (below). The clone's
``runs/signoff.csv`` gained the grade's recorded figures, which are copied into main.

The rebuilt grade top equals release 1.1's layout byte for byte before the ECO::

    released layout: build/fast/mocoa_fe/6_final.def equals release-1.1/mocoa_fe_fast/6_final.def
    released layout: build/fast/mocoa_fe/6_final.gds equals release-1.1/mocoa_fe_fast/6_final.gds
    7_fix: new flops on clknet_leaf_21_clk, whose nearest register stands 0.0 um from in_reset
    7_fix: 45 fill cells taken out under the new cells, within 2.0 um of in_reset
    7_fix: 9 cells added, 0 moved, 0 resized; 15 nets routed again

Sign-off
--------

=============== ============ ============================================================
level           verdict      open
=============== ============ ============================================================
mocoa_tile_fast SIGNOFF PASS nothing (29 checks passed, the pipelines' clock fault among them)
mocoa_fe_fast   SIGNOFF OPEN ir ('tool:') and slack (setup at SS, the missed target of
                             release 1.1); 27 checks passed
=============== ============ ============================================================

::

    SIGNOFF PASS mocoa_tile_fast: 29 passed; not applicable: lock, antenna, rebuilt, levels, record
    OPEN  slack        38 of 39 items passed, 1628 s
            fail setup/func/SS: -0.025121 ns (at least 0), u_force_merge.g_lane[1].u_lane.fifo_read_ptr[4]$_SDFF_PP0_/QN
            to u_force_merge.g_lane[1].u_lane.word_done$_SDFF_PP0_/D; 168 of 33490 endpoints miss, by 1.616 ns in all
    OPEN  ir           0 of 2 items passed, 3245 s
            fail drop/VDD: 3.6249 % (at most 1.5), 25.4 mV at u_tile0 (157.086, 472.321)
            fail drop/VSS: 3.4813 % (at most 1.5), 24.4 mV at u_tile3 (157.086, 62.081)
    PASS  frozen       7 of 7 items passed, 722 s
    PASS  gatesim      24 of 24 items passed, 1532 s
    PASS  coverage     3 of 3 items passed, 1640 s
    PASS  mutants      2 of 2 items passed, 1918 s
    PASS  drc          3 of 3 items passed, 5198 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF OPEN mocoa_fe_fast (not signed off): 27 passed; open: ir, slack; not applicable: lock, antenna,
    rebuilt, faults, record

The bench, coverage, mutant and netlist simulation items of the ring fault, open in run 309, now
pass and have left ``signoff/pending``: every run of the bench passes on the RTL, on the fixed RTL
synthesized afresh and on the final netlist. The one branch that the runs miss is the ARM state's
hold branch (``cfg_master.v:87``), which the fixed RTL cannot reach after a reset. Mutants: 29 of
30 and 20 of 20 in control, the survivor ``rr_arbiter.v:25``. The setup miss is release 1.1's,
-25.1 ps on the same 168 endpoints (run 309: -25.1 ps, 1.615 ns in all), no worse.

====================================== ================ ============================
figure (sign-off, run 312)             mocoa_tile_fast  mocoa_fe_fast
====================================== ================ ============================
setup, func, SS / TT / FF              +29.5 ps         -25.1 / +55.8 / +100.5 ps
hold, func, FF                         +10.1 ps         +10.3 ps
port registers about the mean, SS      7.1 ps           23.2 ps (33.3 ps allowed)
clock insertion, SS                    328 ps           504 ps
static drop                            0.18%            3.62% (open, 'tool:')
power                                  77.8 mW          344.8 mW
cells added, moved, resized, removed   \                9, 0, 0, 0 (frozen against release 1.1)
nets routed again                      \                16
synthesized / placed cells             62,476 / 77,555  33,576 (fixed RTL) / 64,625
DRC violations                         0                0
====================================== ================ ============================

Sign-off counts 16 nets routed again on the grade's top where the ECO's own count, which compares
each net's wire length, gives 15 (on the base top both read 15); the extra net was not identified.

The new paths at sign-off, functional mode, from ``timing/func/SS`` and ``FF``:

============================================== ============ ============
path                                           SS           FF
============================================== ============ ============
request_sync to cfg_master's clock gate, setup +214.3 ps    +401.2 ps
u_rst_sync to in_reset (OAI21), setup          \            +430.9 ps
in_reset to u_reset_seen_sync stage 1 (SI)     hold +38.8   hold +14.9
stage 1 to stage 2 (SI, D)                     hold +41.9   hold +15.9,
                                                            +22.6
============================================== ============ ============

Own checks
----------

=========================================== =====================================================
check                                       result
=========================================== =====================================================
flat timing, func, SS / TT / FF             setup -26.1 / +55.8 / +97.4 ps (fails at SS on the
                                            listed miss), hold +27.7 / +16.9 / +10.0 ps
flat timing, shift, SS / TT / FF            setup +2,870.8 / +3,048.7 / +3,132.1 ps, hold +10.1 ps
                                            at FF
clock-network slew                          59.6 ps worst of 66 ps over 90,892 pins, every mode
                                            and corner
reset reach                                 6 synchronizer pins, 0 violations; with test_mode
                                            free 344 (exit 1, as it must)
spread drop                                 0.41% VDD, 0.42% VSS (lumped 3.61%, 3.47%); one pad
                                            87.86% (exit 1, as it must)
floorplan checks                            0 failed at both levels
SLVT share                                  tile 9.1%, top 8.7%
scan shift                                  8 and 37 chains pass, chain 32 with the two new flops
equivalence                                 EQUIVALENT at both levels (the fixed top without
                                            hints)
four-state simulation, latency              pass; 96 words, worst 5 cycles
seed sweep                                  6,800 of 6,800 pass, 117.3 min beside the rest
instance breakdown                          FAILED on the top: see below
=========================================== =====================================================

The instance breakdown matched the fixed top's cells by name against the synthesized fixed RTL,
whose internal names differ from those of release 1.1's synthesis, from which the layout comes,
so it found cells of no kind (``_7700_`` and more). After the run (commit 2e731cd) it matches a
fixed top against its release's synthesis and counts the ECO's nine cells as function cells; on
this tree's build of the same layout (the same DEF and GDS as this run's) it passes::

    function       31765        32082    31756      326        9
    placed cells 64625 (without taps, macros and fill)

That rerun is not part of the release run. The lock check is not applicable in a clone outside
the project's own folder, and the record check wrote the figures instead of comparing them.
