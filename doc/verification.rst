Reference model and test cases
==============================

The reference model (``model/mocoa_model.py``) computes every word that the engine and the pair
tile send, bit for bit, from the words they receive. It is written from the interface note
(Mocoa-FE interface) alone and has no notion of cycles. The case generator
(``model/gen_cases.py``) drives the model with seeded stimulus and writes the vectors in
``tests/cases/`` that the self-checking testbenches of ``mocoa_fe`` and ``mocoa_tile`` read.

Model
-----

``Engine`` takes position link words and returns the force stream words that each one causes. It
holds the four tiles, the embedding table, the slow cache with its valid bits, and the top
registers, and it answers ring reads and writes with the status and data of the response.
``Engine.reset()`` is a reset of the clk domain: it clears what rst_n clears and keeps the SRAM
contents. ``Tile`` takes ld\_ and cmd\_ words and returns drain words, and it answers cfg\_
accesses.

The model does not cover timing. Credits, backpressure, staging, the ring's reset behaviour and
status 1 are left to the testbenches, and ACTIVE is known only while it is 0 after a reset or a
clear. Inputs that would read X in simulation raise ``ModelError`` instead of giving a result:

* a record, coefficient, embedding or slow-cache entry read before it was written;
* a home slot named twice in one pass, or a valid slot at or above ``PAIR_PIPES``;
* a position outside 24 bits.

On each point below the model takes the choice given. Where the interface settles the point (the
write to STATUS, unlisted register bits, the drain order, empty ranges and tables on the link), the
choice is the interface's. The cases are built so that no result depends on the other choices.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - point
     - model
   * - write to STATUS
     - Clears the bits of [3:0] that are 1 in the data. The cases write 0xF, so "a write clears
       [3:0]" gives the same result.
   * - slow-cache error on a near step
     - Set for every tile whose valid bit is clear, whether or not the tile has home atoms in
       the step. Every tile has home atoms in every case.
   * - STATUS [31:16]
     - The step number of the last PASS header. The cases read it only after a STEP_DONE word,
       where the last header and the last completed step agree.
   * - valid bits
     - All four are set at the end of a far step's force pass.
   * - INNER above CUTOFF
     - A pair with c below INNER is inner whatever CUTOFF is. No case sets INNER above CUTOFF.
   * - unlisted register bits
     - Read 0 (INNER and CUTOFF above bit 9, STATUS [15:9]). The cases write only listed bits.
   * - tile drain order
     - Command order, then slot order, with an atom's slow word before its fast word. The
       interface states this order for the engine's output words.
   * - empty ranges
     - A command whose ranges hold no records still gives every valid slot its drain word, with
       zero sums, because every home atom gets one word per pass.
   * - tables on the link
     - COEF and EMBED words may stand wherever a RECORD word may, so the cases place them after
       the first PASS header and before that pass's commands, and engine_mid_pass also puts COEF
       words between commands.

Smooth potentials
-----------------

The workload loads tables built from smooth EAM-like functions, so that its densities and forces
are of plausible size and its sums never wrap. The functions and the tables are in the model, and
the R1 checks below use the same functions. Distances are in position units, densities in the
engine's density units, and energies in force units times position units, so the engine's force
is -dE/dx. F' enters the link as S F' with S = 2^17.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - function
     - form
   * - density rho_t(r)
     - A_t exp(-b_t (r / 17,000 - 1)) w(r), A_t = 2^25 x (1, 0.85, 0.70), b_t = (3.0, 3.2, 3.4)
       for AA, AB, BB
   * - pair energy phi_t(r)
     - Morse, D_t (exp(-2 a_t (r - r_t)) - 2 exp(-a_t (r - r_t))) w(r), minimum r_t at 18,000 to
       19,000
   * - embedding F_s(rho)
     - -E_s sqrt(rho / 2^29 + 0.05), E_s = 1.1e12 and 0.9e12
   * - taper w(r)
     - (1 - (r / 40,000)^2)^2 below 40,000, else 0

The taper reaches zero beyond the cutoff threshold, so a pair that the classifier wrongly keeps
still changes the result. Each spline knot is the function's value at the start of its segment
and each slope is the difference to the next knot, which makes the interpolation continuous.
Density knots are rho_t / 2^16 at r2 = k 2^27, force knots are phi'/r and (2^32 / S) rho'/r at
r2 = k 2^26, and embedding knots are S F'_s at rho = k 2^25. Knots that do not fit 16 bits are
clamped, which happens only below r = 14,189, closer than any pair of the smooth cases.

The workload atoms sit on a perturbed FCC lattice with a nearest-neighbour distance of 17,000, and
the thresholds are INNER = 132 (r below 23,530) and CUTOFF = 240 (r below 31,727), so the first
shell is inner, the second and third are mostly shell and the fourth is beyond the cutoff.

Force sign (R1)
---------------

The unit tests compute the force of a two-atom and a three-atom case in floating point with
F_i = sum_j (phi'/r + (F'_i + F'_j) rho'/r) d_ij and d_ij = x_j - x_i, and compare it with a
central finite difference (step 0.5) of E = sum_i F(rho_i) + 1/2 sum_{i != j} phi(r_ij). The same
atoms are then run through the fixed-point engine model as one far step, and every force
component that is larger than a tenth of the case's largest must have the sign of the
floating-point one. With d_ij reversed, the finite-difference check fails.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - case
     - formula against difference, largest error
     - reversed sign, largest error
     - Fx of atom 0, float and fixed (10^6)
   * - two atoms (AA, 15,000 apart)
     - 7.0e-8
     - 2.0
     - -19.33, -41.57
   * - three atoms (A, B, A, one inner and two shell pairs)
     - 6.6e-8
     - 2.0
     - -4.09, -19.82

