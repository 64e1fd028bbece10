{
  "top": "ferret_upper",
  "files": [
    "rtl/ferret_pkg.sv",
    "rtl/ferret_sram_256x34.sv",
    "rtl/ferret_sram_256x256.sv",
    "rtl/ferret_mbist.sv",
    "rtl/ferret_link_bank.sv",
    "rtl/ferret_cursor_bank.sv",
    "rtl/ferret_upper.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "upper_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "ferret_tb",
    "files": [
      "rtl/ferret_sync.sv",
      "rtl/ferret_clock_gate.sv",
      "rtl/ferret_iso_clamp.sv",
      "rtl/ferret_power_ctrl.sv",
      "rtl/ferret_ingress.sv",
      "rtl/ferret_doorbell.sv",
      "rtl/ferret_tenant_lists.sv",
      "rtl/ferret_wrr.sv",
      "rtl/ferret_visit.sv",
      "rtl/ferret_splitter.sv",
      "rtl/ferret_dma_tx.sv",
      "rtl/ferret_status_tx.sv",
      "rtl/ferret_drs.sv",
      "tb/models/fakeram7_256x34.sv",
      "tb/models/fakeram7_256x256.sv",
      "model/ferret_model.sv",
      "tb/ferret_dma_engine.sv",
      "tb/ferret_regulator.sv",
      "tb/ferret_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_upper",
    "plusargs": [
      "+test=workload",
      "+test=visit_rate",
      "+test=latency",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=config",
      "+test=boundary",
      "+test=power",
      "+test=resets",
      "+test=mbist",
      "+test=mbist_fault +sram_fault=L6,90,17,1",
      "+test=hazards"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/ferret_model.sv",
  "macros": [
    "fakeram7_256x34",
    "fakeram7_256x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/upper/config.mk",
    "sdc": [
      "constraints/ferret_upper.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_req_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
