# Mocoa-FE

Mocoa-FE is the embedded-atom force engine of one mesh node of a molecular-dynamics chip, in ASAP7
at 1.35 GHz. It takes atom records over a 128-bit credit link, runs a density pass and a force
pass each step, keeps the slow shell terms of every fourth step in a cache, and streams per-atom
results on a 128-bit valid/ready force stream. It is four hardened pair tiles (`mocoa_tile`,
four pair pipelines each, 8 SRAMs) under a top (`mocoa_fe`, 7 SRAMs): 39 macros in all.

![The top placed: four tiles in a column, staging to the west, slow cache to the east](doc/pictures/mocoa_fe_place_units.png)

**Status: not signed off.** The tile (`mocoa_tile`) is routed and gives SIGNOFF PASS in a whole
sign-off run (run 006). The top (`mocoa_fe`) is routed with GDS; its partial sign-off of slack,
clocks and electrical passes slack and clocks, and no whole sign-off run of the top has been made
yet. The late change (ECO) is not started. Tile figures are from run 006 (files of commit 67b65cc,
rebuilt identically by CI at 6048042). Top figures are from a partial sign-off (slack, clocks,
electrical) of the top's layout just before its last port-buffer change, which is in this commit
and not yet judged by sign-off.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| main clock, setup at SS | 740.7 ps, slack >= 0 | tile +34.0 ps; top +4.0 ps (top's own paths, tiles by their Liberty) | 006; top partial sign-off |
| hold, every corner | >= 0 | tile +9.2 ps (FF); top +10.1 ps (FF) | 006; top partial sign-off |
| register ring | 10 ns, asynchronous | crossings bounded; timed in the top's partial sign-off | top partial sign-off |
| scan shift | 200 MHz | tile: setup +3,204 ps, 8 chains shift in simulation; top: 37 chains shifted on an earlier routed netlist, not rerun on the last | 006; `make scan-sim` |
| position link budgets | 330 ps in and out | met in the top's partial sign-off | top partial sign-off |
| force stream budgets | 370 ps in and out | met in the top's partial sign-off | top partial sign-off |
| ring budgets | 4 ns each way | met in the top's partial sign-off | top partial sign-off |
| pipeline occupancy | >= 0.95 | 0.982 (15.70 pairs per cycle of 16) | bench run workload |
| tile size | about 70,000 instances | 61,492 synthesized, 76,769 placed | 006 |
| top's own logic | about 30,000 instances | 33,376 synthesized | synthesis at c906b4d |
| tile outline | about 2:1, 62% start | 245.5 x 123.7 um core, 62.0% start, 67.3% final | 006 |
| channels between tiles | <= 12 um | 10.8 um | 002 |
| SLVT share | <= 35% | tile 6.2%, top 5.2% | 006; synthesis |
| static IR drop | 0.5% tile, 1.5% top | tile 0.30% (VSS); top not measured | 005, 006 |
| force word latency | <= 6 cycles | 5 cycles (96 words, `make latency`) | 003 |
| stage C and local thresholds | >= 60 ps reserve | table pins +124.8 ps, local thresholds +386 ps | tile reports |
| layers | tile M1-M6, top M1-M7, M8-M9 power | tile routed on M1-M6; top routed | 006 |

Setup figures rest on the SRAMs' typical-only views with a 10% derate, so they are estimates.

## What is closed and what is open

Closed: the specification (`doc/interface.rst`, `doc/plan.rst`), the design review table
(`doc/design_review.rst`), the bit-exact reference model and its cases, the RTL of both levels
(frozen at c906b4d), both benches with coverage and mutants passing at both levels, the tile
through routing, GDS, views and a whole sign-off (SIGNOFF PASS), the tile's equivalence proof,
the four-state simulation, the scan shift simulation and the force-word latency check, and CI
through detailed routing with equivalence at both levels.

Open, each listed in `signoff/pending`: the whole sign-off run of the top and whatever it finds,
the top's IR drop at the assumed bump sites, flat timing across the hierarchy on the final layouts
(the script exists and has not been run on the final pair), and the late change as an ECO with
both revisions' hand-off.

## Building and testing

The test command is `make ci` (what `.ci/run` calls). It runs the model's unit tests,
`signoff run --only lock,design,bench,coverage,mutants` at both levels, the flow of both levels at
full size through detailed routing, `signoff run --early` on each placed design, the floorplan and
route checks, and the equivalence proof of the last netlist at each level. A clean run took
21 minutes on this machine.

Other targets: `make synth-tile place-tile cts-tile route-tile finish-tile views-tile` and the same
for the top, `make signoff-tile`, `make fourstate`, `make scan-sim`, `make latency`, `make libs`
(the SRAM views without their power groups), `make pictures`, `make tool-versions`. `build/` holds every result; it may be a
link to a cache folder.

The project needs the machine's `signoff` command, which is the project's sign-off, OpenROAD,
Verilator, Python 3.11, the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and the
synthesis, layout, simulation and equivalence tools named in `tools/README.rst`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | RTL: `common/` wrappers, `tile/`, `top/` |
| `models/` | our simulation models of the two SRAM macros |
| `model/` | the reference model, its unit tests and the case generator |
| `tests/cases/` | generated cases (stimulus and expected words) |
| `tb/` | the engine and tile benches |
| `designs/` | the design descriptions that sign-off reads |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, power grid, placement and the per-block settings |
| `tools/` | the tool layer: commands, synthesis script, hooks, versions |
| `scripts/` | the project's own checks (utilization, SLVT share, floorplan, SRAM views) |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | plan, interface, design review, verification |
| `runs/` | the run table and the records of runs that decided something |