Errors are relative to the largest force component. Replacing the model's force term by one
with the reversed sign fails both fixed-point sign tests and the plain R1 case (i at the origin,
j at (1000, 0, 0), phi'/r = -5, F_i,x = -5000).

The fixed-point forces keep the signs of these cases but not their size. The force table is
addressed by r2[31:26], so only 16 of the 64 segments per pair type lie inside a cutoff that fits
16 bits, and the nearest-neighbour distance falls in segment 4. phi'/r bends strongly there, and
the linear spline in r2 gives -5,936 at r = 15,000 where the function is -4,407. The pair and
embedding terms nearly cancel, so the two-atom force comes out 2.2 times the smooth one. At the
segment boundaries the fixed-point pair force matches the smooth functions to 0.3% of the larger
term (``test_table_scaling_at_knots``).

Case formats
------------

Every file starts with a ``//`` line naming the generator, which ``$readmemh`` skips. The engine
stimulus (``stim.hex``) has one operation per line in 33 hex digits, read into [131:0], with the
operation in [131:128].

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - op
     - engine stimulus
   * - 0
     - Send link word [127:0], after waiting for a credit.
   * - 1
     - Wait until the engine has sent [31:0] DONE words since the last reset (DENSITY_DONE and
       STEP_DONE counted together).
   * - 2
     - Ring write of data [31:0] to address [47:32]. The response must have status 0.
   * - 3
     - Ring read of address [47:32]. The response must have status 0 and data [31:0].
   * - 4
     - Idle for [31:0] cycles.
   * - 15
     - End of stimulus.

The engine's ``expect.hex`` holds the force stream words in 32 hex digits each. The EMBED_OUT and
FORCE words of each tile stand in that tile's order, and each DONE word follows every data word of
its pass. The testbench matches a received data word against the head of its tile's queue
(tile in [123:122]) and a DONE word against the head of the DONE queue.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - op
     - tile stimulus
   * - 0
     - ld\_ word [127:0] (RECORD or COEF).
   * - 1
     - cmd\_ word [127:0], after waiting for a command credit.
   * - 2
     - cfg\_ write of data [31:0] to register [35:32].
   * - 3
     - cfg\_ read of register [35:32], which must return [31:0].
   * - 4
     - Idle for [31:0] cycles.
   * - 5
     - Wait until [31:0] drain END words have been received since reset.
   * - 15
     - End of stimulus.

The tile's ``expect.hex`` holds the drain words in their exact order. The tile cases wait for each
pass's END word before the ld\_ words of the next pass, because ld\_ words come only between
passes.

Cases
-----

Every case starts after the testbench's reset and is built with ``PAIR_PIPES`` = 4. A tile case
is the view of its engine case at one tile's ports (ld\_ gets the RECORD words whose mask holds
the tile and every COEF word), checked against the tile model alone.

.. list-table::
   :header-rows: 1
   :widths: 26 12 10 10 18

   * - case
     - link or port words
     - stim lines
     - expect lines
     - pairs per tile and pass
   * - engine_workload
     - 13,148
     - 13,177
     - 4,572
     - 6,128 to 9,184
   * - engine_near_after_reset
     - 2,978
     - 3,011
     - 750
     - 792 to 1,304
   * - engine_short
     - 1,403
     - 1,455
     - 180
     - 152 to 317
   * - tile_workload (tile 2)
     - 3,832
     - 3,850
     - 1,532
     - 6,128 to 9,168
   * - tile_short (tile 0)
     - 532
     - 554
     - 70
     - 185 to 317
   * - tile_random (tile 1)
     - 17,250
     - 17,273
     - 1,670
     - 8 to 33,212
   * - engine_random
     - 2,412
     - 2,440
     - 290
     - 0 to 128
   * - engine_latency
     - 1,676
     - 1,745
     - 198
     - 128 to 320
   * - tile_multiplier (tile 3)
     - 336
     - 346
     - 52
     - 34
   * - engine_mid_pass
     - 863
     - 888
     - 132
     - 28

engine_workload
  Thresholds are written and read back over the ring, and the smooth tables are loaded in the
  first density pass. Six steps follow: far, near, near, near, far, near, numbered 0xFFFE to
  0x0003 so that the step field wraps. Each tile has 95 home atoms (one lattice site is empty) in
  24 groups, with 64 near and 32 far records per group, and 80 near records for the group that
  also covers the tile's 16 special records. Every pass has inner, shell, beyond-cutoff,
  out-of-range and self pairs in every tile, all three pair types, and masks of one, two and
  three tiles. Atoms move between steps, so the near steps use slow terms of older positions, as
  the far steps cached them. Each density pass ends with op 1 on its DENSITY_DONE word, and the
  force pass records carry F' from the model's EMBED_OUT words for home atoms (and for their
  copies in other tiles) and made-up values for the node's own halo. The case ends with PAIRS of
  every tile and STATUS.

engine_near_after_reset
  A smaller lattice (31 home atoms per tile, 24 near and 16 far records) runs a near step first,
  on an invalid slow cache, then a far and a near step. STATUS is read before the first step,
  after each step, and after a write of 0xF that clears the sticky errors. The first STEP_DONE
  word carries error bits 0xF and its slow terms are zero.

engine_short
  Random coefficient and embedding tables, random F' and scattered positions with INNER = 200 and
  CUTOFF = 700, so that every field of the arithmetic is exercised and sums wrap often. Eleven
  home atoms per tile in three groups, one far and one near step. One group has an empty near
  range and another an empty far range. It also reads INFO, writes and reads SCRATCH and the tile
  registers, checks that writes to INFO, the spare register and an unlisted register are ignored,
  sends link words of types 0, 7 and 15 (discarded), and clears PAIRS and ACTIVE by a write to
  ACTIVE.

tile_workload and tile_short
  The same stimulus at tile 2 (home slots up to 255, a near range that runs from home records into
  halo records) and at tile 0 (a near range that wraps from record 1023 to 0).

The 16 special records of each tile are placed relative to the first atom of one group:

* differences of 2^16 (x), -2^16 (y), 2^23 (z) and -2^22 (x) plus a few thousand, which are out
  of range but look inner if cut to 16 bits;
* 32,768 (out of range), -32,768 and 32,767 on one axis, and -32,768 and 32,767 on all three;
* r2 just below and at INNER x 2^22 and CUTOFF x 2^22 (the nearest values that are sums of three
  squares);
