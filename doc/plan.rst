Mocoa-FE plan
=============

Mocoa-FE computes embedded-atom forces for one mesh node of the molecular-dynamics chip. It takes
home and halo atom records from the node router over the position link, runs a density pass and a
force pass each step, and streams per-atom results to the integrator over the force stream. The
engine is four identical pair tiles (``mocoa_tile``, hardened, instances ``u_tile0`` to ``u_tile3``
from north to south) under a top (``mocoa_fe``) that stages records, schedules the passes, caches
the slow shell terms, evaluates the embedding function and merges the results. It is built in ASAP7
with a 1.35 GHz main clock. The words, registers and arithmetic are specified in the interface note
(Mocoa-FE interface); this note gives the structure, the clocking, the floorplan and the budgets
they rest on.

Function
--------

Each step runs a density pass and then a force pass. Pairs inside the inner shell are evaluated
every step. Pairs between the inner shell and the cutoff are evaluated on far steps only (every
fourth step, and the first after a reset), and their forces and densities are kept in the slow
cache, which the top adds on near steps. Positions are 24-bit fixed point per axis, differences are
cut to 16 bits at the cutoff, and forces and densities accumulate as 32-bit two's-complement sums
that wrap, so results are deterministic and independent of the order of pairs and tiles.

The router, not the engine, builds the cell structure. A pair command names up to four home atoms of
one tile (the i group) and a near and a far range of records in that tile's bank order. Each of the
tile's ``PAIR_PIPES`` pair pipelines takes one i atom; the tile reads one j record per cycle and
broadcasts it to all pipelines, so one read feeds ``PAIR_PIPES`` pairs.

Units
-----

===== ============ ===================================================== ===========================
level unit         job                                                   memories
===== ============ ===================================================== ===========================
tile  tile_cfg     INNER, CUTOFF, PAIRS, ACTIVE, INFO, SCRATCH, spare
tile  pair_issue   commands, i loads, bank reads, 4:1 bank mux, j        4 x ram_256x128 (u_bank0-3)
                   broadcast register
tile  pair_pipe    difference, squares, r2, classify and table address,  1 x ram_256x64 (u_coef)
                   table read, interpolation, force scaling              each
tile  pair_accum   fast and slow sums, two sets per pipeline
tile  tile_drain   drain words and credits towards the top
top   link_rx      credit receiver
top   halo_stage   512-entry staging FIFO over two banks                 2 x ram_256x128
top   distributor  records, tables and commands to the tiles
top   pass_sched   step and pass state, far flag, slow-cache valid bits,
                   group dispatch
top   slow_cache   slow force and density per home slot                  4 x ram_256x128
top   embed_unit   F'(rho) spline                                        1 x ram_256x64
top   force_merge  drain FIFOs, cache add, arbitration, force stream
top   ring_if      ring packets on ring_clk, cfg bus on clk
===== ============ ===================================================== ===========================

With ``PAIR_PIPES`` = 4 the engine holds 39 macros (16 + 16 in the tiles, 7 at the top) and retires
16 pairs per cycle.

Clocks and modes
----------------

======== ========= ==================== =====================================================
clock    period    source               reaches
======== ========= ==================== =====================================================
clk      740.7 ps  port clk, west       the tiles and the top, except ring_if's ring side
ring_clk 10 ns     port ring_clk, north ring_if's ring side, asynchronous to clk
======== ========= ==================== =====================================================

The functional mode (func) runs both clocks at their periods. In scan shift (shift) both clocks run
at 5 ns, scan_en and test_mode are 1 and the resets are held inactive. Setup uncertainty is 22 ps
and hold uncertainty 8 ps on every clock. On-chip variation is 5% early and late on cells and nets,
and 10% on the SRAMs, whose kit view is typical only. Setup is signed off at SS (0.63 V, 100 C) and
hold at FF as well.

The only crossings are in ring_if: a four-phase request and acknowledge through two-flop
synchronizers, with the request's address and data and the response's data held stable by the
handshake, and the clk side's in-reset flag. Each crossing is bounded in the constraints by a
maximum delay of one clk period, without clock latency, and has no hold check.

Clock tree
----------

