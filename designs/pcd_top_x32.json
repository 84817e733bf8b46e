{
  "top": "pcd_top_x32",
  "files": [
    "rtl/pcd_activation.sv",
    "rtl/pcd_activation_buffer.sv",
    "rtl/pcd_adder_tree.sv",
    "rtl/pcd_ahb_sub.sv",
    "rtl/pcd_array_sequencer.sv",
    "rtl/pcd_byte_shifter.sv",
    "rtl/pcd_cand_list.sv",
    "rtl/pcd_clock_gate.sv",
    "rtl/pcd_compute.sv",
    "rtl/pcd_control.sv",
    "rtl/pcd_decimator.sv",
    "rtl/pcd_det_out.sv",
    "rtl/pcd_dot_array.sv",
    "rtl/pcd_frontend.sv",
    "rtl/pcd_gather.sv",
    "rtl/pcd_gather_lane.sv",
    "rtl/pcd_input_port.sv",
    "rtl/pcd_lane.sv",
    "rtl/pcd_reg_core.sv",
    "rtl/pcd_reset_pipe.sv",
    "rtl/pcd_reset_sync.sv",
    "rtl/pcd_row_store.sv",
    "rtl/pcd_scheduler.sv",
    "rtl/pcd_score_compare.sv",
    "rtl/pcd_sram_256x256.sv",
    "rtl/pcd_sram_256x32.sv",
    "rtl/pcd_sync_bit.sv",
    "rtl/pcd_weight_store.sv",
    "rtl/pcd_window_reg.sv",
    "rtl/x32/pcd_top_x32.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "pcd_tb",
    "files": [
      "tb/*.sv"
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
      "+test=ordering",
      "+test=burst",
      "+test=malformed",
      "+test=control",
      "+test=core_reset",
      "+test=ahb_reset",
      "+test=both_resets +seed=3",
      "+test=protocol",
      "+test=tall"
    ],
    "defines": {
      "PCD_DUT": "pcd_top_x32",
      "PCD_LANES": 32
    }
  },
  "spec": "doc/specification.rst",
  "model": "model/pcd_model.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/pcd_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "cycles_per_kpixel",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
