Run 315: release run of release 1.2
===================================

``make -k signoff SIGNOFF_FLAGS=--record`` and then ``make -k signoff-fast SIGNOFF_FLAGS=--record``,
both with ``TILE_CPUS=0-7 TOP_CPUS=0-7``, from a clean clone of main at commit 484af05 with an empty
build folder, started at 13:48:44. They built the base and late-change revisions and the 1.5 GHz
grade at both levels from RTL, signed off every level, wrote the hand-off views and ran every own
check, with the seed sweep beside each target. The clone's ``runs/signoff.csv`` gained the recorded
figures, which are copied into main.

``make signoff`` ended at 16:03:06 with exit 2: the rule of the late-change top's sign-off and proof
asked for a synthesis of that top, which has none (its RTL is the base's), so
``signoff-top-eco``, ``equiv-top-eco`` and the late-change top's own checks did not run. Commit
0354768 mends the rule and changes nothing else. In the same build folder the late-change top's
sign-off was then run with the command that the rule gives (``signoff run
signoff/mocoa_fe_eco.toml --record --out build/signoff/mocoa_fe_eco``), first beside the grade's
top sign-off, where the machine's memory ran out and killed it (16:45:59, exit 137, 14.4 GB
resident), and again alone from 17:25:10 to 18:14:17, once the grade's sign-off had ended. Its own checks
and proof ran with 0354768's Makefile. ``make signoff-fast`` started at 16:03:06 and ended at
18:17:53 with exit 2, on the grade's two failing own checks below.

Sign-off
--------

=============== ============ ==================================================================
level           verdict      figures
=============== ============ ==================================================================
mocoa_tile      SIGNOFF PASS setup +36.6 ps, hold +10.1 ps; byte for byte release 1.0's tile
mocoa_fe        SIGNOFF OPEN ir only ('tool:', 3.40% and 3.27%); setup +28.6 ps, hold +10.1 ps
mocoa_tile_eco  SIGNOFF PASS setup +36.9 ps, hold +10.1 ps; 112 cells added, 0 moved
mocoa_fe_eco    SIGNOFF OPEN ir only ('tool:', 3.40% and 3.27%); frozen to the base top's routed
                             database, 0 changes; setup +28.6 ps, hold +10.1 ps
mocoa_tile_fast SIGNOFF PASS setup +29.5 ps, hold +10.1 ps; release 1.1's grade tile figures
mocoa_fe_fast   SIGNOFF OPEN ir only ('tool:', 3.62% and 3.48%); setup +3.0 ps, hold +10.0 ps
=============== ============ ==================================================================

::

    SIGNOFF OPEN mocoa_fe (not signed off): 27 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults, record
    SIGNOFF OPEN mocoa_fe_eco (not signed off): 28 passed; open: ir; not applicable: lock, antenna, rebuilt, faults, record
    SIGNOFF OPEN mocoa_fe_fast (not signed off): 28 passed; open: ir; not applicable: lock, antenna, rebuilt, faults, record

The grade's top reads +3.0 ps of setup at SS where release 1.1's layout read -25.1 ps, and the
pending row of that miss is gone (run 313). Every bench run passes on the RTL and on the netlists
of every level, with the coverage and mutant figures of the verification notes (Reference model
and test cases, Results). The seed sweep passed 6,800 of 6,800 runs beside each target (41.2 and
55.2 minutes).

Own checks
----------

================================ ========================== ========================== ==========================
check                            base revision              late change                1.5 GHz grade
================================ ========================== ========================== ==========================
flat timing, func, SS            setup +14.6 ps             setup +14.7 ps             setup -4.6 ps on one path
                                                                                       (fails, below)
flat timing, func, TT / FF       setup +127.4 / +171.4 ps   setup +127.4 / +171.4 ps   setup +75.8 / +115.3 ps
hold, func, SS / TT / FF         +25.5 / +15.9 / +5.0 ps    +25.5 / +15.9 / +5.1 ps    +27.7 / +16.6 / +10.0 ps
flat timing, shift, SS           setup +2,923.9 ps          setup +2,924.0 ps          setup +2,901.4 ps
clock-network slew               66.6 ps at SS over 91,839  66.6 ps at SS over 91,879  71.2 ps at SS, 67.3 ps at
                                 pins (limit 74)            pins (limit 74)            TT at one pin (limit 66,
                                                                                       fails, below)
reset reach                      6 synchronizer flops; 351  6 synchronizer flops; 351  6 synchronizer flops; 351
                                 pins with test_mode free   pins with test_mode free   pins with test_mode free
                                 (exit 1)                   (exit 1)                   (exit 1)
static drop, current spread      VDD 0.41%, VSS 0.37%; one  VDD 0.41%, VSS 0.37%; one  VDD 0.61%, VSS 0.42%; one
                                 pad 82.9% (exit 1)         pad 82.9% (exit 1)         pad 87.9% (exit 1)
floorplan checks                 0 failed at both levels    the base's layouts         0 failed at both levels
SLVT share, final netlists       tile 5.6%, top 7.6%        tile 5.6%, top 7.6%        tile 9.1%, top 9.5%
instance breakdown               tile 61,492 - 644 + 17,496 the base's, with the       tile 62,476 - 861 + 15,940
                                 = 78,344; top 34,552 - 334 patch's 112 cells          = 77,555; top 34,605 - 429
                                 + 30,828 = 65,046                                     + 32,138 = 66,314
equivalence (eqcheck)            final tile and top         patched tile and final top final tile and top
                                 EQUIVALENT                 EQUIVALENT                 EQUIVALENT
scan shift                       8 and 37 chains pass       8 and 37 chains pass       8 and 37 chains pass
                                                            (chain 2 of the tile 1,631
                                                            flops)
four-state simulation            4 runs pass                4 runs pass (+revision=1)  the base's RTL
force-word latency               worst 5 cycles, 96 words   worst 5 cycles, 96 words   the base's RTL
================================ ========================== ========================== ==========================

On the grade two own checks fail. Flat timing at func SS finds one path 4.6 ps short,
``scan_in[2]`` to the scan input of u_tile0's first flop through the tile's hold buffers, against
the 150 ps that the scan ports carry in the functional mode (sign-off reads +3.0 ps for the top
with the tile's view)::

    flat func SS: setup WNS -4.6 ps, TNS -4.6 ps; hold WNS 27.7 ps, TNS 0.0 ps

The clock-network slew reads over the grade's 66 ps at one pin with sign-off's extraction, where the
flow's own extraction read 51.4 ps at the top's worst pin::

    clock slew func SS: 91565 clock network pins, worst 71.2 ps at clkbuf_leaf_2_clk/A; 1 over the limit of 66.0 ps
    clock slew func TT: 91565 clock network pins, worst 67.3 ps at clkbuf_leaf_2_clk/A; 1 over the limit of 66.0 ps

Neither was mended in this run; both stay open. CI (``.ci/run`` on another clean clone at 484af05,
with no HOME and cores 8 to 14) passed beside the release run in 1,519 s.
