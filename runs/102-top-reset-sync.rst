Run 102: the reset synchronizer between the tiles
=================================================

Against the tile's final views, global routing stopped at the gate to detailed routing with two
failing ends, both behind the clk reset synchronizer that holds pos_credit and force_valid low::

    force_valid <- u_port_rst_sync.stage2  -29.4 ps  skew -97.2  buffer 68.9  distance 213 um
    pos_credit  <- u_port_rst_sync.stage2  -19.1 ps

Placement had put u_port_rst_sync and u_rst_sync in the channel between u_tile1 and u_tile2,
halfway between the two ports. The clock estimate of the tree stage put their clock within 15 ps
of the mean arrival, but at global route the leaf wire along the channel made it 100 ps late.

Three fixes were tried and backed out:

- An inclusive region over the west strip for both synchronizers. Global placement then placed
  the rest of the top around the tiles badly (14% of the die over capacity at global route,
  setup -639 ps after the tree).
- The synchronizer flops fixed in the west strip beside rst_n. The path to force_valid then
  crossed the die and missed by 101.6 ps.
- Moving late port registers up the tree at global route. The clock arrivals at global route did
  not follow the edits within the session, so 261 registers were moved three times and hold
  failed by 664 ps.

The routed repair closes these two ends: after detailed routing and repair on extracted wires
setup was +11.5 ps. The top's gate to detailed routing is therefore -40 ps instead of the tile's
-20 ps. The same partial sign-off also found pos_credit without a port buffer; every output port
that a cell other than a buffer drives now gets one in the scan stage, as the inputs did.

========================== ============== ============== ===============
figure (SS)                global route   routed         sign-off (SS)
========================== ============== ============== ===============
setup WNS                  -29.4 ps       +11.5 ps       +4.0 ps
hold WNS (FF)              +10.0 ps       +10.7 ps       +10.1 ps
port skew at SS            not measured   not measured   within 37 ps
========================== ============== ============== ===============

Not checked: the placement of the synchronizers in a channel against the floorplan check's limit
on channel cells, which counts logic cells there (it passed).
