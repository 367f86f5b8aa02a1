{
  "top": "ocu_hub",
  "files": [
    "rtl/ocu_pkg.sv",
    "rtl/ocu_sync.sv",
    "rtl/ocu_reset_sync.sv",
    "rtl/ocu_sram_tag.sv",
    "rtl/ocu_sram_entry.sv",
    "rtl/ocu_sram_waiter.sv",
    "rtl/ocu_sram_park.sv",
    "rtl/ocu_sram_track.sv",
    "rtl/ocu_bank_input.sv",
    "rtl/ocu_bank_lookup.sv",
    "rtl/ocu_bank_verdict.sv",
    "rtl/ocu_bank_pending.sv",
    "rtl/ocu_bank_free_list.sv",
    "rtl/ocu_bank_waiters.sv",
    "rtl/ocu_bank_miss.sv",
    "rtl/ocu_bank_drain.sv",
    "rtl/ocu_bank_response.sv",
    "rtl/ocu_bank_change.sv",
    "rtl/ocu_bank_walk.sv",
    "rtl/ocu_bank_pipeline.sv",
    "rtl/ocu_bank.sv",
    "rtl/ocu_fetch_miss_queue.sv",
    "rtl/ocu_fetch_tracker.sv",
    "rtl/ocu_fetch_fill.sv",
    "rtl/ocu_fetch_sequencer.sv",
    "rtl/ocu_fetch_axi.sv",
    "rtl/ocu_fetch.sv",
    "rtl/ocu_hub_arbiter.sv",
    "rtl/ocu_hub_counter.sv",
    "rtl/ocu_hub_reset.sv",
    "rtl/ocu_hub_req_port.sv",
    "rtl/ocu_hub_req_xbar.sv",
    "rtl/ocu_hub_rsp_buffer.sv",
    "rtl/ocu_hub_rsp_xbar.sv",
    "rtl/ocu_hub_rsp_port.sv",
    "rtl/ocu_hub_apb_slave.sv",
    "rtl/ocu_hub_regs.sv",
    "rtl/ocu_hub.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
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
  "bench": {
    "top": "ocu_hub_tb",
    "files": [
      "tb/ocu_tb_pkg.sv",
      "tb/ocu_tb_apb.sv",
      "tb/ocu_tb_memory.sv",
      "tb/ocu_tb_requester.sv",
      "tb/ocu_tb_security.sv",
      "tb/ocu_hub_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2 +stall=50",
      "+test=drain",
      "+test=races",
      "+test=capacity",
      "+test=changes",
      "+test=errors",
      "+test=reset_hub +seed=3",
      "+test=reset_apb +seed=4",
      "+test=config",
      "+test=vectors"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/ocu_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_256x34",
    "fakeram7_64x256",
    "fakeram7_64x28",
    "ocu_bank",
    "ocu_fetch"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ocu_hub/config.mk",
    "sdc": [
      "constraints/ocu_hub_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hit_checks_per_100_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ]
}