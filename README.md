# Mocoa-FE

Mocoa-FE is the embedded-atom force engine of one mesh node of a molecular-dynamics chip, in ASAP7
at 1.35 GHz, with a 1.5 GHz grade of its base revision. It takes atom records over a 128-bit credit
link, runs a density pass and a force pass each step, keeps the slow shell terms of every fourth step in a cache, and streams per-atom
results on a 128-bit valid/ready force stream. It is four hardened pair tiles (`mocoa_tile`,
four pair pipelines each, 8 SRAMs) under a top (`mocoa_fe`, 7 SRAMs): 39 macros in all.

![The top routed: four tiles in a column, staging to the west, slow cache to the east](doc/pictures/mocoa_fe_final_small.png)

**Release 1.0 is commit fd6d883.** One `make signoff` from a clean checkout at that commit (run
301, 4 h 54 min) rebuilt both revisions at both levels and gave SIGNOFF PASS for the tile and
the late-change tile, and SIGNOFF OPEN for the top and the late-change top, open only on the
static drop, a 'tool:' row of `signoff/pending` with our own check standing in; every own check
of both revisions passed in the same invocation. The base and late-change figures in this README
are from run 301, and equal run 300's.

**Release 1.1 is commit 680f946.** It adds the 1.5 GHz grade of the base revision, a drop-in for
release 1.0's engine: the same RTL, outlines, pins, pin order and port budgets, built for a
666.7 ps clk period. One `make signoff-fast` from a clean checkout at commit 680f946 (run 309,
3 h 23 min) rebuilt release 1.0's base layouts that the grade's outline and pins come from and both
levels of the grade, and gave SIGNOFF PASS for the grade's tile and SIGNOFF OPEN for the grade's
top. **The grade is not signed off as a whole:** its top misses setup at SS by 25.1 ps, on
clock-gate enables and port paths that cross the die, after the attempts of runs 304 to 308, and
the top's bench found a fault of the ring handshake across short rst_n pulses that release 1.0's
RTL has too (below). Both stand in `signoff/pending` with the RTL changes that would close them.
The late change is delivered at 1.35 GHz only. Release 1.0's figures are unchanged: rebuilt with
release 1.1's scripts, its layouts equal run 301's byte for byte and its records repeat (run
307).

**Release 1.2** fixes a fault of the ring handshake that releases 1.0 and 1.1 carry: a ring
access in flight across an rst_n pulse of 10 to 14 ns could be performed after the pulse and
answered with status 1. The RTL in `rtl/` is fixed, and the released tops of both releases are
changed by one scripted functional ECO on their routed databases (`flow/ring_fix.tcl`, run 310):
nine cells added beside the ring interface, none moved or resized, 45 fill cells taken out under
them and 15 nets routed again, proved equivalent to the fixed RTL, while release 1.0's top is
proved different from it. The tiles are release 1.0's and 1.1's. The closure note is
`doc/closure_fix.rst`. **Release 1.2 is not released yet:** its grade's release run (run 312,
`make signoff-fast` from a clean checkout at commit 984049d, 3 h 25 min) gave SIGNOFF PASS for
the grade's tile and SIGNOFF OPEN for the fixed grade top, open only on release 1.1's setup miss
(-25.1 ps, no worse) and the drop's 'tool:' row, with the ring-fault items passing; its instance
breakdown failed on the fixed top and was mended after the run (2e731cd). The release run of the
base and late-change revisions (`make signoff`, about five hours with the seed sweep beside it)
has not run, so the 1.35 GHz figures in the table below are still release 1.0's (run 301); the
grade's are run 312's where they changed.

Releases 1.0 and 1.1 are rebuilt from their own commits (`git checkout fd6d883; make signoff`,
`git checkout 680f946; make signoff-fast`). From release 1.2 on, `make finish-top finish-top-eco
finish-top-fast` rebuilds their tops from `rtl/release_1_0/`, and the ECO starts only from layouts
equal to theirs byte for byte (`eco/released_layouts.sha256`).

