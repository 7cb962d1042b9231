{
  "top": "rfu_bank",
  "files": [
    "rtl/rfu_pkg.sv",
    "rtl/rfu_bank.sv",
    "rtl/rfu_bank_ages.sv",
    "rtl/rfu_bank_liveness.sv",
    "rtl/rfu_bank_regs.sv",
    "rtl/rfu_bank_update.sv",
    "rtl/rfu_bucket_ram.sv",
    "rtl/rfu_clock_gate.sv",
    "rtl/rfu_crc32.sv",
    "rtl/rfu_frontend.sv",
    "rtl/rfu_frontend_config.sv",
    "rtl/rfu_frontend_destinations.sv",
    "rtl/rfu_frontend_output.sv",
    "rtl/rfu_frontend_registers.sv",
    "rtl/rfu_list_ram.sv",
    "rtl/rfu_member_ram.sv",
    "rtl/rfu_reset_pipe.sv",
    "rtl/rfu_secded_decode.sv",
    "rtl/rfu_secded_encode.sv",
    "rtl/rfu_top.sv",
    "rtl/rfu_top_crossbar.sv",
    "rtl/rfu_top_delay_line.sv",
    "rtl/rfu_top_registers.sv",
    "rtl/rfu_top_request.sv",
    "rtl/rfu_top_response.sv",
    "rtl/rfu_top_result.sv",
    "rtl/models/fakeram_256x128.sv",
    "rtl/models/fakeram_256x64.sv",
    "rtl/models/fakeregfile_128x64.sv",
    "rtl/models/fakeregfile_64x64.sv"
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
      "tb/rfu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/workload.hex",
      "tests/cases/bucket_forwarding.hex",
      "tests/cases/drain_interval.hex",
      "tests/cases/ecc_inject.hex",
      "tests/cases/config_tables.hex",
      "tests/cases/reset_mid_traffic.hex",
      "tests/cases/reset_random_start.hex",
      "tests/cases/set_pending_age.hex",
      "tests/cases/bucket_ages.hex",
      "tests/cases/bucket_age_steps.hex",
      "tests/cases/random_mixed.hex",
      "tests/cases/pipeline_sequences.hex"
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
    "instance": "dut.u_bank0"
  },
  "spec": "doc/interface.rst",
  "model": "model/rfu_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x64"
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
