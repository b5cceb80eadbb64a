Run 302: release 1.0 timed at the 1.5 GHz period
================================================

The 1.5 GHz grade runs the release 1.0 RTL with the main clock at 666.7 ps, 74 ps shorter than
the signed-off 740.7 ps. Before any layout work we timed release 1.0's final layouts at the new
period, with sign-off's own SS parasitics, in the functional mode and with the tree built and
clocks propagated. The tile was timed alone, the top alone with the tiles as their slow timing
views, and both levels flat. Every failing setup endpoint was then sorted into classes by the
registers at its ends.

Nothing under build/ was rebuilt. The inputs are the netlists and SPEF files of run 301's sign-off
(``build/signoff/mocoa_tile`` and ``build/signoff/mocoa_fe``), the tile's view
``build/mocoa_tile/views/mocoa_tile_slow.lib``, the SRAM views in ``build/lib``, the LVT and SLVT
SS libraries of the kit and the two constraint files, which take the period from
``MOCOA_PERIOD_PS``.

How it was timed
----------------

``scripts/triage_timing.tcl`` reads one level the way ``scripts/flat_design.tcl`` reads both,
writes the summary line, every endpoint below zero with the start of its worst path
(``endpoints.rpt``), the same paths with both clock paths and the cells' input pins expanded
(``paths.rpt``), and the worst path out of and into every SRAM (``macros.rpt``). Flat, it sources
``flat_design.tcl`` itself. ``scripts/triage_classes.py`` sorts the endpoints into classes and
prints the class table and the composition of each class's worst path. The tile and the top ran
in OpenSTA (about two minutes each), the flat design in the router's timing shell as make's
``flat-timing-top`` runs it (about 25 s), all on cores 12 to 14::

    export MOCOA_PERIOD_PS=666.7
    NLDM=$FLOW_HOME/platforms/asap7/lib/NLDM
    SS_LIBS="build/lib/fakeram_256x128.lib build/lib/fakeram_256x64.lib"
    for vt in LVT SLVT; do
      for kind in SIMPLE AO OA; do SS_LIBS="$SS_LIBS $NLDM/asap7sc7p5t_${kind}_${vt}_SS_nldm_211120.lib.gz"; done
      SS_LIBS="$SS_LIBS $NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz"
      SS_LIBS="$SS_LIBS $NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib"
    done

    TRIAGE_LEVEL=tile TRIAGE_MODE=func TRIAGE_TOP=mocoa_tile TRIAGE_OUT=build/triage/tile_SS \
      TRIAGE_LIBS="$SS_LIBS" TRIAGE_SDC=constraints/mocoa_tile.sdc \
      TRIAGE_NETLIST=build/signoff/mocoa_tile/layout/final.v \
      TRIAGE_SPEF=build/signoff/mocoa_tile/parasitics/SS.spef \
      taskset -c 12-14 sta -no_splash -exit scripts/triage_timing.tcl

    TRIAGE_LEVEL=top TRIAGE_MODE=func TRIAGE_TOP=mocoa_fe TRIAGE_OUT=build/triage/top_SS \
      TRIAGE_LIBS="$SS_LIBS build/mocoa_tile/views/mocoa_tile_slow.lib" TRIAGE_SDC=constraints/mocoa_fe.sdc \
      TRIAGE_NETLIST=build/signoff/mocoa_fe/layout/final.v \
      TRIAGE_SPEF=build/signoff/mocoa_fe/parasitics/SS.spef \
      taskset -c 12-14 sta -no_splash -exit scripts/triage_timing.tcl

    # flat: the FLAT_* variables exactly as the Makefile's flat_env sets them for func and SS
    TRIAGE_LEVEL=flat TRIAGE_OUT=build/triage/flat_SS FLAT_MODE=func FLAT_CORNER=SS ... \
      taskset -c 12-14 $PNR_CMD scripts/triage_timing.tcl
    FLAT_OUT=build/triage/flat/timing_func_SS.rpt ... taskset -c 12-14 $PNR_CMD scripts/flat_timing.tcl
    FLAT_OUT=build/triage/flat/timing_func_FF.rpt FLAT_CORNER=FF ... taskset -c 12-14 $PNR_CMD scripts/flat_timing.tcl

    python3 scripts/triage_classes.py build/triage/flat_SS/endpoints.rpt --level flat \
      --paths build/triage/flat_SS/paths.rpt --summary build/triage/flat_SS/summary.txt \
      > build/triage/flat_SS/classes.txt