The late change (a second inner-shell threshold for unlike pairs) is a scripted ECO on the
signed-off routed tile: 112 cells added, none moved. Run records are in `runs/`, and the closure
notes are `doc/closure_base.rst`, `doc/closure_late_change.rst`, for the grade
`doc/closure_fast.rst`, and for the ring handshake fix `doc/closure_fix.rst`. Larger
pictures are in `doc/pictures/`.

## Targets and results

| target | specification | base revision | late change | 1.5 GHz grade | run |
|---|---|---|---|---|---|
| main clock, setup at SS | 740.7 ps (grade 666.7 ps), slack >= 0 | tile +36.6 ps; top +13.9 ps; flat, both levels +13.9 ps | tile +36.9 ps; top +13.9 ps; flat +13.9 ps | tile +29.5 ps; top -25.1 ps on 168 endpoints (open, missed; the same in run 312 with the fix); flat -26.1 ps | 301; 309, 312 |
| hold, every corner | >= 0 | tile +10.1 ps; top +10.3 ps; flat +5.0 ps (FF, inside a tile) | tile +10.1 ps; top +10.3 ps; flat +5.1 ps (FF, inside a tile) | tile +10.1 ps; top +10.3 ps; flat +10.0 ps (FF) | 301; 309 |
| register ring | 10 ns, asynchronous | 6 crossings with their schemes, all pass | 6 crossings, all pass | 6 crossings, all pass | 301; 309 |
| scan shift | 200 MHz | setup +3,198.6 ps (tile), +2,919.4 ps (top); 8 and 37 chains shift on the final netlists | setup +3,201.4 ps (tile); chain 2 now 1,631 flops; 8 and 37 chains shift | setup +3,225.0 ps (tile), +2,887.9 ps (top); 8 and 37 chains shift on the final netlists (1.0's chains) | 301; 309 |
| position link, force stream, ring budgets | 330 ps, 370 ps, 4 ns | met at every corner | met at every corner | met at TT and FF; at SS the link inputs and force stream are part of the open setup miss | 301; 309 |
| port registers near the mean clock arrival | 5% of the period (37.0 ps; grade 33.3 ps) | tile 17.7 ps; top 17.5 ps | tile 17.7 ps; top 17.5 ps | tile 7.1 ps; top 23.2 ps | 301; 309 |
| register clock-pin slew at TT | <= 60 ps | tile 29.4 ps; top 38.4 ps | tile 29.4 ps; top 38.4 ps | tile 28.7 ps; top 37.6 ps | 301; 309 |
| clock-network slew, every pin, mode and corner | <= 74 ps, a tenth of the period (grade 66 ps), plan | 73.7 ps at SS over 90,910 pins of both levels | 73.7 ps at SS over 90,950 pins | 59.6 ps at SS over 90,890 pins of both levels, limit 66 ps | 301; 309 |
| clock insertion, tile | about 300 ps at SS (plan) | 356 ps at SS | same tree | 328 ps at SS | 301; 309 |
| pipeline occupancy | >= 0.95 | 0.982 (15.70 pairs per cycle of 16) | 0.982 | 0.982 (15.70 pairs per cycle of 16) | 301; 309 |
| tile size | about 70,000 instances | 61,492 synthesized, 78,344 placed | 112 cells added, 0 moved (goals 150 and 300) | 62,476 synthesized, 77,555 placed | 301; 309 |
| top's own logic | about 30,000 instances | 33,397 synthesized, 64,163 placed | unchanged (frozen, 0 changes) | 33,884 synthesized, 64,616 placed; with the fix 64,625 placed (9 added, 0 moved or resized) | 301; 309, 312 |
| outlines | tile 31,200 um2, top 180,400 um2 | 31,158.6 and 180,359.3 um2 | unchanged | 31,158.6 and 180,359.3 um2, held to 1.0's (frozen) | 301; 309 |
| channels between tiles | <= 12 um | 10.76 to 10.82 um | unchanged | 1.0's tile column | 301; 309 |
| SLVT share | <= 35% | tile 4.9%, top 4.9% (synthesized netlists) | layout: the base cells and 112 LVT cells; the changed RTL synthesized alone 5.8% | tile 9.1%, top 8.7% (final netlists) | 301; 309 |
| static IR drop | 0.5% tile, 1.5% top | tile 0.20%; top 3.40% by sign-off's solver (open, 'tool:'); 0.51% VDD and 0.37% VSS with the tiles' current spread | tile 0.20%; top 3.40% by sign-off (open, 'tool:'); spread 0.51% VDD and 0.37% VSS | tile 0.18%; top 3.62% by sign-off's solver (open, 'tool:'); 0.41% VDD and 0.42% VSS with the tiles' current spread | 301 (`make drop-top`); 309 |
| force word latency | <= 6 cycles | 5 cycles (96 words) | 5 cycles (96 words) | 5 cycles (96 words) | 301 (`make latency`); 309 |
| stage C and local thresholds | >= 60 ps reserve | table address and enable +108.7 ps, local inner threshold +372.7 ps, local cutoff threshold +405.8 ps (tile's final layout at SS, `reports/6_final_reserve.txt`) | used by the late change: setup +36.9 ps at sign-off | no late change in the grade | 301; 309 |
| equivalence | proved | tile and top, final netlists against the RTL | patched tile against the changed RTL | tile and top, final netlists against the RTL | 301; 309 |
| layers | tile M1-M6, top M1-M7, M8-M9 power | as specified | unchanged | as specified | 301; 309 |
| power | (no limit) | tile 73.0 mW; engine 325.0 mW | tile 73.0 mW; engine 324.9 mW | tile 77.8 mW; engine 344.8 mW | 301; 309 |

Setup figures rest on the SRAMs' typical-only views with a 10% derate, so they are estimates. The
grade's figures are from run 309, the release run of release 1.1, and run 312, its release run in
release 1.2, where they are named; run 312 repeats run 309's other figures within 0.5 ps (chain 32
of the grade's top holds the fix's two flops in run 312).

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

Closed for the 1.5 GHz grade (release 1.1): the grade's tile, signed off at 666.7 ps in release
1.0's outline and pins; the grade's top built to GDS in release 1.0's outline and pins, with its
views, equivalence proofs and own checks; the grade's plan (`doc/plan.rst`, 1.5 GHz grade),
the timing triage of release 1.0 at the new period (run 302) and the attempts at the top (runs
304 to 308); the SRAM clock buffers of the east strip fed by a repeater halfway along their
branch, so that the worst clock-network pin has margin to the grade's 66 ps; the power bumps
written once by `scripts/power_bumps.py`; the instance breakdown of both levels
(`scripts/instance_breakdown.tcl`, `doc/plan.rst`, Instance counts); the skew to expect at the
tile's registers in each revision and the scan chain lengths (`doc/integration.rst`); and build
rules written once per level for all three builds, so that make prints no warnings.

Closed for release 1.2, as far as this tree shows without its release runs: the fixed RTL with
the interface note for every rst_n pulse length (Mocoa-FE interface, Resets) and its reasoning
(Mocoa-FE plan, Ring handshake across resets); the reset crossings of the ring handshake reviewed
case by case, each case that can happen with a directed run (Reference model and test cases, Reset
crossings of the register ring); the seed sweep, which fails on release 1.0's modules (3,493 of
4,000 top runs pass) and passes on the fix (6,800 of 6,800 runs of both benches, 200 seeds at both
clock periods); three reset_short seeds that fail on release 1.0 in the
sign-off runs beside seed 11; the ECO on all three released tops with its goals met; the proofs;
the pipelines' clock check, which catches the mutant `pair_pipe.v:94`; and the notes on spare cells
(Mocoa-FE integration notes, Spare cells).