The tile's clock enters at the west edge, and its farthest register lies about 250 um east and
60 um north or south of it. Its 12,963 sinks at up to 64 per leaf, with a fanout of about 8 per
level, give about five buffer levels plus one clock-gate level. At SS a buffer stage with its wire
costs 30 to 40 ps and a clock gate about 40 ps, so the insertion-delay target is about 300 ps at
SS. Built to the clock-path transition limit below, the tree came to 356 ps in run 007, since its
40 ps slew aim adds buffers and about 46 ps of delay. The SRAMs' clock pins are taken off the net
while the tree is built, and each SRAM then gets its own buffer beside its clock pin, driven from
the nearest leaf of the ungated register tree, so that the macros are not clocked early on a tree
of their own. The port budgets follow the tree: the constraints are read again once it is built.

The top's tree is built the same way, with the tiles' clock pins as sinks whose latency their
timing views give. The force merge's 11,316 registers set the mean arrival. The tree builder
balances the short west branch, which holds the link input registers next to the clock port,
with a chain of one-load buffers above their clock gate; the tree stage's estimate puts those
registers at the mean, but routed they came 42 ps after it at SS, over the port window of 5% of
the period (37 ps). After the build the flow takes out the lowest one-load buffer that every
register behind the position link's inputs shares, found by the tree's structure, which brings
them to 4 ps after the mean (run 109).

Every pin of the clock network, tree buffers, clock gates, the SRAMs' clock buffers and the clock
pins that they reach, is held to 74 ps at every corner and in every mode, a tenth of the clk period
(set_max_transition -clock_path in both constraints). A tenth of the period is the usual bound for
clock edges. It also keeps every node of the tree within a few picoseconds of what sign-off allows
at the register clock pins, 60 ps at TT, which is about 69 ps at SS, since the slow corner's edges
came 15% slower than the typical ones on the same pins (run 108). The tree builder aims its slew
at the register clock pins only, so the limit is met by the settings of each level:

* The tile's tree aims at 40 ps on its register clock pins. Aimed at 60 ps, its routed tree
  reached 82 ps at SS on the inputs of the pipelines' leaf buffers; aimed at 40 ps it reads 49 ps.
* The top's tree uses buffers up to BUFx16f, aims at 50 ps and loads new buffers to half of
  their limit, and the SRAMs' own buffers are BUFx8. With buffers up to BUFx12 and an aim of 60 ps,
  the routed tree reached 116 ps at SS on the inputs of its upper buffers. Long branch nets of
  180 to 230 um still read up to 84 ps, so tree buffers whose loads see more than 70 ps on the
  tree stage's estimate, and then more than nine tenths of the limit on the routed design, are
  sized up the buffer list (up to BUFx24). The routed top is extracted as sign-off extracts it:
  its DEF read back by OpenROAD, where each wire is one resistor, with the kit's via resistances
  on the cut layers. The router's own database keeps each wire in pieces of about 50 ohm, and on
  it the far load of a 1.5 kohm branch read 20 ps less slew than sign-off reads (run 316). A load
  that the largest buffer still leaves over the limit gets a BUFx12 repeater halfway along. Only
  such loads get one: a repeater adds a stage of delay to every register below it, and one taken
  at nine tenths put a port register of the grade 50.8 ps after the mean clock arrival (run 316).

make signoff measures the slew at every clock-network pin of both levels together, in each mode
at each corner, and fails where one is over the limit.

Stage budget
------------

A clk stage has 740.7 ps. Less 22 ps of uncertainty, about 45 ps of clock-to-output, 15 ps of setup
and 5% derate on the rest, about 620 ps remain for logic and wire at SS, about 20 simple gates.
A fakeram read gives data 218 ps after the clock, 240 ps with the 10% derate, so a bank read is
followed only by the 4:1 bank mux and the broadcast register, and a table read by a register.
A signed 16 by 32 or 32 by 16 product takes two stages.

Stage C ends at the coefficient SRAM's address pins, with classification and table addressing in
one cycle. Its comparators read local copies of INNER and CUTOFF, registered in each pipeline one
stage earlier. The base revision keeps 60 ps of slow-corner slack on every path into the table's
address and enable pins and into the local threshold registers, because the late change puts a
10-bit mux in front of the local inner threshold.

