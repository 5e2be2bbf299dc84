{
  "top": "rap",
  "files": [
    "rtl/rap_sync.sv",
    "rtl/rap_reset_sync.sv",
    "rtl/rap_clock_gate.sv",
    "rtl/rap_sram_256x32.sv",
    "rtl/rap_sram_512x32.sv",
    "rtl/rap_quantizer.sv",
    "rtl/rap_crc32.sv",
    "rtl/rap_ingest.sv",
    "rtl/rap_well_pipe.sv",
    "rtl/rap_completion_queue.sv",
    "rtl/rap_bank_switch.sv",
    "rtl/rap_allocator.sv",
    "rtl/rap_link_port.sv",
    "rtl/rap_drainer.sv",
    "rtl/rap_packer.sv",
    "rtl/rap_regs.sv",
    "rtl/rap.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "reg_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rap_tb",
    "files": [
      "tb/rap_tb_pkg.sv",
      "tb/rap_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=host_stall",
      "+test=same_well",
      "+test=exhaust",
      "+test=short_reads",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=reset_both",
      "+test=registers",
      "+test=flush",
      "+test=envelope",
      "+test=directed +cases=all_four_lanes,flush_open_segments,pages_close_behind_writes,pages_quiet_lane_sweep,pages_recycle,pipeline_held_update,quantizer_corners,same_well_back_to_back"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/rap_model.py",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/rap_func.sdc"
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