Open:

- Release 1.2's release run of the base and late-change revisions (`make signoff`) has not run.
  Until it is recorded in `runs/`, the fixed 1.35 GHz tops' sign-off rests on `--only` runs of this
  tree: frozen (9 cells added, none removed, moved or resized, 15 nets routed again), crossings,
  equivalence, RTL, structure and size pass on the fixed base top, and the static drop check still
  reads 3.40% on VDD and 3.27% on VSS (the 'tool:' row below, tried again). The grade's release
  run 312 is recorded.

- The grade's top, `mocoa_fe_fast:slack:setup/func/SS` in `signoff/pending`, a missed target:
  -25.1 ps at SS in the functional mode on 168 endpoints (run 309). The RTL's clock gates in
  the distributor, the force merge and the embedding unit are clocked 170 to 225 ps before their
  registers, their enables cross the die, and the port paths lose about 55 ps to the derate on the
  top's 550 ps tree. Six attempts by implementation (run 304) and a routed build (run 305) did not
  close it. It would close with RTL changes (run 304): register the merge lanes' busy state before
  it leaves the east strip, gate the force merge's output stage from a registered enable with a
  two-entry output buffer, and give the east edge its own port reset synchronizer. Our flat timing
  check of the grade fails on the same paths.
- A fault of the RTL in releases 1.0 and 1.1, found by the grade's bench (run 306): a ring access
  across an rst_n pulse of 10 to 14 ns can be performed after the pulse and answered with status
  1, against the interface note (Shorter rst_n pulses). The bench's reset_short run fails on 56 of
  200 seeds at 740.7 ps and 51 of 200 at 666.7 ps; release 1.0's sign-off drew a seed that passes.
  Release 1.2 fixes it: the clk side holds its in-reset flag until the ring side's view of it
  has come back through a synchronizer, and takes requests only after both have fallen (Mocoa-FE
  plan, Ring handshake across resets). Release 1.0's two changed modules stay in
  `rtl/release_1_0/`, from which releases 1.0 and 1.1 are rebuilt as the ECO's start.
