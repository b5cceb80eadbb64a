Run 100: scan chains and scan enable of the top
===============================================

The top's 13,479 plain flops (14,887 after the merge-lane change) became SDFH scan flops after
the floorplan and were stitched by location after a quick placement: one clk chain in the west
strip, three in the east strip and the ring chain in ring_if. The chain ports were moved under
the strips that hold their chains, so that no chain crosses the tile column. The four flops with
asynchronous resets (the reset synchronizers) have no scan twin and stay off the chains. The
tiles' 32 chains reach scan_in[0..31] and scan_out[0..31] through the RTL's wiring.

The first placement with scan stitched missed setup by 158 ps, every failing end a scan enable
pin::

    u_force_merge.g_lane[0].u_lane.slow_hold[74]$_DFFE_PP_/SE  scan_en  -157.8  buffer 417.0  wire 240.8
      distance 639.2 um  length 868.0 um

The flow times scan_en with the functional clock, so that shift paths get hold repair. From the
south edge a 15,000-pin enable cannot reach the north end of the strips in 590 ps at SS, and
repair built it as a chain of up to 30 inverters. Sign-off holds scan_en by case analysis in both
modes and never times it, so the flow now bounds scan_en by the shift period less the 1.5 ns shift
budget (set_max_delay 3500 from the port, in the top's flow settings only). scan_en then gets a
tree of its own (four branches a node, 24 pins a leaf), whose buffers are kept from the repairs
that had taken it apart.

=================================== ============== ==============
figure (placement, SS)              before         after
=================================== ============== ==============
setup WNS                           -157.8 ps      +3.1 ps
failing ends on scan_en             163            0
scan_en buffers, depth to a pin     343, 1 to 25   1,433, 2 to 21
largest fanout in the enable tree   69             15
=================================== ============== ==============

Not checked here: the enable tree's timing in sign-off, which holds scan_en constant, and the
chains in simulation (the scan shift simulation reads build/mocoa_fe/scan/chains.txt).
