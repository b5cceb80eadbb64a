# Mocoa-FE

Mocoa-FE is the embedded-atom force engine of one mesh node of a molecular-dynamics chip, in ASAP7
at 1.35 GHz. It takes atom records over a 128-bit credit link, runs a density pass and a force
pass each step, keeps the slow shell terms of every fourth step in a cache, and streams per-atom
results on a 128-bit valid/ready force stream. It is four hardened pair tiles (`mocoa_tile`,
four pair pipelines each, 8 SRAMs) under a top (`mocoa_fe`, 7 SRAMs): 39 macros in all.

![The top placed: four tiles in a column, staging to the west, slow cache to the east](doc/pictures/mocoa_fe_place_units.png)

**Status: not signed off.** Both levels are placed at full size (trial netlist). Clock trees,
scan stitching, routing, GDS and the whole sign-off runs are open. Figures below are from
commit 52456f8 unless a row says otherwise.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| main clock, setup at SS | 740.7 ps, WNS >= 0 | tile +32.2 ps, top -11.5 ps (placed, before clock tree) | runs 001, 002 |
| hold at FF | >= 0 | not measured yet (no clock tree) | |
| register ring | 10 ns, asynchronous | constrained; not timed on a layout yet | |
| scan shift | 200 MHz | constrained; chains not stitched yet | |
| position link budgets | 330 ps in and out | constrained (`signoff --early` passes) | |
| force stream budgets | 370 ps in and out | constrained (`signoff --early` passes) | |
| ring budgets | 4 ns each way | constrained (`signoff --early` passes) | |
| pipeline occupancy | >= 0.95 | 0.982 (15.70 pairs per cycle of 16) | bench run workload |
| tile size | about 70,000 instances | 61,500 at PAIR_PIPES = 4 | run 001 |
| top's own logic | about 30,000 instances | 30,299 | run 002 |
| tile outline | about 2:1, 62% start | 245.5 x 123.7 um core, 62.0% start, 60.0% placed | run 001 |
| channels between tiles | <= 12 um | 10.8 um | run 002 |
| SLVT share | <= 35% | tile 4.9%, top 4.4% (synthesis) | runs 001, 002 |
| static IR drop | 0.5% tile, 1.5% top | not measured yet | |
| force word latency | <= 6 cycles | 5 by design; the project's check is not written yet | |
| layers | tile M1-M6, top M1-M7, M8-M9 power | grids built; not routed yet | |

## What is closed and what is open

Closed: the specification (`doc/interface.rst`, `doc/plan.rst`), the design review table
(`doc/design_review.rst`), the bit-exact reference model and its cases, the RTL of both levels,
both benches passing every run on the RTL (`signoff run --only lock,design,bench`), synthesis and
placement of both levels at full size, and CI through placement with the early sign-off and the
floorplan check.

Open, each listed in `signoff/pending` where sign-off judges it: mutants (the tile catches 25 of
30 drawn mutants, one short of the bar), coverage, scan stitching and the scan shift simulation,
clock trees, routing, GDS and hand-off views, equivalence, the whole sign-off runs, flat timing,
the four-state simulation, the force-word latency check, and the late change as an ECO.

## Building and testing

The test command is `make ci` (what `.ci/run` calls). It runs the model's unit tests,
`signoff run --only lock,design,bench` at both levels, synthesis, floorplan and placement of both
levels at full size, `signoff run --early` on each placed design and the floorplan check.

Other targets: `make synth-tile place-tile synth-top place-top`, `make libs` (the SRAM views without
their power groups), `make pictures`, `make tool-versions`. `build/` holds every result; it may be a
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