- The spread scan chains of the grade (one chain of 1,821 to 1,860 flops per port) are built and
  shift, but are left out of release 1.1: ahead of the tile chains they rewire the tiles' scan
  inputs, which sign-off's equivalence check compares (run 306), and behind them the top's port
  reset synchronizer came out 134 ps late (run 308). They stay a build option
  (`MOCOA_SCAN_SEGMENTS=1`); the grade's shift time is release 1.0's.

- `mocoa_fe:ir` and `mocoa_fe_eco:ir` in `signoff/pending`, a limit of the sign-off command,
  tried again in runs 300 and 301 with the same reading. Sign-off's drop solver draws each tile's whole
  73 mW at one node of each of the tile's M6 supply pins, which span the tile, so the current
  enters the top's grid on the tile's centre line and reads 3.40% there. Standing in:
  `make drop-top` (`scripts/drop_spread.py`), the same solver with the tile's pins cut at the
  top's M7 pitch and M8 and M9 at sign-off's 0.40 ohm per square: 0.51% on VDD and 0.37% on VSS,
  and with the tile's own 0.20%, 0.71% of 2% per rail.
- `mocoa_fe_fast:ir`, the same limit on the grade's top (3.62% on VDD and 3.48% on VSS by sign-off's solver); `make
  drop-top-fast` stands in: 0.41% on VDD and 0.42% on VSS with the tiles' current spread (limit 1.5%).

Known weaknesses, listed in the closure notes: in release 1.0 the worst clock-network pin has
0.3 ps of margin to the 74 ps limit (`clkbuf_sram_2/A`, run 110; the grade gives it a repeater),
the setup figures rest on typical-only SRAM views, and mutants survive that no port can show: the tile's `pair_issue.v:188` and the top's
`rr_arbiter.v:25` (Reference model and test cases, Mutant survivors). A pipeline's clock-gate
enable held at 1 (`pair_pipe.v:94`) is now caught by the pipelines' clock check, which only the
project's RTL runs carry, since sign-off's runs may not look inside the design; the tile's
sign-off plays it as a listed fault.

## Building and testing

