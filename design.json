{
  "top": "ewc",
  "files": [
    "rtl/ewc_pkg.sv",
    "rtl/ewc.sv",
    "rtl/ewc_axi_slave.sv",
    "rtl/ewc_clock_gate.sv",
    "rtl/ewc_column_pairing.sv",
    "rtl/ewc_control.sv",
    "rtl/ewc_counters.sv",
    "rtl/ewc_crossing_divider.sv",
    "rtl/ewc_distance.sv",
    "rtl/ewc_edge_buffer.sv",
    "rtl/ewc_engines.sv",
    "rtl/ewc_flow_control.sv",
    "rtl/ewc_front.sv",
    "rtl/ewc_front_input.sv",
    "rtl/ewc_gradient_lane.sv",
    "rtl/ewc_gradient_rows.sv",
    "rtl/ewc_issue.sv",
    "rtl/ewc_map_assembly.sv",
    "rtl/ewc_pairing.sv",
    "rtl/ewc_profile_engine.sv",
    "rtl/ewc_record_fifo.sv",
    "rtl/ewc_registers.sv",
    "rtl/ewc_reset_sync.sv",
    "rtl/ewc_row_buffers.sv",
    "rtl/ewc_row_pairing.sv",
    "rtl/ewc_sram_256x16.sv",
    "rtl/ewc_sram_256x32.sv",
    "rtl/ewc_suppression.sv",
    "rtl/ewc_window_line.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.04,
      "target_ns": 7.04
    },
    {
      "port": "axi_clk",
      "period_ns": 14.08,
      "target_ns": 14.08
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ewc_tb",
    "files": [
      "tb/ewc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=noise +seed=3",
      "+test=issue",
      "+test=dense +seed=4",
      "+test=subpixel",
      "+test=settings",
      "+test=resets +seed=5",
      "+test=registers +seed=6",
      "+test=short",
      "+test=window +seed=7"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ewc_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/ewc_func.sdc",
      "constraints/ewc_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixels_per_clock",
    "claimed": 4.0
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Kazmi et al., Resource-Efficient Image Buffer Architecture for Neighborhood Processors",
      "Yu, Optimizing Data Intensive Window-based Image Processing on Reconfigurable Hardware Boards"
    ]
  }
}
