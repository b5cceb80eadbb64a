Run 301: make signoff from a clean checkout, both revisions, one invocation
===========================================================================

A fresh clone of main at commit fd6d883, with its own empty build folder, an empty HOME and only
PATH, FLOW_HOME, PDK_ROOT and PYTHON_EXE set, ran ``make -k signoff`` once, without
``--record``, and it ran to its end without a stop or a second invocation. It rebuilt both levels
of the base revision from RTL to GDS, ran the whole sign-off of the tile and of the top, wrote the
hand-off views and ran our own checks on the base; then it applied the late change's patches,
made the late change on the routed base tile by script, finished the revision's top, ran the
whole sign-off of the late-change tile and of the late-change top, wrote their hand-off views,
proved the patched tile equal to the changed RTL and ran our own checks on the revision. Each
sign-off compared its figures with ``runs/signoff.csv`` (the record check) and they agreed.

::

    SIGNOFF PASS mocoa_tile: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF OPEN mocoa_fe (not signed off): 28 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS mocoa_tile_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF OPEN mocoa_fe_eco (not signed off): 29 passed; open: ir; not applicable: lock, antenna, rebuilt, faults

The lock is not applicable in a clone that has no locked limits beside it; ``signoff lock`` in
the working checkout passes (2 of 2 locked files equal). The only open item at both tops is the
static drop, the 'tool:' rows ``mocoa_fe:ir`` and ``mocoa_fe_eco:ir`` of ``signoff/pending``,
tried again here with sign-off 1.6d:

::

    fail drop/VDD: 3.4026 % (at most 1.5), 23.8 mV at u_tile0 (157.086, 472.321)   mocoa_fe
    fail drop/VSS: 3.2674 % (at most 1.5), 22.9 mV at u_tile3 (157.086, 62.081)    mocoa_fe
    fail drop/VDD: 3.403 % (at most 1.5), 23.8 mV at u_tile0 (157.086, 4...)       mocoa_fe_eco
    fail drop/VSS: 3.2679 % (at most 1.5), 22.9 mV at u_tile3 (157.086, ...)       mocoa_fe_eco

The worst point is again on a tile's vertical centre line, where the solver draws each tile's
whole current; our spread check reads 0.51% on VDD and 0.37% on VSS on both revisions.

Figures
-------

================================= =========== ============ ============== ============
figure                            mocoa_tile  mocoa_fe     mocoa_tile_eco mocoa_fe_eco
================================= =========== ============ ============== ============
setup slack, func, SS             +36.6 ps    +13.9 ps     +36.9 ps       +13.9 ps
hold slack, FF                    +10.1 ps    +10.3 ps     +10.1 ps       +10.3 ps
setup slack, shift, SS            +3,198.6 ps +2,919.4 ps  +3,201.4 ps    +2,919.4 ps
port registers about the mean, SS 17.7 ps     17.5 ps      17.7 ps        17.5 ps
register clock-pin slew, TT       29.4 ps     38.4 ps      29.4 ps        38.4 ps
clock skew, SS                    31.0 ps     43.5 ps      64.5 ps        43.5 ps
static drop, worst rail           0.20%       3.40% (open) 0.20%          3.40% (open)
power (workload)                  73.0 mW     325.0 mW     73.0 mW        324.9 mW
placed cells                      78,344      64,163       78,456         64,163
cells added, moved                                         112, 0         0, 0
nets routed again                                          171            0
DRC violations                    0           0            0              0
mutants caught, all               29 of 30    29 of 30     29 of 30       29 of 30
mutants caught, control           20 of 20    20 of 20     20 of 20       20 of 20
================================= =========== ============ ============== ============

The figures equal run 300's, as the flow is deterministic at its pinned thread counts, except
the mutants: sign-off draws them afresh, and this run set aside the tile's clock-gate enable
mutant (``pair_pipe.v:94``) by its rule for power-saving enables, without proof, where run 300
counted it as a survivor. The survivors of this run are ``pair_issue.v:188`` (tile, both
revisions) and ``rr_arbiter.v:25`` (top, both revisions), with their reasons in the Mocoa-FE
verification plan, Mutant survivors.

Own checks
----------

"344 free" is the reset reach with test_mode left free, which must fail and did; "one pad" is
the drop with the grid fed at one pad a rail, which must fail and did.

===================== ============================================ ===========================================
check                 base revision                                late change
===================== ============================================ ===========================================
flat timing, func     setup +13.9 ps (SS), hold +5.0 ps (FF)       setup +13.9 ps (SS), hold +5.1 ps (FF)
flat timing, shift    setup +2,904.4 ps, hold +10.1 ps (FF)        setup +2,904.4 ps, hold +10.1 ps (FF)
clock-network slew    73.7 ps at SS over 90,910 pins               73.7 ps at SS over 90,950 pins
reset reach           6 synchronizer pins; 344 free (exit 1)       6 synchronizer pins; 344 free (exit 1)
spread drop           0.51% VDD, 0.37% VSS; one pad 82.9% (exit 1) the same
floorplan checks      0 failed at both levels                      not run (the base floorplans, frozen)
four-state simulation 4 runs pass                                  4 runs pass (+revision=1)
latency               96 words, worst 5 cycles                     96 words, worst 5 cycles (+revision=1)
scan shift            8 tile chains, 37 top chains                 8 tile chains (chain 2: 1,631), 37 top
equivalence           sign-off equiv at both levels                sign-off equiv at both; patched tile proved
===================== ============================================ ===========================================

Elapsed
-------

From 01:16:47 to 06:11:12 UTC, 4 h 54 min in all, one sign-off at a time:

========================================================= =========
step                                                      elapsed
========================================================= =========
base tile built, whole sign-off of the tile               20 min
base top built, whole sign-off of the top (DRC 61 min)    65 min
base views and own checks, late change made on the tile   59 min
whole sign-off of the late-change tile                    21 min
late-change top finished, its whole sign-off (DRC 67 min) 68 min
late-change views, proof and own checks                   61 min
========================================================= =========

``make`` printed its known warnings about overridden recipes where the late-change targets enter
make again with other build folders; they change no result.
