Run 004: first routed tile
==========================

The tile went from its floorplan to GDS for the first time with the new stages: scan flops and
chains, clock tree, global route, detailed route with repair on extracted wires, the ECO stage,
fill and the final checks. From the floorplan to the GDS it takes under two minutes on eight
threads.

Three problems were found and mended on the way:

- The first tree hung each SRAM's clock pin on the nearest register leaf. Three tables shared one
  BUFx4 leaf 60 to 70 um away, which gave 325 ps of slew at that leaf and its registers. Each SRAM
  now gets a buffer of its own beside its pin, a sibling of the nearest leaf driver.
- With BUFx4 to BUFx12 the tree's latency was 365 to 378 ps at SS. BUFx8 to BUFx16f with a
  BUFx24 root gave 324 to 358 ps and 10 ps more setup slack after repair.
- The first routed reports showed hold at -32.5 ps after every new session, while repair in the
  session before had left +10 ps. The extraction had not reached the timer, which timed the wires
  as ideal. The stages now write each extraction to SPEF and read it for each corner, and the
  reports agree from stage to stage.

Global routing left 6 gcell edges over the adjusted capacity, all with free tracks, and detailed
routing ended with 0 violations. The first whole sign-off run failed only on rows of
signoff/pending that no longer failed, on 50 unread inputs that were not yet listed (the reserved
command bits 43:0, record bits 108:104 and test_mode), and on static drop::

    fail drop/VSS: 0.61357 % (at most 0.5), 4.29 mV at clkbuf_0_g_pipe_0__u_pipe__1512_ (69.768, 65.88)

===================== ============= ==================
figure                flow          sign-off
===================== ============= ==================
setup WNS, SS         +28.6 ps      +32.8 ps
hold WNS, FF          +10.2 ps      +9.8 ps
drop VDD, VSS         not measured  0.47%, 0.61%
cells (no fill, taps) 76,682        76,682
router violations     0             0
===================== ============= ==================

The drop is mended in run 005. Sign-off ran for 12 minutes.
