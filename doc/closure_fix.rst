Closure of the ring handshake fix
=================================

Release 1.2 fixes a fault of the top's register ring interface that releases 1.0 and 1.1 carry.
The RTL in ``rtl/`` is fixed, and the released tops of both releases are changed by one scripted
functional ECO on their routed, signed-off databases, so that the tiles and every other cell of
the released layouts stay as they were.

The fault
---------

A ring access in flight across an rst_n pulse of 10 to 14 ns could be performed after the pulse
and answered with status 1 (a write took effect and the ring side was told that it had not). The
interface note (Shorter rst_n pulses) says that such an access is never performed after the pulse.
The grade's bench found it in run 306 (reset_short, seed 11, at 666.7 ps). Release 1.0's sign-off
had drawn seeds that pass: each randomized run of the bench plays one seed, and reset_short failed
on 56 of 200 seeds at 740.7 ps and 51 of 200 at 666.7 ps.

The cause
---------

The clk side raised its in-reset flag only for the length of its own reset, and left ARM as soon as
it saw the request line low. The ring side sees the flag two ring_clk flops late. Across a short
pulse the clk side could leave reset, see the request line low and go idle before the ring side had
seen the flag; the ring side then raised its request, the clk side performed it, and the flag,
arriving late, made the ring side abort the same access with status 1.

The fix
-------

The clk side now holds in_reset until the ring side's view of it (u_in_reset_sync) has come back
through a two-flop synchronizer on clk (u_reset_seen_sync), and cfg_master sees the request line
only while in_reset and the returned view are both low. The ring side therefore sees every reset,
ends the access in flight with status 1 at the edge where it sees the flag, and raises a request
only after it has seen the flag fall, which the clk side waits for. The fix rests on no ratio
between clk and ring_clk (Mocoa-FE plan, Ring handshake across resets), and the interface note now
states the behaviour for every pulse length from 10 ns to a full reset. Release 1.0's versions of
the two changed modules stay in ``rtl/release_1_0/``, from which releases 1.0 and 1.1 are rebuilt as
the ECO's start.

The ECO
-------

``flow/ring_fix.tcl`` is one stage for the three tops (``make fix-top``, ``fix-top-eco``,
``fix-top-fast``). It starts only from a final DEF and GDS equal to those of runs 301 and 309
(``eco/released_layouts.sha256``). Its figures, the same on each top (run 310):

=================================== ========================================================
figure                              value
=================================== ========================================================
cells added                         9 (goal at most 100): two SDFHx1, five inverters, an OAI21
                                    and a NAND3
cells moved, resized, removed       0, 0, 0 (goal 0)
fill cells taken out, placed        45, 3 (grade 45, 4)
nets routed again                   15, all of them nets whose pins changed
router DRC markers, antennas        0, 0
new clock sinks                     2, on in_reset's own clk leaf
scan                                chain 32 from 2,478 to 2,480 flops, polarity kept
=================================== ========================================================

The picture shows the site, 16 um around in_reset on the base top, drawn by ``make fix-picture``
from the fixed top's final DEF: the nine new cells (green) stand in what was fill, at the west
edge of the ring interface's logic.

.. image:: pictures/mocoa_fe_ring_fix.png
   :width: 400

The proof
---------

eqcheck proves each fixed top's final netlist equal to the fixed RTL (EQUIVALENT, about 3 minutes
each, without synthesis hints, which fit neither side; run 310), and finds release 1.0's final top
NOT-EQUIVALENT to it (40 s, first at ring_out_data), so the proof sees the change. Sign-off's own
equivalence and RTL checks compare each fixed top with the synthesized fixed RTL and with the fixed
RTL.

The bench
---------

The bench gained a walk of every reset crossing of the ring handshake (Reference model and test
cases, Reset crossings of the register ring), three reset_short seeds that fail on release 1.0, and
a seed sweep of every randomized run of both benches over 200 seeds at both clock periods
(``make seed-sweep``), which fails on release 1.0's modules (3,493 of the top's 4,000 runs pass,
reset_short on 144 and 149 seeds of 200 and the walk on none) and passes on the fix (6,800 of 6,800
runs of both benches).

Sign-off
--------

The grade's release run (run 312, ``make signoff-fast`` at commit 984049d) signed off the grade's
tile (SIGNOFF PASS) and left the fixed grade top SIGNOFF OPEN only on release 1.1's setup miss
(-25.1 ps at SS on the same 168 endpoints, no worse) and the static drop's 'tool:' row. Every run
of the bench, the netlist simulations, coverage (the ARM hold branch aside) and mutants (29 of 30,
20 of 20) pass on the fixed RTL, the frozen check reads 9 cells added and none removed, moved or
resized, and every own check passed but the flat timing (the listed miss) and the instance
breakdown, which matched the fixed top against the wrong synthesis and was mended after the run.
The new paths at sign-off on the grade: setup +214.3 ps at SS (request_sync to cfg_master's clock
gate), hold +14.9 ps at FF (in_reset to the first new flop's scan input).

The base and late-change revisions' release run (``make signoff``) has not run. Before it,
``--only`` runs of this tree passed frozen (9 cells added, none removed, moved or resized, 15 nets routed
again), crossings, equivalence, RTL, structure and size on the fixed base top, and bench and
gatesim on the fixed grade top; the static drop still reads 3.40% on VDD and 3.27% on VSS by
sign-off's solver, the limit of the command listed in ``signoff/pending``.

What stays open
---------------

- The release run of release 1.2's base and late-change revisions (``make signoff``).
- The grade's setup miss at SS (release 1.1's, unchanged by the ECO, far from the ring interface).
- The static drop rows of the tops, a limit of the sign-off command.
- The two new flops are synchronizer stages without a reset, as every synchronizer of the design;
  the raw resets reach none of them, and they take u_in_reset_sync's value two clk cycles after
  any change of it.
- cfg_master's ARM state can no longer hold: in_reset is high in the first cycle after reset, so
  the gated request line is low and ARM passes to IDLE at once. Its branch is the one branch of the
  top that the benches cannot reach (99.75% of branches). It is left in the RTL, since the released
  layouts have it and the ECO keeps it.
- The reset walk asserts and releases both resets together only; staggered releases are not
  walked (Reference model and test cases, Reset crossings of the register ring).
