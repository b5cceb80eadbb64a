Closure of the 1.5 GHz grade
============================

The grade is the base revision's RTL built for a clk period of 666.7 ps, as a drop-in for
release 1.0: the same outlines, ports, pin shapes and pin order at both levels, and the same port
budgets in ns. It was built and signed off with one ``make signoff-fast`` from a clean checkout
at commit 680f946 (run 309, the release run of release 1.1), which builds 1.0's base layouts
that the grade's outline and pins come from, both levels of the grade from RTL to GDS, runs the
whole sign-off of each, writes the hand-off views, proves both final netlists equivalent to the
RTL and runs our own checks on the grade. The late change is delivered at 1.35 GHz only. Pictures of both final layouts are
``doc/pictures/mocoa_tile_fast_final.png`` and ``doc/pictures/mocoa_fe_fast_final.png``.

This note is release 1.1's. From release 1.2 the grade's top is laid out anew from the fixed RTL;
in release 1.3 its release run (run 318) gives SIGNOFF PASS for the tile and SIGNOFF OPEN for the
top, open only on the static drop's 'tool:' row (setup +4.5 ps at SS), and its state is in
``doc/closure_fix.rst``.

The tile closes at 1.5 GHz. Release 1.1's top does not: it misses setup at SS in the functional
mode by 25.1 ps on 168 endpoints (run 309), after the attempts of runs 304 to 308. The grade's bench also found a
fault of the RTL's ring handshake across short rst_n pulses, which release 1.0's RTL has too
(run 306). The grade is therefore not signed off as a whole.

Verdicts
--------

=============== ============ ==============================================================
level           verdict      open
=============== ============ ==============================================================
mocoa_tile_fast SIGNOFF PASS nothing
mocoa_fe_fast   SIGNOFF OPEN setup at SS (missed target); the ring fault's bench run and the
                             coverage, mutant and netlist simulation items that it stops;
                             the static drop ('tool:')
=============== ============ ==============================================================

Worst figures
-------------

========================================= =============== ================= ===================
figure                                    mocoa_tile_fast mocoa_fe_fast     limit
========================================= =============== ================= ===================
setup slack, func, SS                     +29.5 ps        -25.1 ps (open)   >= 0
setup slack, func, TT / FF                                +55.8 / +100.8 ps >= 0
hold slack, FF                            +10.1 ps        +10.3 ps          >= 0
setup slack, scan shift, SS               +3,225.0 ps     +2,887.9 ps       >= 0
port registers about the mean arrival, SS 7.1 ps          23.2 ps           33.3 ps
register clock-pin slew, TT               28.7 ps         37.6 ps           60 ps
clock insertion, SS                       328 ps          504 ps
static drop, worst rail                   0.18%           3.62% (open)      0.5%, 1.5%
power (workload)                          77.8 mW         344.8 mW
synthesized cells                         62,476          33,884
placed cells                              77,555          64,616
die area                                  31,158.6 um2    180,359.3 um2     31,200, 180,400 um2
DRC violations                            0               0                 0
========================================= =============== ================= ===================

Our checks on the grade, on sign-off's netlists and parasitics (run 309):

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

How it was closed
-----------------

Run 302 timed 1.0's final layouts at 666.7 ps: the tile missed by 37.4 ps in the squares,
multiplies and accumulators of its pipelines, and the top by 60.1 ps on its drains, link
registers, clock-gate enables and tile ports. No SRAM read failed.

The tile needed only synthesis at the grade's period (8.4% SLVT against 4.9%) and the late
change's reserve and room dropped, in 1.0's outline with 1.0's pins; it closed at the first try
(run 303) with 1.0's tree settings.

The top was tried six ways at global route (run 304) and routed with the best of them (run 305):
synthesis at the grade's period alone; clock gates capped at 16 registers; the tree builder's
copies of clock gates and useful skew; the force stream's registers ungated; scan segments that
start beside their port; and a larger skew limit with useful skew. None moved the misses by more
than noise, since their causes are in the RTL's structure:

- the clock gates that the RTL instantiates in the distributor, the force merge and the
  embedding unit drive a few hundred registers each, so the tree clocks them 170 to 225 ps ahead
  of their registers, and their enables come from across the die (the merge lanes' busy state
  reaches the distributor's gate through the pass scheduler) or through 200 ps of logic;
- the port paths lose about 55 ps to the 5% derate on the top's 550 ps tree, which the tiles'
  356 ps of insertion sets, on top of the 74 ps that the shorter cycle takes;
- force_ready reaches the output stage's gates with 275 ps of the cycle left.

What stays open
---------------

- The top's setup at SS in the functional mode, a missed target of release 1.1 (run 305 on the
  development build, run 309 on the release build), met by release 1.2's new layout. These RTL changes
  would close it, and are not made in this job, whose RTL is release 1.0's: register the merge
  lanes' busy state in the force merge before it leaves the east strip, so that the pass
  scheduler's idle and the distributor's gate enable start from a register in the west strip;
  gate the force merge's output stage from a registered enable and turn its one-entry skid into
  a two-entry output buffer whose force_ready loads only a register; give the east edge its own
  port reset synchronizer. In the release run the 168 endpoints are 127 link-receiver
  registers from the ``pos_`` ports (worst -14.6 ps), 16 of the force merge's output-stage clock
  gates from force_ready (-23.1 ps), 16 merge-lane input words from the tiles' drains (-7.2 ps),
  five embed-stage registers (-6.9 ps), two ring read-data registers (-4.4 ps), the
  distributor's clock gate (-21.9 ps) and, worst, lane 1's word_done (-25.1 ps): that flop stands
  in the west strip beside the pass scheduler that reads it, 263 um from its logic in the east
  strip, so its input crosses the die through four buffers (the class of the first change
  above); the table is in run 309's record. Two layout causes were found and not mended
  (run 305): the link inputs carry hold buffers that the FF corner no longer needs, and the port
  buffer of ``scan_out[0]`` stands 306 um from its port.
- Our flat timing check of the grade fails for the same paths (below); it is the same miss.
- ``mocoa_fe_fast:bench:run/test=reset_short,seed=11`` and the items that its failure stops
  (``coverage:run``, ``mutants:run`` and the two netlist simulations of the same run): a fault
  of the RTL, found by the grade's bench and present in release 1.0's RTL. The ring side sees
  the clk side's reset two ring_clk flops late, so a pulse of 10 to 14 ns can end before the ring
  side raises its request; cfg_master, already out of ARM because the line was low, accepts the
  request and performs the write after the pulse, while the ring side answers status 1. A sweep
  of the run fails 56 of 200 seeds at 740.7 ps and 51 of 200 at 666.7 ps (run 306). A 64-cycle
  hold-off on accepting requests after reset in cfg_master makes all 200 seeds and all twelve
  sign-off runs pass at both periods; the RTL is not changed in this job. Release 1.0's coverage
  and mutant figures (run 301) stand for the same RTL.
- The spread scan chains, left out of the release (runs 306 and 308): ahead of the tile chains
  they rewire the tiles' scan inputs, which sign-off's equivalence check compares, and behind them
  the top's port reset synchronizer came out 134 ps late at global route. They stay a build
  option; the grade's shift time is release 1.0's.
- ``mocoa_fe_fast:ir``: the static drop, a 'tool:' row as for the base top, with the spread drop
  standing in.

Known weaknesses
----------------

- Setup figures rest on the SRAMs' typical-only Liberty with a 10% derate, so they are
  estimates, as in 1.0.
- The grade's top could not measure coverage and mutants, since one bench run fails on the RTL
  fault above; the tile's are measured (run 309).
- The worst setup paths at the top come out 5 to 6 ps worse at sign-off than in the flow's own
  extraction, as in 1.0.
