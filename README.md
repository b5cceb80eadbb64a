# Mocoa-FE

Mocoa-FE is the embedded-atom force engine of one mesh node of a molecular-dynamics chip, in ASAP7
at 1.35 GHz. It takes atom records over a 128-bit credit link, runs a density pass and a force
pass each step, keeps the slow shell terms of every fourth step in a cache, and streams per-atom
results on a 128-bit valid/ready force stream. It is four hardened pair tiles (`mocoa_tile`,
four pair pipelines each, 8 SRAMs) under a top (`mocoa_fe`, 7 SRAMs): 39 macros in all.

![The top routed: four tiles in a column, staging to the west, slow cache to the east](doc/pictures/mocoa_fe_final_small.png)

**Release 1.0 is commit fd6d883.** One `make signoff` from a clean checkout at that commit (run
301, 4 h 54 min) rebuilt both revisions at both levels and gave SIGNOFF PASS for the tile and
the late-change tile, and SIGNOFF OPEN for the top and the late-change top, open only on the
static drop, a 'tool:' row of `signoff/pending` with our own check standing in; every own check
of both revisions passed in the same invocation. Later commits change only documents and run
records; the figures in this README are from run 301, and equal run 300's.

The late change (a second inner-shell threshold for unlike pairs) is a scripted ECO on the
signed-off routed tile: 112 cells added, none moved. Run records are in `runs/`, and the closure
notes of the two revisions are `doc/closure_base.rst` and `doc/closure_late_change.rst`. Larger
pictures are in `doc/pictures/`.

## Targets and results

