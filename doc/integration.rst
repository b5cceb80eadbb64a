Mocoa-FE integration notes
==========================

Mocoa-FE is the embedded-atom force engine of one mesh node, built in the ASAP7 PDK with a 1.35 GHz
main clock. The top level (``mocoa_fe``) holds four hardened pair tiles (``mocoa_tile``, instances
``u_tile0`` to ``u_tile3`` from north to south) in one column, with 10.8 um channels between them.
The rest of the top logic and its seven SRAMs stand in a strip on each side of the column. Each tile
is a die of 247.6 x 125.8 um with eight SRAMs. The engine die is 537.8 um high, which the tile
column sets, and its area is held to 180,400 um2 by the outline goal of its sign-off (180,359 um2 in
run 108).

The tile comes in two revisions, the base revision and a late-change revision that adds a second
inner-shell threshold for pairs of unlike species. The late change is made as a scripted patch on
the signed-off, routed base tile. The top RTL and routed layout are the same in both revisions, and
the top is finished again with the changed tile.

The words, registers and arithmetic are specified in the Mocoa-FE interface note. The structure,
clocking and budgets are derived in the Mocoa-FE plan.

Hand-off views
--------------

Each level and revision has a build folder of its own. Paths are relative to the checkout.

===== =========== ============================= ========================
level revision    folder                        make target
===== =========== ============================= ========================
tile  base        ``build/mocoa_tile``          ``make views-tile``
top   base        ``build/mocoa_fe``            ``make views-top``
tile  late change ``build/eco/mocoa_tile``      ``make views-tile-eco``
top   late change ``build/eco/mocoa_fe``        ``make views-top-eco``
tile  1.5 GHz     ``build/fast/mocoa_tile``     ``make views-tile-fast``
top   1.5 GHz     ``build/fast/mocoa_fe``       ``make views-top-fast``
===== =========== ============================= ========================

The tops of release 1.3 are laid out from the fixed RTL in release 1.0's outline, with its tile
places and signal pins (``flow/mocoa_fe/released_outline.def``), so their views have the outline,
pins and pin order of releases 1.0 and 1.1. The tiles are those of releases 1.0 and 1.1.

The 1.5 GHz grade is the base revision built for a 666.7 ps clk period (release 1.1). Its views
have the same outlines, pins, pin order and port budgets as the base revision's, so it replaces
them without a change around the engine, and its timing views are written at the grade's period.
In release 1.3's run of ``make signoff-fast`` (run 318) its tile gave SIGNOFF PASS at 1.5 GHz and
its top SIGNOFF OPEN, open only on the static drop's 'tool:' row, as the base top
(``doc/closure_fix.rst``). The late change is delivered at 1.35 GHz only.

The file names are the same in all six folders, with DESIGN standing for ``mocoa_tile`` or
``mocoa_fe``.

======= ==================================================================================
view    file in the build folder
======= ==================================================================================
GDS     ``6_final.gds``
LEF     ``views/DESIGN.lef``
Liberty ``views/DESIGN_slow.lib``, ``views/DESIGN_typical.lib``, ``views/DESIGN_fast.lib``
netlist ``6_final_logic.v``
SPEF    ``6_final.spef``
SDC     ``views/DESIGN.sdc``
======= ==================================================================================

For example, the slow view of the late-change tile is
``build/eco/mocoa_tile/views/mocoa_tile_slow.lib``. Each target first builds the final layout
that it needs. The GDS, netlist and SPEF are written by the last stage of the layout flow.

Notes on the views:

- The Liberty views are written one corner per session from the SS, TT and FF libraries of the
  PDK (slow, typical, fast). The slow corner is 0.63 V and 100 C. Each library is named after the
  design and corner (``mocoa_tile_slow``), and its cell after the design.
- The top views time the tiles with the tile view of the same corner and revision.
- The netlists contain no fill or tap cells. In the top netlist the tiles are instances of
  ``mocoa_tile``.