Latency and throughput
----------------------

A FORCE word reaches force_data within six cycles of leaving its tile's output register, with
force_ready high and no other tile contending. The path takes five: the top's input register, the
cache address, the cache read and add, the merge, and the output register. An EMBED_OUT word takes
11 under the same conditions, since its density word passes the lane's result queue, the density
arbiter and the embedding unit's five stages and result queue before the output register.

Each pipeline retires one pair per cycle and nothing stalls inside it. The tile stops issuing a new
group when both accumulator sets of its pipelines are still draining or the drain side lacks credits,
and every issued pair completes. The next group's i records are read from banks that the j stream
does not use in that cycle (records are interleaved over the four banks by the two low index bits),
so a group change costs no issue cycle in steady state. The stated goal is pairs per cycle of at
least 0.95 of the engine's pipelines, measured from each tile's PAIRS and ACTIVE registers over a
workload of at least 4,000 pairs per tile per pass. Both hold for groups of at least 32 records in
their evaluated ranges. Shorter groups are held back by the stall rule on the two accumulator
sets: a density pass over groups of 24 records reaches 0.95 on a far step, and over 16 records
0.76 on a far step and 0.84 on a near step (Reference model and test cases, Testbench runs).

Buffers and credits
-------------------

========================= ======= ===========================================================
buffer                    entries why
========================= ======= ===========================================================
staging (position link)   512     two 256-word banks; covers a pass's records for four tiles
                                  while the tiles work through the previous commands
tile command FIFO (cmd)   4       one command lasts at least the length of its ranges; a
                                  round trip of about 6 cycles (two registers each way and
                                  the FIFO) needs one entry, four hide short groups
top drain FIFO (drain)    16      a round trip of about 8 cycles at one word per cycle, plus
                                  the slow and fast words of a whole group (8 words)
merge lane result queue   4       a word counts 3 cycles from its issue to the arbiter's take,
                                  so four keep one word per cycle
embedding result queue    8       a density word counts 6 cycles from its grant (five stages
                                  and the queue) to the output arbiter's take, so eight keep
                                  one word per cycle into the embedding unit
========================= ======= ===========================================================

Resets
------

rst_n (clk) and ring_rst_n (ring_clk) are asynchronous at their ports and each passes through a
reset synchronizer; the logic behind it resets synchronously, so every functional flop can be a
scan flop. The tiles take the top's synchronized reset as a registered input.

Each reset must be held at least 80 ns, which is 108 clk cycles and 8 ring_clk cycles. The ring side
needs up to 3 ring_clk cycles (30 ns) to see the clk side's in-reset flag through its synchronizer,
and the clk side needs the ring side's request low before it accepts again, so 80 ns leaves the
handshake more than twice the time it needs to settle on both sides.

Ring handshake across resets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Releases 1.0 and 1.1 let the clk side leave ARM as soon as it saw the request line low. After a
pulse of rst_n shorter than the ring side's view of in_reset, the ring side could raise a request
that the clk side accepted and performed, and then abort that same access with status 1 when the
flag reached it. From release 1.2 the clk side keeps in_reset high until the ring side's view of it
(u_in_reset_sync) has come back through a two-flop synchronizer on clk (reset_seen), and cfg_master
sees the request line only while in_reset and reset_seen are both low. We rest the fix on these
steps, none of which depends on the ratio of the two clocks:

- in_reset falls only after reset_seen has been high, so the ring side has sampled the flag high at
  some ring_clk edge. At that edge an access in S_DATA is marked failed and one in S_ISSUE drops
  its request, and both end with status 1 and data 0. An access still in S_IDLE at that edge, or
  started later, is a new access.
- A request is raised only at an edge where the ring side sees the flag low. The request gate opens
  only once reset_seen has fallen, that is after the ring side has seen the flag low again, which
  follows in_reset's fall on clk. A request that the ring side dropped when it saw the flag has
  reached the clk side by then, since it was dropped no later than the edge whose value reset_seen
  returns, and both travel through two flops on clk.
- So a request that passes the gate was raised after the ring side saw the reset end and is never
  aborted by it: it completes with status 0 and the true data. An access answered with status 1
  was never accepted after the pulse, and a write in it that was performed before the pulse is
  cleared by the reset.

