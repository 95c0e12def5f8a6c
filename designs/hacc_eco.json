{
  "top": "hacc",
  "files": [
    "build/eco/src/rtl/hacc_sync.sv",
    "build/eco/src/rtl/hacc_clock_gate.sv",
    "build/eco/src/rtl/hacc_sram_512x64.sv",
    "build/eco/src/rtl/hacc_bist_march.sv",
    "build/eco/src/rtl/hacc_part_bist.sv",
    "build/eco/src/rtl/hacc_part_port.sv",
    "build/eco/src/rtl/hacc_part_lane.sv",
    "build/eco/src/rtl/hacc_part_datapath.sv",
    "build/eco/src/rtl/hacc_part_bank.sv",
    "build/eco/src/rtl/hacc_partition.sv",
    "build/eco/src/rtl/hacc_sram_256x64.sv",
    "build/eco/src/rtl/hacc_sram_64x64.sv",
    "build/eco/src/rtl/hacc_reset_sync.sv",
    "build/eco/src/rtl/hacc_clock_reset.sv",
    "build/eco/src/rtl/hacc_ahb_slave.sv",
    "build/eco/src/rtl/hacc_bridge_core.sv",
    "build/eco/src/rtl/hacc_regs.sv",
    "build/eco/src/rtl/hacc_intensity_in.sv",
    "build/eco/src/rtl/hacc_frame_store.sv",
    "build/eco/src/rtl/hacc_window.sv",
    "build/eco/src/rtl/hacc_sad_element.sv",
    "build/eco/src/rtl/hacc_sad_array.sv",
    "build/eco/src/rtl/hacc_match_control.sv",
    "build/eco/src/rtl/hacc_set_control.sv",
    "build/eco/src/rtl/hacc_matcher.sv",
    "build/eco/src/rtl/hacc_motion_store.sv",
    "build/eco/src/rtl/hacc_sequencer.sv",
    "build/eco/src/rtl/hacc_bist.sv",
    "build/eco/src/rtl/hacc.sv"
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
      "build/eco/src/tb/hacc_tb.sv"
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
      "+test=arith",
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
  "model": "build/eco/src/model/hacc_model.py",
  "platform": "ihp-sg13g2",
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
