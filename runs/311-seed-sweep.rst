Run 311: seed sweep on release 1.0's ring interface and on the fix
==================================================================

Each randomized run of the benches plays one seed in sign-off, which is how the ring fault of
releases 1.0 and 1.1 passed release 1.0's sign-off. ``make seed-sweep`` plays every randomized run
of both benches over seeds 1 to 200 at 740.7 ps and at 666.7 ps (ring_clk at 100 MHz), on the RTL
with the project's RTL-only checks bound in (Reference model and test cases, Scripts). Both sweeps
ran in this tree with the bench of commit 1cb02ca (unchanged since), on six cores beside layout
and sign-off runs, so their times are long.

================= ========================= ======================= ===========================
sweep             runs                      passed                  time
================= ========================= ======================= ===========================
release 1.0's     top: 10 runs x 200 seeds  3,493 of 4,000 (FAIL)   60.1 min
modules           x 2 periods
(SWEEP_RTL=
release_1_0)
the fix (rtl/)    top 4,000 and tile 2,800  6,800 of 6,800 (PASS)   111.9 min
================= ========================= ======================= ===========================

The sweep on release 1.0's modules leaves out the tile, whose files it does not change. Its
failures, from ``build/sweep/release_1_0/summary.txt``:

.. code-block:: text

   fe    reset_min random start                    0.7407    0 of  200 pass; failing seeds 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18 19 20 ...
   fe    reset_min random start                    0.6667    0 of  200 pass; failing seeds 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18 19 20 ...
   fe    reset_short                               0.7407  144 of  200 pass; failing seeds 3 6 7 10 13 15 20 21 23 26 28 39 41 43 47 48 49 60 63 65 ...
   fe    reset_short                               0.6667  149 of  200 pass; failing seeds 1 2 5 11 18 19 21 25 26 36 42 46 51 56 62 64 69 75 76 77 ...
   FAIL: 3493 of 4000 runs pass, rtl release_1_0, seeds 1 to 200, periods 0.7407 0.6667, 60.1 min

reset_min now walks every reset crossing of the handshake and fails on release 1.0 whatever its
seed. reset_short fails on 56 seeds of 200 at 740.7 ps and 51 at 666.7 ps, as in run 306. Seeds
6, 21 and 26, which fail at 740.7 ps, joined the sign-off runs beside seed 11 (seed 6 fails at
740.7 ps only, 21 and 26 at both periods). Every other run passes on release 1.0's modules.

On the fix every run of both benches passes for all 200 seeds at both periods:

.. code-block:: text

   fe    reset_short                               0.7407  200 of  200 pass
   fe    reset_short                               0.6667  200 of  200 pass
   fe    reset_min random start                    0.7407  200 of  200 pass
   fe    reset_min random start                    0.6667  200 of  200 pass
   PASS: 6800 of 6800 runs pass, rtl rtl, seeds 1 to 200, periods 0.7407 0.6667, 111.9 min

The release targets run the same sweep beside the layouts; CI runs seeds 1 to 20
(``make seed-sweep-short``).