* a record at the same position as the atom but with another index, which is inner with d = 0;
* two ordinary neighbours.

Each far range is the run of consecutive halo records, written to the tile, that holds the most
atoms near the group. The
groups are in Morton order of the lattice, and every fifth group names its atoms in reverse
order. The last group of each tile holds three atoms with slot 1 empty.

Three more cases reach the pipelines' arithmetic, the corners of the command protocol and the
latency target.

tile_random
  A tile case of its own, not the view of an engine case. Random coefficient tables (one loaded
  at the start and another before the short groups), random F' in every force pass and 1,024
  scattered records, about 4% of them far enough away to be out of range, with INNER = 100 and
  CUTOFF = 200. Six steps (far, near, far, near, near, far) of 64 home atoms in 17 groups with
  280 to 420 near and 100 to 200 far records give about 27,000 inner and shell force pairs per
  pipeline, so that the products' low bits and their carries reach every pipeline. A far step
  of short groups follows, with near ranges of 1 to 7 records, empty near, far and both ranges,
  a near range that wraps from 1023 to 0 and a command with no valid slot. Then 14 passes reuse
  the banks without any ld\_ word, with one or two short commands each, and the stimulus does
  not wait for END words between them. Each command therefore goes out as soon as a command
  credit allows, and the far flag changes while the last group of the previous pass drains. A
  near step with the records loaded again ends the case.

engine_random
  Random tables and F' with INNER = 100 and CUTOFF = 200, five steps (far, near, near, far,
  near). Every tile has a command with an empty near range, and tile 1 has commands with an
  empty far range and with both ranges empty. Tile 3 has one command per pass, so each of its
  passes starts on the set that the previous pass left.

engine_latency
  Three steps (far, near, far) of random tables, with eight home atoms per tile in two groups of
  8 or 24 near and 24 far records. The
  stimulus idles 150 cycles after each COMMAND word, so each command's force words leave the
  engine before the next tile has a word to send. It is played by the latency script, not by the
  testbench.

Two directed cases reach points that random operands and the link's usual order leave out.

tile_multiplier
  A tile case of its own, aimed at bit 6 of the first registered carry-save row in the three force
  multipliers of every pipeline (``u_force_x``, ``u_force_y``, ``u_force_z``). The output keeps
  product bits [47:16], so that bit changes the term only when the product's low half is 0x0001
  with the bit set or 0xFFC1 with it clear. That needs a difference of 3 modulo 4 and a scalar
  whose low half is the matching inverse, 32,768 of the 2^32 pairs of low halves, or one pair in
  131,072. Every directed pair has the difference (-13, -13, -13) (AA and AB) or (11, 11, 11) (BB),
  so r2 is 507 or 363 and f = 1. The force table entry of each pair type for r2 below 2^24 holds
  v = 0x0123, the slope that gives the scalar its low half (0xB13B for AA, 0x627B for AB, 0x8BA3
  for BB) and a zero rho'/r half, so that F' plays no part. The first group pairs every home atom
  with a like partner (product 0x0001) and the two others pair theirs with an unlike one (0xFFC1),
  so every lane meets both kinds. Each home atom has one partner because the two kinds move a term
  by -1 and +1 and would cancel in one sum. A far and a near step follow, and the generator checks
  the low half of every directed product through the model.

engine_mid_pass
  The same directed pairs in every tile, with a RECORD word per tile and a COEF word between the
  commands of each pass. After the second group, a record that the second and third groups both
  read moves from beside the second group's last atom to beside the third group's first, and the
  AA force entry gets another v. The distributor must hold both words until the second group has
  left the merge, so the second group sees only the old record and entry and the third only the
  new ones. Each pass writes the record and the entry back before its first command. One far and
  one near step.

Testbench runs
--------------

Each run is one line of the bench's plusargs in the design description, and sign-off runs every
one of them on the RTL and on the netlists. Runs that name no case play the case of their test.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - mocoa_tile run
     - what it adds
   * - workload
     - tile_workload with prompt drain credits, and the throughput figures
   * - backpressure, seed 2
     - tile_workload with drain credits withheld for 100 to 2,000 cycles at a time
   * - cfg, seed 3
     - register reset values, writes and read-only registers, then tile_short and the counter clear
   * - short, seeds 4 and 5
     - tile_short, the second from a random start state
   * - short, tile_random, seed 6
     - tile_random with prompt credits
   * - backpressure, tile_random, seed 7
     - tile_random with drain credits withheld
   * - short, tile_multiplier, seed 8
     - tile_multiplier with prompt credits

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - mocoa_fe run
     - what it adds
   * - workload
     - engine_workload, the throughput figures and STATUS at rest
   * - backpressure, seed 2
     - engine_workload with force_ready low for long stretches
   * - credits, seed 3
     - engine_workload with link pauses and discarded words, until the router runs out of credits
   * - ring, seed 4
     - every register, bad addresses, a request inside an access, STATUS clears
   * - reset_clk, seed 5, then density_occupancy, seed 13
     - rst_n alone in mid-traffic and across a ring read, then engine_near_after_reset; then the
       pipeline occupancy of a density pass of short groups (below)
   * - reset_short, seed 6, then reset_ring, seed 6
     - reset_short with a seed that fails on release 1.0's ring handshake; then ring_rst_n alone
       across a write, junk on the ring while it is low, the third-edge rule
   * - reset_min, seed 7
     - resets of minimum length in every ring_clk cycle of a ring access, alone and together, then
       the walk of the reset crossings (below), from a random start
   * - near_after_reset, seed 8
     - engine_near_after_reset from a random start, with random force_ready
   * - reset_short, seed 21, then backpressure, engine_random, seed 9
     - reset_short with a seed that fails on release 1.0 at both clock grades; then engine_random
       with force_ready low for long stretches
   * - reset_short, seed 26, then ring_header, seed 10
     - reset_short with a seed that fails on release 1.0 at both clock grades; then 25 request
       headers without their data word, each followed after one to three access times by a whole
       request, which must be answered as a new one; no lone header may be answered or change a
       register
   * - reset_short, seed 11
     - 16 rst_n pulses shorter than the minimum across ring writes (eight of 10 to 14 ns, four of
       20 ns, four longer), half of them starting two and a half ring_clk cycles after the header
       is driven; each write must be answered, must be gone after the pulse, and 512 credits must
       come back; then engine_mid_pass with random force_ready
   * - test_mode, seed 12
     - test_mode at 1: rst_n alone and in mid-traffic (engine_short), the cleared registers,
       engine_near_after_reset, a request from the first ring_clk edge after ring_rst_n, and one
       functional release for comparison

