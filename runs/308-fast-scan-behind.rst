Run 308: scan segments behind the tile chains, and the grade released without them
==================================================================================

Run 306 had shown that segments of the top's flops ahead of the tile chains rewire the tiles'
scan_in pins, which sign-off's equivalence check compares. The segments were turned round
(commit 8f52e17): each runs from a tile's scan_out pin to the chain's scan_out port, ending on the
free west-strip flop nearest the port where the rest of it lies beyond the tile column (29 of
30), and the tiles' scan inputs stay on their ports.

On the scan stage's layout the tracer found all 37 chains, equal to the stage's own chain file,
and the shift simulation passed on every one::

    2_scan: 30 segments cross the block column and back, 29 of them to a flop beside their port
    2_scan: chain 32 on clk, 1821 flops
    2_scan: chain 33 on clk, 1860 flops
    SCAN chain 35 length 1859 inverted 1: 0 of 257 bits wrong
    SCAN PASS
    scan shift of mocoa_fe: PASS, 37 chains

A second release build from commit 5d7b5a7 stopped within minutes when the disk filled (writes of
its own DEF files failed); old release builds were cleared and it was started again from commit
5142927. A development build of the grade's top with these chains, run beside it, came to global
route at -106.0 ps, past the grade's gate of -100 ps, where attempt E of run 304 had read
-62.6 ps::

    -106.0 force_valid                 u_port_rst_sync.stage2                       -134.4  66.2  59.3  80.6  40.2  215.31
     -88.7 pos_credit                  u_port_rst_sync.stage2                       -134.4  66.7  60.7  83.5  58.1  196.23
     -73.9 u_distributor.u_gate.u_icg  u_pass_sched.g_tile[2].words_owed            -220.9  77.9 239.4  44.3  87.3   95.59
     -68.6 u_force_merge.out_data      u_pass_sched.step                            -125.2  65.9  54.1 335.9 106.6  314.07

The port reset synchronizer, which drives both force_valid and pos_credit, was clocked 134 ps
after the port budgets' reference where attempt E had it at 66 ps; it stands on port paths, so
it would also break the port window of 33.3 ps. The second release build was stopped before it
reached the top.

There was no time for another attempt at the segments, so release 1.1 keeps release 1.0's chain
scheme (commit 680f946). The spread chains stay in the flow as a build option
(``MOCOA_SCAN_SEGMENTS=1``), and the shift time of the grade is that of 1.0, set by the east
strip's 4,096-flop chain. Closing this needs the segments behind the tile chains together with
the port reset synchronizer held near the mean clock arrival, or an RTL change that gives the
east edge its own port reset synchronizer (run 304).

The release run was started again from commit 680f946 (run 309).
