run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,commit,note
001,mocoa_tile,place,32.2,0.0,,,,18203,52456f8,"first full-size placement, PAIR_PIPES 4, 61,500 instances; hold not timed before the clock tree"
002,mocoa_fe,place,-11.5,-36.4,,,,,52456f8,"first full-size placement; tiles as a placed abstract without timing, so paths through the tiles are not timed"
003,mocoa_fe,rtl,,,,,,,c906b4d,"force-word latency check: worst 11 cycles before, 5 after the merge lane fix"
004,mocoa_tile,final,32.8,0.0,9.8,0,0,20274,4615a0e,"first GDS with scan and routing; sign-off failed on VSS drop 0.61% and unlisted unread inputs"
005,mocoa_tile,final,34.0,0.0,9.2,0,0,20288,4615a0e,"M5 straps at 1.35 um; drop 0.21% and 0.30%; SIGNOFF PASS"
006,mocoa_tile,signoff,34.0,0.0,9.2,0,0,11862,67b65cc,"whole sign-off: SIGNOFF PASS"