| target | specification | base revision | late change | run |
|---|---|---|---|---|
| main clock, setup at SS | 740.7 ps, slack >= 0 | tile +36.6 ps; top +13.9 ps; flat, both levels +13.9 ps | tile +36.9 ps; top +13.9 ps; flat +13.9 ps | 301 |
| hold, every corner | >= 0 | tile +10.1 ps; top +10.3 ps; flat +5.0 ps (FF, inside a tile) | tile +10.1 ps; top +10.3 ps; flat +5.1 ps (FF, inside a tile) | 301 |
| register ring | 10 ns, asynchronous | 6 crossings with their schemes, all pass | 6 crossings, all pass | 301 |
| scan shift | 200 MHz | setup +3,198.6 ps (tile), +2,919.4 ps (top); 8 and 37 chains shift on the final netlists | setup +3,201.4 ps (tile); chain 2 now 1,631 flops; 8 and 37 chains shift | 301 |
| position link, force stream, ring budgets | 330 ps, 370 ps, 4 ns | met at every corner | met at every corner | 301 |
| port registers near the mean clock arrival | 5% of the period (37.0 ps) | tile 17.7 ps; top 17.5 ps | tile 17.7 ps; top 17.5 ps | 301 |
| register clock-pin slew at TT | <= 60 ps | tile 29.4 ps; top 38.4 ps | tile 29.4 ps; top 38.4 ps | 301 |
| clock-network slew, every pin, mode and corner | <= 74 ps (a tenth of the period, plan) | 73.7 ps at SS over 90,910 pins of both levels | 73.7 ps at SS over 90,950 pins | 301 |
| clock insertion, tile | about 300 ps at SS (plan) | 356 ps at SS | same tree | 301 |
| pipeline occupancy | >= 0.95 | 0.982 (15.70 pairs per cycle of 16) | 0.982 | 301 |
| tile size | about 70,000 instances | 61,492 synthesized, 78,344 placed | 112 cells added, 0 moved (goals 150 and 300) | 301 |
| top's own logic | about 30,000 instances | 33,397 synthesized, 64,163 placed | unchanged (frozen, 0 changes) | 301 |
| outlines | tile 31,200 um2, top 180,400 um2 | 31,158.6 and 180,359.3 um2 | unchanged | 301 |
| channels between tiles | <= 12 um | 10.76 to 10.82 um | unchanged | 301 |
| SLVT share | <= 35% | tile 4.9%, top 4.9% (synthesized netlists) | layout: the base cells and 112 LVT cells; the changed RTL synthesized alone 5.8% | 301 |
| static IR drop | 0.5% tile, 1.5% top | tile 0.20%; top 3.40% by sign-off's solver (open, 'tool:'); 0.51% VDD and 0.37% VSS with the tiles' current spread | tile 0.20%; top 3.40% by sign-off (open, 'tool:'); spread 0.51% VDD and 0.37% VSS | 301 (`make drop-top`) |
| force word latency | <= 6 cycles | 5 cycles (96 words) | 5 cycles (96 words) | 301 (`make latency`) |
| stage C and local thresholds | >= 60 ps reserve | table address and enable +108.7 ps, local inner threshold +372.7 ps, local cutoff threshold +405.8 ps (tile's final layout at SS, `reports/6_final_reserve.txt`) | used by the late change: setup +36.9 ps at sign-off | 301 |
| equivalence | proved | tile and top, final netlists against the RTL | patched tile against the changed RTL | 301 |
| layers | tile M1-M6, top M1-M7, M8-M9 power | as specified | unchanged | 301 |
| power | (no limit) | tile 73.0 mW; engine 325.0 mW | tile 73.0 mW; engine 324.9 mW | 301 |

Setup figures rest on the SRAMs' typical-only views with a 10% derate, so they are estimates.

## What is closed and what is open

Closed, both revisions: the specification (`doc/interface.rst` with its late-change revision,
`doc/plan.rst`), the design review table (`doc/design_review.rst`), the bit-exact reference model
with its revision switch and the cases of both revisions, the RTL of both levels and the late
change as a patch (`eco/`), both benches with coverage and mutants at both levels in both
revisions, scan, clock trees built to the 74 ps clock-path limit, routing, GDS and hand-off views
of both levels in both revisions (`doc/integration.rst`), the late change made by script on the
signed-off routed tile (`flow/late_change.tcl`), equivalence proofs at both levels and of the
patched tile, flat timing and clock-network slew across the hierarchy, the four-state
simulation, the scan shift simulation and the force-word latency check, and CI through detailed
routing with equivalence at both levels.

Open:

- `mocoa_fe:ir` and `mocoa_fe_eco:ir` in `signoff/pending`, a limit of the sign-off command,
  tried again in runs 300 and 301 with the same reading. Sign-off's drop solver draws each tile's whole
  73 mW at one node of each of the tile's M6 supply pins, which span the tile, so the current
  enters the top's grid on the tile's centre line and reads 3.40% there. Standing in:
  `make drop-top` (`scripts/drop_spread.py`), the same solver with the tile's pins cut at the
  top's M7 pitch and M8 and M9 at sign-off's 0.40 ohm per square: 0.51% on VDD and 0.37% on VSS,
  and with the tile's own 0.20%, 0.71% of 2% per rail.

Known weaknesses, listed in the closure notes: the worst clock-network pin has 0.3 ps of margin
to the 74 ps limit (`clkbuf_sram_2/A`, run 110), the setup figures rest on typical-only SRAM
views, and mutants survive that no port can show: the tile's `pair_issue.v:188` and the top's
`rr_arbiter.v:25` in run 301, and in run 300 also a pipeline's clock-gate enable held at 1
(`pair_pipe.v:94`), which run 301's draw set aside by sign-off's rule for power-saving enables,
without proof; no check of the gated clock itself is written (`doc/verification.rst`, Mutant
survivors).

## Building and testing

The test command is `make ci` (what `.ci/run` calls). It runs the model's unit tests,
`signoff run --only lock,design,bench,coverage,mutants` at both levels, the late-change patches
with their model tests and tile bench, the flow of both levels at full size through detailed
routing, `signoff run --early` on each placed design, the floorplan and route checks, and the
equivalence proof of the last netlist at each level. A clean run from a fresh checkout with an empty HOME passed in 2,233 s
(37 minutes) at 82d6af7, whose files other than documents and recorded figures are those of
the release.

`make signoff` rebuilds both levels of both revisions from RTL to GDS, runs the four whole
sign-off runs (tile, top, late-change tile, late-change top), builds the hand-off views of each
(GDS, LEF, Liberty for each corner, netlist, SPEF and SDC; `doc/integration.rst` gives the
paths), and runs the project's own checks on each revision: flat timing and clock-network slew
across both levels in every mode and corner (`make flat-timing-top clock-slew-top`), the reach of
the raw resets and the spread static drop (`make reset-reach-top drop-top`), the floorplan
checks (`make check-tile check-top`), the four-state simulation, the force-word latency and the
scan shift simulation (`make fourstate latency scan-sim`), and for the late change the
equivalence proof of the patched tile (`make equiv-tile-eco`). Each own check that can pass also
runs on a bad input that must fail; `doc/verification.rst` describes them. `make signoff-eco`
runs the late-change part alone, and `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`.

Other targets: `make synth-tile place-tile cts-tile route-tile finish-tile views-tile` and the same
for the top, `make late-change-tile finish-top-eco views-tile-eco views-top-eco`,
`make signoff-tile signoff-top signoff-tile-eco signoff-top-eco`, `make libs` (the SRAM views
without their power groups), `make pictures`, `make tool-versions`. `build/` holds every result;
it may be a link to a cache folder.

The project needs the machine's `signoff` command, which is the project's sign-off, OpenROAD and
OpenSTA, Verilator, Python 3.11, the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and
the synthesis, layout, simulation and equivalence tools named in `tools/README.rst`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | RTL: `common/` wrappers, `tile/`, `top/` |
| `eco/` | the late change: RTL patch, and the patch of model, cases and benches |
| `models/` | our simulation models of the two SRAM macros and the kit cells of the reset bypass |
| `model/` | the reference model, its unit tests and the case generator |
| `tests/cases/` | generated cases (stimulus and expected words) |
| `tb/` | the engine and tile benches |
| `designs/` | the design descriptions that sign-off reads, for both revisions |
| `constraints/` | SDC by level |
| `flow/` | floorplan, power grid, placement, tree, routing, ECO and late-change scripts, per-block settings |
| `tools/` | the tool layer: commands, synthesis script, hooks, versions |
| `scripts/` | the project's own checks (cell counts and SLVT share, floorplan, route, flat timing, clock slew, reset reach, drop, chains, SRAM views) |
| `signoff/` | sign-off configurations of both revisions, locked limits and the pending list |
| `doc/` | plan, interface, design review, verification, integration notes, closure notes |
| `runs/` | the run table, the recorded sign-off figures and the records of runs that decided something |
