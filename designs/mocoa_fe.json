{
  "top": "mocoa_fe",
  "files": [
    "rtl/common/clock_gate.v",
    "rtl/common/ram_256x128.v",
    "rtl/common/ram_256x64.v",
    "rtl/common/reset_sync.v",
    "rtl/common/sync_2ff.v",
    "rtl/tile/csa_tree.v",
    "rtl/tile/mocoa_tile.v",
    "rtl/tile/mul_add_pipe.v",
    "rtl/tile/pair_accum.v",
    "rtl/tile/pair_issue.v",
    "rtl/tile/pair_pipe.v",
    "rtl/tile/square_sum_pipe.v",
    "rtl/tile/tile_cfg.v",
    "rtl/tile/tile_drain.v",
    "rtl/top/cfg_master.v",
    "rtl/top/distributor.v",
    "rtl/top/embed_unit.v",
    "rtl/top/force_merge.v",
    "rtl/top/halo_stage.v",
    "rtl/top/link_rx.v",
    "rtl/top/merge_lane.v",
    "rtl/top/mocoa_fe.v",
    "rtl/top/pass_sched.v",
    "rtl/top/ring_if.v",
    "rtl/top/ring_port.v",
    "rtl/top/rr_arbiter.v",
    "rtl/top/slow_cache.v",
    "rtl/top/tile_port.v"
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
      "tb/rtl_watch.sv",
      "tb/mocoa_fe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=2",
      "+test=credits +seed=3",
      "+test=ring +seed=4",
      "+test=reset_clk +seed=5 +then=density_occupancy +then_seed=13",
      "+test=reset_short +seed=6 +then=reset_ring +then_seed=6",
      "+test=reset_min +seed=7 +verilator+rand+reset+2 +verilator+seed+7",
      "+test=near_after_reset +seed=8 +verilator+rand+reset+2 +verilator+seed+8",
      "+test=reset_short +seed=21 +then=backpressure +case=engine_random +then_seed=9",
      "+test=reset_short +seed=26 +then=ring_header +then_seed=10",
      "+test=reset_short +seed=11",
      "+test=test_mode +seed=12"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/mocoa_model.py",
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
