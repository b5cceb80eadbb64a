name,figure,value
mocoa_fe,bench_cycles,40933
mocoa_fe,bench_pair_pipelines,16
mocoa_fe,bench_pairs_per_cycle,15.7044
mocoa_fe,cell_area_um2,10895.4
mocoa_fe,core_area_um2,178478
mocoa_fe,die_area_um2,180359
mocoa_fe,excepted_endpoints,366
mocoa_fe,exceptions,14
mocoa_fe,hold_slack_ns,0.01012
mocoa_fe,max_delays_ns,15.7407
mocoa_fe,period_ns,0.7407
mocoa_fe,pipeline_occupancy,0.981525
mocoa_fe,power_mw,324.908
mocoa_fe,setup_slack_ns,0.033438
mocoa_fe,synth_cells,34552
mocoa_fe,timed_endpoints,69303
mocoa_fe,wire_length_um,606062
mocoa_fe_eco,bench_cycles,41906
mocoa_fe_eco,bench_pair_pipelines,16
mocoa_fe_eco,bench_pairs_per_cycle,15.7044
mocoa_fe_eco,cell_area_um2,10895.4
mocoa_fe_eco,core_area_um2,178478
mocoa_fe_eco,die_area_um2,180359
mocoa_fe_eco,excepted_endpoints,366
mocoa_fe_eco,exceptions,14
mocoa_fe_eco,hold_slack_ns,0.01012
mocoa_fe_eco,max_delays_ns,15.7407
mocoa_fe_eco,period_ns,0.7407
mocoa_fe_eco,pipeline_occupancy,0.981525
mocoa_fe_eco,power_mw,324.872
mocoa_fe_eco,setup_slack_ns,0.033438
mocoa_fe_eco,synth_cells,34552
mocoa_fe_eco,timed_endpoints,69303
mocoa_fe_eco,wire_length_um,606062
mocoa_fe_fast,bench_cycles,41322
mocoa_fe_fast,bench_pair_pipelines,16
mocoa_fe_fast,bench_pairs_per_cycle,15.7044
mocoa_fe_fast,cell_area_um2,11193.6
mocoa_fe_fast,core_area_um2,178478
mocoa_fe_fast,die_area_um2,180359
mocoa_fe_fast,excepted_endpoints,366
mocoa_fe_fast,exceptions,14
mocoa_fe_fast,hold_slack_ns,0.010053
mocoa_fe_fast,max_delays_ns,15.6667
mocoa_fe_fast,period_ns,0.6667
mocoa_fe_fast,pipeline_occupancy,0.981525
mocoa_fe_fast,power_mw,344.743
mocoa_fe_fast,setup_slack_ns,0.004479
mocoa_fe_fast,synth_cells,34605
mocoa_fe_fast,timed_endpoints,69303
mocoa_fe_fast,wire_length_um,615281
mocoa_tile,bench_cycles,25921
mocoa_tile,bench_pair_pipelines,4
mocoa_tile,bench_pairs_per_cycle,3.9195
mocoa_tile,cell_area_um2,12040.2
mocoa_tile,core_area_um2,30356.6
mocoa_tile,die_area_um2,31158.6
mocoa_tile,excepted_endpoints,0
mocoa_tile,exceptions,5
mocoa_tile,hold_slack_ns,0.010114
mocoa_tile,period_ns,0.7407
mocoa_tile,power_mw,73.0271
mocoa_tile,setup_slack_ns,0.036645
mocoa_tile,synth_cells,61492
mocoa_tile,timed_endpoints,53187
mocoa_tile,wire_length_um,401887
mocoa_tile_eco,bench_cycles,25927
mocoa_tile_eco,bench_pair_pipelines,4
mocoa_tile_eco,bench_pairs_per_cycle,3.9195
mocoa_tile_eco,cell_area_um2,12054.5
mocoa_tile_eco,core_area_um2,30356.6
mocoa_tile_eco,die_area_um2,31158.6
mocoa_tile_eco,excepted_endpoints,0
mocoa_tile_eco,exceptions,5
mocoa_tile_eco,hold_slack_ns,0.010114
mocoa_tile_eco,period_ns,0.7407
mocoa_tile_eco,power_mw,73.0366
mocoa_tile_eco,setup_slack_ns,0.036925
mocoa_tile_eco,synth_cells,61571
mocoa_tile_eco,timed_endpoints,53227
mocoa_tile_eco,wire_length_um,404423
mocoa_tile_fast,bench_cycles,25921
mocoa_tile_fast,bench_pair_pipelines,4
mocoa_tile_fast,bench_pairs_per_cycle,3.9195
mocoa_tile_fast,cell_area_um2,12039.1
mocoa_tile_fast,core_area_um2,30356.6
mocoa_tile_fast,die_area_um2,31158.6
mocoa_tile_fast,excepted_endpoints,0
mocoa_tile_fast,exceptions,5
mocoa_tile_fast,hold_slack_ns,0.010103
mocoa_tile_fast,period_ns,0.6667
mocoa_tile_fast,power_mw,77.8049
mocoa_tile_fast,setup_slack_ns,0.029522
mocoa_tile_fast,synth_cells,62476
mocoa_tile_fast,timed_endpoints,53187
mocoa_tile_fast,wire_length_um,393420