- The SPEF is the extraction that the timing views were written from. Sign-off writes its own
  netlist to ``build/signoff/NAME/layout/final.v`` and its parasitics for each corner to
  ``build/signoff/NAME/parasitics/{SS,TT,FF}.spef``, where NAME is ``mocoa_tile``, ``mocoa_fe``,
  ``mocoa_tile_eco``, ``mocoa_fe_eco``, ``mocoa_tile_fast`` or ``mocoa_fe_fast``.
- The SDC view holds the constraints as sign-off reads them, with the port budgets set against the
  built clock tree. The file ``views/views.sdc`` beside it is what the timing views were written
  from. It has the same constraints without the port drivers, which the model would otherwise
  count into each arc, and without the derates, which the level above puts on the block arcs
  itself.
- The PDK ships no layout of its SRAMs, so the GDS files hold them as empty cells. The top GDS
  merges in the final GDS of the tile of the same revision.
- The tile abstract closes each layer over the tile except near its edges, and the top routes over
  the tiles on M7 only.
- ``build/mocoa_tile/mocoa_tile.lef`` is a working abstract written from the placed tile. It is
  not a hand-off view.

Sign-off
--------

``make signoff`` builds and signs off both revisions. For the base revision it runs these steps:

- the sign-off of the tile, followed by a check that the paths into the coefficient tables and
  the local thresholds keep 60 ps of setup slack at SS
- the sign-off of the top, which needs the passing tile run on the same GDS
- the hand-off views of both levels
- our checks that sign-off does not make, namely flat timing and clock-network slew across both
  levels in each mode and corner, the reach of the raw resets, the static drop with the tile
  current spread over its pins, the floorplan checks, the four-state simulation, the force-word
  latency and the scan shift simulation

``make signoff-fast`` does the same for the 1.5 GHz grade: it builds 1.0's base layouts that the
grade's outline and pins come from, both levels of the grade to GDS, their sign-off runs, views
and equivalence proofs, and the same checks on the grade, with the SLVT share of both final
netlists. ``make signoff`` stays release 1.0's and does not build the grade.

``make signoff`` ends by calling ``make signoff-eco``, which is the late-change part alone. That target signs off
the late-change tile and top, writes their views and proves the patched tile netlist equivalent to
the changed RTL. It then runs the same checks on the new layouts, except the floorplan checks, and
runs the four-state simulation and the latency check on the late-change sources and cases.

Port timing
-----------

The engine port budgets are specified in Mocoa-FE interface, Port timing. They count from the mean
arrival of the port's clock at the registers of the top, not those inside the tiles, at each corner.
The node router's and the force integrator's registers that meet these ports must be clocked at that
arrival. In the functional mode the constraints apply the budgets as follows.

================================================= ===== ======== ==================================
ports                                             edge  clock    budget
================================================= ===== ======== ==================================
pos_data, pos_valid, pos_credit                   west  clk      330 ps
force_data, force_valid, force_ready              east  clk      370 ps
ring_in_data, ring_in_valid, ring_out_*           north ring_clk 4 ns
scan_en, test_mode, scan_in[35:0], scan_out[35:0] south clk      150 ps
scan_in[36], scan_out[36]                         south ring_clk 150 ps
rst_n                                             west           one clk period, no hold check
ring_rst_n                                        north          one ring_clk period, no hold check
================================================= ===== ======== ==================================

The test ports carry no functional data. They are held to 150 ps only to keep their paths timed. The
two resets are asynchronous at their ports and go only to their reset synchronizers. In scan shift
all ports have 1.5 ns on their clock.

Release 1.3's base top (run 317) has its mean clk arrival at the top registers at 550.5 ps at SS and
330.8 ps at FF, and its port registers lie within 35.6 ps of that mean, against the window of 5% of
the clk period (37 ps). The grade's top (run 318) has 502.8 ps at SS and its port registers within 27.4 ps, against
33.3 ps.

