Closure of the late-change revision
===================================

The late-change revision adds INNER_AB, a second inner-shell threshold for pairs of unlike
species, to each tile (Mocoa-FE interface, Late-change revision). We made it as a scripted ECO on
the signed-off routed base tile (``make late-change-tile``) and finished the base top again with
the changed tile's views and GDS. The release run (run 301, one ``make signoff`` from a clean checkout at commit
fd6d883) made the late change after signing off the base revision, signed off both levels of the
revision with one whole run each and ran our own checks on them. Its figures equal run 300's,
where the revision's top ran as two ``--only`` runs.

Verdicts
--------

============== ================================ ==================================================================
level          verdict                          open
============== ================================ ==================================================================
mocoa_tile_eco SIGNOFF PASS                     nothing
mocoa_fe_eco   SIGNOFF OPEN                     the static drop, a 'tool:' row of the pending list, as in the base
============== ================================ ==================================================================

The change
----------

================================= ========== ================ ===========
figure                            base tile  late-change tile goal
================================= ========== ================ ===========
cells added to the base           0          112              at most 150
base cells moved                  0          0                at most 300
nets routed again                 0          171
setup slack, func, SS             +36.6 ps   +36.9 ps         >= 0
hold slack, FF                    +10.1 ps   +10.1 ps         >= 0
port registers about the mean, SS 17.7 ps    17.7 ps          37.0 ps
clock skew, SS                    31.0 ps    64.5 ps
routed wire                       401,887 um 404,423 um
static drop, worst rail           0.20%      0.20%            0.5%
power (workload)                  73.0 mW    73.0 mW
placed cells                      78,344     78,456
================================= ========== ================ ===========

The tile's clock skew rises from 31.0 to 64.5 ps because the ten new flops hang on the cfg leaf
ahead of INNER's clock gate, one gate level earlier than the balanced sinks. The paths that
they start and end (the cfg write data, INNER_AB into the pipelines' threshold muxes, and the
scan chain, which passes two BUFx2 on its way back to keep hold in shift) keep their slack, and
the tile's worst figures are setup +36.9 ps and hold +10.1 ps.

Sign-off's frozen check holds the tile's ports, pins, pin order, outline and clock tree to the
base's, with the ten INNER_AB flops listed as the only new clock sinks, and the top's netlist,
placement, pins, outline and clock tree to the base top's routed database. The patched tile
netlist is proved equal to the changed RTL, and the proof fails on a copy with one threshold
mux's inputs swapped (run 200). The scan shift simulation runs through the changed chain 2,
now 1,631 flops.

The top of the revision reads +13.9 ps of setup slack and +10.3 ps of hold at sign-off, the
same as the base top, and flat timing across both levels gives setup +13.9 ps (func SS) and hold +5.1 ps (func FF, inside a tile); the clock-network slew is 73.7 ps at worst over 90,950 pins, the reset reach is clean, and the four-state simulation, the latency check (5 cycles) and the scan shift through all 8 tile and 37 top chains pass.

In run 300 the revision's top was signed off in two parts to end within the session (every
check but DRC in one run, DRC alone). Run 301 made its first single whole run: 29 checks passed,
open only on ir (3.40% on VDD, 3.27% on VSS), DRC with 0 violations.

What stays open
---------------

The top's static drop, for the same reason as in the base revision (Closure of the base
revision, What stays open). ``make drop-top`` on the revision's layout reads 0.51% on VDD and 0.37% on VSS, the same as the base.
