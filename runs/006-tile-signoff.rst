Run 006: whole sign-off of the tile
===================================

``signoff run signoff/mocoa_tile.toml --record`` on the routed tile, with the files of commit
67b65cc, gave SIGNOFF PASS: 27 checks passed and 6 had nothing to judge (frozen, antenna, rebuilt,
levels, goals, faults; ASAP7 has no antenna rules). It took 12 minutes.

Excerpt of the report::

    PASS  slack        setup SS +34.0 ps, hold FF +9.2 ps (func); shift setup +3,204 ps
    PASS  clocks       insertion 310 ps (SS), 234 ps (TT), 191 ps (FF); clock slew 44.8 ps at TT
    PASS  coverage     lines 100%, branches 100%
    PASS  mutants      28 of 30, control 20 of 20
    PASS  power        72.1 mW, of which the SRAMs 26.1 mW (4 x 4 + 4 x 2.5)
    PASS  ir           0.30% (2.1 mV), limit 0.5%
    PASS  routing      0 router violations, 397.6 mm of wire, 618,281 vias
    PASS  drc          0 violations (65,012 stock markers)
    figures: placed_cells 76,769; synth_cells 61,492; utilisation_pct 67.3

The SRAM power of 26.1 mW is the specification's 4 and 2.5 mW per macro, which shows the
power-free Liberty copies at work: with the kit's own views the figure would have been 56.5 mW.

Setup slack at SS is 34 ps and rests on the SRAMs' typical-only views with a 10% derate, so it is an
estimate. Hold at FF is 9.2 ps. Flat timing with the top, where hold inside a block can read a few
picoseconds worse than in the block alone, has not been run.