The flag cannot pass unseen, whatever the pulse length, so the behaviour is that of a full reset
for every pulse of 10 ns or more (Mocoa-FE interface, Resets). The request gate opens at most
four ring_clk cycles after rst_n rises. Two pulses closer together than the handshake's round trip
(about three ring_clk cycles) can leave the first pulse's returned view high when the second
pulse ends, so that the flag falls at once and the gate opens one ring_clk cycle early; the ring
side then still sees the second pulse's flag for at least one edge, which ends any access in
flight, and a request needs two edges with the flag low to be raised, so no access is aborted
after the gate opens. The bench runs two close pulses (Reference model and test cases).

Floorplan
---------

Utilization is the area of standard cells and macros over the core area, from the synthesized
netlist with scan flops before any buffering.

Sizing. Trial synthesis gave 33,459 tile instances at ``PAIR_PIPES`` = 2, 46,892 at 3 and 61,500 at
4. We use 4, the planned figure, which is nearest to the 70,000-instance estimate and well under the
105,000 cells that one level of sign-off fits. The top's own logic is 30,299 instances.

Tile. The synthesized cells with scan flops take 10,393 um2 and the eight macros 8,427 um2. At 62%
the core is 30,336 um2, which at 2:1 is 458 rows: a core of 245.5 x 123.7 um and a die of
247.6 x 125.8 um.

- The four position banks stand along the west edge as two facing pairs, bank 0 mirrored beside
  bank 1 and bank 2 beside bank 3 mirrored, so that each pair's pins face a shared channel.
- A channel between facing macros carries one macro's signal pins at its busiest point. M3 and
  M5 give 48.6 vertical tracks per um, of which we count half as usable. The bank channel then
  needs 267 / 24.3 = 11.0 um plus two 2 um halos, 15.1 um; the table channel needs
  139 / 24.3 = 5.7 um plus halos, 9.9 um.
- The coefficient tables stand in facing pairs on the north and south edges, with their pin edges
  towards the lanes' stage C, about 30% of the way east from the banks.
- Accumulators and the drain sit at the east edge. ``ld_``, ``cmd_``, ``cfg_``, clk, rst_n and the
  scan ports are on the west edge, ``drn_`` on the east edge within a 42 um span at the middle.

Top. The four tiles form one column of 125.8 um tiles with channels of 10.8 um, below the 12 um
that the node floorplan allows. The west strip is 32.0 um (a bank's 16.7 um and its 15.1 um
channel) and holds the staging banks, link_rx, the distributor, pass_sched and, at its north end
under the ring ports, ring_if. The east strip is 51.8 um and holds one slow-cache bank centred on
each tile's drain pins, force_merge at the middle of the east edge, and the embedding table between
the middle two cache banks. The die is 333.6 x 537.8 um.

RTL freeze
----------

The RTL is frozen at commit c906b4d, after the force-word latency fix that the project's latency
check called for. Later RTL changes need a reason from a report, a review or a failing test. The
frozen netlists give these outlines at 62% utilization (cells with scan flops plus macros over the
core):

========== ============================================= ============= =========================
level      cells with scan flops + macros (um2)          core (um2)    outline
========== ============================================= ============= =========================
mocoa_tile 10,393 + 8,427                                30,336        245.5 x 123.7 um core, 2:1
mocoa_fe   7,590 + 9,129 + 4 tiles of 31,159             227,990       424 x 538 um at the
                                                                       column's height
========== ============================================= ============= =========================

The tile is built to that outline. The top is built narrower, 333.6 x 537.8 um, at 79% placed
utilization counting the tiles as macros: its height is set by the column of tiles and the 12 um
channel limit, and its strips need only the width of their banks and channels, with the top's own
cells at about 60% density there.

Power
-----

Tiles use M1 to M6 for signals and supply, with supply pins on M6 straps. The top routes signals on
M1 to M7 and supply on M7 to M9, with M7 straps over the tiles reaching their M6 pins, and is fed at
assumed bump sites on M9. The 2% static drop per rail is split 0.5% for the tile and 1.5% for the
top, because the drops of the two levels add. For IR analysis each 256x128 macro draws 4 mW and each
256x64 2.5 mW; the kit's fakeram views carry clock and leakage power of their own, so the flow
builds run-time copies of both Liberty files with the power groups removed and timing unchanged.