The tile ports other than clk have 150 ps each in the functional mode and 1.5 ns in shift. They
count from the mean clk arrival at the tile registers. The 150 ps cover the top register that meets
the port beside the tile edge, with its clock-to-output or setup time, a buffer, the channel wire
and the skew between the two registers. The tile port registers must also lie within 5% of the clk
period (37 ps) of their mean, and sign-off checks this. The tile flow aims tighter than that limit
and builds its clock tree to a skew target of 25 ps. Run 007 measured the tile port registers within
17.7 ps of their mean at SS, and the tile clock insertion at 356 ps at SS. The plan expected about
300 ps of insertion. About 46 ps of the difference comes from the tighter slew aim of the tree,
which the 74 ps clock-path limit needs (run 007).

The Liberty views are written from the routed layout with its propagated clock tree and the port
budgets, so they carry the reference arrival as the clock latency of the port registers. The top
clock tree takes the tile clock pins as sinks whose latency comes from the tile views. Sign-off's
port-budget and port-skew checks and the flat timing of both levels count from the same reference. A
mean taken over the tile registers as well would move the reference earlier.

Clock arrival at the tile registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tile's tree clocks all its registers from one balanced set of leaves, with the same tree in both
revisions. The late change adds ten registers, the INNER_AB flops, which hang on the cfg leaf that
feeds INNER's clock gate. They are therefore clocked one gate level ahead of the balanced sinks, and
they set the tile's skew in that revision. The figures below are from the sign-off reports of
run 301 (``build/signoff/mocoa_tile/report.json``, ``build/signoff/mocoa_tile_eco/report.json`` and
the register clock arrivals in the ``timing/func`` folder beside each), in the functional mode.

===================================== ================== ==================
figure                                base               late change
===================================== ================== ==================
registers                             12,963             12,973
mean clock arrival, SS                356.1 ps           356.2 ps
mean clock arrival, TT                269.5 ps           269.6 ps
mean clock arrival, FF                220.2 ps           220.2 ps
skew over all registers, SS           31.0 ps            64.5 ps
earliest and latest register, SS      347.6 and 378.6 ps 314.1 and 378.6 ps
port registers about the mean, SS     17.7 ps            17.7 ps
===================================== ================== ==================

The INNER_AB flops arrive ahead of the mean at every corner:

====== ================= =================
corner INNER_AB arrival  ahead of the mean
====== ================= =================
SS     314.1 to 315.4 ps 40.8 to 42.1 ps
TT     236.5 to 237.8 ps 31.7 to 33.0 ps
FF     192.3 to 193.6 ps 26.7 to 28.0 ps
====== ================= =================

Without them the late-change tile's registers span the same 347.6 to 378.6 ps at SS as the base's,
so the rise in skew is theirs alone. INNER's own ten flops, behind the gate on the same leaf,
arrive at 360.8 to 370.0 ps at SS against 360.5 to 360.9 ps in the base, still inside that span.
The paths that the INNER_AB flops start and end stay inside the tile and are signed off with it
(setup +36.9 ps, hold +10.1 ps at worst, run 301). The scan path out of them passes two BUFx2 to
keep hold in shift.

The 418 tile port registers are not affected. They lie within 17.7 ps of the mean at SS, 13.3 ps at
TT and 10.7 ps at FF in the base, and 17.7, 13.3 and 10.6 ps in the late change, and the mean moves
by 0.1 ps at most. The tile views of both revisions therefore give the top the same clock latency
to within 0.1 ps, and the top's tree and port budgets need no change for the late change.

The 1.5 GHz grade's tile has a tree of its own, built by the same settings on the grade's
netlist: at SS its registers are clocked 328 ps after the clock pin on average, with 15.5 ps of
skew, and its port registers lie within 7.1 ps of the mean (run 309). A top that takes the grade
must balance to that latency, not to 1.0's 356 ps.

