Run 305: the grade's top routed with attempt E's settings
=========================================================

Attempt E of run 304 (the grade's synthesis, release 1.0's clock gating, scan segments that start
beside their port, SRAM clock repeaters) missed by 62.6 ps at global route. The grade's top is
routed below the usual gate (route_gate_ps -100 ps for the grade) with four ECO rounds, so that
its sign-off rests on a routed layout. It was built on the tile of run 303.

::

    5_1_grt: setup WNS -62.6 ps, hold WNS 3.4 ps, allowed down to -100.0 ps before detailed routing
    5_2_route: setup WNS -32.3 ps, TNS -625.2 ps
    5_2_route: clock slew worst 91.1 ps at clkbuf_leaf_32_clk/A, 7 pins over 66.0 ps
    5_3_eco: 8 tree buffers sized up
    5_3_eco: round 1, setup WNS -32.3 ps, hold WNS 10.7 ps
    5_3_eco: round 4, setup WNS -32.3 ps, hold WNS 10.7 ps
    6_final: setup WNS -29.9 ps, TNS -1349.6 ps
    6_final: hold WNS 10.7 ps, TNS 0.0 ps
    6_final: clock slew worst 58.5 ps at clkbuf_leaf_32_clk/A, 0 pins over 66.0 ps

Detailed routing took 30 ps off the global route's estimate, as it did in 1.0, but the four
repair rounds on the extracted wires gained nothing. On the flow's own extraction 171 endpoints
miss setup at SS:

====================================== ========= ======= =====================================
class                                  endpoints worst   worst path
====================================== ========= ======= =====================================
link input registers (pos_data)        120       -14.4   nine hold buffers, 225 ps at SS
force merge, force_ready to its gates  23        -29.9   gate clocked 164 ps before the mean
embedding unit, s2 to s3 products      19        -14.7   logic
distributor's gate, pass scheduler     7         -16.5   enable from the merge lanes, 367 um
scan_out[0] from u_tile0               1         -25.6   port buffer 306 um from its port
force_valid from the port reset        1         -12.6   reset synchronizer 213 um off
====================================== ========= ======= =====================================

Two of these have a cause in the layout rather than the RTL, and neither was mended here:

- The link input paths carry nine hold buffers (225 ps at SS) and keep +47.0 ps of hold at FF.
  The register that the port budgets count from lies behind two levels of clock gates in the
  merge lanes; it is 54 ps later than the link registers at SS and 57 ps earlier at FF, so hold
  repair at FF padded these inputs for a window that setup at SS then lacks. Taking out the hold
  buffers that the FF slack allows (about four) would give back about 90 ps at SS.
- The port buffer of scan_out[0] stands 306 um from its port, at the tile's side: global
  placement moves the port buffers, and they are kept from repair, so the wire to the port is
  left unbuffered (539 ps of slew). Fixing the buffers beside their ports would let repair
  buffer the wire from the tile.

The others are the RTL classes of run 304.

Sign-off's timing, clock, electrical and frozen checks on this layout
(``signoff run signoff/mocoa_fe_fast.toml --only slack,clocks,electrical,frozen``)::

    PASS  frozen       4 of 4 items passed, 323 s
    PASS  electrical   13 of 13 items passed, 636 s
    FAIL  slack        38 of 39 items passed, 638 s
            fail setup/func/SS: -0.035628 ns (at least 0), force_ready to u_force_merge.clockgate$_14/ENA;
            165 of 33486 endpoints miss, by 1.892 ns in all
    PASS  clocks       16 of 16 items passed, 1321 s
    figures: period_ns=0.6667 setup_slack_ns=-0.035628 hold_slack_ns=0.010016

Only setup at SS in the functional mode fails: hold, scan shift, the TT and FF corners, the port
windows and clock slews all pass, and the outline and pins equal 1.0's. The worst paths are the
flow's, 5 to 6 ps worse (force_ready's gate -35.6 ps, the distributor's gate -23.8 ps, the link
inputs -19.2 ps). That item went into ``signoff/pending`` as a missed target.
