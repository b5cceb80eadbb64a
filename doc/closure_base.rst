Closure of the base revision
============================

The base revision is the engine as specified in the Mocoa-FE interface note without the late
change: four hardened pair tiles (``mocoa_tile``) under the top (``mocoa_fe``), at 1.35 GHz in
the ASAP7 PDK. It was signed off with one ``make signoff`` from a clean checkout at commit fd6d883 (run 301,
the release run), which builds both levels from RTL to GDS, runs the whole sign-off of each level,
writes the hand-off views and runs our own checks, then does the same for the late-change
revision. Its figures equal those of run 300 (commit e51b5c7), the first such run. Later commits
change only documents and run records.

Verdicts
--------

========== ============ ==========================================================
level      verdict      open
========== ============ ==========================================================
mocoa_tile SIGNOFF PASS nothing
mocoa_fe   SIGNOFF OPEN the static drop, a 'tool:' row of the pending list (below)
========== ============ ==========================================================

Worst figures
-------------

========================================= ============ ============= ===================
figure                                    mocoa_tile   mocoa_fe      limit
========================================= ============ ============= ===================
setup slack, func, SS                     +36.6 ps     +13.9 ps      >= 0
hold slack, FF                            +10.1 ps     +10.3 ps      >= 0
setup slack, scan shift, SS               +3,198.6 ps  +2,919.4 ps   >= 0
port registers about the mean arrival, SS 17.7 ps      17.5 ps       37.0 ps
register clock-pin slew, TT               29.4 ps      38.4 ps       60 ps
clock insertion, SS                       356 ps       521 ps
static drop, worst rail                   0.20%        3.40% (open)  0.5%, 1.5%
power (workload)                          73.0 mW      325.0 mW
synthesized cells                         61,492       33,397
placed cells                              78,344       64,163
die area                                  31,158.6 um2 180,359.3 um2 31,200, 180,400 um2
DRC violations                            0            0             0
========================================= ============ ============= ===================

Our checks across both levels, on sign-off's netlists and parasitics (run 301):

================================ ======================================================================
check                            result
================================ ======================================================================
flat timing, func, SS / TT / FF  setup +13.9 / +120.3 / +164.2 ps, hold +25.5 / +15.9 / +5.0 ps
flat timing, shift, SS / TT / FF setup +2,904.4 / +3,059.1 / +3,111.9 ps, hold +25.5 / +16.8 / +10.1 ps
clock-network slew, 90,910 pins  worst 73.7 ps at SS, 68.9 ps at TT, 67.2 ps at FF (limit 74 ps)
reset reach                      rst_n and ring_rst_n reach only the six synchronizer flops
static drop, tile current spread VDD 0.51%, VSS 0.37% (limit 1.5%)
floorplan checks                 0 failed at both levels
four-state simulation            4 runs pass
force-word latency               worst 5 cycles over 96 words (limit 6)
scan shift                       8 tile chains and 37 top chains pass
================================ ======================================================================

What stays open
---------------

The top's static drop stays open as a limit of the sign-off command. Its solver draws each tile's
whole current at one node of each of the tile's M6 supply pins, which span the tile, so the
current of a tile enters the top's grid at a few nodes on its centre line instead of at every
M7 strap that crosses it. It reads 3.40% on VDD and 3.27% on VSS there, against 1.5%, in runs 300 and 301.
``make drop-top`` runs the same solver with the tile's pins cut at the top's M7 pitch, so that
the current is drawn where the top feeds the tile, and with M8 and M9 at sign-off's 0.40 ohm per
square. It reads 0.51% on VDD and 0.37% on VSS, and with the tile's own 0.20% the worst sum is
0.71% of the 2% per rail.

Known weaknesses
----------------

- The worst clock-network pin of both levels reads 73.7 ps at SS against the 74 ps limit, on
  the input of the east strip's SRAM clock buffer ``clkbuf_sram_2``, 134 um from a BUFx24 that
  cannot be sized further. Moving that SRAM buffer's driver closer would give margin.
- Setup figures rest on the SRAMs' typical-only Liberty with a 10% derate, so they are
  estimates.
- Mutants survive that no test at the ports can show: the tile's ``pair_issue.v:188`` and the
  top's ``rr_arbiter.v:25`` (run 301), and in run 300 a pipeline's clock-gate enable held at 1
  (``pair_pipe.v:94``), which run 301's draw set aside by sign-off's rule for power-saving
  enables, without proof. No check of the gated clock itself is written (Reference model and
  test cases, Mutant survivors).
