{
  "top": "aqp",
  "files": [
    "rtl/aqp_sync.sv",
    "rtl/aqp_clock_gate.sv",
    "rtl/aqp_bank.sv",
    "rtl/aqp_lane_compressor.sv",
    "rtl/aqp_lane_multiplier.sv",
    "rtl/aqp_lane_merge.sv",
    "rtl/aqp_lane.sv",
    "rtl/aqp_input.sv",
    "rtl/aqp_prop_out.sv",
    "rtl/aqp_mapper_position.sv",
    "rtl/aqp_mapper_output.sv",
    "rtl/aqp_mapper.sv",
    "rtl/aqp_ring.sv",
    "rtl/aqp_config.sv",
    "rtl/aqp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8417,
      "target_ns": 0.8417
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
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
    "top": "aqp_tb",
    "files": [
      "tb/aqp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=unipred",
      "+test=backpressure +seed=1",
      "+test=backpressure +seed=2",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=ring_config",
      "+test=edges",
      "+test=mapper",
      "+test=multiref",
      "+test=forwarding",
      "+test=small"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/aqp_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/aqp_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lane_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}