Run 313: the tops laid out anew with the ring fix and the embedding unit's queue
================================================================================

The top's RTL changes a second time after release 1.1: the embedding unit takes up to eight density
words, with an eight-entry result queue (commit 51f0afa), where it took two and held density passes
with short groups to one EMBED_OUT word every 3.5 cycles. The change adds 444 flops and their read
multiplexer to the east strip, more than the ring fix's ECO can place among the released cells, so
the base and grade tops are built from ``rtl/`` by the layout flow. These runs were made in the
working tree with 8 threads for each top, the base tile and the grade's tile being rebuilt first.
The base tile came out byte for byte equal to the tile of release 1.0's top rebuilt at commit
bfbf391 (DEF and GDS), whose final top equals run 301's by digest.

Synthesis
---------

============================= ================ =================
figure                        release 1.0      this RTL
============================= ================ =================
top cells, synthesized        33,397           34,552
flops                         14,893           15,346
SLVT share, synthesized       4.9%             6.5%
east strip cells (floorplan)  6,327 um2        6,549 um2
============================= ================ =================

Outline and pins
----------------

The first base layout used the outline that the floorplan derives from the cells' area: the east
strip grew by 0.86 um, to a die of 336.258 x 537.840 um (180,853 um2), over the locked 180,400 um2,
and the pin placer put 337 of the 408 pin entries of the DEF elsewhere than release 1.0 has them.
Release 1.0's top was rebuilt at commit bfbf391 (its DEF and GDS equal run 301's by digest), and its
outline, tile places and signal pins were written to ``flow/mocoa_fe/released_outline.def`` by
``make released-outline``. Every top now takes them from that file, as the grade took them from the
base top's floorplan before::

    strips: west 31.97 um (1272 um2 of cells), east 54.43 um (6549 um2), bank channel 15.12 um
    pins: 406 placed as in the released layout

Clock root
----------

In the released outline the tree's root (clkbuf_0_clk, BUFx24 after the ECO stage's sizing) stood at
47.3, 265.7 um, in the channel between u_tile1 and u_tile2, and its three branch nets to the west
strip went round the staging banks on M6 and M7, 271 um of wire. The tree stage's estimate read
68.9 ps at worst; routed, clkbuf_2_1__f_clk/A read 101.3 ps, over the plan's 74 ps clock-path limit,
and the driver could not be sized further. Release 1.0's root stood at 28.3, 290.5 um with 188 um
on the same net.

Moving the root to the middle of its loads (27.4, 258.4 um) after the tree was tried once: the tree
stage read as before, but global-route repair left setup at -165.7 ps (a tile's scan output to its
port), and the run stopped at its gate. It was not kept. The ECO stage
instead feeds each clock load that the largest buffer leaves over its aim (0.8 of the limit) through
a BUFx12 halfway along, for designs that name a clock_repeater::

    5_3_eco: clkbuf_2_0__f_clk/A repeated halfway from clkbuf_0_clk by clkbuf_repeat38369
    5_3_eco: clkbuf_2_1__f_clk/A repeated halfway from clkbuf_0_clk by clkbuf_repeat38370
    5_3_eco: 2 tree buffers sized up, 2 loads repeated

Results
-------

Flow timing (SS setup, FF hold) and the worst clock-path slew of every pin, from each top's final
database:

===================================== ============ ============ ================== ============
layout                                setup        hold         clock slew         DRC
===================================== ============ ============ ================== ============
base, derived outline (not kept)      +22.8 ps     +10.2 ps     67.8 ps            0
base, released outline                +25.7 ps     +10.8 ps     101.3 ps, 2 over   0
base, root moved (stopped at grt)     -165.7 ps    +10.0 ps     94.7 ps at grt     not routed
base, clock repeaters (kept)          +26.9 ps     +10.8 ps     63.8 ps            0
grade at 666.7 ps                     +7.9 ps      +9.9 ps      51.4 ps            0
===================================== ============ ============ ================== ============

The grade's top met setup in the flow, where release 1.1's layout read -29.9 ps; its ECO stage
repeated no load. Each layout took a few minutes.

Sign-off in the working tree
----------------------------

Before the release run, the kept layouts were judged by sign-off (the bench of the tree before
density_occupancy joined it):

================================ ============================================================
run                              result
================================ ============================================================
mocoa_tile, whole                SIGNOFF PASS, 30 checks
mocoa_fe, whole                  SIGNOFF FAIL on record only (figures moved from release 1.0's:
                                 34,552 synthesized cells, 69,303 timed endpoints) and OPEN on ir
                                 ('tool:', 3.40% and 3.27%); setup +28.6 ps at SS, hold +10.1 ps
mocoa_fe_fast, ``--only slack``  setup +3.0 ps at SS, hold +10.0 ps; the pending row of release
                                 1.1's setup miss then fails, since nothing fails under it
================================ ============================================================

The grade's setup row leaves ``signoff/pending``, and the release run records the new figures.
