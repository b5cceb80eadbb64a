Run 316: the tops' clock trees judged on sign-off's extraction
===============================================================

Release 1.2's grade top (run 315) read 71.2 ps at SS and 67.3 ps at TT at ``clkbuf_leaf_2_clk/A``
in our clock-network slew check, with sign-off's parasitics, against the grade's 66 ps, while the
flow's own extraction read 51.4 ps at the top's worst clock pin. That check failing on the release
1.2 grade top is the test that fails before the mend. These runs were made in the working tree, with
8 threads for each top on its own cores; the probes read release 1.2's layouts as run 315 built them.

Cause
-----

The failing pin is the far load of ``clknet_3_2__f_clk``, a branch driven by a BUFx16f with a near
and a far load. In sign-off's SPEF the branch is 10 resistors, one of them 1,501.5 ohm for the whole
long wire, with 19.8 fF on the net; in the flow's SPEF of the same layout it is 41 resistors of at
most 48.4 ohm, 1,841.9 ohm and 17.3 fF in all. Sign-off reads the final DEF with OpenROAD, which
gives each routed wire one resistor from end to end, and sets the cut layers' resistances before it
extracts; the flow extracted the router's own database, which keeps each wire in pieces. Probes of
release 1.2's layouts:

====================================================== ================== ==================
extraction, read in a flow session of the top          grade, worst pin   base, worst pin
====================================================== ================== ==================
the flow's, on the router's database                   51.4 ps            63.8 ps
the same with the kit's via resistances set first      51.4 ps (the same) 63.8 ps (the same)
sign-off's SPEF (run 315)                              71.3 ps            66.6 ps
====================================================== ================== ==================

The last row equals our flat check (71.2 ps and 66.6 ps), so the tiles' views are not the cause. The
final DEF of the grade top read back by OpenROAD, with the cut layers set to the via resistances of
the kit's RC settings, gave a SPEF whose nets equal sign-off's byte for byte (every ``*D_NET``
section). The base top's worst pin read 66.6 ps against its 74 ps, so it passed, by 7.4 ps.

Attempts
--------

Each is a layout of all three tops, from the routed stage on (the stages before it do not change),
judged by ``signoff run --only slack,electrical`` (and ``clocks`` where the tree moved) and by our
flat timing and clock-slew check on the flow's final outputs, whose SPEF now equals sign-off's.

1. Commit a8e4912: the top's ``read_extraction`` writes the layout as DEF and extracts it in an
   OpenROAD session of its own (``flow/extract.tcl``), as sign-off does; the clock drivers are sized
   to nine tenths of the limit on it. The grade's ECO stage sized 8 tree buffers and repeated 2 loads
   (``clkbuf_4_0_0_clk/A``, ``clkbuf_leaf_2_clk/A``); flat clock slew 59.5 ps at SS. Its final SPEF
   equals sign-off's parasitics net for net. But the flow read hold +10.1 ps at the ECO stage's end
   and +2.1 ps at the finish, and sign-off +2.7 ps (setup +11.7 ps): the constraints pick the port
   budgets' reference register as they are read, and the ECO stage had read them before the sizing.
2. Commit 432bab9: the ECO stage reads the constraints again after the sizing. Grade: finish setup
   +9.5 ps and hold +9.3 ps; sign-off slack +10.9 and +9.9 ps; flat clock slew 59.2 ps. Sign-off's
   clocks check failed: ``u_port3.tile_rst_n`` stood 50.8 ps after the mean clock arrival at SS
   (2 of 269 port registers over 33.3 ps) and 34.1 ps at TT, its clock path running through the
   repeater (35.5 ps) on ``clkbuf_4_0_0_clk``'s branch, which the aim had asked for at 63.8 ps.
   The base top repeated the two far loads of its root (103.0 ps routed), as in run 313, and passed:
   sign-off setup +33.4 ps, hold +10.1 ps, clocks 16 of 16.
3. Commit c0daf42: a load gets a repeater only where the largest buffer leaves it over the limit
   itself. The grade's ECO stage sized 8 buffers and repeated only ``clkbuf_leaf_2_clk/A``; the base
   top came out as in attempt 2.

Results of attempt 3
--------------------

========================================= ======================== ========================
figure                                    base top                 grade top
========================================= ======================== ========================
sign-off setup / hold (--only slack)      +33.4 / +10.1 ps         +4.5 / +10.1 ps
sign-off clocks (port skew, pin slews)    16 of 16 pass            16 of 16 pass
flat timing, func SS setup / hold         +9.0 / +25.5 ps          +0.2 / +27.7 ps
flat timing, func FF hold                 +5.0 ps                  +6.9 ps
clock-network slew, SS / FF               66.3 / 56.8 ps (74)      63.1 / 56.8 ps (66)
worst pin at SS                           clkbuf_4_9__f_u_port3    clkbuf_4_0_0_clk/A
                                          __0001_/A
========================================= ======================== ========================

The base tiles, the late-change tile and the grade's tile came out byte for byte release 1.2's (DEF
and views), since their flow keeps its extraction. The grade's flat setup at SS, +0.2 ps, is on the
path class that failed in run 315 (a scan input into u_tile0's first chain flop, against the
150 ps that the scan ports carry in the functional mode). The release run that follows is run 317.
