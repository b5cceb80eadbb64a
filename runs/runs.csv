run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,commit,note
001,mocoa_tile,place,32.2,0.0,,,,18203,52456f8,"first full-size placement, PAIR_PIPES 4, 61,500 instances; hold not timed before the clock tree"
002,mocoa_fe,place,-11.5,-36.4,,,,,52456f8,"first full-size placement; tiles as a placed abstract without timing, so paths through the tiles are not timed"
003,mocoa_fe,rtl,,,,,,,c906b4d,"force-word latency check: worst 11 cycles before, 5 after the merge lane fix"
004,mocoa_tile,final,32.8,0.0,9.8,0,0,20274,4615a0e,"first GDS with scan and routing; sign-off failed on VSS drop 0.61% and unlisted unread inputs"
005,mocoa_tile,final,34.0,0.0,9.2,0,0,20288,4615a0e,"M5 straps at 1.35 um; drop 0.21% and 0.30%; SIGNOFF PASS"
006,mocoa_tile,signoff,34.0,0.0,9.2,0,0,11862,67b65cc,"whole sign-off: SIGNOFF PASS"
100,mocoa_fe,place,3.1,0.0,,,,,67b65cc,"scan chains stitched, scan_en bounded by the shift period in the flow and given its own tree"
101,mocoa_fe,route,12.6,0.0,10.9,0,0,,31edc33,"south scan ports moved from under the tile column to the west strip; detailed route 1022 s to 15 s"
102,mocoa_fe,route,11.5,0.0,10.7,0,0,,31edc33,"tile's final views; reset synchronizer in a channel missed by 29 ps at global route, closed after routing; gate at -40 ps"
103,mocoa_fe,signoff,13.8,0.0,9.9,0,0,10410,31edc33,"first whole sign-off: ir 6.21%, port skew 41 ps at SS, reset crossing through a merged bypass"
104,mocoa_fe,ir,,,,,,,31edc33,"drop rerun on grids rebuilt over run 103's layout: M7 every 5.4 um, M8 every 10 um, M9 2.0 um took VDD from 5.36% to 3.36%"
105,mocoa_fe,signoff,,,,,,,e1c9250,"whole sign-off of run 104's grid with the setup margin still at 10 ps; stopped in DRC by the session's end, no report; read before: drop 3.36% and 3.22%, setup -2.2 ps at SS on a scan input"
106,mocoa_fe,signoff,8.2,0.0,10.7,0,0,,e1c9250,"setup margin 25 ps; partial sign-off: slack and electrical pass, port skew 58.5 ps at SS and 39.8 ps at TT against 37.0, reset crossing through the bypass's consensus term"
107,mocoa_fe,signoff,20.1,0.0,10.8,0,0,,4c88c32,"clkbuf_9_0__f_clk taken out above the west strip at the tree stage; partial sign-off: port skew 29.9 ps against 37.0, slack, clocks and electrical pass"
108,mocoa_fe,signoff,20.1,0.0,10.8,0,0,10420,3dafe76,"whole sign-off: SIGNOFF OPEN, 27 passed; open only on two 'tool:' rows (reset crossing through the bypass's consensus term, drop drawn on the tiles' centre line); own checks: reset reach clean, spread drop 0.32% and 0.38%, flat timing +18.4 ps setup, +7.9 ps hold"
007,mocoa_tile,signoff,36.6,0.0,10.1,0,0,12040,693ea1d,"tree aimed at 40 ps on the register clock pins to meet the 74 ps clock-path limit; whole sign-off: SIGNOFF PASS"
008,mocoa_tile,signoff,36.6,0.0,10.1,0,0,12040,a0598b9,"run 007's layout rebuilt byte-equal, with the closed benches; whole sign-off with --record: SIGNOFF PASS"
109,mocoa_fe,signoff,16.1,0.0,8.2,0,0,,3716014,"top tree to the 74 ps limit, link registers at the mean by structure; whole sign-off: all but the drop row and the record pass; flat clock slew 79.3 ps at SS"
110,mocoa_fe,final,21.3,0.0,10.6,0,0,,4cffe42,"tree drivers sized to 0.8 of the limit; flat clock slew 73.7 ps at SS on sign-off's parasitics; whole sign-off stopped by the machine's memory, repeated in run 300"
200,mocoa_tile_eco,final,30.4,0.0,10.4,0,0,,54f08ef,"late change on the routed base tile: 112 cells added, 0 moved, 0 resized; proved equal to the changed RTL"
201,mocoa_fe_eco,final,21.3,0.0,10.6,0,0,,54f08ef,"base top's routed database finished with the late-change tile's views and GDS; frozen check: 0 changes"
300,mocoa_tile,signoff,36.6,0.0,10.1,0,0,12040,e51b5c7,"make signoff from a clean checkout with --record: SIGNOFF PASS"
300,mocoa_fe,signoff,13.9,0.0,10.3,0,0,10657,e51b5c7,"make signoff from a clean checkout with --record: SIGNOFF OPEN on the drop row only; own checks pass"
300,mocoa_tile_eco,signoff,36.9,0.0,10.1,0,0,,a6891fa,"same checkout at a6891fa: SIGNOFF PASS; 112 cells added, 0 moved"
300,mocoa_fe_eco,signoff,13.9,0.0,10.3,0,0,10657,a6891fa,"same checkout: every check but DRC in one --only run (open only on the drop row), DRC alone passes; own checks pass"
301,mocoa_tile,signoff,36.6,0.0,10.1,0,0,,fd6d883,"make signoff from a clean checkout, one invocation, both revisions: SIGNOFF PASS"
301,mocoa_fe,signoff,13.9,0.0,10.3,0,0,10657,fd6d883,"same invocation: SIGNOFF OPEN on the drop row only ('tool:', 3.40%); own checks pass"
301,mocoa_tile_eco,signoff,36.9,0.0,10.1,0,0,,fd6d883,"same invocation: SIGNOFF PASS; 112 cells added, 0 moved; patched tile proved equal to the changed RTL"
301,mocoa_fe_eco,signoff,13.9,0.0,10.3,0,0,10657,fd6d883,"same invocation, first single whole run of this top: SIGNOFF OPEN on the drop row only; own checks pass"
302,mocoa_tile,triage,-37.4,-7943.3,,,,,3e2f92a,"release 1.0's final tile timed alone at 666.7 ps (func, SS, sign-off parasitics): 706 failing endpoints in 6 classes, worst in the squares of stage Q2"
302,mocoa_fe,triage,-60.1,-12764.3,,,,,3e2f92a,"release 1.0's final top alone at 666.7 ps with the tiles' slow views: 620 failing endpoints in 7 classes, worst the density request from the merge lanes"
302,mocoa_fe,triage,-60.1,-48846.6,5.0,,,,3e2f92a,"both levels flat at 666.7 ps: 3,618 failing endpoints in 12 classes; hold +5.0 ps at FF, as in run 301"
303,mocoa_tile_fast,6_final,22.2,0.0,10.8,,0,,5a4f8b1,"grade's tile synthesized at 666.7 ps in release 1.0's outline and pins; sign-off --only slack,clocks,electrical,frozen pass: setup +29.5 ps, hold +10.1 ps"
304,mocoa_fe_fast,grt,-31.7,,10.0,,,,5a4f8b1,"attempt A: the grade's synthesis alone, 1.0's chains and clock gates; worst the distributor's clock-gate enable"
304,mocoa_fe_fast,grt,-85.6,,,,,,6ed8f9a,"attempt B: at most 16 registers behind an inferred clock gate, scan segments ahead of the tile chains"
304,mocoa_fe_fast,grt,-69.6,,,,,,a33d6b8,"attempt C: clock-gate copies and 40 ps of useful skew (none spent), SRAM clock repeaters"
304,mocoa_fe_fast,grt,-69.5,,,,,,ea3273c,"attempt D: segments start beside their port, force stream registers ungated"
304,mocoa_fe_fast,grt,-62.6,-1561.8,3.4,,,,dc90bff,"attempt E: D's segments and repeaters with 1.0's clock gating; the settings that were routed"
304,mocoa_fe_fast,grt,-86.9,-2050.3,9.0,,,,dc90bff,"attempt F: E with skew limit 80 ps and 60 ps of useful skew (uncommitted trial); the tree builder found nothing to gain"
305,mocoa_fe_fast,6_final,-29.9,-1349.6,10.7,,0,,dc90bff,"attempt E routed below the gate; sign-off setup -35.6 ps at SS on 165 endpoints, hold, clocks, electrical and frozen pass"
306,mocoa_tile_fast,signoff,29.5,0.0,10.1,0,0,,2aec5fc,"first release build of the grade: SIGNOFF PASS"
306,mocoa_fe_fast,signoff,-35.6,,10.0,0,,,2aec5fc,"first release build, stopped: bench reset_short seed 11 fails (RTL ring fault, also in 1.0); equiv fails on the tiles' rewired scan inputs"
307,mocoa_tile,signoff-only,36.6,,10.1,,,,2aec5fc,"release 1.0 rebuilt with release 1.1's scripts: byte-identical to run 301; --only slack,record pass"
307,mocoa_fe,signoff-only,13.9,,10.3,,,,2aec5fc,"the same; the drop with the generated bump file reads run 301's 3.4026%/3.2674%"
307,mocoa_tile_eco,signoff-only,36.9,,10.1,,,,2aec5fc,"late change rebuilt on the rebuilt base: byte-identical; --only slack,record pass"
307,mocoa_fe_eco,signoff-only,13.9,,10.3,,,,2aec5fc,"the same"
308,mocoa_fe_fast,grt,-106.0,-1595.4,6.0,,,,8f52e17,"scan segments behind the tile chains: port reset synchronizer 134 ps late; past the grade's gate, left out of the release"
309,mocoa_tile_fast,signoff,29.5,0.0,10.1,0,0,12039,680f946,"release run of release 1.1: SIGNOFF PASS (28 checks)"
309,mocoa_fe_fast,signoff,-25.1,-1615.0,10.3,0,0,10733,680f946,"release run: SIGNOFF OPEN on listed rows only (setup at SS, missed; ring-fault bench items; drop 'tool:'); flat -26.1 ps"
310,mocoa_fe,eco,21.3,0.0,10.6,,0,,eca809e,"ring handshake fix by script on release 1.0's top: 9 cells added, 0 moved or resized, 45 fill cells out, 15 nets routed again; flow timing; EQUIVALENT to the fixed RTL"
310,mocoa_fe_eco,eco,21.3,0.0,10.6,,0,,eca809e,"the same on release 1.0's late-change top (same DEF as the base)"
310,mocoa_fe_fast,eco,-29.5,-2802.3,10.4,,0,,eca809e,"the same on release 1.1's grade top; setup unchanged (-29.5 ps in the flow before and after)"
311,mocoa_fe,sweep,,,,,,,1cb02ca,"seed sweep: release 1.0's modules 3,493 of 4,000 runs pass (FAIL); the fix 6,800 of 6,800 with the tile"
312,mocoa_tile_fast,signoff,29.5,0.0,10.1,0,0,12039,984049d,"release run of release 1.2's grade: SIGNOFF PASS (29 checks)"
312,mocoa_fe_fast,signoff,-25.1,-1616.0,10.3,0,0,10734,984049d,"release run: ECO'd release 1.1 top, SIGNOFF OPEN on setup at SS (release 1.1's miss, no worse) and drop 'tool:'; ring-fault items pass; instance breakdown failed, mended after (2e731cd)"
313,mocoa_fe,6_final,22.8,0.0,10.2,,0,,51f0afa,"top laid out from rtl/ (ring fix and embedding queue) in the derived outline: 180,853 um2 over the locked 180,400 and 337 pins moved; not kept"
313,mocoa_fe,6_final,25.7,0.0,10.8,,0,,7a776a9,"the same in release 1.0's outline and pins: clock root in a tile channel, 101.3 ps at clkbuf_2_1__f_clk/A routed"
313,mocoa_fe,grt,-165.7,-8835.7,10.0,,,,7a776a9,"root moved to the middle of its loads after the tree (uncommitted trial): stopped at the global-route gate; not kept"
313,mocoa_fe,6_final,26.9,0.0,10.8,,0,,2fae357,"ECO stage repeats the two far loads of the root: clock-path slew 63.8 ps; sign-off setup +28.6 ps, hold +10.1 ps, OPEN on ir only (record aside)"
313,mocoa_fe_fast,6_final,7.9,0.0,9.9,,0,,2fae357,"grade's top laid out from rtl/ in the same outline and pins: sign-off --only slack +3.0 ps at SS, hold +10.0 ps"
314,mocoa_fe,bench,,,,,,,676395c,"density_occupancy: 0.894 to 0.895 on release 1.1's embedding unit (fails), 0.9955 on the present one; 16-record groups 0.760"
315,mocoa_tile,signoff,36.6,0.0,10.1,0,0,12040,484af05,"release run of release 1.2: SIGNOFF PASS (28 checks), release 1.0's tile byte for byte"
315,mocoa_fe,signoff,28.6,0.0,10.1,0,0,10877,484af05,"release run: new top with both fixes, SIGNOFF OPEN on the drop's 'tool:' row only; flat +14.6 ps; own checks pass"
315,mocoa_tile_eco,signoff,36.9,0.0,10.1,0,0,12055,484af05,"late change on the base tile: SIGNOFF PASS (29 checks), 112 added, 0 moved"
315,mocoa_fe_eco,signoff,28.6,0.0,10.1,0,0,10877,0354768,"late-change top's sign-off run by hand after the Makefile rule failed (first attempt killed for memory beside the grade's); SIGNOFF OPEN on the drop only"
315,mocoa_tile_fast,signoff,29.5,0.0,10.1,0,0,12039,484af05,"grade's tile: SIGNOFF PASS (29 checks), release 1.1's figures"
315,mocoa_fe_fast,signoff,3.0,0.0,10.0,0,0,11113,484af05,"grade's new top: SIGNOFF OPEN on the drop's 'tool:' row only; own flat timing -4.6 ps (one scan input path) and clock slew 71.2 ps over 66 fail"
316,mocoa_fe_fast,6_final,1.5,0.0,2.1,,0,,a8e4912,"top extracted as sign-off extracts it, drivers sized to nine tenths: flat clock slew 59.5 ps; finish hold +2.1 ps against the ECO stage's +10.1 (sign-off slack +11.7/+2.7 ps); not kept"
316,mocoa_fe_fast,6_final,9.5,0.0,9.3,,0,,432bab9,"constraints read again after the sizing: sign-off slack +10.9/+9.9 ps; sign-off clocks fail, a port register 50.8 ps after the mean behind a repeater taken at the aim; not kept"
316,mocoa_fe,6_final,27.3,0.0,10.1,,0,,432bab9,"base top: 3 drivers sized, the root's 2 far loads repeated; sign-off +33.4/+10.1 ps, clocks 16 of 16; flat +9.0 ps, clock slew 66.3 ps"
316,mocoa_fe_fast,6_final,0.5,0.0,10.1,,0,,c0daf42,"repeaters only over the limit: sign-off +4.5/+10.1 ps, clocks 16 of 16; flat +0.2 ps at SS, clock slew 63.1 ps of 66"
317,mocoa_tile,signoff,36.6,0.0,10.1,0,0,12040,c0daf42,"release run of 1.3 (make signoff, clean clone): SIGNOFF PASS, release 1.0's tile byte for byte"
317,mocoa_fe,signoff,33.4,0.0,10.1,0,0,10895,c0daf42,"release run of 1.3: SIGNOFF OPEN on the drop's 'tool:' row only; flat +9.0 ps, clock slew 66.3 ps of 74; own checks pass"
317,mocoa_tile_eco,signoff,36.9,0.0,10.1,0,0,12055,c0daf42,"late change on the base tile: SIGNOFF PASS, 112 added, 0 moved"
317,mocoa_fe_eco,signoff,33.4,0.0,10.1,0,0,10895,c0daf42,"late-change top, frozen to the base top, 0 changes: SIGNOFF OPEN on the drop only; own checks pass"
317,mocoa_fe_fast,signoff,4.5,0.0,10.1,0,0,11194,c0daf42,"grade top alone in a second clean clone (make signoff-fast not run): SIGNOFF FAIL on levels only, no tile run there; power and drop without the tiles' current"
318,mocoa_tile_fast,signoff,29.5,0.0,10.1,0,0,12039,c0daf42,"release run of the grade at 1.3 (make signoff-fast, clean clone, alone): SIGNOFF PASS, release 1.1's tile byte for byte"
318,mocoa_fe_fast,signoff,4.5,0.0,10.1,0,0,11194,c0daf42,"release run of the grade at 1.3: SIGNOFF OPEN on the drop's 'tool:' row only (3.62%/3.48%); flat +0.2 ps, clock slew 63.1 ps of 66, spread drop 0.61%/0.35%; own checks pass"
