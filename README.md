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
RTL has too. Release 1.2 closes both (below).
The late change is delivered at 1.35 GHz only. Release 1.0's figures are unchanged: rebuilt with
release 1.1's scripts, its layouts equal run 301's byte for byte and its records repeat (run
307).

**Release 1.2 is commit 484af05.** It fixes two faults of the top's RTL that releases 1.0 and 1.1
carry: a ring access in flight across an rst_n pulse of 10 to 14 ns could be performed after the
pulse and answered with status 1, and density passes with short groups were held to one EMBED_OUT
word every 3.5 cycles (0.895 of the pipelines on groups of 48 records), because the embedding unit
took only two words at a time. The tops of all three builds are laid out anew from the fixed RTL in
release 1.0's outline, tile places and pins, so they replace the earlier tops without a change
around the engine; the tiles are release 1.0's and 1.1's. Its release run (run 315) left the
grade's top over its clock-path slew limit at one pin and its flat timing 4.6 ps short on one path,
and `make signoff` stopped at that commit before the late-change top's sign-off, on a Makefile rule
mended in 0354768.

**Release 1.3 is commit c0daf42.** It keeps release 1.2's RTL, and builds the tops' clock trees on
the parasitics that sign-off reads: each top is extracted as sign-off extracts it, from its DEF,
the ECO stage sizes the tree's drivers on that extraction, and a repeater goes only where the
largest buffer leaves a load over the limit. One `make signoff` from a clean checkout at this
commit, to its end with no step by hand (run 317, 5 h 8 min), built the base and late-change
revisions at both levels and gave SIGNOFF PASS for both tiles and SIGNOFF OPEN for both tops, open
only on the static drop's 'tool:' row with our own check standing in; every own check of both
revisions passed. One `make signoff-fast` from a clean checkout at the same commit, to its end with
no step by hand (run 318, 2 h 34 min), built the grade at both levels and gave SIGNOFF PASS for the
grade's tile and SIGNOFF OPEN for the grade's top, open only on the same 'tool:' row; every own check
of the grade passed, with flat setup +0.2 ps at SS and clock-network slew 63.1 ps of 66 on its top.
The closure note is `doc/closure_fix.rst`; the base and late-change figures below are from run 317
and the grade's from run 318, unless another run is named.

Releases 1.0 and 1.1 are rebuilt from their own commits (`git checkout fd6d883; make signoff`,
`git checkout 680f946; make signoff-fast`). The ring fix was first made as a functional ECO on their
routed tops (`flow/ring_fix.tcl`, runs 310 and 312); that script, release 1.0's two ring modules in
`rtl/release_1_0/` and the released digests stay in the tree, outside the build and CI, and run at
commit bfbf391 (`make fix-top fix-top-eco fix-top-fast` there).

The late change (a second inner-shell threshold for unlike pairs) is a scripted ECO on the
signed-off routed tile: 112 cells added, none moved. Run records are in `runs/`, and the closure
notes are `doc/closure_base.rst`, `doc/closure_late_change.rst`, for the grade
`doc/closure_fast.rst`, and for releases 1.2 and 1.3 `doc/closure_fix.rst`. Larger
pictures are in `doc/pictures/`.

## Targets and results

