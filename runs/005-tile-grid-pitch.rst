Run 005: M5 strap pitch of the tile
===================================

The worst drop of run 004 lay at the west end of rows in the channel between banks 2 and 3,
where the clock gate and the first buffers of pipeline 0's gated tree stand. The signoff current
file showed the cell's ground current running 1.8 um along the 18-nm M2 rail to the next VSS
strap, about 40 uA through 80 ohm. The strap 0.9 um to its west lies where the rows start beside
the bank's halo, and there its via stack reached only every third rail. VDD, whose straps sit
elsewhere, read 0.47%.

The M5 straps of the tile grid now repeat every 1.35 um instead of 2.7 um, which halves the
longest run of rail for every cell. The M6 straps, which are the tile's supply pins, are
unchanged, so the top meets the same pins. The straps take about 28% of the M5 tracks, and
routing still ended with no violation.

===================== ============= =============
figure                run 004       run 005
===================== ============= =============
drop VDD              0.47%         0.21%
drop VSS              0.61%         0.30%
setup WNS, SS         +32.8 ps      +34.0 ps
hold WNS, FF          +9.8 ps       +9.2 ps
wire length           396.0 mm      397.6 mm
sign-off verdict      FAIL          PASS
===================== ============= =============

The whole run (``signoff run signoff/mocoa_tile.toml --record``, 12 minutes) gave SIGNOFF PASS,
with all 27 checks passed and antenna, frozen, rebuilt, levels, goals and faults not
applicable. Its figures are in runs/signoff.csv. Drop rests on the specified 4 mW and 2.5 mW per
SRAM and on the typical-only SRAM views, so it is an estimate.

On the same final netlist the scan shift simulation passed through all eight chains, the
equivalence check with the RTL passed (scan_en and test_mode held at 0, scan outputs left out),
and every group of paths that the late change lengthens kept its 60 ps reserve at SS:

=========================== ===============
group                       worst slack
=========================== ===============
table address and enable    +124.8 ps
local inner threshold       +386.3 ps
local cutoff threshold      +414.0 ps
=========================== ===============

Not checked here: flat timing with the top, and the tile's views against this layout, which only
the top's runs use.
