{
  "top": "rfu_frontend",
  "files": [
    "build/eco/sram_gating/src/rtl/rfu_pkg.sv",
    "build/eco/sram_gating/src/rtl/rfu_bank.sv",
    "build/eco/sram_gating/src/rtl/rfu_bank_ages.sv",
    "build/eco/sram_gating/src/rtl/rfu_bank_liveness.sv",
    "build/eco/sram_gating/src/rtl/rfu_bank_regs.sv",
    "build/eco/sram_gating/src/rtl/rfu_bank_update.sv",
    "build/eco/sram_gating/src/rtl/rfu_bucket_ram.sv",
    "build/eco/sram_gating/src/rtl/rfu_clock_gate.sv",
    "build/eco/sram_gating/src/rtl/rfu_crc32.sv",
    "build/eco/sram_gating/src/rtl/rfu_frontend.sv",
    "build/eco/sram_gating/src/rtl/rfu_frontend_config.sv",
    "build/eco/sram_gating/src/rtl/rfu_frontend_destinations.sv",
    "build/eco/sram_gating/src/rtl/rfu_frontend_output.sv",
    "build/eco/sram_gating/src/rtl/rfu_frontend_registers.sv",
    "build/eco/sram_gating/src/rtl/rfu_list_ram.sv",
    "build/eco/sram_gating/src/rtl/rfu_member_ram.sv",
    "build/eco/sram_gating/src/rtl/rfu_reset_pipe.sv",
    "build/eco/sram_gating/src/rtl/rfu_secded_decode.sv",
    "build/eco/sram_gating/src/rtl/rfu_secded_encode.sv",
    "build/eco/sram_gating/src/rtl/rfu_top.sv",
    "build/eco/sram_gating/src/rtl/rfu_top_crossbar.sv",
    "build/eco/sram_gating/src/rtl/rfu_top_delay_line.sv",
    "build/eco/sram_gating/src/rtl/rfu_top_registers.sv",
    "build/eco/sram_gating/src/rtl/rfu_top_request.sv",
    "build/eco/sram_gating/src/rtl/rfu_top_response.sv",
    "build/eco/sram_gating/src/rtl/rfu_top_result.sv",
    "build/eco/sram_gating/src/rtl/models/fakeram_256x128.sv",
    "build/eco/sram_gating/src/rtl/models/fakeram_256x64.sv",
    "build/eco/sram_gating/src/rtl/models/fakeregfile_128x64.sv",
    "build/eco/sram_gating/src/rtl/models/fakeregfile_64x64.sv"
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
    "top": "rfu_tb",
    "files": [
      "build/eco/sram_gating/src/tb/rfu_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/error_source/src/tests/cases/workload.hex",
      "build/eco/error_source/src/tests/cases/bucket_forwarding.hex",
      "build/eco/error_source/src/tests/cases/drain_interval.hex",
      "build/eco/error_source/src/tests/cases/ecc_inject.hex",
      "build/eco/error_source/src/tests/cases/config_tables.hex",
      "build/eco/error_source/src/tests/cases/reset_mid_traffic.hex",
      "build/eco/error_source/src/tests/cases/reset_random_start.hex",
      "build/eco/error_source/src/tests/cases/set_pending_age.hex",
      "build/eco/error_source/src/tests/cases/bucket_ages.hex",
      "build/eco/error_source/src/tests/cases/bucket_age_steps.hex",
      "build/eco/error_source/src/tests/cases/random_mixed.hex",
      "build/eco/error_source/src/tests/cases/pipeline_sequences.hex"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=bucket_forwarding",
      "+test=drain_interval",
      "+test=ecc_inject",
      "+test=config_tables",
      "+test=reset_mid_traffic",
      "+test=reset_random_start +verilator+rand+reset+2 +verilator+seed+7",
      "+test=set_pending_age",
      "+test=bucket_ages",
      "+test=bucket_age_steps",
      "+test=random_mixed",
      "+test=pipeline_sequences"
    ],
    "instance": "dut.u_frontend"
  },
  "spec": "doc/interface.rst",
  "model": "model/rfu_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": null,
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
