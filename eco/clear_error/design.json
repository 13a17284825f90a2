{
  "top": "tarifa_rf",
  "files": [
    "build/eco/clear_error/rtl/rf_clock_gate.sv",
    "build/eco/clear_error/rtl/rf_sram.sv",
    "build/eco/clear_error/rtl/rf_bank_flags.sv",
    "build/eco/clear_error/rtl/rf_bank_reader.sv",
    "build/eco/clear_error/rtl/rf_bank_rowbuf.sv",
    "build/eco/clear_error/rtl/rf_bank_port.sv",
    "build/eco/clear_error/rtl/rf_bank_writer.sv",
    "build/eco/clear_error/rtl/rf_bank_memory.sv",
    "build/eco/clear_error/rtl/rf_bank.sv",
    "build/eco/clear_error/rtl/rf_sync.sv",
    "build/eco/clear_error/rtl/rf_clock_mux.sv",
    "build/eco/clear_error/rtl/rf_reset.sv",
    "build/eco/clear_error/rtl/rf_config.sv",
    "build/eco/clear_error/rtl/rf_dest_queue.sv",
    "build/eco/clear_error/rtl/rf_issue.sv",
    "build/eco/clear_error/rtl/rf_writeback.sv",
    "build/eco/clear_error/rtl/rf_crossbar_merge.sv",
    "build/eco/clear_error/rtl/rf_crossbar.sv",
    "build/eco/clear_error/rtl/tarifa_rf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "tarifa_rf_tb",
    "files": [
      "build/eco/clear_error/tb/tarifa_rf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/clear_error/vectors"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +vectors=tests/cases/clear_error/vectors",
      "+test=conflict +vectors=tests/cases/clear_error/vectors",
      "+test=uniform +vectors=tests/cases/clear_error/vectors",
      "+test=mask +vectors=tests/cases/clear_error/vectors",
      "+test=config +vectors=tests/cases/clear_error/vectors",
      "+test=hazard +vectors=tests/cases/clear_error/vectors",
      "+test=queue +vectors=tests/cases/clear_error/vectors",
      "+test=error +vectors=tests/cases/clear_error/vectors",
      "+test=reset +vectors=tests/cases/clear_error/vectors",
      "+test=scan +vectors=tests/cases/clear_error/vectors",
      "+test=random1 +vectors=tests/cases/clear_error/vectors",
      "+test=random2 +vectors=tests/cases/clear_error/vectors"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "build/eco/clear_error/model/tarifa_rf_model.py",
  "macros": [
    "fakeram7_256x32",
    "rf_bank"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/tarifa_rf.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_instruction",
    "claimed": 8.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
