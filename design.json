{
  "top": "msd",
  "files": [
    "rtl/msd_pkg.sv",
    "rtl/msd_sync.sv",
    "rtl/msd_reset_sync.sv",
    "rtl/msd_icg.sv",
    "rtl/msd_rf_128x64.sv",
    "rtl/msd_rf_64x64.sv",
    "rtl/msd_in_port.sv",
    "rtl/msd_pick_lane.sv",
    "rtl/msd_queue_state.sv",
    "rtl/msd_alloc.sv",
    "rtl/msd_mm_counters.sv",
    "rtl/msd_mm_port.sv",
    "rtl/msd_residue_ram.sv",
    "rtl/msd_residue.sv",
    "rtl/msd_csr.sv",
    "rtl/msd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.952,
      "target_ns": 0.952
    },
    {
      "port": "pclk",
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
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "msd_tb",
    "files": [
      "tb/model/fakeregfile_128x64.v",
      "tb/model/fakeregfile_64x64.v",
      "tb/msd_ref.sv",
      "tb/msd_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=silent_om",
      "+test=full_mm,one_mm",
      "+test=residue,release",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=wrap",
      "+test=queue_ops",
      "+test=reset_during_access",
      "+test=hot_om_order +seed=1"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/msd_ref.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
