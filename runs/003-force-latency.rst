Run 003: force-word latency
===========================

The project's latency check (``make latency``) simulates the engine RTL on the engine_latency case
and measures, for every FORCE word, the cycles from ``drn_valid`` at the tile's output register to
``force_valid``, with force_ready high and no other tile's word waiting. The limit is six cycles.

Before the fix 96 words were measured and the worst took 11 cycles:

- The first word of each group took 5 cycles, but a merge lane allowed at most two words between
  issue and the output arbiter, so later words of a group waited. On near steps the third and
  fourth words took 7 cycles.
- On far steps the tile sends a slow and a fast word per atom. The slow word's write-back in stage
  R2 took the cache port in the cycle that the next atom's slow word wanted for its read, so the
  lane stalled once per atom, and the second to fourth words took 7, 9 and 11 cycles.

The fix (commit c906b4d) gives each lane a four-entry result queue, which covers the round trip
through the arbiter, and moves the write-back to a new stage R3. On a far step that stage falls in
the cycle of the next fast word, which never reads the cache.

=============== ================== =================
                worst, near steps  worst, far steps
=============== ================== =================
before          7 cycles           11 cycles
after           5 cycles           5 cycles
=============== ================== =================

Both benches pass every run after the change. The check covers RTL only; the layout's clock tree
does not change a cycle count.
