{
  "top": "ilb",
  "files": [
    "rtl/ilb_sram.sv",
    "rtl/ilb_clock_gate.sv",
    "rtl/ilb_gated_register.sv",
    "rtl/ilb_sync.sv",
    "rtl/ilb_reset_sync.sv",
    "rtl/ilb_skid_buffer.sv",
    "rtl/ilb_write_queue.sv",
    "rtl/ilb_bank_pair.sv",
    "rtl/ilb_read_lanes.sv",
    "rtl/ilb_dec_port.sv",
    "rtl/ilb_det_port.sv",
    "rtl/ilb_sched.sv",
    "rtl/ilb_apb_regs.sv",
    "rtl/ilb.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.9433, "target_ns": 0.9433},
    {"port": "pclk", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "presetn", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "ilb_tb",
    "files": ["tb/ilb_tb.sv"],
    "inc": ["tb"],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stragglers",
      "+test=prefetch_load",
      "+test=backpressure",
      "+test=complement",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=wr_errors",
      "+test=iter_cap",
      "+test=apb_regs",
      "+test=single_sector",
      "+test=backpressure +seed=2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/ilb_model.py",
  "macros": ["fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_det_pass_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