density_occupancy holds each tile to the occupancy goal (Mocoa-FE plan, Latency and throughput)
on short groups. After a full reset the bench loads random coefficient and embedding tables,
writes INNER = 50 and CUTOFF = 120 in every tile and clears PAIRS. It also writes 50 to the spare
address 0x4, which the late-change revision takes as INNER_AB and the base revision ignores, so
both revisions classify alike. A far density pass (step 7) follows with 1,024 RECORD words of mask
0xF, random species and every axis within 10,000 of 0x300000, and 256 COMMAND words for tiles 0 to
3 in turn. Command c of a tile names home slots 4c to 4c+3 and 48 near records from a random
start between 256 and 955, with an empty far range. The router sends a word in every cycle in
which it holds a credit, and force_ready stays high. The workload is drawn from the seed at run
time, so no case file holds its results. The bench computes every EMBED_OUT word from the density
and embedding arithmetic of the interface note and checks the stream as it checks a case, with
DENSITY_DONE, PAIRS against the commands and STATUS at rest. It then prints PAIRS, ACTIVE and
PAIRS / (4 x ACTIVE) for every tile and fails if any tile is below 0.95. With release 1.1's
embedding unit, which took at most two density words at a time, the run fails at 740.7 ps and at
666.7 ps:

.. code-block:: text

   far density pass, near 48: tile 0 PAIRS 12288 ACTIVE 3432 occupancy 0.8951
   far density pass, near 48: tile 1 PAIRS 12288 ACTIVE 3432 occupancy 0.8951
   far density pass, near 48: tile 2 PAIRS 12288 ACTIVE 3437 occupancy 0.8938
   far density pass, near 48: tile 3 PAIRS 12288 ACTIVE 3437 occupancy 0.8938
   ERROR far density pass: tile 0 occupancy 0.8951 (PAIRS 12288, ACTIVE 3432) is below 0.95

The present unit gives ACTIVE 3,086 (0.9955) in every tile at both periods. For measurements,
``+near=N`` sets the length of the near ranges, ``+far=0`` follows the far step with a force pass
of empty ranges and measures a near step (step 8) on the valid cache, and ``+gap=N`` idles N
cycles after each COMMAND word. Seed 13 at 740.7 ps gives the same occupancy in all four tiles:

============ ========== ========== =================== ===================
near records far step   near step  far, release 1.1    near, release 1.1
============ ========== ========== =================== ===================
16           0.760      0.837      0.304               0.315
24           0.953      0.991      0.454               0.470
32           0.993      0.993      0.602               0.624
48           0.9955     0.9955     0.894 to 0.895      0.925 to 0.926
64           0.9966     0.9966     0.9966              0.9966
96           0.9977     0.9977     0.9977              0.9977
============ ========== ========== =================== ===================

Groups of 16 records therefore miss the goal with 4,096 pairs per tile, a workload that the goal
covers. The plan states the goal for groups of at least 32 records (Mocoa-FE plan, Latency and
throughput). The bench computes the EMBED_OUT words with its own copy of the density and embedding
arithmetic, which nothing compares with the model from run to run.

Every run also times the first credit after each rst_n: 19 or 20 falling edges of clk after the
last one with rst_n low, exactly 19 when rst_n rises a quarter cycle after a falling edge, and two
fewer in test mode. The ring run and the tile's cfg run write nonzero values (with [9:0] nonzero)
to the spare address 0x4 of every tile, which must read 0 with status 0, and check that INFO gives
revision 0 and PAIR_PIPES.