``PNR_CMD`` is the layout tool's command from ``tools/tools.mk``, with three threads. The class
tables are in ``build/triage/{tile,top,flat}_SS/classes.txt``. The FF hold slack of single paths
quoted below came from ``report_checks -path_delay min`` in one more flat session at FF, on
``flat_design.tcl``, which the generator does not repeat.

Results
-------

=============================== ============ ============== ========= ============ ===========
level                           setup WNS    setup TNS      failing   hold, SS     run 301 WNS
=============================== ============ ============== ========= ============ ===========
tile alone                      -37.4 ps     -7,943.3 ps    706       +25.6 ps     +36.6 ps
top alone, tiles as views       -60.1 ps     -12,764.3 ps   620       +31.6 ps     +13.9 ps
flat                            -60.1 ps     -48,846.6 ps   3,618     +25.5 ps     +13.9 ps
=============================== ============ ============== ========= ============ ===========

Both single levels lost exactly the 74 ps of the period, so no other path became worse. Hold
at FF does not depend on the period: the flat check reads +5.0 ps at FF, as in run 301.

Classes
-------

A class is told by the register or pin at the end of the path, except that scan paths, paths
across a tile's edge, clock-gate enables and the link registers are told by either end. "Within
OCV" counts the flat endpoints whose deficit is no larger than the 5% late and 5% early derate on
their uncommon launch and capture clock paths. A blank cell means no failing endpoint.

========================== ================== ==================== ===================== ======
class                      tile: n, worst,    top: n, worst, TNS   flat: n, worst, TNS   within
                           TNS (ps)           (ps)                 (ps)                  OCV
========================== ================== ==================== ===================== ======
top drains and merge                          281, -60.0, -4,028   281, -60.1, -4,067    117
link registers                                131, -50.8, -5,659   133, -51.1, -5,752    28
clock gate enables                            39, -48.9, -414      39, -49.2, -428       37
scan chain                                    4, -22.2, -76        15, -46.7, -294       14
squares                    162, -37.4, -2,427                      668, -44.9, -10,507   264
force multiply             211, -33.8, -1,954                      952, -40.6, -10,133   600
tile ports                                    113, -38.0, -1,660   112, -38.0, -1,624    112
spline multiply            68, -35.2, -796    47, -31.4, -841      344, -37.7, -4,684    159
PAIRS counter              3, -30.4, -45                           12, -30.5, -182       8
top staging and control                       5, -25.5, -86        6, -30.4, -98         6
bank read and difference   33, -25.4, -503                         132, -29.7, -2,091    40
accumulators               229, -24.2, -2,217                      924, -24.3, -8,986    900
stage C and table address  none                                    none
all                        706, -37.4, -7,943 620, -60.0, -12,764  3,618, -60.1, -48,847 2,285
========================== ================== ==================== ===================== ======

The classes map to the units as follows. Squares are the range check and r squared of stages Q1
and Q2 (``u_squares``). The spline multiply is the interpolation of stages L1 and L2
(``u_interp_rho``, ``u_interp_phi``) and, at the top, the embedding unit's partial products
(``u_embed_unit.s3_part*``). The force multiply is the scalar and the three products of stages S
and M (``u_scalar``, ``u_force_x/y/z``). Bank read and difference ends in stage D (``diff_*_q1``,
``fsum_q1``). Top drains and merge are the merge lanes, the slow-cache bank pins and the
embedding unit's occupancy. The spline multiply at the top is the embedding unit alone.

Worst path of each class, flat, in ps. Launch and capture are the clock arrivals at the two
registers (for a port, at its reference register), skew is capture less launch as timed, and
the uncommon column gives the launch and capture clock delay after the point where the two
clock paths part. For a port the first column is the external delay.

