Run 200: the late change on the signed-off tile
===============================================

The late change adds INNER_AB, a second 10-bit inner-shell threshold for pairs of unlike species,
at tile address 0x4 (Mocoa-FE interface, Late-change revision). The RTL change is
``eco/rtl.patch``. The layout change is ``flow/late_change.tcl``, run by ``make late-change-tile``
on the routed database of the signed-off base tile (run 007's layout, rebuilt byte-equal at
commit a0598b9). The figures below are the flow's; the sign-off of the revision is in run 300. It adds the cells that synthesis of the changed RTL gives for the changed cones:

* ten SDFHx1 flops for INNER_AB, on the cfg clock leaf ``clknet_leaf_9_u_cfg__0130_``, which
  clocks INNER's clock gate, with their write and hold muxes and inverters
* the decode of address 4, the OR of INNER_AB into the read data and INFO's revision bit
* an AO22 in front of each bit of each pipeline's local inner threshold (40), which selects
  INNER_AB for an unlike pair from the species bits of the pair
* two BUFx2 hold buffers in the scan path, where the new flops join the chain after INNER's bit 9

Base cells are LOCKED while the new cells are legalized, so only new cells move. The nets that
changed are routed again incrementally, the rest keep their wires. No repair round was needed.

::

    7_late: new flops on clknet_leaf_9_u_cfg__0130_, the leaf that clocks u_cfg.clockgate$_3
    7_late: 112 cells added by the patch
    7_late_routed: setup WNS 30.4 ps, TNS 0.0 ps
    7_late_routed: hold WNS 10.4 ps, TNS 0.0 ps
    7_late: 0 repair rounds
    7_late: router checks, see reports/6_final_drc.rpt; 0 antenna violations
    7_late: 112 cells added, 0 moved, 0 resized against the base

==================================== ============== ==============
figure (flow, SS / FF)               base (007)     late change
==================================== ============== ==============
setup WNS                            +30.6 ps       +30.4 ps
hold WNS                             +10.4 ps       +10.4 ps
cells added / moved / resized        0 / 0 / 0      112 / 0 / 0
detailed-route wire, M2 to M6        402,366 um     404,906 um
router violations                    0              0
clock-network slew, worst            49.1 ps        49.1 ps
scan chain 2 (holds INNER[9])        1,621 flops    1,631 flops
==================================== ============== ==============

Equivalence of the patched netlist with the changed RTL (``make equiv-tile-eco``), scan held
off::

    Verdict: EQUIVALENT (exit 0)

The same proof on a copy of the netlist with the A1 and B1 inputs of one threshold mux
(``late_change_threshold_0_3``) swapped is the bad input, and it did not pass. The checker found
runs in which paired registers differ but found no relation between the registers, so it gave no
proof, and the make target failed::

    diagnosis: no trace: runs made paired registers differ, but no port showed it
    Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found
    make: *** [Makefile:230: build/eco/eqbad/equivalence/6_final_logic/passed] Error 1

An undecided proof fails the target in the same way as a counterexample does, so the bad input
is caught, but the checker did not name the differing bit.

Sign-off's first whole run of the revision (in run 300) failed its parasitics check on the 23 nets
of the new flops' pins: the flops were named ``u_cfg.inner_ab_q[0]...``, with bare brackets, which
the parasitics read as bus bits, while the base's registers hold escaped brackets
(``u_cfg.inner_q\[0\]...``). The script now names them as the base does (commit a6891fa), and
the revision's tile then passed its whole sign-off.
