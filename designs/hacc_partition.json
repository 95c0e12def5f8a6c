{
  "top": "hacc_partition",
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
    "rtl/hacc_partition.sv"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "hacc_tb",
    "files": [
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
      "rtl/hacc.sv",
      "tb/hacc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_partition0",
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
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "flow": {
    "config": "flow/hacc_partition/config.mk",
    "sdc": [
      "constraints/hacc_partition.func.sdc"
    ]
  },
  "goal": {
    "figure": "utilisation_pct",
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
