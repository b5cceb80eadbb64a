Run 300: make signoff from a clean checkout, both revisions
===========================================================

A fresh clone of main at commit e51b5c7, with its own empty build folder, an empty HOME and only
PATH, FLOW_HOME, PDK_ROOT and PYTHON_EXE set, ran ``make -k signoff SIGNOFF_FLAGS=--record``. It
rebuilt both levels from RTL, ran the whole sign-off of the tile and of the top, wrote the
hand-off views and began our own checks. The figures were recorded (``--record``), since the top's
layout had changed since its last recorded run; ``runs/signoff.csv`` holds them.

::

    SIGNOFF PASS mocoa_tile: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN mocoa_fe (not signed off): 27 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults, record

The lock is not applicable in a clone that has no locked limits beside it; ``signoff lock`` in
the working checkout passes (2 of 2 locked files equal). The tile's run took 28.5 minutes and the
top's 88 minutes, 34 of them in DRC.

The sequence then changed, because the remaining steps at one a time would not have ended within
the session. The base revision's own checks were stopped in the clock-slew check and run again
in the same checkout with four jobs side by side (``make -k -j4 clock-slew-top reset-reach-top
drop-top check-tile check-top fourstate latency scan-sim`` together with the late change's
layout targets); the flat timing had already finished in the first invocation. All passed
(closure note of the base revision).

The late-change tile's first whole sign-off failed its parasitics check (23 nets on the new
flops' pins unannotated, from names with bare brackets), and was stopped. The fix (commit
a6891fa) was pulled into the same checkout, the late-change layouts were rebuilt by make (the
tile's GDS and views came out equal, so the top's stayed), and the late-change sign-off ran as
follows:

::

    SIGNOFF PASS mocoa_tile_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF PARTIAL mocoa_fe_eco (not signed off): 27 passed; open: ir; not applicable: lock, antenna, rebuilt, faults, record; not run: drc
    PASS  drc          3 of 3 items passed, 5002 s            (mocoa_fe_eco, --only drc)

The late-change top ran as two ``--only`` runs (every check but DRC after the tile's whole run,
and DRC alone beside it), since one whole run after the tile's would have ended after the
session; no single whole run of that top exists. Its own checks (four-state simulation, latency
and scan shift on the revision's sources and netlists, then flat timing, clock-network slew,
reset reach and the spread drop with ``-j8``) were run with the make targets that
``make signoff-eco`` calls, one invocation each. Their results are in the closure note of the
late-change revision.

Elapsed: base builds and the two base sign-offs 2 h 10 min, base own checks 27 min, late-change
builds 2 min, late-change tile 33 min, late-change top 65 min (DRC 83 min beside the tile).