Clocks and resets
-----------------

======== ======== ========= ===== ============================================
clock    period   frequency edge  reaches
======== ======== ========= ===== ============================================
clk      740.7 ps 1.35 GHz  west  the tiles and the top, except the ring side
ring_clk 10 ns    100 MHz   north the ring side of the ring interface
======== ======== ========= ===== ============================================

The two clocks are asynchronous to each other, and the tile has clk only. In scan shift both clocks
run at 5 ns (200 MHz). Setup uncertainty is 22 ps and hold uncertainty 8 ps on both clocks. All pins
of the clock network are held to a transition of 74 ps at all corners, which is a tenth of the clk
period.

rst_n (clk) and ring_rst_n (ring_clk) are active low and asynchronous at their ports. Each goes
through a reset synchronizer of two flops, which asserts at once and releases after two rising edges
of its clock. The logic behind it resets synchronously. There are three synchronizers with six flops
in all:

- ``u_rst_sync`` for the clk domain
- ``u_port_rst_sync``, with few loads, which holds pos_credit and force_valid low from the moment
  rst_n falls
- ``u_ring_rst_sync`` for the ring side

The tiles take the synchronized reset of the top as a registered synchronous input. A tile is reset
only together with the top. The minimum reset length and the first clock edges after release are
specified in Mocoa-FE interface, Resets and Position link.

The only crossings between clk and ring_clk are in the ring interface. The request reaches the clk
side through a two-flop synchronizer. The acknowledge and the in-reset flag of the clk side reach
the ring side through two-flop synchronizers. The write bit, address and data of a request change
only while the request is low and are read after the synchronized request. The status and data of a
response change only while the acknowledge is low. The constraints bound each path between the two
clocks by one clk period, without clock latency, and check no hold on them.

Scan and test controls
----------------------

scan_en is the shift enable of the scan flops and the test enable of the clock gates. test_mode
selects the reset synchronizer bypass at the top, and the tile does not read it. Both are held at 0
in functional use. In shift both are 1, the resets are held high and both clocks run at 5 ns.

The engine has 37 chains, and scan_in and scan_out bit ``n`` belong to chain ``n``.

======== ======== ==================================================================
chains   clock    flops
======== ======== ==================================================================
0 to 31  clk      the tiles (tile ``t`` has chains ``8t`` to ``8t+7`` on its scan_in
                  and scan_out bits 0 to 7)
32       clk      the west strip
33 to 35 clk      the east strip
36       ring_clk the ring interface
======== ======== ==================================================================

Flops are stitched by location. Each chain takes a band of equal flop count and runs out from its
ports and back, so it starts and ends beside them. The tile scan ports are on its west edge. The
chain ports of the top are on the south edge under the west strip, except those of the three east
strip chains, which stand under the east strip. No chain crosses the tile column. The scan flop of
the PDK has only an inverted output, so each flop inverts what it shifts, and a chain inverts the
pattern when it passes an odd number of inversions. The build writes the length, polarity, clock and
ports of each chain to ``scan/chains.txt`` in each build folder.

The 1.5 GHz grade keeps these chains. With ``MOCOA_SCAN_SEGMENTS=1`` in the environment its
build instead follows each tile chain with a segment of 229 to 231 of the top's clk flops, from
the tile's scan_out pin to the chain's port, so that every clk chain holds 1,821 to 1,860 flops;
the top's chain file then gives, for chains 0 to 31, the number of the top's flops on each chain
(``segment N``). Release 1.1 is built without it (``doc/plan.rst``, 1.5 GHz grade).

These are the chain lengths in flops of release 1.3 (runs 317 and 318) and of the grade built with the
segments behind the tile chains (run 308, traced on the scan stage's layout, release 1.1's RTL). The
top's chain file counts each tile chain with the length from the tile's own file.