The tile's grid has M5 and M6 straps, with its supply pins on the M6 straps. The top has M5 and M6
straps in its strips only, so nothing below M7 crosses a tile, and over the whole die M7 straps
every 5.4 um for each rail, M8 straps 1.6 um wide every 10 um and M9 straps 2.0 um wide (the
layer's widest) every 20 um. We assume flip-chip bumps on a 40 um grid for each rail, with the
VSS grid offset by 10 um in x and 20 um in y from the VDD grid; each bump is centred on one of its
rail's M9 straps and feeds it over the length of a 16 um pad, which the sign-off configuration
gives as five points 4 um apart. The bump pitch is an assumption of this plan, not a figure of
the node floorplan.

The first grid (M7 every 10.8 um, M8 and M9 every 20 um) read 5.4% and 6.2% at the tiles in the
top's first sign-off run (runs 103 and 104 in ``runs/``). Sign-off's drop solver draws each tile's
72 mW at one node of each of the tile's M6 supply pins, which span the tile, so on the tile's
vertical centre line; with the grid above, it reads about 3.4% there, while the top's own cells
read 1.3%. Drawn where the top feeds the tile (the tile's pins cut at the top's M7 pitch,
``scripts/drop_spread.py``), the same solver reads about 0.3%. That item stays open in
``signoff/pending`` as a limit of the solver, with this check standing in.

Vt
--

LVT first, for flops and clock buffers, and SLVT only where timing needs it, at most 35% of the cells
of each level, for the leakage of 32 engines.

Late change
-----------

A pending change makes pairs of unlike species compare against a second 10-bit inner-shell
threshold. It needs one 10-bit register in tile_cfg at the spare address 0x4 and, in each pipeline,
an XOR of the two species bits and a 10-bit mux in front of the local inner-threshold register, plus
a read-back input: about 70 to 90 cells per tile at ``PAIR_PIPES`` = 4, within the 150 allowed. Stage
C's comparator and its r2 path stay as they are. The species bits of i and j are registers in the
stage that loads the local threshold and in stage C, tile_cfg's read mux has a spare input, and the
placement leaves free rows beside each lane's classifier.

1.5 GHz grade
-------------

The grade is the base revision's RTL closed at a clk period of 666.7 ps, as a drop-in for release
1.0: the same function and latencies in cycles, the same outlines, ports, pin shapes and pin order
at both levels, and the same port budgets in ns. Its builds stand in ``build/fast/`` and are made
by the same scripts as 1.0's, with ``MOCOA_GRADE=fast`` and ``MOCOA_PERIOD_PS=666.7`` in the
environment of every synthesis, layout and timing run (``make signoff-fast``). The floorplans
read 1.0's outline, tile column and pin boxes from 1.0's floorplan DEFs, and sign-off holds each
level to 1.0's final DEF ([frozen] in ``signoff/mocoa_tile_fast.toml`` and
``signoff/mocoa_fe_fast.toml``). Run 302 timed 1.0's final layouts at the new period: -37.4 ps in
the tile, -60.1 ps at the top and flat, in the classes listed there.

Clock-path transition. A tenth of 666.7 ps, in whole ps, is 66 ps, held at every pin of the clock
network in every mode and corner (the constraints derive it from the period). That is below the
69 ps at SS that the 60 ps limit at TT on register clock pins stands for, so the 66 ps binds
everywhere. The tile's tree, aimed at 40 ps on its register pins, reads 49.9 ps at worst routed
(run 303). At the top the branch drivers are sized to nine tenths of the limit (59.4 ps) on
sign-off's extraction, a load still over 66 ps gets a repeater, and an SRAM clock buffer whose
branch driver stands more than 60 um off is fed by a repeater halfway along the branch, since
1.0's east SRAM buffer read 73.7 ps at the end of a 134 um branch.

