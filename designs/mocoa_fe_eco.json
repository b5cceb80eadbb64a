{
  "top": "mocoa_fe",
  "files": [
    "build/eco/src/rtl/common/clock_gate.v",
    "build/eco/src/rtl/common/ram_256x128.v",
    "build/eco/src/rtl/common/ram_256x64.v",
    "build/eco/src/rtl/common/reset_sync.v",
    "build/eco/src/rtl/common/sync_2ff.v",
    "build/eco/src/rtl/tile/csa_tree.v",
    "build/eco/src/rtl/tile/mocoa_tile.v",
    "build/eco/src/rtl/tile/mul_add_pipe.v",
    "build/eco/src/rtl/tile/pair_accum.v",
    "build/eco/src/rtl/tile/pair_issue.v",
    "build/eco/src/rtl/tile/pair_pipe.v",
    "build/eco/src/rtl/tile/square_sum_pipe.v",
    "build/eco/src/rtl/tile/tile_cfg.v",
    "build/eco/src/rtl/tile/tile_drain.v",
    "build/eco/src/rtl/top/cfg_master.v",
    "build/eco/src/rtl/top/distributor.v",
    "build/eco/src/rtl/top/embed_unit.v",
    "build/eco/src/rtl/top/force_merge.v",
    "build/eco/src/rtl/top/halo_stage.v",
    "build/eco/src/rtl/top/link_rx.v",
    "build/eco/src/rtl/top/merge_lane.v",
    "build/eco/src/rtl/top/mocoa_fe.v",
    "build/eco/src/rtl/top/pass_sched.v",
    "build/eco/src/rtl/top/ring_if.v",
    "build/eco/src/rtl/top/ring_port.v",
    "build/eco/src/rtl/top/rr_arbiter.v",
    "build/eco/src/rtl/top/slow_cache.v",
    "build/eco/src/rtl/top/tile_port.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.7407,
      "target_ns": 0.7407
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mocoa_fe_tb",
    "files": [
      "build/eco/src/tb/rtl_watch.sv",
      "build/eco/src/tb/mocoa_fe_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +revision=1 +cases=build/eco/src/tests/cases/revision1",
      "+test=backpressure +seed=2 +revision=1 +cases=build/eco/src/tests/cases/revision1",
      "+test=credits +seed=3 +revision=1 +cases=build/eco/src/tests/cases/revision1",
      "+test=ring +seed=4 +first=thresholds +revision=1 +cases=build/eco/src/tests/cases/revision1",
      "+test=reset_clk +seed=5 +then=density_occupancy +then_seed=13 +revision=1 +cases=build/eco/src/tests/cases/revision1",
      "+test=reset_short +seed=6 +then=reset_ring +then_seed=6 +revision=1 +cases=build/eco/src/tests/cases/revision1",
      "+test=reset_min +seed=7 +verilator+rand+reset+2 +verilator+seed+7 +revision=1 +cases=build/eco/src/tests/cases/revision1",
      "+test=near_after_reset +seed=8 +verilator+rand+reset+2 +verilator+seed+8 +first=thresholds +revision=1 +cases=build/eco/src/tests/cases/revision1",
      "+test=reset_short +seed=21 +then=backpressure +case=engine_random +then_seed=9 +revision=1 +cases=build/eco/src/tests/cases/revision1",
      "+test=reset_short +seed=26 +then=ring_header +then_seed=10 +revision=1 +cases=build/eco/src/tests/cases/revision1",
      "+test=reset_short +seed=11 +revision=1 +cases=build/eco/src/tests/cases/revision1",
      "+test=test_mode +seed=12 +revision=1 +cases=build/eco/src/tests/cases/revision1"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco/src/model/mocoa_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "mocoa_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/mocoa_fe/setup.tcl",
    "sdc": [
      "constraints/mocoa_fe.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