======== ============== ======== ============== ============================== ============= =============
chains   flops of       clock    base revision  late change                    1.5 GHz grade with segments
======== ============== ======== ============== ============================== ============= =============
0 to 7   ``u_tile0``    clk      1,620 to 1,621 chain 2: 1,631, the rest same  as the base   1,851
8 to 15  ``u_tile1``    clk      1,620 to 1,621 chain 10: 1,631, the rest same as the base   1,851
16 to 23 ``u_tile2``    clk      1,620 to 1,621 chain 18: 1,631, the rest same as the base   1,850
24 to 31 ``u_tile3``    clk      1,620 to 1,621 chain 26: 1,631, the rest same as the base   1,850
32       west strip     clk      2,477          same                           2,471         1,821
33       east strip     clk      4,247          same                           4,249         1,860
34       east strip     clk      4,247          same                           4,249         1,860
35       east strip     clk      4,246          same                           4,248         1,859
36       ring interface ring_clk 123            same                           123           123
======== ============== ======== ============== ============================== ============= =============

Shift time is set by the longest chain: 4,247 flops in the base revision and 4,249 in the grade,
about 2.6 times a tile chain, and 1,860 flops with the segments.

The reset synchronizer flops have asynchronous resets and no scan twin, so they stay off the chains.
No chain ends on the first stage of a clock-crossing synchronizer.

Spare cells
-----------

The block carries no spare cells, so any change after masks needs new base layers. The fix of the
ring handshake was first made on the released routed databases with new cells in the free sites
beside ``in_reset`` (``flow/ring_fix.tcl``, which runs at commit bfbf391). A metal-only change of
the same fault would have needed, within about 5 um of
``in_reset`` and on its clk leaf, two scan flops (SDFHx1) for the synchronizer of the returned
view, five inverters, an OAI21 and a NAND3, all tied off and placed before tape-out. A spare group
of two flops and eight small gates at each end of the west strip would cover changes of this size
in the ring interface and the reset logic beside it.

Each reset synchronizer bypass is built from two PDK cells, an inverter and an AND-OR gate, so that
synthesis cannot merge it into other logic. With test_mode at 1 each synchronized reset follows its
port directly (Mocoa-FE interface, Resets). With test_mode at 0 the gate blocks the raw reset. With
test_mode left free, the raw resets reach registers beyond the synchronizers, so test_mode must be
held at 0 in functional use.

Supply
------

The engine has one supply domain with the nets VDD and VSS. The tile uses M1 to M6 for signals and
supply. Its supply pins are its M6 straps, which span the tile, and its signal pins are on M6 at the
west and east edges.

The top routes signals on M1 to M7. Its grid has M5 and M6 straps in the strips only and M7 to M9
straps over the whole die, so nothing of the top below M7 crosses a tile. The M7 straps run every
5.4 um for each rail and reach the tile M6 pins. Its supply pins are M9 straps 2.0 um wide, one for
each rail every 20 um. Its signal pins use M4 and M6 on the west and east edges and M5 and M7 on the
north and south edges.

Sign-off feeds the top at assumed flip-chip bumps on a 40 um grid for each rail, with the VSS grid
offset by 10 um in x and 20 um in y. This pitch is an assumption of the Mocoa-FE plan and not a
figure of the node floorplan.

The static drop allowed is 2% per rail. It is split 0.5% for the tile and 1.5% for the top grid,
because the drops of the two levels add (Mocoa-FE plan, Power). The figures below are at 0.7 V, with
each 256x128 SRAM drawing 4 mW and each 256x64 SRAM 2.5 mW.

====== ===== ======== ===== ===== ========
level  limit run      VDD   VSS   power
====== ===== ======== ===== ===== ========
tile   0.5%  005, 006 0.21% 0.30% 72.1 mW
tile   0.5%  007            0.20% 73.0 mW
top    1.5%  108      0.32% 0.38% 320.9 mW
top    1.5%  300      0.51% 0.37% 325.0 mW
sum    2%    300      0.71%
====== ===== ======== ===== ===== ========