Insertion and skew. 1.0's tree has 356 ps of insertion in the tile and 521 ps at the top at SS.
With 5% derate late and early, a path pays about a tenth of the part of its launch and capture
clock paths that they do not share. In the tile the worst paths part late in the tree (34 to
242 ps uncommon) and pay 4 to 23 ps; at the top the paths between the strips and the port paths
part near the root (360 to 510 ps uncommon) and pay 35 to 47 ps (run 302). We keep the tile's
tree as in 1.0: about 355 ps at SS with 25 ps of skew, since the tile closes with it (run 303).
The top's insertion is set by the tiles' 356 ps, so the top keeps 1.0's targets (skew within
25 ps, port registers within the port window of 5% of the period, 33.3 ps, about the mean
arrival) and gives the cross-strip and port paths no more than 1.0 did; it is there that the
grade misses (below).

Vt by unit and level. Flops, latches, clock gates and tree buffers stay LVT at both levels.
Synthesis maps logic for the period from LVT and SLVT together and repair may swap either way,
with a ceiling of 35% SLVT measured on each level's final netlist (``make slvt-share-fast``). The
tile's SLVT goes to the squares, multiplies and accumulators of the pipelines, whose worst paths
in run 302 were almost all SLVT already, and the top's to the merge lanes and the embedding unit.
The tile synthesized at 666.7 ps is 8.4% SLVT (1.0: 4.9%), the top 4.7% (1.0: 4.9%).

Port registers. The budgets stay in ns, so the cycle left after them shrinks by 74 ps:

=========================== ======== =====================================================
port group                  budget   left of the 666.7 ps after the budget and 22 ps
=========================== ======== =====================================================
position link (pos\_)       330 ps   314.7 ps from the pin to the first register's setup
force stream (force\_)      370 ps   274.7 ps from the last register's clock to the pin
register ring (ring\_)      4 ns     of ring_clk's 10 ns, unchanged
tile ports                  150 ps   494.7 ps on the top's side of each tile port
scan ports, functional mode 150 ps   494.7 ps
=========================== ======== =====================================================

Every port still meets a register beside its pin, within 33.3 ps of the mean clock arrival at
every corner. At the top the 5% derate on a tree of about 550 ps takes about 55 ps more from each
port path, so the force stream keeps about 220 ps for its register's clock-to-output, one gate
and the wire to the east edge.

Scan. The grade keeps 1.0's chains: 32 tile chains of 1,620 or 1,621 flops and the top's own
chains of up to 4,096, so shift time is still set by the east strip's chains. Spreading the top's
clk flops over the 36 clk chains, a segment of 229 to 231 of them joined to each tile chain, was
built and shifts correctly (1,821 to 1,860 flops a chain), but neither placement of the segments
could be released: ahead of the tile chains they rewire the tiles' scan inputs, which sign-off's
equivalence check compares (run 306), and behind them the top's port reset synchronizer came out
134 ps late at global route (run 308). The spreading stays a build option
(``MOCOA_SCAN_SEGMENTS=1``).

Where the grade stands. The tile closes by synthesis at the new period alone (run 303). The top
does not: six attempts at global route (run 304) kept missing by 50 to 90 ps on three kinds of
path that cross the die or the port budgets, namely the enables of the RTL's own clock gates,
which the tree clocks 170 to 225 ps before their registers, the force stream's and reset's port
paths, and force_ready's fanout to the output stage. Run 304 names the RTL changes that would
close them. The grade's top is routed and signed off as it stands, and its misses are listed in
``signoff/pending`` and ``doc/closure_fast.rst``.

Instance counts
---------------

We count the final instances of each level by kind with ``scripts/instance_breakdown.tcl``, which
reads the level's ``6_final.def`` and its synthesized netlist. A cell that keeps its synthesized name
is a function cell, scan flops and resized cells included. The cells that the flow adds are told
apart by their name prefixes (``clkbuf_``, ``hold``, ``rebuffer``, ``remap``, ``load_slew``,
``max_length``, ``wire``, ``port_buffer``, ``scan_en_tree``) or by the clock net that they drive,
and clock gates, ties, taps, fill and macros by their cells. An instance that matches no kind fails
the script. Placed cells are counted as sign-off counts them, without taps, macros and fill.