======================== ===== ===== ===== ===== ==== ===== ====== ==== ====== ============ ====
class                    slack clk-Q cells logic wire setup skew   CRPR launch uncommon L/C OCV
======================== ===== ===== ===== ===== ==== ===== ====== ==== ====== ============ ====
top drains and merge     -60.1 67.6  15    468.9 61.3 36.3  -86.1  15.4 559.8  435/364      39.9
link registers           -51.1 330.0 11    253.2 2.2  16.1  -87.6  0.0  561.6  437/365      40.0
clock gate enables       -49.2 330.0 7     125.9 4.9  50.0  -176.5 0.0  561.6  437/276      35.3
scan chain               -46.7 150.0 10    332.9 72.6 16.6  -109.1 0.0  561.6  513/411      46.1
squares                  -44.9 79.9  13    565.6 4.8  22.8  -70.9  54.4 529.1  116/100      10.8
force multiply           -40.6 76.2  18    567.5 3.4  22.8  -72.2  56.8 528.6  95/80        8.7
tile ports               -38.0 107.2 15    449.9 38.9 19.6  -73.4  6.3  552.7  505/438      47.1
spline multiply          -37.7 76.7  14    575.3 3.0  22.6  -68.7  63.9 527.2  38/34        3.6
PAIRS counter            -30.5 77.5  15    533.5 6.5  23.3  -73.6  39.1 545.9  224/190      20.7
top staging and control  -30.4 82.5  16    427.3 85.6 28.5  -66.5  15.4 560.6  436/385      41.0
bank read and difference -29.7 83.0  19    526.7 9.4  23.3  -77.6  45.6 540.0  195/163      17.9
accumulators             -24.3 64.8  18    537.0 7.8  29.0  -64.8  34.5 530.0  242/212      22.7
======================== ===== ===== ===== ===== ==== ===== ====== ==== ====== ============ ====

The timed skew contains both derates. Less the OCV share and the pessimism credit, the clocks of
the tile's own worst paths differ by 1 to 14 ps, while the top's classes keep 10 to 141 ps. The
worst paths of the link, clock-gate, scan and tile-port classes carry hold buffers (10 buffers and
234 ps, 6 and 97 ps, 5 and 156 ps, 7 and 177 ps). The worst path of all, flat (trimmed to the
tree's last levels and the cells' outputs)::

    Startpoint: u_force_merge.g_lane[3].u_lane.result_count[1]$_SDFF_PP0_
    Endpoint: u_embed_unit.occupancy[0]$_SDFF_PP0_
      52.1  509.7 ^ clkbuf_12_6__f_clk/Y (BUFx4_ASAP7_75t_L)
       1.8  559.8 ^ u_force_merge.g_lane[3].u_lane.result_count[1]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
      67.7  627.4 ^ u_force_merge.g_lane[3].u_lane.result_count[1]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
      ...   (13 cells of the density arbiter and its grant)
      56.3 1144.9 ^ u_embed_unit._3039_/Y (AND2x2_ASAP7_75t_SL)
           1157.6   data arrival time
       0.6 1140.4 ^ u_embed_unit.occupancy[0]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
     -22.0 1118.4   clock uncertainty
      15.4 1133.8   clock reconvergence pessimism
     -36.3 1097.5   library setup time
            -60.1   slack (VIOLATED)

The link's worst path, from the top alone::

     561.2 ^ u_force_merge.g_lane[3].u_lane.write_word[36]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
     891.2 v input external delay
     898.8 v pos_data[77] (in)
     920.3 v hold34792/Y (BUFx2_ASAP7_75t_SL)
     ...     (9 more hold buffers and the port buffer)
    1153.2 v u_link_rx.word_data[77]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)

No path out of a position bank, a coefficient table or a slow-cache bank fails. The worst reads
leave +183.2 ps (``u_bank0`` of each tile) and +269.4 ps (``u_cache_ram0``). The coefficient
tables' address, enable and data pins keep +43.5 ps flat (``pass_c`` to ``u_coef`` address pin
6). The slow-cache banks' address pins fail by up to 31.4 ps, from the merge lanes' FIFO write
pointers through the empty-FIFO bypass.

