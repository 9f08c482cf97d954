{
  "top": "belay_ssd",
  "files": [
    "build/eco/sram_gating/rtl/clock_gate.sv",
    "build/eco/sram_gating/rtl/sync_2ff.sv",
    "build/eco/sram_gating/rtl/reset_sync.sv",
    "build/eco/sram_gating/rtl/sram_256x64.sv",
    "build/eco/sram_gating/rtl/symbol_bus_pipe.sv",
    "build/eco/sram_gating/rtl/tone_ingest.sv",
    "build/eco/sram_gating/rtl/tone_banks.sv",
    "build/eco/sram_gating/rtl/estimate_port.sv",
    "build/eco/sram_gating/rtl/apb_registers.sv",
    "build/eco/sram_gating/rtl/sss_generator.sv",
    "build/eco/sram_gating/rtl/correlator_lane.sv",
    "build/eco/sram_gating/rtl/correlator_array.sv",
    "build/eco/sram_gating/rtl/decision_unit.sv",
    "build/eco/sram_gating/rtl/gold_generator.sv",
    "build/eco/sram_gating/rtl/carry_save_tree.sv",
    "build/eco/sram_gating/rtl/complex_mac.sv",
    "build/eco/sram_gating/rtl/dmrs_estimator.sv",
    "build/eco/sram_gating/rtl/job_sequencer.sv",
    "build/eco/sram_gating/rtl/belay_ssd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9042,
      "target_ns": 0.9042
    },
    {
      "port": "pclk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "belay_ssd_tb",
    "files": [
      "tb/belay_ssd_tb_pkg.sv",
      "tb/handshake_monitor.sv",
      "tb/symbol_bus_checker.sv",
      "tb/reset_tracker.sv",
      "tb/apb_master.sv",
      "tb/belay_ssd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=one_antenna",
      "+test=idle",
      "+test=lte",
      "+test=dmrs",
      "+test=edges",
      "+test=errors",
      "+test=apb",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=backpressure",
      "+test=backpressure +case=dmrs"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/belay_ssd_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "eco/sram_gating.mk",
    "sdc": [
      "constraints/belay_ssd_func.sdc",
      "constraints/belay_ssd_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_occasion_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
