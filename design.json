{
  "top": "pollock_pfe",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/sram_256x64.sv",
    "rtl/occ.sv",
    "rtl/ingress.sv",
    "rtl/beat_fifo.sv",
    "rtl/drop_counter.sv",
    "rtl/beat_reader.sv",
    "rtl/beat_input.sv",
    "rtl/ngram_hash.sv",
    "rtl/lookup_issue.sv",
    "rtl/request_store.sv",
    "rtl/bank_pick.sv",
    "rtl/table_bank.sv",
    "rtl/table_access.sv",
    "rtl/reorder_buffer.sv",
    "rtl/conflict_window.sv",
    "rtl/candidate_builder.sv",
    "rtl/candidate_queue.sv",
    "rtl/handoff.sv",
    "rtl/candidate_output.sv",
    "rtl/reg_bridge.sv",
    "rtl/reg_file.sv",
    "rtl/pollock_pfe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "pclk",
      "period_ns": 0.853333,
      "target_ns": 0.853333
    },
    {
      "port": "lclk",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "rclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "tclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "prst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "lrst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rrst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pollock_pfe_tb",
    "files": [
      "tb/pfe_tb_pkg.sv",
      "tb/pfe_ingress_driver.sv",
      "tb/pfe_handoff_receiver.sv",
      "tb/pfe_register_master.sv",
      "tb/pollock_pfe_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=latency +seed=2",
      "+test=edges +seed=3",
      "+test=loss +seed=4",
      "+test=registers +seed=5",
      "+test=queue +seed=6",
      "+test=resets +seed=7",
      "+test=sweep +seed=8",
      "+test=modes +seed=9"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/pfe_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pclk_per_beat",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
