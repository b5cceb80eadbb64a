run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,commit,note
001,mocoa_tile,place,32.2,0.0,,,,18203,52456f8,"first full-size placement, PAIR_PIPES 4, 61,500 instances; hold not timed before the clock tree"
002,mocoa_fe,place,-11.5,-36.4,,,,,52456f8,"first full-size placement; tiles as a placed abstract without timing, so paths through the tiles are not timed"