What the classes say for the plan
---------------------------------

We judge these classes closable by implementation alone:

* Accumulators, the PAIRS counter and bank read and difference. Their worst slacks are -24 to
  -31 ps, and 900 of the 924 accumulator endpoints fail by less than their OCV share. The tile
  holds 5.6% SLVT cells against the 35% limit, and the worst difference path has 12 LVT cells of 19.
  Synthesis at the new period, SLVT and sizing, with useful skew on the accumulators.
* Tile ports, link registers, scan chain and clock-gate enables. Each worst path is mostly hold
  buffers, and hold has room at FF: the link inputs keep at least +64.7 ps and the drain word into
  ``in_word[75]`` +104.7 ps (flat, FF). Less hold padding, and a tree that brings the link and
  port registers nearer their reference register, should close them. Every tile-port endpoint
  fails by less than its OCV share, since the top's and the tile's trees part at
  ``clkbuf_0_clk``. If the pos_valid enable of ``u_link_rx``'s gate still fails, its RTL change is
  to gate from a registered copy of pos_valid.
* Top staging and control (-30.4 ps, 6 endpoints) and the merge lanes' sums into ``result_mem``
  (259 endpoints, -32.7 ps at the top, a 96-bit add behind the ``r2_hold`` select).

These classes need an RTL change, or are unlikely to close without one:

* The embedding request in top drains and merge (-60.1 ps). The path runs from the merge lanes'
  result counters through ``u_density_arbiter`` and its grant into ``u_embed_unit.occupancy`` in
  one cycle, 530 ps of logic and wire, and the embedding unit is clocked 86 ps before the lanes
  (31 ps without derates). The change is to register the density request between the lanes'
  result heads and the arbiter. We did not check what the extra cycle does to the embedding
  unit's throughput. The cache address misses (-31.4 ps) run through the empty-FIFO bypass.
  Sizing may close them, and taking the bypass out would add a cycle to the force word's path,
  which takes five of its six allowed cycles.
* The three multiply classes (squares -44.9 ps, force multiply -40.6 ps, spline multiply
  -37.7 ps, with 25 ns of the flat design's 48.8 ns TNS). Their worst paths are 565 to 575 ps of
  full-adder and carry logic in 13 to 18 cells after 76 to 80 ps of SDFHx1 clock-to-output, with
  nearly no skew to win (1 to 7 ps without derates). Only 2 of the force multiply's 18 cells are
  LVT. Synthesis at the new period may find part of it, but we expect the fix to be a third stage
  in ``mul_add_pipe`` and ``square_sum_pipe`` that takes the final carry-propagate add, with the
  pipeline's valid chain, ``set_line`` and ``pair_accum``'s ``CONTROL_DELAY`` lengthened to match.

Stage C and the table address do not fail, but the coefficient table pins keep +43.5 ps, less
than the 60 ps the plan holds for the late change's threshold mux.

Checks and what was not done
----------------------------

The classifier exits 1 on any line of the endpoint report it cannot parse and on any endpoint
that fits no class. Both were shown on copies of the tile's report in ``build/triage/bad``. One
had line 5's slack replaced by "(VIOLATED)" (``not an endpoint line``, exit 1). The other had an
endpoint added from ``u_issue.queue_count`` to ``u_issue.queue_count`` (``1 of 707 endpoints fit
no class``, exit 1). The classifier also stopped on the flat report's one ``u_halo_stage`` endpoint
and the tile's three PAIRS counter endpoints before those classes were added.

The first version of the script walked the path points through ``get_property``. In the router's
shell the point objects became invalid after about 1,000 path ends, and OpenSTA ended on a
segmentation fault (exit 139) during the same walk over the tile, so the script now works from
the path reports alone.

Not checked: the tile's own paths come out up to 7.5 ps worse flat than with the tile alone
(squares -44.9 against -37.4 ps), and we did not trace why. Hold was timed at FF flat only, the
shift mode and the TT corner were not timed, and the local threshold registers of stage C were
not looked at apart from their class, which has no failing endpoint.