A design description holds at most twelve runs, so four runs play a second test after their own
(``+then``, with that test's seed in ``+then_seed``) from a fresh bench state. ring_header,
reset_ring and backpressure with engine_random kept their seeds that way when the three seeds of
reset_short joined, and density_occupancy follows reset_clk in the same way. The second test
starts with its own resets, and the first test's part of the run is exactly the run that the seed
gives alone.

All runs together take about 3 s of simulation in Verilator at the tile and 19 s at the engine, where
the design descriptions allow 40 s. Sign-off's bench check measured 18.6 s at 740.7 ps and 15.3 s at
666.7 ps on a loaded machine, against about 10 s before the walk. The density_occupancy part adds
about 0.2 s.

Reset crossings of the register ring
------------------------------------

A ring access crosses between ring_clk and clk through three handshakes: the request and its
acknowledge, the clk side's in-reset flag with the ring side's view of it returned to the clk side,
and, for a tile register or the top's INFO, cfg_valid and cfg_ack between the top and the tile.
We worked through every reset that the interface note allows against every phase of an access. The
table gives the outcome that the note sets (Resets: Ring access across rst_n, Shorter rst_n
pulses) and the run that checks it.

.. list-table::
   :header-rows: 1
   :widths: 30 13 37 20

   * - case
     - can happen
     - outcome
     - run
   * - rst_n alone (10 ns, 14 ns, 15 to 79 ns, 80 ns) falls after the header or the data word is
       taken, before the request is raised
     - yes
     - status 1 and data 0, not done. The clk side takes the request line only after its flag
       has gone round, and the ring side has ended the access by then.
     - reset_min (full, short, long), reset_short
   * - rst_n falls with the request raised and not yet seen by the clk side
     - yes
     - status 1 and data 0, not done
     - the same
   * - rst_n falls while the clk side decodes the access, or while a tile's register access is in
       progress (cfg_valid sent, cfg_ack not yet back)
     - yes
     - status 1 and data 0. A write done in the top or in the tile is cleared by the reset (the
       tile's reset follows the top's by two clk cycles and lasts as long), and a late cfg_ack is
       not taken for a new access.
     - the same
   * - rst_n falls with the acknowledge raised, seen by the ring side, or with the request already
       dropped
     - yes
     - status 0 with the true data if the ring side saw the acknowledge before the flag, else
       status 1 and data 0. A write was done before the reset and is cleared by it.
     - the same
   * - rst_n falls while the response words are on ring_out
     - yes
     - the response goes out as decided, and the register then reads its reset value
     - the same
   * - an access whose header is driven 1 to 7 ring_clk cycles after rst_n (10 ns or 80 ns) rises
     - yes
     - within five cycles, status 0 (done after the reset) or status 1 (not done), and status 0
       from the sixth cycle on
     - reset_min (after), reset_clk
   * - two rst_n pulses of 10 to 14 ns, the second starting while the first one's flag is held,
       seen, returned or clear
     - yes, the note sets no least time between pulses
     - as for one pulse: answered once, and a write is not done after the pulses
     - reset_min (double)
   * - an rst_n pulse shorter than 10 ns
     - outside the note
     - none
     - none
   * - ring_rst_n alone (80 ns) at any phase, header to response data word
     - yes
     - abandoned with no response, or answered if the whole response was out before, never with
       status 1. A write may or may not be done, and the clk side carries on.
     - reset_min (ring), reset_ring
   * - ring_rst_n while the clk side still holds its acknowledge
     - yes
     - the clk side sees the request low and drops the acknowledge, and the ring side raises the
       next request only after that
     - reset_min (ring)
   * - a ring_rst_n pulse shorter than 80 ns
     - outside the note
     - none
     - none
   * - both resets together (80 ns) at any phase
     - yes
     - abandoned, or answered before, and the register reads its reset value
     - reset_min (both)
   * - a reset of a tile alone, against cfg_valid or cfg_ack
     - no: the tile is reset only with the top
     - none
     - none
   * - the tile phase of an access to a top register (SCRATCH, STATUS)
     - no: the top decodes these itself; only INFO goes to tile 0
     - none
     - none

The outcome after rst_n follows from the note: the clk side answers nothing while it is in reset
and takes no request raised before it, so an access crossed by rst_n that ends with status 0 was
done before rst_n fell, and rst_n then cleared the register.

The walk sends one access at a time, writes a fresh value to its register first, and places a reset
edge a whole number of clk cycles after the header is driven: one cycle further for each access
(three for the long pulses and for both resets), until the access ends before the edge. Each access
is a write or a read of the top's SCRATCH, of a tile's SCRATCH (every tile in turn) or of INFO. The
ports show only the request and response words, so the walk reaches the phases inside by stepping
through every clk cycle; each of them lasts at least one clk cycle. At 740.7 ps the full, short and
ring cases take 109 accesses each, the long and both cases 37, the double case 72 (the first pulse
with the header just taken and again mid-access, the second at every other cycle of the first one's
flag round trip) and the after case 14. For every access the bench checks:

* the response: status 0 with the register's data (0 for a write) or status 1 with data 0, never
  2 or 3; a response must come unless ring_rst_n was in the crossing, and status 1 is wrong when
  ring_rst_n alone was;
* the register, read once the clk side has been out of reset for more than five ring_clk cycles:
  its reset value after rst_n, whatever the status; the old or the written value after ring_rst_n
  alone; a write done twice or late would leave a value that the read does not expect;
* one response per request (the ring monitor fails on a response with no request waiting), the
  first credit's delay after every rst_n and all 512 credits at the end of each case.

The sign-off runs do not see inside the design. Our own RTL runs (``make bench-rtl-top`` and the
seed sweep) bind a probe into ring_if (``tb/ring_probe.sv``) that shows the request, the
acknowledge, both sides of the flag and the tile accesses. The bench then records the phase of each
reset edge and of each second pulse, and fails if the full, short or ring case has met no edge in
one of the ten phases from the header taken to the response data word, or the double case no second
pulse in one of the four flag states. At 740.7 ps a reset_min run gives, for the full case:

.. code-block:: text

   reset case full: 109 points, header driven 15, header taken 14, data word taken 13, request raised 1,
   request seen 4, tile access 2, acknowledge raised 20, acknowledge seen 13, request dropped 2,
   response header 12, response data 13
   second pulses, flag held 11, flag seen 2, flag returned 25, flag clear 34, flag not shown 0

``+test=reset_cases`` plays the walk alone, and ``+case=NAME`` (full, short, long, ring, both,
double, after) one case of it.

Release 1.0's cfg_master and ring_if (``rtl/release_1_0``) fail the walk in the short case, with the
header just taken and a pulse that ends before the request is raised:

.. code-block:: text

   ERROR 2006 reads 67f5f6f2 after a write across rst_n (status 1), expected its reset value 0
   (short case, 10.00 ns, 9 clk cycles after the header, header taken)

On release 1.0, four of the twelve sign-off runs fail in Verilator at 740.7 ps (reset_min, and
reset_short with seeds 6, 21 and 26); seed 11 passes there. On the RTL all twelve pass at 740.7 ps
and at 666.7 ps.

What the walk leaves out:

* Both resets are walked asserted and released together only; a ring_rst_n released before or after
  rst_n, or an rst_n pulse inside a ring_rst_n, is not.
* The phases rest on the one-cycle step. Request raised, tile access and request dropped meet one to
  four edges a case, so a change of latency could leave one unmet; the probe run then fails.
* Sign-off's runs and every netlist run step the edges the same way but record no phase.
* A write done twice shows only when the second landing follows the fresh value written to the same
  register. STATUS, the thresholds and the counters are not walked; reset_clk, test_mode and ring
  check their reset values.
* The three seeds of reset_short catch release 1.0 only at the clock alignment that each one draws:
  seed 6 at 740.7 ps alone, seeds 21 and 26 at both grades. The walk in reset_min catches it at both.
* A test played after ``+then`` does not run when the first test of its run fails, because a run
  stops at its first error.

The fixed cfg_master can never stay in S_ARM: its flag is still high in the first cycle after every
reset, so the gated request line is low there and S_ARM always moves on. The branch that stays
(``cfg_master.v:87``, else) is the only one of the top's 405 that no run reaches (99.8% of
branches, 100% of lines), and after a reset no input can reach it.

