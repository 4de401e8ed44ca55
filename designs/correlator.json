{
  "top": "correlator",
  "files": [
    "rtl/correlator_pkg.sv",
    "rtl/sram_512x64.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/ring_node.sv",
    "rtl/register_port.sv",
    "rtl/hit_capture.sv",
    "rtl/row_cluster.sv",
    "rtl/z_merge.sv",
    "rtl/slot_encoder.sv",
    "rtl/slot_hold.sv",
    "rtl/correlation_array.sv",
    "rtl/stub_select.sv",
    "rtl/l1_buffer.sv",
    "rtl/quarter_config.sv",
    "rtl/quarter.sv",
    "rtl/crossing_timer.sv",
    "rtl/strip_input.sv",
    "rtl/broadcast.sv",
    "rtl/stub_merge.sv",
    "rtl/derandomizer.sv",
    "rtl/l1_readout.sv",
    "rtl/top_config.sv",
    "rtl/lockup_latch.sv",
    "rtl/correlator.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "ring_clk",
      "period_ns": 100.0,
      "target_ns": 100.0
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
    "top": "correlator_tb",
    "files": [
      "tb/correlator_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+case=workload",
      "+case=seams",
      "+case=capacity",
      "+case=latency",
      "+case=core_reset",
      "+case=ring_reset",
      "+case=sync_lanes",
      "+case=test_reset",
      "+case=reply_reset",
      "+case=reply_window",
      "+case=sync_l1",
      "+case=sync_random"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/correlator_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "quarter"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/correlator/config.mk",
    "sdc": [
      "constraints/correlator_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
