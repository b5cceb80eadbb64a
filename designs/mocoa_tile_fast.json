{
  "top": "mocoa_tile",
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
    "rtl/tile/tile_drain.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.6667,
      "target_ns": 0.6667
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
      "tb/rtl_watch.sv",
      "tb/mocoa_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=2",
      "+test=cfg +seed=3",
      "+test=short +seed=4",
      "+test=short +seed=5 +verilator+rand+reset+2 +verilator+seed+5",
      "+test=short +case=tile_random +seed=6",
      "+test=backpressure +case=tile_random +seed=7",
      "+test=short +case=tile_multiplier +seed=8"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/mocoa_model.py",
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
