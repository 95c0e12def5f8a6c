{
  "top": "hacc",
  "files": [
    "rtl/hacc_sync.sv",
    "rtl/hacc_clock_gate.sv",
    "rtl/hacc_sram_512x64.sv",
    "rtl/hacc_bist_march.sv",
    "rtl/hacc_part_bist.sv",
    "rtl/hacc_part_port.sv",
    "rtl/hacc_part_lane.sv",
    "rtl/hacc_part_datapath.sv",
    "rtl/hacc_part_bank.sv",
    "rtl/hacc_partition.sv",
    "rtl/hacc_sram_256x64.sv",
    "rtl/hacc_sram_64x64.sv",
    "rtl/hacc_reset_sync.sv",
    "rtl/hacc_sync_plain.sv",
    "rtl/hacc_clock_reset.sv",
    "rtl/hacc_ahb_slave.sv",
    "rtl/hacc_bridge_core.sv",
    "rtl/hacc_regs.sv",
    "rtl/hacc_intensity_in.sv",
    "rtl/hacc_frame_store.sv",
    "rtl/hacc_window.sv",
    "rtl/hacc_sad_element.sv",
    "rtl/hacc_sad_array.sv",
    "rtl/hacc_match_control.sv",
    "rtl/hacc_set_control.sv",
    "rtl/hacc_matcher.sv",
    "rtl/hacc_motion_store.sv",
    "rtl/hacc_sequencer.sv",
    "rtl/hacc_bist.sv",
    "rtl/hacc.sv"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hacc_tb",
    "files": [
      "tb/hacc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=matching",
      "+test=idle",
      "+test=bist",
      "+test=resets",
      "+test=first",
      "+test=late",
      "+test=beats",
      "+test=intensity",
      "+test=control",
      "+test=arith,faults",
      "+test=vectors"
    ]
  },
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "hacc_partition"
  ],
  "flow": {
    "config": "flow/hacc/config.mk",
    "sdc": [
      "constraints/hacc.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_frame_cycles",
    "claimed": null
  },
  "inc": [],
  "spec": "doc/plan.rst",
  "model": "model/hacc_model.py",
  "platform": "ihp-sg13g2",
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