Run 007 gives the worst tile rail only, which is VSS. The top power includes the four tiles. The top
drop is taken with the tile current spread over the tile pins. Run 108 took M8 and M9 at the
extraction rules' resistance and run 300 at sign-off's 0.40 ohm per square. The sum in run 300
adds the worst top rail (VDD) to the tile's worst rail.

Sign-off's drop solver reads 3.40% on VDD and 3.27% on VSS for the top (runs 300 and 301). It draws the whole
current of each tile at one node of each M6 supply pin, which puts it on the centre line of the
tile. That item stays open in the sign-off pending list as a limit of the solver.
``make drop-top`` stands in for it. It runs the same solver with the tile pins cut at the M7 pitch
of the top, which draws the current where the top feeds the tile, and gives the top figures in the
table. The late-change revision reads the same figures (runs 300 and 301).

Register map
------------

Ring address bits [15:12] select the target (0 the top, 1 to 4 tiles 0 to 3) and bits [3:0] the
register, with bits [11:4] at 0. Register ``r`` of tile ``t`` is therefore at ``0x(1+t)00r``. The
access protocol, status codes and fields are specified in Mocoa-FE interface, Register ring and
Late-change revision. The tables below are a summary.

The top registers are the same in both revisions.

======= ======= ====== =========================
address name    access reset
======= ======= ====== =========================
0x0000  INFO    ro     0x4d460100 + PAIR_PIPES
0x0001  STATUS  ro/w1c 0
0x0002  SCRATCH rw     0
======= ======= ====== =========================

The tile registers differ between the revisions as follows.

======= ======= ====== ===== ==============================================
address name    access reset late-change revision
======= ======= ====== ===== ==============================================
0x0     INNER   rw     0     applies to AA and BB pairs only
0x1     CUTOFF  rw     0     no change
0x2     PAIRS   ro/wc  0     no change
0x3     ACTIVE  ro/wc  0     no change
0x4     (spare) ro     0     INNER_AB, rw, reset 0, threshold of AB pairs
0x5     INFO    ro           revision field reads 1 instead of 0
0x6     SCRATCH rw     0     no change
======= ======= ====== ===== ==============================================

The top INFO takes PAIR_PIPES from tile 0 and reads revision 1 in both revisions, so software tells
the revisions apart by the INFO register of a tile. In the late-change revision INNER no longer
applies to AB pairs, and INNER_AB is 0 after rst_n. Software must therefore write INNER_AB before
the first pass, or no AB pair is inner.

Late-change revision
--------------------

The late change touches the tile only (``eco/rtl.patch``). It adds INNER_AB at tile address 0x4, an
XOR of the two species bits and a 10-bit multiplexer in front of the local inner threshold of each
pair pipeline, and it sets the tile INFO revision to 1. The model, benches and cases of the revision
come from ``eco/tests.patch``. The late-change sign-off reads
``designs/mocoa_tile_eco.json`` and ``designs/mocoa_fe_eco.json``.

``flow/late_change.tcl`` applies the change to the signed-off, routed base tile. We place the new
cells beside the registers they meet, legalize only the new cells and route again only the nets that
changed. The ten INNER_AB flops hang on the cfg clock leaf that feeds the clock gate of INNER, and
they are the only new clock sinks. They join the chain that holds bit 9 of INNER, right after that
bit, so that chain is ten flops longer and keeps its polarity.

The sign-off of the late-change tile checks against the base layout that the ports, pins, pin order,
outline and clock tree are unchanged, apart from the ten new sinks. It allows at most 150 cells
added to the base tile and 300 moved.

The base revision keeps 60 ps of setup slack at SS on the paths into the coefficient table address
and enable pins and into the local threshold registers, to leave room for the multiplexer (Mocoa-FE
plan, Stage budget). Run 005 measured +124.8 ps into the table address and enable pins and +386.3 ps
into the local inner thresholds.
