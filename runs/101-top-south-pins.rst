Run 101: scan ports under the tile column
=========================================

With the top's own chain ports split between the strips, the tiles' 64 scan ports, scan_en and
test_mode were placed on the south edge under the west half of the tile column. Detailed routing
then took 17 minutes instead of 5 seconds and left shorts at the tile's south-west corner::

    violation type: Short  srcs: net:scan_in[25] net:scan_out[3]   (32.97, 0.80) on M2
    violation type: Short  srcs: net:scan_in[14] net:scan_out[0]   (33.01, 0.26) on M6
    violation type: Short  srcs: net:scan_in[11] net:test_mode     (33.11, 0.06) on M6

The tile column stands 1.1 um above the south edge and closes M1 to M6 over its area, so every pin
under it had to leave sideways through that gap to reach the west strip. All south ports but the
east strip's three chains now stand under the west strip (x from 1.1 to 33.3 um), where 70 pins
fit at two tracks apart on M5 and M7.

=========================== ================ ==============
figure                      pins under tiles  under strips
=========================== ================ ==============
detailed route, wall time   1,022 s          15 s
router violations           4                0
=========================== ================ ==============