Mutant survivors
----------------

Sign-off draws its mutants afresh on each run, so this table holds the survivors of the runs named
under Results. Two earlier survivors are now caught: bit 6 of the first carry-save row in pipeline
2's z product (``mul_add_pipe.v:99``) by tile_multiplier, and the inverted hold-off compare
(``mocoa_fe.v:135``, ``holdoff_count == 4'd15``) by the first-credit check of every run, where the
first credit came 5 cycles after the release instead of 19. ``pair_pipe.v:94`` is now caught by a
check that only our own RTL runs carry, so it stays in the table for sign-off's draws.

.. list-table::
   :header-rows: 1
   :widths: 28 44 28

   * - mutant
     - why no port shows it
     - tried
   * - tile ``pair_issue.v:188``, record_write stuck at 0 in ``~record_write`` (the i load pick)
     - An i record load may then share a bank cycle with a record write. The distributor holds
       every RECORD and COEF word until every tile and the merge have finished all earlier
       commands, so at the engine's ports a record write never meets a pending load. The
       interface gives no outcome for an ld\_ word while the tile holds a command, so the tile
       bench sends none.
     - engine_mid_pass in the reset_short run, with RECORD and COEF words between the commands
       of a pass; it fails when the distributor lets them through at once
   * - tile ``pair_pipe.v:94``, ``bus_valid | bus_first`` stuck at 1 in a pipeline's clock-gate
       enable (control)
     - The pipeline's clock then runs on every cycle. Every register behind that gate is a data
       register whose valid bit runs on the ungated clock, and while the gate would be closed no
       valid bit is set in the pipeline, so the extra edges move only data that nothing reads.
       The stage-A outputs (out_set from the set tag) are read in the cycle of valid_a, before the
       extra edge. The mutant costs power and changes no word at the ports.
     - caught by the pipelines' clock check (``tb/pair_pipe_check.sv``): no edge of a pipeline's
       clock while no stage is valid and no bus word, i record load or coefficient write
       arrives. Our own RTL runs bind it into pair_pipe; with the mutant all eight tile runs
       fail (``make bench-rtl-tile``, sign-off's fault pair_pipe_clock_enable), without it they
       pass. Sign-off's benches may not bind into the design and its mutants run on a flattened
       copy, so its own draw still counts the mutant as a survivor
   * - top ``rr_arbiter.v:25``, the density arbiter's rst_n stuck at 1
     - The round-robin pointer then keeps its value across rst_n. Any value grants one of the
       requesting tiles, and words of different tiles may interleave in any order, so the
       stream carries the same words in another order.
     - every engine run, with rst_n in mid-traffic (reset_clk, test_mode) and from random
       start states (reset_min, near_after_reset); the four-state simulation does see it, because
       the pointer then starts unknown, and a copy with the mutant fails fe_near_after_reset and
       fe_reset_clk there (force_valid unknown from 2,851 ns)

Three points that coverage had missed now have runs of their own: a ring header without its data
word (``ring_port.v:56``, ring_header), the clk side waiting in S_ARM for the request line to fall
(``cfg_master.v:77``, reset_short, where a pulse of 10 to 14 ns ends before the ring side drops the
request) and the reset synchronizers' test-mode selection (test_mode). Each run was also played on
a copy of the RTL with one fault, and each failed:

.. list-table::
   :header-rows: 1
   :widths: 45 20 35

   * - fault in the copy
     - run
     - first error
   * - bit 6 of ``partial_rows`` inverted in one force multiplier (each of the 12, in turn)
     - short, tile_multiplier
     - 4 drain words off by one in the axis
   * - ring_port takes the cycle after a header as its data word whatever ring_in_valid is
     - ring_header
     - a response to a lone header
   * - cfg_master leaves S_ARM without waiting for the request line to fall
     - reset_short
     - the write of a 13 ns pulse's access is performed after it
   * - reset_sync without its test-mode selection
     - test_mode
     - first credit 20 cycles after the release, expected 17 or 18
   * - hold-off compare inverted (the former survivor)
     - every run
     - first credit 5 cycles after the release
   * - distributor passes RECORD and COEF words without waiting for idle
     - reset_short
     - wrong EMBED_OUT words of the first pass in every tile
   * - spare address 0x4 written like INNER_AB, or INFO revision 1
     - ring, cfg
     - 0x4 reads back the value written; INFO gives revision 1

Scripts
-------

Five checks that sign-off does not make have make targets of their own.

``make fourstate`` runs the testbenches of both levels in the simulator's four-state mode, from
X, with a wrapper that watches the design (``tb/fourstate_tile.sv``, ``tb/fourstate_fe.sv``). The
tile plays the short and cfg runs and the engine, with its tiles as RTL, the near_after_reset
and reset_clk runs. From a few cycles into each reset on (five at the tile, nine at the engine,
where the tiles' reset is registered twice), the wrapper fails on any unknown bit of the tile's
cmd_credit, cfg_ack, drn_valid and scan_out, and at the engine of pos_credit, force_valid,
ring_out_valid and scan_out and of both sides of every tile port (rst_n, ld_valid, cmd_valid,
cfg_valid, drn_credit, cmd_credit, cfg_ack, drn_valid). It also fails on
an unknown bit of force_data, ring_out_data, drn_data or cfg_rdata in a transfer, and when a kind
of transfer never happens. FOURSTATE_RTL may name a folder with a copy of ``rtl/``. A copy in
which tile_drain's ``active`` register has no reset fails in all four runs (drn_valid unknown
from the reset on), and a copy in which force_merge's ``ended`` has none fails at the engine
(force_valid unknown).

``make scan-sim`` shifts a random pattern through every chain of the final netlists
(``6_final_logic.v``) at once, with scan_en and test_mode at 1, both clocks at 5 ns and the
resets inactive. Chains, lengths and polarities are read from ``build/NAME/scan/chains.txt``.
For every chain, each bit sampled at scan_out must equal the bit shifted in exactly L cycles
earlier, inverted where the file says so, over at least 256 bits. Cells are modelled from the
slow Liberty files (``scripts/sim/scan_shift.py`` writes them into the build folder), with a
latch model of the clock gate. At the engine the tiles are replaced by shift registers of the
lengths and polarities of the tile's chains file, so the top's 37 chains are checked through
its own wiring, and the tile's chains on the tile netlist. SCAN_TILE_CHAINS and SCAN_TOP_CHAINS
may name other chains files. A copy of the tile's file with chain 3 one flop short fails (128
of 257 bits wrong).

``make latency`` plays engine_latency in Verilator with a wrapper that probes each tile's drain
port (``scripts/sim/latency_fe.sv``). For each FORCE word it counts the cycles from drn_valid at
the tile to force_valid, and it leaves out words during whose flight force_ready was low,
another tile had a word in the merge, or another word left first. It fails if a word takes more
than six cycles, or if no word was measured.

``make bench-rtl`` (``bench-rtl-tile``, ``bench-rtl-top``) plays the design descriptions' own runs
on the RTL with two checks bound into the design, which sign-off's benches may not do: the
pipelines' clock check (``tb/pair_pipe_check.sv``) and, at the engine, the ring handshake probe
(``tb/ring_probe.sv``). Both benches print at their end whether the clock check was in the build;
sign-off's runs, on the RTL and on the netlists, print that it was not. SWEEP_DESIGN takes the
grade's or the late-change revision's descriptions (``_fast``, ``_eco``). With the clock gate's
mutant of ``pair_pipe.v:94`` every tile run fails in the first cycle after reset, at 90.65 ns:

.. code-block:: text

   mocoa_tile_tb.dut.g_pipe[3].u_pipe.u_clock_check: the pipeline clock ticked while the pipeline
   held no pair

``make seed-sweep`` builds each bench once, with the same bound checks, and plays every randomized
run of both benches for seeds 1 to 200 (SWEEP_SEEDS) at 740.7 ps and at 666.7 ps, with ring_clk
at 100 MHz. At the engine these are reset_short, reset_min and near_after_reset (both from a random
start drawn from the seed), reset_clk, reset_ring, ring, ring_header, credits, and backpressure with
engine_workload and with engine_random; at the tile backpressure and short with tile_workload,
tile_random and tile_short, short from a random start, short with tile_multiplier, and cfg. It
writes ``build/sweep/NAME/records.csv`` (level, run, period, seed, verdict, seconds, first error)
and ``summary.txt`` (each run's passes and failing seeds, then one line for the sweep), keeps the
log of every failing run, and fails on any failing seed, time-out, crash or run without a verdict,
and when a bench does not build. ``make seed-sweep-short`` plays seeds 1 to 20 for CI (680 runs,
15.7 min with another sweep on the same cores). SWEEP_RTL
names a folder of ``rtl/`` whose modules replace those of the same name: ``SWEEP_RTL=release_1_0``
plays the sweep on release 1.0's cfg_master and ring_if, and leaves out the tile, whose files it
does not change. The runs are held to six processes on cores 9 to 14 (SWEEP_CPUS, SWEEP_JOBS).

.. list-table::
   :header-rows: 1
   :widths: 22 14 16 48

   * - sweep
     - runs
     - time
     - result
   * - RTL
     - 6,800
     - 112 min
     - passes: every run at every seed and both grades, with every phase of the full, short and
       ring cases and every flag state of the double case met in each of the 400 reset_min runs,
       and no pipeline clock edge while a pipeline held no pair
   * - release 1.0 (engine only)
     - 4,000
     - 60 min
     - fails, as it must: 3,493 pass. reset_min fails at every seed at both grades (the walk's
       short case), reset_short fails 56 of 200 seeds at 740.7 ps and 51 of 200 at 666.7 ps, and
       every other run passes at every seed

Checks that stand in for sign-off
---------------------------------

One item of the top's sign-off stays open as a limit of the sign-off command (``signoff/pending``,
the row starting with 'tool:'), the static drop, and ``make drop-top`` stands in for it. The reset
crossing was a second such item until the reset synchronizers' bypass was built from kit cells;
sign-off's crossing check has passed since, and ``make reset-reach-top`` still runs as a check of
the same structure. Both run from ``make signoff`` after the sign-off runs, on sign-off's own
export of the final layout, for each revision, and each also runs on a bad input that must fail.

``make reset-reach-top`` (``scripts/reset_reach.py``) follows rst_n and ring_rst_n forward
through the final netlist with test_mode and scan_en held at 0 and the tie cells' constants
propagated. A cell's output is reached only where its Liberty function depends on a reached
input for some value of its other inputs, with all pins on one net taken as one variable, so
that a multiplexer mapped with its consensus term, (A | r) & (t | s) & (r | s), is not taken
for a path from r when t is 0. Every register, clock gate, macro pin or output port so reached
must belong to a reset synchronizer's flops; any other is a violation. The bad input leaves
test_mode free, which makes the bypass live: the check must then find the ring port's registers
and other registers that the resets reach (exit 1). An unknown cell or an unparsed statement
ends it with exit 2.

``make drop-top`` (``scripts/drop_spread.py``, ``scripts/drop_spread.tcl``) runs OpenROAD's
static drop solver on the top's final layout with sign-off's instance powers (the workload's,
plus the SRAMs' and tiles' own figures), the bump points of the sign-off configuration and the
kit's resistances: per square for M1 to M7 from the platform's per-micron values times each
layer's minimum width, for M8 and M9 sign-off's 0.40 ohm (the extraction rules give 0.34 and
0.36, which would read a smaller drop), per cut for vias. It solves each net twice: with the tile's abstract as it
is (lumped, which reads close to sign-off's figure) and with the tile's M6 supply pins cut into
5.4 um pieces (``scripts/split_block_pins.py``), so that the tile's current is drawn at one node
of each piece, where the top's M7 straps feed it. The spread figure is held against the limit.
The bad input feeds the grid at one pad per rail, in a corner of the die; it must exceed the
limit (exit 1).

Results
-------

Sign-off's checks of the testbenches on the RTL of each build, and its netlist simulations of the
synthesized and final netlists, in the release runs of release 1.3: run 317 for the base and
late-change revisions (the late-change revision on the patched copy), run 318 for the grade:

.. list-table::
   :header-rows: 1
   :widths: 20 22 18 40

   * - level
     - bench, netlist runs
     - lines, branches
     - mutants (all, control)
   * - mocoa_tile
     - 8 runs pass, 16 netlist runs
     - 100%, 100%
     - 29 of 30 (96.7%), 20 of 20 with ``pair_pipe.v:94`` set aside; survivor ``pair_issue.v:188``
   * - mocoa_fe
     - 12 runs pass, 24 netlist runs
     - 100%, 99.75%
     - 29 of 30 (96.7%), 20 of 20; survivor ``rr_arbiter.v:25``
   * - mocoa_tile_eco
     - 10 runs pass, 20 netlist runs
     - 100%, 100%
     - 29 of 30 (96.7%), 19 of 20; survivors ``pair_issue.v:188``, ``pair_pipe.v:95`` (control,
       the patched copy's line of ``pair_pipe.v:94``)
   * - mocoa_fe_eco
     - 12 runs pass, 24 netlist runs
     - 100%, 99.76%
     - 29 of 30 (96.7%), 20 of 20; survivor ``rr_arbiter.v:25``
   * - mocoa_tile_fast
     - 8 runs pass, 16 netlist runs
     - 100%, 100%
     - 29 of 30 (96.7%), 19 of 20; survivors ``pair_issue.v:188``, ``pair_pipe.v:94`` (control)
   * - mocoa_fe_fast
     - 12 runs pass, 24 netlist runs
     - 100%, 99.75%
     - 29 of 30 (96.7%), 20 of 20; survivor ``rr_arbiter.v:25``

The top's one uncovered branch is cfg_master's ARM hold (``cfg_master.v:87``), which the fixed RTL
cannot reach: in_reset is high in the first cycle after a reset, so the gated request line is low
and ARM passes to IDLE at once. ``pair_pipe.v:94`` survives sign-off's control draw where the draw
plays it on the bench (the late-change tile in run 317 and the grade's tile in run 318; the base
tile's run 317 set it aside) and is caught by the pipelines' clock check of our own RTL runs; the tile's
sign-off plays it as the listed fault ``pair_pipe_clock_enable``, which fails the bench, as it must
(Mutant survivors). The seed sweep passed 6,800 of 6,800 runs beside ``make signoff`` in run 317
(44.9 minutes on six cores) and beside ``make signoff-fast`` in run 318 (52.2 minutes).

Our checks on the final netlists and sign-off's parasitics, run 317 for the base and late-change
revisions and run 318 for the grade:

================================ ========================== ========================== ==========================
check                            base revision              late change                1.5 GHz grade
================================ ========================== ========================== ==========================
flat timing, func, SS            setup +9.0 ps              setup +9.1 ps              setup +0.2 ps
flat timing, func, TT / FF       setup +127.5 / +172.0 ps   setup +127.5 / +172.0 ps   setup +73.3 / +115.6 ps
hold, func, SS / TT / FF         +25.5 / +15.9 / +5.0 ps    +25.5 / +15.9 / +5.1 ps    +27.7 / +16.6 / +6.9 ps
flat timing, shift, SS           setup +2,918.3 ps          setup +2,918.4 ps          setup +2,901.4 ps
clock-network slew               66.3 ps at SS over 91,839  66.3 ps at SS over 91,879  63.1 ps at SS over 91,567 pins
                                 pins (limit 74)            pins (limit 74)            (limit 66)
reset reach                      6 synchronizer flops; 351  6 synchronizer flops; 351  6 synchronizer flops; 351 pins with
                                 pins with test_mode free   pins with test_mode free   test_mode free (exit 1)
                                 (exit 1)                   (exit 1)
static drop, current spread      VDD 0.41%, VSS 0.37%; one  VDD 0.41%, VSS 0.37%; one  VDD 0.61%, VSS 0.35%; one pad
                                 pad 82.9% (exit 1)         pad 82.9% (exit 1)         87.9% (exit 1)
floorplan checks                 0 failed at both levels    the base's layouts         0 failed at both levels
SLVT share, final netlists       tile 5.6%, top 7.6%        tile 5.6%, top 7.6%        tile 9.1%, top 9.3%
instance breakdown               tile 61,492 - 644 + 17,496 the base's, with the       tile 62,476 - 861 + 15,940
                                 = 78,344; top 34,552 - 334 patch's 112 cells          = 77,555; top 34,605 - 429
                                 + 31,061 = 65,279                                     + 33,136 = 67,312
equivalence (eqcheck)            final top EQUIVALENT       patched tile and final top final tile and final top
                                                            EQUIVALENT                 EQUIVALENT
scan shift                       8 and 37 chains pass       8 and 37 chains pass       8 and 37 chains pass
four-state simulation            4 runs pass                4 runs pass (+revision=1)  4 runs pass (the base's RTL)
force-word latency               worst 5 cycles, 96 words   worst 5 cycles, 96 words   worst 5 cycles, 96 words
================================ ========================== ========================== ==========================

The grade's clock-network slew, which read 71.2 ps at SS at ``clkbuf_leaf_2_clk/A`` in release 1.2
(run 315, over its 66 ps), reads 63.1 ps at worst, at ``clkbuf_4_0_0_clk/A``, and its flat setup at
SS, which failed by 4.6 ps on a scan input into u_tile0's first chain flop, passes by 0.2 ps on the
same class of path.

Running
-------

The unit tests regenerate the cases into a scratch folder and compare them with ``tests/cases/``,
so a change of the model or the generator fails until the cases are remade.

.. code-block:: sh

   python3 -m unittest discover -s model
   python3 model/gen_cases.py
   python3 model/gen_cases.py --pair-pipes 2 --out build/model/cases

``--pair-pipes`` builds groups of 2 or 3 atoms for a tile with fewer pipelines, and
``--statistics`` prints the pair classes of every pass. The generator takes about 4 s and the
tests about 8 s.
