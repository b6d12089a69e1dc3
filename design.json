{
  "top": "scmb",
  "files": [
    "rtl/scmb_pkg.sv",
    "rtl/scmb_sync.sv",
    "rtl/scmb_reset_sync.sv",
    "rtl/scmb_clock_gate.sv",
    "rtl/scmb_sram_256x64.sv",
    "rtl/scmb_through_bus.sv",
    "rtl/scmb_ring_node.sv",
    "rtl/scmb_config_cdc.sv",
    "rtl/scmb_ingress.sv",
    "rtl/scmb_coreset_buffer.sv",
    "rtl/scmb_gather.sv",
    "rtl/scmb_scheduler.sv",
    "rtl/scmb_crossbar.sv",
    "rtl/scmb_lane.sv",
    "rtl/scmb_hyp_table.sv",
    "rtl/scmb_release.sv",
    "rtl/scmb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.678168,
      "target_ns": 0.678168
    },
    {
      "port": "ring_clk",
      "period_ns": 16.276,
      "target_ns": 16.276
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
    "top": "scmb_tb",
    "files": [
      "tb/scmb_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+case=workload +test=play",
      "+case=workload +test=play +eq_rate=50 +dec_rate=50 +seed=2",
      "+case=pruning +test=play",
      "+case=al1 +test=play +eq_rate=80 +dec_rate=60 +seed=3",
      "+case=reconfig +test=play",
      "+case=hold1 +test=play +cuts=0",
      "+case=hold2 +test=play +cuts=1",
      "+case=reset +test=core_reset",
      "+case=reset +test=ring_reset",
      "+case=reset +test=min_reset +seed=5",
      "+case=reset +alt=reconfig +test=sweep",
      "+case=commit_live +test=play"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/scmb_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func/scmb.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}