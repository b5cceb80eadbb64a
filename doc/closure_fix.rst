Closure of releases 1.2 and 1.3
===============================

Release 1.2 fixes two faults of the top's RTL that releases 1.0 and 1.1 carry: a ring access
across a short rst_n pulse could be performed and answered with status 1, and density passes with
short groups were held to one EMBED_OUT word every 3.5 cycles. The tops of all three builds (base,
late change and the 1.5 GHz grade) are laid out from the fixed RTL in release 1.0's outline, tile
places and signal pins, so they replace the earlier tops without a change around the engine.
Release 1.3 keeps release 1.2's RTL and builds the tops' clock trees on the parasitics that
sign-off reads, which mends the grade top's clock-path slew. The tiles' RTL, scripts and layouts
are unchanged, and the base tile is release 1.0's byte for byte.

Ring handshake across resets
----------------------------

A ring access in flight across an rst_n pulse of 10 to 14 ns could be performed after the pulse
and answered with status 1, against the interface note (Shorter rst_n pulses). The clk side raised
its in-reset flag only for the length of its own reset and left ARM as soon as it saw the request
line low, while the ring side sees the flag two ring_clk flops late. Across a short pulse the clk
side could leave reset and go idle before the ring side had seen the flag; the ring side then
raised its request, the clk side performed it, and the flag, arriving late, made the ring side
abort the same access with status 1. The bench's reset_short run failed on 56 of 200 seeds at
740.7 ps and 51 of 200 at 666.7 ps.

The clk side now holds in_reset until the ring side's view of it (u_in_reset_sync) has come back
through a two-flop synchronizer on clk (u_reset_seen_sync), and cfg_master sees the request line
only while in_reset and the returned view are both low. The fix rests on no ratio between clk and
ring_clk (Mocoa-FE plan, Ring handshake across resets), and the interface note states the
behaviour for every pulse length from 10 ns to a full reset. Every reset crossing of the handshake
has a directed run (Reference model and test cases, Reset crossings of the register ring), and the
seed sweep (``make seed-sweep``) plays every randomized run of both benches over 200 seeds at both
clock periods.

The fix was first made as a functional ECO on the released, routed tops (``flow/ring_fix.tcl``, nine
cells added and none moved, proved equivalent to the fixed RTL; runs 310 and 312). That script, its
start digests (``eco/released_layouts.sha256``, ``scripts/check_released.sh``) and release 1.0's two
changed modules (``rtl/release_1_0/``) stay in the tree and run at commit bfbf391. Release 1.2's tops
do not use them.

Density throughput
------------------

The embedding unit took a density word only while fewer than two were in it, and a word stays
counted for six cycles from its grant to the output arbiter's take, so the unit took two words
every six or seven cycles. Four tiles with groups of four atoms over L records make 16 density words
every L cycles, so for groups shorter than about 56 records the merge lanes held their words, the
drain credits ran out and the tiles stopped issuing: 0.895 of the pipelines on groups of 48 records.
The unit now takes up to eight words, more than its round trip, with an eight-entry result queue,
and density_ready is a flop output. The other limits on the density path were checked against their
round trips (Mocoa-FE plan, Buffers and credits): the drain credits (16 against about 8 cycles), the
merge lanes' result queues (4 against 3), the density arbiter (one grant every cycle) and the output
stage (one word every cycle with force_ready high). The engine bench's density_occupancy run holds
every tile of a far density pass over 48-record groups to 0.95 and fails on release 1.1's unit
(run 314). The plan states the occupancy goal for groups of at least 32 records; groups of 16
records reach 0.76.

Layout
------

The queue adds 444 flops to the east strip. With the outline derived from the cells' area the die
grew to 180,853 um2, over the locked 180,400, and the pin placer moved 337 of the 408 pins, so every top
now takes release 1.0's outline, tile places and pins from ``flow/mocoa_fe/released_outline.def``,
written from release 1.0's final DEF by ``make released-outline``. In that outline the base top's
clock root stands in the channel between u_tile1 and u_tile2, and its two far branches read over
100 ps once routed; the ECO stage feeds them through repeaters halfway along (run 313).

Clock tree on sign-off's extraction
-----------------------------------