| target | specification | base revision | late change | 1.5 GHz grade | run |
|---|---|---|---|---|---|
| main clock, setup at SS | 740.7 ps (grade 666.7 ps), slack >= 0 | tile +36.6 ps; top +33.4 ps; flat, both levels +9.0 ps | tile +36.9 ps; top +33.4 ps; flat +9.1 ps | tile +29.5 ps; top +4.5 ps; flat +0.2 ps | 317; 318 |
| hold, every corner | >= 0 | tile +10.1 ps; top +10.1 ps; flat +5.0 ps (FF, inside a tile) | tile +10.1 ps; top +10.1 ps; flat +5.1 ps (FF, inside a tile) | tile +10.1 ps; top +10.1 ps; flat +6.9 ps (FF) | 317; 318 |
| register ring | 10 ns, asynchronous | 6 crossings with their schemes, all pass | 6 crossings, all pass | 6 crossings, all pass | 317; 318 |
| scan shift | 200 MHz | setup +3,226.6 ps (tile), +2,949.2 ps (top); 8 and 37 chains shift on the final netlists | setup +3,224.0 ps (tile); chain 2 1,631 flops; setup +2,949.3 ps (top); 8 and 37 chains shift | setup +3,225.0 ps (tile), +2,912.2 ps (top); 8 and 37 chains shift on the final netlists | 317; 318 |
| position link, force stream, ring budgets | 330 ps, 370 ps, 4 ns | met at every corner | met at every corner | met at every corner | 317; 318 |
| port registers near the mean clock arrival | 5% of the period (37.0 ps; grade 33.3 ps) | tile 17.7 ps; top 35.6 ps | tile 17.7 ps; top 35.6 ps | tile 7.1 ps; top 27.4 ps | 317; 318 |
| register clock-pin slew at TT | <= 60 ps | tile 29.4 ps; top 34.6 ps | tile 29.4 ps; top 34.6 ps | tile 28.7 ps; top 33.3 ps | 317; 318 |
| clock-network slew, every pin, mode and corner | <= 74 ps, a tenth of the period (grade 66 ps), plan | 66.3 ps at SS over 91,839 pins of both levels | 66.3 ps at SS over 91,879 pins | 63.1 ps at SS over 91,567 pins | 317; 318 |
| clock insertion, tile | about 300 ps at SS (plan) | 356 ps at SS | same tree | 328 ps at SS | 315; 318 |
| pipeline occupancy | >= 0.95 | 0.982 (15.70 pairs per cycle of 16); density passes over 48-record groups 0.9955 (run 314) | 0.982 | 0.982 | 317; 318; 314 |
| tile size | about 70,000 instances | 61,492 synthesized, 78,344 placed | 112 cells added, 0 moved (goals 150 and 300) | 62,476 synthesized, 77,555 placed | 317; 318 |
| top's own logic | about 30,000 instances | 34,552 synthesized, 65,279 placed | unchanged (frozen, 0 changes) | 34,605 synthesized, 67,312 placed | 317; 318 |
| outlines | tile 31,200 um2, top 180,400 um2 | 31,158.6 and 180,359.3 um2 (release 1.0's) | unchanged | 31,158.6 and 180,359.3 um2, held to the base's (frozen) | 317; 318 |
| channels between tiles | <= 12 um | 10.76 to 10.82 um | unchanged | the base's tile column | 317; 318 |
| SLVT share | <= 35% | tile 5.6%, top 7.6% (final netlists) | tile 5.6%, top 7.6% (final netlists) | tile 9.1%, top 9.3% (final netlists) | 317; 318 |
| static IR drop | 0.5% tile, 1.5% top | tile 0.20%; top 3.40% by sign-off's solver (open, 'tool:'); 0.41% VDD and 0.37% VSS with the tiles' current spread | tile 0.20%; top 3.40% by sign-off (open, 'tool:'); 0.41% VDD and 0.37% VSS spread | tile 0.18%; top 3.62% by sign-off's solver (open, 'tool:'); 0.61% VDD and 0.35% VSS spread | 317; 318 (`make drop-top`, `make drop-top-fast`) |
| force word latency | <= 6 cycles | FORCE 5 cycles (96 words); EMBED_OUT 11 cycles (run 314) | FORCE 5 cycles (96 words, +revision=1) | FORCE 5 cycles (96 words, the base's RTL) | 317; 318 (`make latency`); 314 |
| stage C and local thresholds | >= 60 ps reserve | table address and enable +108.7 ps, local inner threshold +372.7 ps, local cutoff threshold +405.8 ps (tile's final layout at SS, `reports/6_final_reserve.txt`) | used by the late change: setup +36.9 ps at sign-off | no late change in the grade | 317 |
| equivalence | proved | final top against the RTL (eqcheck); tile by sign-off's equivalence check | patched tile against the changed RTL; final top against the RTL | final tile and final top against the RTL (eqcheck), and by sign-off's equivalence check | 317; 318 |
| layers | tile M1-M6, top M1-M7, M8-M9 power | as specified | unchanged | as specified | 317; 318 |
| power | (no limit) | tile 73.0 mW; engine 324.9 mW | tile 73.0 mW; engine 324.9 mW | tile 77.8 mW; engine 344.7 mW | 317; 318 |

Setup figures rest on the SRAMs' typical-only views with a 10% derate, so they are estimates.
The base and late-change columns are from run 317, the release run of `make signoff` at commit
c0daf42, and the grade's column from run 318, the release run of `make signoff-fast` at the same
commit, unless another run is named; the last column names both where a row has figures of each.
The tiles of all three builds are those of releases 1.0 and 1.1 byte for byte.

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
branch; the power bumps
written once by `scripts/power_bumps.py`; the instance breakdown of both levels
(`scripts/instance_breakdown.tcl`, `doc/plan.rst`, Instance counts); the skew to expect at the
tile's registers in each revision and the scan chain lengths (`doc/integration.rst`); and build
rules written once per level for all three builds, so that make prints no warnings.

Closed for release 1.2: the fixed ring handshake with the interface note for every rst_n pulse
length (Mocoa-FE interface, Resets) and its reasoning (Mocoa-FE plan, Ring handshake across resets);
the reset crossings of the ring handshake reviewed case by case, each case that can happen with a
directed run (Reference model and test cases, Reset crossings of the register ring); the seed
sweep, which fails on release 1.0's ring modules (3,493 of 4,000 top runs pass) and passes on the
fixed RTL (6,800 of 6,800 runs of both benches, 200 seeds at both clock periods); the embedding
unit's eight-word queue with the density_occupancy run, which fails on release 1.1's unit (0.895)
and passes on the present one (0.9955); the limits of the density path checked against their round
trips (Mocoa-FE plan, Buffers and credits); the tops of all three builds laid out anew in release
1.0's outline and pins (`flow/mocoa_fe/released_outline.def`); the SLVT share of every final netlist in the
release targets; the interface points on the ring, the registers, the pair difference, far steps
after a threshold write, step order, empty ranges and the latency of EMBED_OUT words; the
pipelines' clock check, which catches the mutant `pair_pipe.v:94`; and the notes on spare cells
(Mocoa-FE integration notes, Spare cells).

Closed for release 1.3: the tops extracted as sign-off extracts them (`flow/extract.tcl`), so that
each top's final SPEF equals sign-off's parasitics and the ECO stage sizes the clock tree on the
slews that sign-off reads; the constraints read again after that sizing; clock repeaters only on
loads that the largest buffer leaves over the limit; the grade top's clock-network slew within its
66 ps and its flat timing met (run 316 for the attempts); and the release runs of both targets at
c0daf42, each from a clean checkout and to its end with no step by hand (`make signoff`, run 317;
`make signoff-fast`, run 318).

Open:

- `mocoa_fe:ir`, `mocoa_fe_eco:ir` and `mocoa_fe_fast:ir` in `signoff/pending`, a limit of the
  sign-off command, tried again in runs 317 and 318 with the same reading. Sign-off's drop solver draws each
  tile's whole 73 mW at one node of each of the tile's M6 supply pins, which span the tile, so the
  current enters the top's grid on the tile's centre line and reads 3.40% there (3.62% in the grade,
  run 318).
  Standing in: `make drop-top` (`scripts/drop_spread.py`), the same solver with the tile's pins cut
  at the top's M7 pitch and M8 and M9 at sign-off's 0.40 ohm per square: 0.41% on VDD and 0.37% on
  VSS in the base top (0.61% and 0.35% in the grade), and with the tile's own 0.20%, within the top's 1.5%.
- Density passes over groups shorter than 32 records miss the occupancy goal (0.76 of the pipelines
  over groups of 16 records on a far step, 4,096 pairs per tile), held back by the stall rule on the
  two accumulator sets. The plan states the goal for groups of at least 32 records.
- The spread scan chains of the grade (one chain of 1,821 to 1,860 flops per port) are built and
  shift, but are left out of the releases: ahead of the tile chains they rewire the tiles' scan
  inputs, which sign-off's equivalence check compares (run 306), and behind them the top's port
  reset synchronizer came out 134 ps late (run 308). They stay a build option
  (`MOCOA_SCAN_SEGMENTS=1`).

Known weaknesses, listed in the closure notes: the setup figures rest on typical-only SRAM views;
the base top's port registers stand 35.6 ps from the mean clock arrival, against 37.0 ps; the grade's
flat setup at SS passes by 0.2 ps, on the scan inputs into u_tile0's chains, which the top's repair
times by the tile's view; the tiles' flow extracts the router's database, not as sign-off does,
and their clock pins pass on sign-off's parasitics in the flat check; mutants
survive that no port can show, the tile's `pair_issue.v:188` and the top's `rr_arbiter.v:25`
(Reference model and test cases, Mutant survivors); a pipeline's clock-gate enable held at 1
(`pair_pipe.v:94`) survives sign-off's control draw of the tile and is caught by the pipelines'
clock check, which only the project's RTL runs carry, and the tile's sign-off plays it as a listed
fault; cfg_master's ARM hold branch (`cfg_master.v:87`) cannot be reached since the ring fix (99.75%
of the top's branches); the ring handshake's two new synchronizer flops have no reset, as every
synchronizer of the design; the reset walk releases both resets together only; the
density_occupancy run checks its EMBED_OUT words with the bench's own copy of the arithmetic, which
was compared with the model once (run 314) and is not compared again; and the 11-cycle latency of
EMBED_OUT words was measured once (run 314), while `make latency` measures FORCE words only.

## Building and testing

The test command is `make ci` (what `.ci/run` calls). It runs two chains side by side: the
model's unit tests, `signoff run --only lock,design,bench,coverage,mutants` at both levels, the
late-change patches with their model tests and tile bench, `signoff validate` of the grade's two
configurations and a short seed sweep (20 seeds of every randomized run of both benches at both
clock periods, `make seed-sweep-short`); and the flow of both levels of the base revision at full
size through detailed routing, `signoff run --early` on each placed design, the floorplan and route
checks and the equivalence proof of the last netlist at each level, followed by the grade's tile
synthesized at 666.7 ps, placed in the base tile's outline and checked with `signoff run --early`.
CI takes the grade no further, and leaves the finish, the sign-off runs and the late change to the
release targets. A clean run of `.ci/run` from a fresh checkout of the release commit c0daf42
with no HOME passed in 1,866 s (31 minutes), on seven cores (`TILE_CPUS`, `TOP_CPUS` and
`SWEEP_CPUS` at 8-14) beside the release run; the commits after c0daf42 change only the README,
`doc/`, the pictures and the run records in `runs/`. `.ci/run` from a fresh checkout of 043a960,
which holds run 318's records, passed too, with no HOME, in 1,776 s.

`make signoff` signs off the base and late-change revisions: it builds the tiles and tops from RTL
to GDS, the tops in the released outline and pins, runs the four whole sign-off runs (tile, top,
late-change tile, late-change top), builds the hand-off views of each (GDS, LEF, Liberty for each
corner, netlist, SPEF and SDC; `doc/integration.rst` gives the paths), and runs the project's own
checks on each revision: flat timing and clock-network slew across both levels in every mode and
corner (`make flat-timing-top clock-slew-top`), the reach of the raw resets and the spread static
drop (`make reset-reach-top drop-top`), the floorplan checks (`make check-tile check-top`), the
four-state simulation, the force-word latency and the scan shift simulation (`make fourstate latency
scan-sim`), the proofs of the final tops against the RTL (`make equiv-top equiv-top-eco`), the SLVT
share of each final netlist (`make slvt-share slvt-share-eco`), the instance breakdown (`make
breakdown`), and for the late change the proof of the patched tile (`make equiv-tile-eco`). The
seed sweep (`make seed-sweep`: every randomized run of both benches over 200 seeds at 740.7 ps and
666.7 ps on six cores) runs beside them. Each own check that can pass also runs on a bad input that
must fail; `doc/verification.rst` describes them. `make signoff-eco` runs the late-change part
alone, and `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`.

`make signoff-fast` signs off the grade: it builds the base tile, whose outline and pins the grade's
tile keeps, the base top, to which sign-off holds the grade's outline and pins, and the grade's tile
and top from RTL to GDS, runs the two whole sign-off runs of the grade (`signoff/mocoa_tile_fast.toml`,
`signoff/mocoa_fe_fast.toml`), writes their hand-off views, proves both final netlists equivalent to
the RTL (`make equiv-tile-fast equiv-top-fast`), and runs every own check on the grade: flat timing
and clock-network slew in every mode and corner against the grade's 66 ps, the reset reach, the
spread drop, the floorplan checks, the SLVT share of both final netlists (`make slvt-share-fast`),
the instance breakdown (`make breakdown-fast`), the scan shift through every chain, the four-state
simulation, the latency, and the seed sweep beside them. The grade's builds stand in `build/fast/`,
made by the same scripts with `MOCOA_GRADE=fast` and `MOCOA_PERIOD_PS=666.7`.

Other targets: `make synth-tile place-tile cts-tile route-tile finish-tile views-tile` and the same
for the top, each also with `-fast` for the grade, `make released-outline RELEASED_TOP=...` (the
released outline and pins, written from release 1.0's final top), `make seed-sweep
SWEEP_RTL=release_1_0` (the sweep on release 1.0's ring modules, which fails), `make bench-rtl` (the sign-off runs with the RTL-only checks bound in), `make late-change-tile finish-top-eco views-tile-eco views-top-eco`,
`make signoff-tile signoff-top signoff-tile-eco signoff-top-eco`, `make libs` (the SRAM views
without their power groups), `make pictures`, `make tool-versions`. `build/` holds every result;
it may be a link to a cache folder.

The project needs the machine's `signoff` command, which is the project's sign-off, OpenROAD and
OpenSTA, Verilator, Python 3.11, the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and
the synthesis, layout, simulation and equivalence tools named in `tools/README.rst`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | RTL: `common/` wrappers, `tile/`, `top/`; `release_1_0/` holds release 1.0's two ring modules, the start of the ring fix's ECO at bfbf391 |
| `eco/` | the late change: RTL patch, and the patch of model, cases and benches; the released tops' digests |
| `models/` | our simulation models of the two SRAM macros and the kit cells of the reset bypass |
| `model/` | the reference model, its unit tests and the case generator |
| `tests/cases/` | generated cases (stimulus and expected words) |
| `tb/` | the engine and tile benches |
| `designs/` | the design descriptions that sign-off reads, for both revisions |
| `constraints/` | SDC by level |
| `flow/` | floorplan, power grid, placement, tree, routing, ECO and late-change scripts, per-block settings, the released outline and pins of the top; `ring_fix.tcl`, the ring fix's ECO, runs at bfbf391 |
| `tools/` | the tool layer: commands, synthesis script, hooks, versions |
| `scripts/` | the project's own checks (cell counts and SLVT share, floorplan, route, flat timing, clock slew, reset reach, drop, chains, SRAM views) |
| `signoff/` | sign-off configurations of both revisions, locked limits and the pending list |
| `doc/` | plan, interface, design review, verification, integration notes, closure notes |
| `runs/` | the run table, the recorded sign-off figures and the records of runs that decided something |
