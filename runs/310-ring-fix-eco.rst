Run 310: the ring handshake fix as an ECO on the released tops
==============================================================

Releases 1.0 and 1.1 carry a fault of the top's ring handshake: a ring access in flight across an
rst_n pulse of 10 to 14 ns can be performed after the pulse and answered with status 1 (run 306).
The clk side raised in_reset only for the length of its own reset, and left ARM as soon as it saw
the request line low. Across a short pulse the ring side, which sees in_reset two ring_clk flops
late, could raise a request after the clk side had left reset and abort it with status 1 once the
flag arrived, while the clk side had already performed it.

The fixed RTL (commit c0c5048) holds in_reset until the ring side's view of it (u_in_reset_sync)
has come back through a new two-flop synchronizer on clk (u_reset_seen_sync), and cfg_master sees
the request line only while in_reset and the returned view are both low. Each ring_clk edge at
which the ring side sees the flag ends the access in flight with status 1, and a request raised
after that is not aborted, so no access answered with status 1 is performed after the pulse. The
fix rests on no ratio between the two clocks (Mocoa-FE plan, Ring handshake across
resets).

ECO
---

``flow/ring_fix.tcl`` applies the fix to each released top's final database, as ``make fix-top``,
``fix-top-eco`` and ``fix-top-fast``. Before it runs, ``scripts/check_released.sh`` compares the
start's final DEF and GDS with the digests of runs 301 and 309 in ``eco/released_layouts.sha256``;
all six files were equal, and the check fails on a start that differs (the late-change top's GDS
against the base top's digest: exit 1).

The script adds nine cells beside in_reset and changes three connections of the release:

- u_reset_seen_sync's two SDFHx1 flops, with the RTL's names, on in_reset's own clk leaf, and an
  inverter in front of each (the PDK's scan flop has only QN);
- an inverter and an OAI21 that make in_reset's next state, ``reset | (in_reset & !reset_seen)``,
  now on in_reset's D pin;
- an inverter and a NAND3 that give the inverse of ``request & !in_reset & !reset_seen``, which
  replaces request_sync's QN at its two loads in cfg_master;
- the two flops join chain 32 right after in_reset, ahead of the hold buffers that lead to the
  next scan input, so the chain keeps those buffers and its polarity.

The flops are reset by nothing, like every synchronizer flop of the release. The fill under the new
cells is taken out, the new cells are legalized with every released cell locked, the fill that no
new cell covers goes back as it was, and only the nets whose pins changed are routed again.

============================ =========== =========== ==============
figure                       base top    late change 1.5 GHz grade
============================ =========== =========== ==============
cells added                  9           9           9
cells moved, resized         0, 0        0, 0        0, 0
fill cells taken out, placed 45, 3       45, 3       45, 4
nets routed again            15          15          15
router DRC, antennas         0, 0        0, 0        0, 0
run time, threads             56 s, 8     one thread  one thread
============================ =========== =========== ==============

The late-change and grade runs used one thread each, beside other work, and took a few minutes
each. The 15 nets are the nine
new ones, in_reset's QN, request_sync's QN, u_in_reset_sync's QN, the reset net that fed in_reset,
scan_en's branch and in_reset's clk leaf (``reports/7_fix_changes.txt``). The base and late-change
results have the same DEF, since the late-change top is the base top's layout with another tile
GDS.

The router's own timing of the new paths at the end of the script (both corners loaded, so these
are the flow's figures; sign-off's are in the release runs' records):

=================================================== ======== ======== =========
path                                                SS setup FF hold  grade FF
=================================================== ======== ======== =========
u_rst_sync to in_reset (through the OAI21)          +304.0   \        \
request_sync to cfg_master's clock gates (NAND3)    +321.0   \        \
in_reset to u_reset_seen_sync stage 1 (scan input)  \        +14.5    +15.0
stage 1 to stage 2                                  \        +15.3    \
in_reset to itself (through the OAI21)              \        +27.0    \
=================================================== ======== ======== =========

The crossing from u_in_reset_sync (ring_clk) into stage 1 is timed by the constraints' bound on
ring_clk to clk paths and has over 550 ps to spare. The base top's worst slack is unchanged by the
ECO: setup +21.3 ps and hold +10.6 ps in the flow's timing, as before it. The grade's top reads
-29.5 ps of setup before and after, on the listed paths far from the ring interface.

Proofs
------

``make equiv-top`` proves the fixed base top's final netlist against the fixed RTL: EQUIVALENT in
about 3 minutes on 8 threads. The first runs of the same job with synthesis hints, from either the
synthesis of the fixed RTL or release 1.0's, searched 14 minutes and ended INCONCLUSIVE (exit 2):
the ECO'd netlist comes from release 1.0's synthesis, whose internal names the fixed RTL's
synthesis no longer shares, and neither set of hints fits both sides. The fixed tops are therefore
proved without hints; the synthesized netlist of the fixed RTL, with its own hints, is EQUIVALENT
too.

``make equiv-release-top`` proves release 1.0's final top against the fixed RTL and must see a
difference: NOT-EQUIVALENT (exit 1) in 40 s, first at ring_out_data, with the two flops of
u_reset_seen_sync without a partner. The proof therefore sees the change.

What was not checked in this run: sign-off of the fixed tops, their gate-level simulation and scan
shift, which the release runs make.
