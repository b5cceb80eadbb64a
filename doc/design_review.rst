Design review
=============

The plan was reviewed before design work by working concrete cases through it: area and pin counts,
timing budgets across boundaries and corners, clock and power plans, and the design's own hazards.
Each finding below is such a failing case, and the plan was fixed before the RTL was written. A
second reading of the plan gave R12 to R14.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - #
     - failing case
     - severity
     - fix, or reason for none
     - covering test or run
   * - R1
     - With d = x_j - x_i, i at the origin, j at (1000, 0, 0) and phi'/r = -5, the first force
       formula gave F_i,x = +5000 and pulled i towards j. A model written from the same text
       would have agreed with the RTL.
     - high
     - F_i is the sum of (phi'/r + (F'_i + F'_j) rho'/r) d_ij with d_ij = x_j - x_i.
     - Model unit tests: two-atom and three-atom cases against a central finite difference of the
       EAM energy, and the engine bench's word-by-word comparison with the model.
   * - R2
     - The far-step force pass wrote the whole 128-bit cache word without the slow density, so
       steps 4k+1 to 4k+3 added garbage to rho.
     - medium
     - Read-modify-write of the cache word on far force passes, keeping the density field. On far
       steps the top passes fast plus slow.
     - Bench run workload: far, three near and a far step, then a near step, compared with the
       model.
   * - R3
     - With ready signals through two register stages on each side of the tile edge, up to four
       words met a full FIFO when force_ready fell.
     - medium
     - ``drn_`` and ``cmd_`` are credit interfaces (16 drain and 4 command entries).
     - Bench runs backpressure (engine and tile): force_ready or drn_credit withheld for long
       random stretches, every home atom checked to get exactly one word per pass.
   * - R4
     - After rst_n or at power-up a near step added slow-cache contents that no far step wrote,
       and the step number and far flag could disagree.
     - high
     - The header's far flag alone decides. A valid bit per tile, cleared by rst_n and set by a
       completed far force pass; a near step with it clear uses zero slow terms and flags the
       error in STEP_DONE and STATUS.
     - Bench runs near_after_reset and reset_clk.
   * - R5
     - The locked throughput figure assumed four pipelines per tile and counted fill, drain and
       tile imbalance.
     - medium
     - The goal is FIGURE pairs_per_cycle over FIGURE pair_pipelines, at least 0.95, from the
       tiles' PAIRS and ACTIVE registers, with at least 4,000 pairs per tile per pass.
     - Bench run workload, through the sign-off goal.
   * - R6
     - A 10-cycle rst_n (7.4 ns) was shorter than the ring side's synchronizer delay, so one
       access could be performed twice and the next completed with stale data.
     - high
     - Both resets last at least 80 ns. The ring side ends an access with status 1 when the clk
       side is or was in reset; the clk side accepts a request only after seeing it low.
     - Bench run reset_min: resets at minimum length, alone and together, in each cycle of a
       ring transfer, from a random start state.
   * - R7
     - A threshold mux in front of the inner comparator would add 75 to 105 ps to stage C at SS
       against a reserve of 60 ps.
     - high
     - Local threshold registers per pipeline, loaded a stage earlier; the late change's mux
       goes in front of them.
     - Placed timing of the base revision on stage C and the local threshold paths.
   * - R8
     - The fakeram Liberty files carry 3.8 mW of clock and leakage power, and sign-off adds
       macro_mw, so IR would see 7.8 and 6.3 mW per macro.
     - high
     - make builds power-free run-time copies of both fakeram Liberty files, and both levels name
       them as the macros' lib.
     - The power check's macro power against 4 and 2.5 mW per instance.
   * - R9
     - Testing the tile inside the top's bench puts four netlist tiles (about 280,000 cells) into
       the tile level's gate-level runs.
     - medium
     - The tile has its own bench and workload against the same model.
     - The tile level's gatesim and power checks within their time-outs.
   * - R10
     - Utilization was counted over the row area, while the floorplan and sign-off count cells and
       macros over the core (68% for the same outline).
     - medium
     - Utilization is cells and macros over the core.
     - The floorplan check in CI, on the placed tile.
   * - R11
     - The locked cell ceilings would pass a tile of 210,000 cells, beyond what one level of
       sign-off fits on this machine.
     - medium
     - No change to the limits. Trial synthesis keeps each level under about 105,000 cells.
     - The cell counts recorded at the first synthesis.
   * - R12
     - Region 0 held one rho(r) for every pair while the force pass used a separate rho'/r per
       pair type, so for an A atom with one neighbour the density did not depend on the
       neighbour's species and the force was not the gradient of any energy.
     - high
     - The density pass selects a rho table by pair type (AA, AB, BB: 32 segments each, two
       entries per word), the derivative of which is the force pass's rho'/r of the same type.
     - Model unit test of an alloy case against a finite difference of the energy; the bench's
       comparison with the model.
   * - R13
     - After rst_n alone an idle router kept its 512 credits and the engine returned 512 more, so
       the 513th word overwrote a staged entry.
     - medium
     - rst_n also clears the router's credit counter and abandons the step; the router sends
       nothing until it receives credits after reset.
     - Bench run reset_clk, whose router counts credits and checks that the engine never returns
       more than 512 outstanding.
   * - R14
     - A ring read whose acknowledge was sampled just before rst_n cleared the clk side's read
       data returned zero, or mixed bits, with status 0.
     - medium
     - The clk side's read-data and response-status registers are not reset and change only when
       a new request is accepted.
     - Bench run reset_min, which starts rst_n in each cycle of a ring read.
