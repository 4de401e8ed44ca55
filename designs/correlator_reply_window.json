{
  "top": "correlator",
  "files": [
    "build/reply_window/tree/rtl/correlator_pkg.sv",
    "build/reply_window/tree/rtl/sram_512x64.sv",
    "build/reply_window/tree/rtl/clock_gate.sv",
    "build/reply_window/tree/rtl/sync_cell.sv",
    "build/reply_window/tree/rtl/reset_sync.sv",
    "build/reply_window/tree/rtl/ring_node.sv",
    "build/reply_window/tree/rtl/register_port.sv",
    "build/reply_window/tree/rtl/hit_capture.sv",
    "build/reply_window/tree/rtl/row_cluster.sv",
    "build/reply_window/tree/rtl/z_merge.sv",
    "build/reply_window/tree/rtl/slot_encoder.sv",
    "build/reply_window/tree/rtl/slot_hold.sv",
    "build/reply_window/tree/rtl/correlation_array.sv",
    "build/reply_window/tree/rtl/stub_select.sv",
    "build/reply_window/tree/rtl/l1_buffer.sv",
    "build/reply_window/tree/rtl/quarter_config.sv",
    "build/reply_window/tree/rtl/quarter.sv",
    "build/reply_window/tree/rtl/crossing_timer.sv",
    "build/reply_window/tree/rtl/strip_input.sv",
    "build/reply_window/tree/rtl/broadcast.sv",
    "build/reply_window/tree/rtl/stub_merge.sv",
    "build/reply_window/tree/rtl/derandomizer.sv",
    "build/reply_window/tree/rtl/l1_readout.sv",
    "build/reply_window/tree/rtl/top_config.sv",
    "build/reply_window/tree/rtl/lockup_latch.sv",
    "build/reply_window/tree/rtl/correlator.sv"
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
      "build/reply_window/tree/tb/correlator_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/reply_window/tree/tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+case=workload +cases=build/reply_window/tree/tests/cases",
      "+case=seams +cases=build/reply_window/tree/tests/cases",
      "+case=capacity +cases=build/reply_window/tree/tests/cases",
      "+case=latency +cases=build/reply_window/tree/tests/cases",
      "+case=core_reset +cases=build/reply_window/tree/tests/cases",
      "+case=ring_reset +cases=build/reply_window/tree/tests/cases",
      "+case=sync_lanes +cases=build/reply_window/tree/tests/cases",
      "+case=test_reset +cases=build/reply_window/tree/tests/cases",
      "+case=reply_reset +cases=build/reply_window/tree/tests/cases",
      "+case=reply_window +cases=build/reply_window/tree/tests/cases"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/reply_window/tree/model/correlator_model.py",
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
