Run 307: release 1.0 rebuilt with the scripts of release 1.1
============================================================

The grade changed scripts that release 1.0 uses: the Makefile (one set of rules per level,
instantiated for each build), both constraint files (the period from ``MOCOA_PERIOD_PS``, the
clock-path limit derived from it), ``flow/lib/common.tcl``, both floorplan scripts,
``flow/cts.tcl``, ``flow/scan.tcl``, both levels' ``setup.tcl``, the synthesis script and a new
router hook, the clock-slew, chain-tracing, scan-shift and drop scripts, and the top's sign-off
configurations, whose bumps now come from ``signoff/mocoa_fe.power.toml``. Every change that the
grade needs is behind a grade setting, so 1.0's builds should come out as before.

With the scripts of commit 2aec5fc, ``make finish-tile views-tile finish-top views-top
late-change-tile finish-top-eco`` rebuilt the base tile and top from synthesis and the late
change from the base's routed tile. Each stage was redone, since the inputs' content had changed.
The results equal run 301's clean-checkout build byte for byte::

    a7e407fe92136351c15d35d092825fce  mocoa_tile/6_final.def       (run 301: the same)
    97305c1eb44de357e350ffc476d89475  mocoa_tile/6_final.gds       (the same)
    672270d7867923b542675be392d7bee4  mocoa_tile/synth/netlist.v   (the same)
    954f404083a6c199649a542867fa0b6f  mocoa_fe/6_final.def         (the same)
    ecec73d9158996e28cc8a4b9fe811301  mocoa_fe/6_final.gds         (the same)
    4ab9d98dbebe6dc31d76eddf58904410  mocoa_fe/synth/netlist.v     (the same)
    525254099f571e0ea2ff1fb4c52bbe0b  eco/mocoa_tile/6_final.def   (the same)
    79f24d9fb4dbafd25c07b8fa910aa9b0  eco/mocoa_fe/6_final.gds     (the same)

The scan chain files of the top are the same as run 301's too.

Sign-off then re-read the changed inputs with the record check on each level, with ``--only``
on the checks that read the constraints:

================= =============================== ==================== ====================
level             command                         figures              verdict of the checks
================= =============================== ==================== ====================
mocoa_tile        ``--only slack,record``         setup +36.6 ps,      slack 36 of 36,
                                                  hold +10.1 ps        record 4 of 4 pass
mocoa_fe          ``--only slack,record``         setup +13.9 ps,      slack and record pass
                                                  hold +10.3 ps
mocoa_tile_eco    ``--only slack,record``         setup +36.9 ps,      slack and record pass
                                                  hold +10.1 ps
mocoa_fe_eco      ``--only slack,record``         setup +13.9 ps,      slack and record pass
                                                  hold +10.3 ps
================= =============================== ==================== ====================

The bump file was checked apart: its lists equal the 208 lines that stood in both top
configurations (520 points a rail, compared as parsed TOML), and ``signoff run
signoff/mocoa_fe.toml --only ir`` read them and gave run 301's drop, 3.4026% on VDD and 3.2674%
on VSS, still open under its 'tool:' row. A record check cannot run on the drop alone, since
``runs/signoff.csv`` holds no drop figure. The same run on the late-change top read the same
points but found no late-change tile sign-off report in the build folder, so it drew no tile
current and its figures (0.46% and 0.34%) say nothing about the bumps; it was not repeated.

``make signoff`` and ``make signoff-eco`` were not run whole again; their inputs and results are
those above.
