{
  "top": "shf_tile",
  "files": [
    "rtl/shf_pkg.sv",
    "rtl/shf_clock_gate.sv",
    "rtl/shf_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "dibbler_shf_tb",
    "files": [
      "rtl/shf_pkg.sv",
      "rtl/shf_clock_gate.sv",
      "rtl/shf_sync.sv",
      "rtl/shf_reset_sync.sv",
      "rtl/shf_select_table.sv",
      "rtl/shf_select_stage.sv",
      "rtl/shf_cmd_queue.sv",
      "rtl/shf_scheduler.sv",
      "rtl/shf_rf_capture.sv",
      "rtl/shf_sram.sv",
      "rtl/shf_bank.sv",
      "rtl/shf_read_seq.sv",
      "rtl/shf_mbist.sv",
      "rtl/shf_round_prep.sv",
      "rtl/shf_convert.sv",
      "rtl/shf_operand_out.sv",
      "rtl/shf_ring_node.sv",
      "rtl/shf_config.sv",
      "rtl/shf_stall_count.sv",
      "rtl/dibbler_shf.sv",
      "tb/shf_tb_pkg.sv",
      "tb/shf_tb_regfile.sv",
      "tb/shf_tb_collector.sv",
      "tb/shf_tb_ring.sv",
      "tb/shf_tb_scoreboard.sv",
      "tb/dibbler_shf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/convert_vectors.hex"
    ],
    "seconds": 40,
    "instance": "dut.g_tile[0].u_tile",
    "plusargs": [
      "+test=workload",
      "+test=formats"
    ]
  },
  "spec": "doc/specification.rst",
  "model": null,
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/shf_tile/config.mk",
    "sdc": [
      "constraints/shf_tile.sdc"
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
