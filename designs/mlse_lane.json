{
  "top": "mlse_lane",
  "files": [
    "rtl/mlse_pkg.sv",
    "rtl/mlse_clock_gate.sv",
    "rtl/mlse_min4.sv",
    "rtl/mlse_lookahead_adder.sv",
    "rtl/mlse_branch_metrics.sv",
    "rtl/mlse_acs_stage.sv",
    "rtl/mlse_trellis.sv",
    "rtl/mlse_csa_tree.sv",
    "rtl/mlse_ffe_position.sv",
    "rtl/mlse_ffe.sv",
    "rtl/mlse_targets.sv",
    "rtl/mlse_slicer.sv",
    "rtl/mlse_decision.sv",
    "rtl/mlse_tile.sv",
    "rtl/mlse_sync.sv",
    "rtl/mlse_reset_sync.sv",
    "rtl/mlse_input.sv",
    "rtl/mlse_overlap.sv",
    "rtl/mlse_lms.sv",
    "rtl/mlse_lane_control.sv",
    "rtl/mlse_fabric.sv",
    "rtl/mlse_output.sv",
    "rtl/mlse_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "lane_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "fabric_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "lane_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mlse_lane_tb",
    "files": [
      "tb/mlse_lane_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=dropout +gaps=1 +seed=7",
      "+test=adapt",
      "+test=adapt +gaps=1 +seed=3",
      "+test=saturate",
      "+test=ahb",
      "+test=lane_reset",
      "+test=fabric_reset",
      "+test=both_reset",
      "+test=random_samples",
      "+test=ties",
      "+test=tile_boundary"
    ]
  },
  "macros": [
    "mlse_tile"
  ],
  "flow": {
    "config": "flow/config/mlse_lane.tcl",
    "sdc": [
      "constraints/mlse_lane.sdc"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/lane_model.py",
  "platform": "asap7",
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
