Run 001 and 002: first placement of the tile and the top
========================================================

Both levels were synthesized at full size and placed on their designed floorplans, with the
740.7 ps clock, 22 ps setup uncertainty and 5% derates (10% on the SRAMs) at SS.

Trial synthesis counted the tile at each accepted pipeline count:

============= ================= ===========
PAIR_PIPES    tile instances    flops
============= ================= ===========
2             33,459
3             46,892
4             61,500            12,963
============= ================= ===========

We kept four pipelines, which is nearest to the 70,000-instance estimate and well under the
105,000 cells that one level of sign-off fits. The top's own logic is 30,299 instances with
13,485 flops. SLVT is 4.9% of the tile's cells and 4.4% of the top's.

Two floorplan ideas failed at placement and were backed out:

- Fencing each pair pipeline into its own horizontal band squeezed the accumulators at the east
  edge and gave a placed WNS of -1,118 ps. The lanes are now placed freely and form regions that
  run roughly west to east.
- Hard placement blockages in the channels between the tiles at the top left no room for
  repeaters on the long ``ld_`` and ``cmd_`` wires and gave -440 ps. The channels now carry soft
  blockages.

========== ========= ========= ======================================= =====================
level      WNS (ps)  TNS (ps)  worst path                              peak congestion
========== ========= ========= ======================================= =====================
mocoa_tile +32.2     0         pipeline 3, j record to the z           119% at the foot of
                               difference                              banks 1 and 2
mocoa_fe   -11.5     -36.4     merge lane 0, held slow word through    115% at the staging
                               the cache add to the result queue       banks' pin edge
========== ========= ========= ======================================= =====================

The top's worst path has 15 gates, 435 ps of logic and 232 um of wire, ending in a chain of
seven full adders. It stays within the 5% of the period that the trial netlist allows, and is
the first candidate for an RTL split if repair after the clock tree does not close it.

Not checked in these runs: hold (no clock tree yet), paths through the tiles at the top (the
tile had no timing view), and scan (plain flops, with scan area counted in the floorplan).
