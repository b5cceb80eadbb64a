{
  "top": "mocoa_tile",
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
    "build/eco/src/rtl/tile/tile_drain.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.7407,
      "target_ns": 0.7407
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "mocoa_tile_tb",
    "files": [
      "build/eco/src/tb/rtl_watch.sv",
      "build/eco/src/tb/mocoa_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +revision=1 +cases=build/eco/src/tests/cases/revision1",
      "+test=backpressure +seed=2 +revision=1 +cases=build/eco/src/tests/cases/revision1",
      "+test=cfg +seed=3 +revision=1 +cases=build/eco/src/tests/cases/revision1",
      "+test=short +seed=4 +revision=1 +cases=build/eco/src/tests/cases/revision1",
      "+test=short +seed=5 +verilator+rand+reset+2 +verilator+seed+5 +revision=1 +cases=build/eco/src/tests/cases/revision1",
      "+test=short +case=tile_random +seed=6 +revision=1 +cases=build/eco/src/tests/cases/revision1",
      "+test=backpressure +case=tile_random +seed=7 +revision=1 +cases=build/eco/src/tests/cases/revision1",
      "+test=short +case=tile_multiplier +seed=8 +revision=1 +cases=build/eco/src/tests/cases/revision1",
      "+test=thresholds +seed=11 +revision=1 +cases=build/eco/src/tests/cases/revision1",
      "+test=thresholds +seed=12 +verilator+rand+reset+2 +verilator+seed+12 +revision=1 +cases=build/eco/src/tests/cases/revision1"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco/src/model/mocoa_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/mocoa_tile/setup.tcl",
    "sdc": [
      "constraints/mocoa_tile.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