Release 1.2's grade top read 71.2 ps at SS at the far load of one clock branch
(``clkbuf_leaf_2_clk/A``) with sign-off's parasitics, over the grade's 66 ps, where the flow's
extraction read no clock pin over 51.4 ps, and the ECO stage's sizing, which reads the flow's
extraction, did not reach it. The flow extracted the router's database, which keeps each wire in
pieces of about 50 ohm; sign-off reads the final DEF, where a wire is one resistor from end to end,
with the kit's via resistances on the cut layers. The top's extraction is now sign-off's: the stage's
layout is written as DEF and extracted by OpenROAD in a session of its own (``flow/extract.tcl``),
and the final SPEF of each top equals sign-off's parasitics net for net (run 316). On it the ECO
stage sizes the tree's drivers to nine tenths of the limit, reads the constraints again on the
changed tree, so that the port budgets count from the new mean arrival, and gives a load a repeater
only where the largest buffer leaves it over the limit, since a repeater adds a stage of delay below
it (one taken at nine tenths put a grade port register 50.8 ps after the mean clock arrival, against
33.3 ps). The tiles keep the flow's extraction and their released layouts; our flat check reads
their clock pins on sign-off's parasitics.

Sign-off
--------

The release runs of release 1.3, each from a clean checkout at commit c0daf42 and to its end with
no step by hand (run 317: ``make signoff``, 5 h 8 min; run 318: ``make signoff-fast``, 2 h 34 min,
alone), give:

=============== ============= ===================================================================
level           verdict       notes
=============== ============= ===================================================================
mocoa_tile      SIGNOFF PASS  release 1.0's tile, byte for byte
mocoa_fe        SIGNOFF OPEN  open only on the drop's 'tool:' row; setup +33.4 ps, hold +10.1 ps
mocoa_tile_eco  SIGNOFF PASS  112 cells added, none moved
mocoa_fe_eco    SIGNOFF OPEN  open only on the drop's 'tool:' row; the base top's layout, 0 changes
mocoa_tile_fast SIGNOFF PASS  release 1.1's tile, byte for byte; setup +29.5 ps, hold +10.1 ps
mocoa_fe_fast   SIGNOFF OPEN  open only on the drop's 'tool:' row (3.62% and 3.48%); setup +4.5 ps,
                              hold +10.1 ps, 344.7 mW with the four tiles
=============== ============= ===================================================================

Every own check of all three builds passes (Reference model and test cases, Results). On the
grade's top our clock-network slew check reads 63.1 ps at SS at its worst pin, against 66 ps, and
our flat timing +0.2 ps of setup at SS, on a scan input into u_tile0's first chain flop, which
failed by 4.6 ps in release 1.2 (run 316); the spread drop reads 0.61% on VDD and 0.35% on VSS.

What stays open
---------------

- The static drop rows of the tops, a limit of the sign-off command (``signoff/pending``).
- The grade's flat setup at SS passes by 0.2 ps, on the scan inputs into u_tile0's chains, which
  the top's repair times by the tile's timing view, not flat; in release 1.2 the same class
  failed by 4.6 ps.
- The tiles' flow extracts the router's database, not as sign-off does. Their clock pins pass on
  sign-off's parasitics in our flat check, and their layouts are the released ones.
- Density passes over groups shorter than 32 records stay below 0.95 of the pipelines (0.76 over
  16 records), held back by the stall rule on the two accumulator sets.
- cfg_master's ARM hold branch cannot be reached since the ring fix (99.75% of the top's
  branches). It stays in the RTL: removing it was not part of this release's changes.
- The two flops of u_reset_seen_sync are synchronizer stages without a reset, as every
  synchronizer of the design; the raw resets reach none of them.
- The reset walk asserts and releases both resets together only; staggered releases are not
  walked (Reference model and test cases, Reset crossings of the register ring).
- density_occupancy checks its EMBED_OUT words with the bench's own copy of the arithmetic, which
  was compared with the model once (run 314) and not since, and the 11-cycle latency of EMBED_OUT
  words was measured once (run 314); ``make latency`` measures FORCE words only.
- The base top's port registers stand 35.6 ps from the mean clock arrival, against 37.0 ps.