::

    BREAKDOWN_TECH_LEF=... BREAKDOWN_CELL_LEFS=... BREAKDOWN_MACRO_LEFS=... \
    BREAKDOWN_DEF=build/mocoa_tile/6_final.def BREAKDOWN_SYNTH=build/mocoa_tile/synth/netlist.v \
    BREAKDOWN_OUT=build/breakdown/mocoa_tile.txt \
    openroad -no_splash -exit -threads 2 scripts/instance_breakdown.tcl

The LEF variables take the Makefile's TECH_LEF, CELL_LEFS and RAM_LEFS, and at the top also the tile
abstract ``build/mocoa_tile/views/mocoa_tile.lef``. The base revision's figures below are from the
final layouts of run 317, release 1.3, and the grade's from run 318, the grade's release run of
release 1.3. The tiles are those of releases 1.0 (run 301) and 1.1 (run 309).

Tile:

================================== ===================== =============
kind                               base revision         1.5 GHz grade
================================== ===================== =============
function cells                     60,346                61,113
of which scan flops                12,963                12,963
clock gates                        493                   493
tie cells                          844                   844
clock tree buffers                 1,487                 1,463
repair buffers and remapped gates  3,557                 3,549
hold buffers                       11,617                10,093
placed cells                       78,344                77,555
tap and end cells                  4,647                 4,647
macros                             8                     8
fill cells, not counted            271,494               270,286
synthesized cells                  61,492                62,476
================================== ===================== =============

From synthesis to the routed tile, timing repair took out 644 synthesized cells (407 of them
inverters) where it rebuffered paths or rebuilt their logic, in placement, after the tree and after
global routing. The flow added 835 tie cells, so that no tie
drives too many pins or too much wire, 1,487 tree buffers, 3,557 repair cells (2,727 rebuffers,
784 remapped gates and 46 slew buffers) and 11,617 hold buffers, which gives
61,492 - 644 + 17,496 = 78,344. The scan swap keeps each flop's name, so it changes no count.

The late-change tile has 78,456 placed cells, counted against the base tile's synthesized netlist,
since the patch is made on the base layout. They are the base's plus the 112 cells of the patch,
which are 110 function cells and the two hold buffers on the changed scan path.

Top, its own cells only:

================================== ===================== =============
kind                               base revision         1.5 GHz grade
================================== ===================== =============
function cells                     32,360                32,318
of which scan flops                15,340                15,340
clock gates                        1,856                 1,856
tie cells                          203                   203
clock tree buffers                 2,525                 2,485
repair buffers and remapped gates  10,359                11,096
hold buffers                       17,976                19,354
placed cells                       65,279                67,312
tap and end cells                  12,329                12,329
macros (7 SRAMs, 4 tiles)          11                    11
fill cells, not counted            886,678               876,202
synthesized cells                  34,552                34,605
================================== ===================== =============

The scan stage took out 4 of the 6 synthesized ties, and timing repair 330 synthesized function
cells in placement, after the tree and after global routing. The flow added 201 ties, 2,525 tree
buffers (two of them the ECO stage's repeaters on the root's branch nets), 10,359 repair cells and
17,976 hold buffers, which gives 34,552 - 334 + 31,061 = 65,279. The repair cells are 5,376 slew
buffers, 2,468 rebuffers, 1,365 buffers of the scan-enable tree, 615 remapped gates, 399 port
buffers and 136 buffers on long wires. The late-change top has the same counts, since its layout
is the base top's.

The top's own logic came to 34,552 synthesized cells, 15% over the 30,000 of the estimate, and
34,216 of them stand in the layout as function cells and clock gates. The placed count of 65,279 is
more than twice the estimate because the estimate counted synthesized logic only: hold buffers add
17,976 (28% of the placed cells), and repair, the clock tree and ties another 13,085. The embedding
unit's result queue accounts for 444 of the 15,346 flops.

In the 1.5 GHz grade the tile synthesized to 62,476 cells for the shorter period, and its layout
came to 62,476 - 861 + 15,940 = 77,555 placed cells, with 1,524 fewer hold buffers than the base's.
The grade's top synthesized to 34,605 cells and came to 34,605 - 429 + 33,136 = 67,312, of which
19,354 are hold buffers and 1,365 the scan-enable tree; its own logic stays about 15% over the
30,000 of the estimate.
