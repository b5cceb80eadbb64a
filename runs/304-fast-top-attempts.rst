Run 304: the grade's top at global route, six attempts
======================================================

The grade's top was built on the tile of run 303 (its views and GDS), in release 1.0's outline
with 1.0's pin shapes and tile column, and judged at global route, where the flow's gate to
detailed routing is -40 ps. Each attempt below changed something different, chosen from the
failing paths of the one before. Figures are the flow's own at 5_1_grt (SS, functional clocks
with scan_en free); the columns of the path lines are slack, endpoint, startpoint, skew (capture
less launch clock, derates included), then the launch clock-to-output or input delay, logic,
buffers and wire on the path, and the distance between its ends in um, from
``reports/5_1_grt_failing.tsv``.

=== ======================================================================== ========= =========
run change                                                                   5_1_grt   failing
=== ======================================================================== ========= =========
A   the base revision synthesized at 666.7 ps; 1.0's chains and clock gates  -31.7 ps  16
B   A, at most 16 registers behind an inferred clock gate, scan segments     -85.6 ps  27
C   B, the tree builder's clock-gate copies, 40 ps of useful skew, SRAM      -69.6 ps  68
    clock repeater
D   C, segments start beside their port, the force stream's output and skid  -69.5 ps  22
    registers ungated
E   the segments and SRAM repeater of D with 1.0's clock gating              -62.6 ps  24
F   E, skew limit 80 ps and 60 ps of useful skew                             -86.9 ps
=== ======================================================================== ========= =========

A: the grade's synthesis alone. It passed the gate, but it lacks the spread scan chains that
the grade asks for, and its east SRAM clock buffer read 66.4 ps against the 66 ps limit at the
tree stage. The worst paths::

    -31.7 u_distributor.u_gate.u_icg  u_force_merge.g_lane[0].u_lane.write_valid  -172.9  62.8 152.3 147.4  97.7  462.28
    -29.5 force_valid                 u_port_rst_sync.stage2                       -45.6  64.1  61.5  99.9  33.2  215.48
    -25.6 u_force_merge.clockgate     force_ready                                 -168.9 370.0  20.2  54.5   5.7   62.54

B: the clock-gate class (39 endpoints in run 302) ends at gates that the tree clocks 170 ps or
more ahead of their registers, so the inferred gates were capped at 16 registers, for which the
layout needs no tree behind the gate. Synthesis then made 915 gates instead of 1,796, and the
scan stage put 229 to 231 of the top's flops ahead of each tile chain (30 segments cross the tile
column). The RTL's own gates are not inferred and stayed where they were::

    -85.6 u_distributor.u_gate.u_icg  u_force_merge.g_lane[0].u_lane.result_count -201.7  60.3 211.0  97.0 114.6  431.02
    -39.3 force_valid                 u_port_rst_sync.stage2                       -52.3  64.0  59.7  96.9  41.0  174.27
    -23.2 u_embed_unit.occupancy      scan_in                                      -72.9 150.0   0.0 320.8  84.0  553.54

C: the tree builder copied 2,676 clock gates towards their registers, but none of the RTL's own,
and spent none of the useful skew: it reported that its 25 ps skew limit was taken up by the
reserve that it keeps for such skew (CTS-0911). The SRAM buffers whose branch driver stood more
than 60 um off (three of seven) got a repeater halfway, and the worst clock pin at the tree stage
fell to 58.8 ps. The copies of force_ready's gates were still clocked 123 ps early::

    -69.1 clone_1_u_force_merge_clockgate__7  force_ready                     -123.7 370.0  45.6 114.2  13.4   10.65
    -63.0 u_distributor.u_gate.u_icg  u_force_merge.g_lane[2].u_lane.result_count -197.2  57.7 198.5 103.5 103.9  319.51
    -47.1 u_force_merge.g_lane[0].u_lane.fifo_mem[0]  scan_in                      -79.4 150.0   0.0 339.9  94.5  709.92

D: a segment whose flops all lie beyond the tile column now starts on the free flop nearest its
port (29 of 30), so the scan inputs' 150 ps budget no longer crosses the die; none of those paths
fails any more. The force stream's output and skid registers kept their multiplexers, so that
force_ready reaches no clock gate. It then drives 256 multiplexer selects, through 148 to 174 ps
of buffers::

    -69.5 u_distributor.u_gate.u_icg  u_force_merge.g_lane[3].u_lane.result_count -225.0  58.3 195.9  90.5  95.3  354.12
    -61.5 u_force_merge.skid_data     force_ready                                  -73.0 370.0  69.9 147.6  16.1   16.43
    -30.3 force_valid                 u_port_rst_sync.stage2                       -53.5  63.6  59.4  98.3  30.3  217.53

E: 1.0's clock gating again (no cap, no exceptions, no copies), with D's scan segments and SRAM
repeaters. This is the best of the attempts that meet the grade's scan and clock-slew asks::

    -62.6 u_force_merge.u_gate.u_icg  u_force_merge.skid_valid                    -208.8  62.5  74.1 208.6 116.0   45.03
    -48.7 u_force_merge.clockgate     force_ready                                 -172.2 370.0  37.2  29.1  31.1  100.66
    -48.0 u_distributor.u_gate.u_icg  u_force_merge.g_lane[3].u_lane.write_valid -196.4  65.0 174.7 123.1  81.1  366.97
    -46.6 force_valid                 u_port_rst_sync.stage2                       -66.0  63.1  58.7  88.1  45.4  213.15
    -45.0 u_link_rx.credits_owed      u_halo_stage.queue_count                     -55.8  82.1 483.7   0.0  45.1   66.04

F: E with the skew limit raised to the 81 ps that the tree builder had named and 60 ps of useful
skew. Its trial found nothing to gain within 8 ps (CTS-0911), and the build came out at -86.9 ps
with 25 clock pins over 66 ps at global route. It was set aside.

What the attempts show
----------------------

The misses share three causes, and none of them moved by more than noise across the attempts:

- The RTL's clock gates in the distributor, the force merge and the embedding unit are clocked
  170 to 225 ps before their registers, because each drives a tree of a few hundred registers,
  and their enables come from across the die (the merge lanes' state reaches the distributor's
  gate through the pass scheduler's idle, 350 to 460 um) or through 200 ps of logic (skid_valid).
  Only the inferred gates can be copied or capped; these are instances of the RTL.
- The force stream's 370 ps and the position link's 330 ps leave 275 and 315 ps of the cycle,
  and the 5% derate on a tree of about 550 ps takes about 55 ps more from every port path. The
  port reset synchronizer drives both force_valid (east) and pos_credit (west), 175 to 240 um off.
- force_ready must reach the output stage's 256 registers or their gates in what is left.

RTL changes that would close them, not made in this job:

- register the merge lanes' busy state in the force merge before it leaves the east strip, so
  that the pass scheduler's idle, and with it the distributor's head_take and gate enable, starts
  from a register in the west strip;
- gate the force merge's output stage from a registered enable, and turn its one-entry skid into
  a two-entry output buffer whose force_ready loads only a register;
- give the east edge its own port reset synchronizer, so that force_valid's reset term is local.

F's settings were taken out again. E's settings stand for the grade, and its top is routed below
the usual gate (route_gate_ps -100 ps and four ECO rounds for the grade), so that its sign-off
and the miss rest on a routed layout (run 305).