The test command is `make ci` (what `.ci/run` calls). It runs two chains side by side: the
model's unit tests, `signoff run --only lock,design,bench,coverage,mutants` at both levels, the
late-change patches with their model tests and tile bench, `signoff validate` of the grade's two
configurations and a short seed sweep (20 seeds of every randomized run of both benches at both
clock periods, `make seed-sweep-short`); and the flow of both levels of release 1.0 at full size
through detailed routing, `signoff run --early` on each placed design, the floorplan and route
checks and the equivalence proof of the last netlist at each level, then release 1.0's top
finished and the ring fix's ECO on it (`make fix-top`) with both proofs (`make equiv-top
equiv-release-top`), followed by the grade's tile synthesized at 666.7 ps, placed in release 1.0's
outline and checked with `signoff run --early`. CI takes the grade no further, and leaves the
ECO's sign-off and the late-change and grade tops' ECO to the release targets. A clean run from
a fresh checkout with an empty HOME passed in 1,859 s (31 minutes) at 78bb8af on an otherwise idle
machine, the short sweep (680 runs) taking 6.6 minutes of it; later commits change only documents.

`make signoff` signs off release 1.2's base and late-change revisions: it rebuilds release 1.0's
tiles and tops from RTL to GDS (the tops from `rtl/release_1_0/`), applies the ring fix's ECO to
both tops, runs the four whole sign-off runs (tile, fixed top, late-change tile, fixed late-change
top), builds the hand-off views of each (GDS, LEF, Liberty for each corner, netlist, SPEF and SDC;
`doc/integration.rst` gives the paths), and runs the project's own checks on each revision: flat
timing and clock-network slew across both levels in every mode and corner (`make flat-timing-top
clock-slew-top`), the reach of the raw resets and the spread static drop (`make reset-reach-top
drop-top`), the floorplan checks (`make check-tile check-top`), the four-state simulation, the
force-word latency and the scan shift simulation (`make fourstate latency scan-sim`), the proofs of
the fixed tops against the fixed RTL and of release 1.0's top against it, which must differ (`make
equiv-top equiv-top-eco equiv-release-top`), and for the late change the proof of the patched tile
(`make equiv-tile-eco`). The seed sweep (`make seed-sweep`: every randomized run of both benches
over 200 seeds at 740.7 ps and 666.7 ps, about an hour on six cores) runs beside them. Each own
check that can pass also runs on a bad input that must fail; `doc/verification.rst` describes them.
`make signoff-eco` runs the late-change part alone, and `SIGNOFF_FLAGS=--record` renews
`runs/signoff.csv`.

`make signoff-fast` signs off release 1.2's grade: it builds release 1.0's base tile and top, whose
outline and pins the grade keeps, then release 1.1's grade tile and top from RTL to GDS, applies
the ring fix's ECO to the grade's top, runs the two whole sign-off runs of the grade
(`signoff/mocoa_tile_fast.toml`, `signoff/mocoa_fe_fast.toml`), writes their hand-off views, proves
both final netlists equivalent to the RTL (`make equiv-tile-fast equiv-top-fast`), and runs every
own check on the grade: flat timing and clock-network slew in every mode and corner against the
grade's 66 ps, the reset reach, the spread drop, the floorplan checks, the SLVT share of both final
netlists (`make slvt-share-fast`), the instance breakdown (`make breakdown-fast`), the scan shift
through every chain, the four-state simulation, the latency, and the seed sweep beside them. The
grade's builds stand in `build/fast/` (release 1.1) and `build/fix/fast/` (release 1.2), made by
the same scripts with `MOCOA_GRADE=fast` and `MOCOA_PERIOD_PS=666.7`.

Other targets: `make synth-tile place-tile cts-tile route-tile finish-tile views-tile` and the same
for the top, each also with `-fast` for the grade, `make fix-top fix-top-eco fix-top-fast` (the ring
fix's ECO), `make seed-sweep SWEEP_RTL=release_1_0` (the sweep on release 1.0's modules, which
fails), `make bench-rtl` (the sign-off runs with the RTL-only checks bound in), `make late-change-tile finish-top-eco views-tile-eco views-top-eco`,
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
