Run 314: density passes of short groups, before and after the embedding unit's queue
====================================================================================

The engine testbench gained density_occupancy (Reference model and test cases, Testbench runs), a
far density pass of 1,024 records and 256 commands with near ranges of 48 records, which must hold
every tile at 0.95 of its pipelines. It was built twice in the simulator, once on ``rtl/`` with
release 1.1's embedding unit (commit bfbf391's ``embed_unit.v``) and once on the present RTL, and
run as the sign-off lists run it, after reset_clk::

    bench +test=reset_clk +seed=5 +then=density_occupancy +then_seed=13 +period_ns=0.7407

Release 1.1's unit, exit 1 at 740.7 ps and at 666.7 ps::

    far density pass, near 48: tile 0 PAIRS 12288 ACTIVE 3432 occupancy 0.8951
    far density pass, near 48: tile 1 PAIRS 12288 ACTIVE 3432 occupancy 0.8951
    far density pass, near 48: tile 2 PAIRS 12288 ACTIVE 3437 occupancy 0.8938
    far density pass, near 48: tile 3 PAIRS 12288 ACTIVE 3437 occupancy 0.8938
    ERROR far density pass: tile 0 occupancy 0.8951 (PAIRS 12288, ACTIVE 3432) is below 0.95
    BENCH FAIL (1 errors)

The present unit reads PAIRS 12,288 and ACTIVE 3,086 (0.9955) in every tile and ends with BENCH
PASS at both periods. The run's own checks were each seen to fail on a faulty copy of the RTL:

===================================================== ============================================
fault in the copy                                     what the run reported
===================================================== ============================================
one bit of the embedding slope flipped                an EMBED_OUT word differs
CUTOFF compared with ``<=`` for ``<``                 an EMBED_OUT word differs
PAIRS counting one more per retirement of four        PAIRS is 15360, the commands give 12288
``+near=800``                                         refused, outside 1 to 747
===================================================== ============================================

The bench's EMBED_OUT words were compared once, word for word, with the model's for seed 13 and for
the twelve measurements below, through a wrapper outside the repository that dumped the link and
output words; a corrupted dump failed that comparison. Nothing in the repository repeats it.

Occupancy by group length
-------------------------

Seed 13 at 740.7 ps, ``+near=N``, and ``+far=0`` for a near step after a far step whose force pass
has empty ranges. All four tiles read the same:

============ ========== ========== =================== ===================
near records far step   near step  far, release 1.1    near, release 1.1
============ ========== ========== =================== ===================
16           0.760      0.837      0.304               0.315
24           0.953      0.991      0.454               0.470
32           0.993      0.993      0.602               0.624
48           0.9955     0.9955     0.894 to 0.895      0.925 to 0.926
64           0.9966     0.9966     0.9966              0.9966
96           0.9977     0.9977     0.9977              0.9977
============ ========== ========== =================== ===================

Groups of 16 records miss the goal with 4,096 pairs per tile. The plan now states the goal for
groups of at least 32 records.

Latency
-------

Measured with ``+far=0 +gap=150`` through a wrapper outside the repository that probed each tile's
drain port, in cycles from a word leaving the tile's output register to force_data, the same at
both periods:

=================================== ==================== =======
word                                release 1.1          present
=================================== ==================== =======
EMBED_OUT, first word of a group    11                   11
EMBED_OUT, later words of a group   14 (far), 16 (near)  11
FORCE                               5                    5
=================================== ==================== =======

The interface now gives 11 cycles for EMBED_OUT words. ``make latency`` measures FORCE words only.

Sign-off lists
--------------

With the run folded behind reset_clk in all three lists, ``--only design,bench`` passed 12 of 12
runs on mocoa_fe (7.3 s of simulation) and mocoa_fe_fast (10.1 s). The late-change list was played
on a copy with both late-change patches applied, outside sign-off, and passed 12 of 12 at both
periods. The seed sweep, coverage, mutants and the netlist simulations were not run here; the
release run plays them.
