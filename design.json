{
  "top": "dibbler_shf",
  "files": [
    "rtl/shf_pkg.sv",
    "rtl/shf_clock_gate.sv",
    "rtl/shf_sync.sv",
    "rtl/shf_reset_sync.sv",
    "rtl/shf_tile.sv",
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
    "rtl/dibbler_shf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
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
    "top": "dibbler_shf_tb",
    "files": [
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
    "plusargs": [
      "+test=workload",
      "+test=formats",
      "+test=grants",
      "+test=credits",
      "+test=staging_full",
      "+test=bist +sram_fault_macro=g_bank[6].u_bank.u_sram_1 +sram_fault_kind=fall0 +sram_fault_addr=17 +sram_fault_victim=40 +sram_fault_bit=201",
      "+test=bist +sram_stuck_bit=37",
      "+test=bist_traffic",
      "+test=ring",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=resets +verilator+rand+reset+2 +verilator+seed+5"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/shf_model.py",
  "macros": [
    "fakeram7_64x256",
    "shf_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dibbler_shf/config.mk",
    "sdc": [
      "constraints/dibbler_shf.sdc"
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
