{
  "top": "qrl_slice",
  "files": [
    "rtl/qrl_pkg.sv",
    "rtl/qrl_rf_128x64.sv",
    "rtl/qrl_ram_256x64.sv",
    "rtl/qrl_ram_256x32.sv",
    "rtl/qrl_clock_gate.sv",
    "rtl/qrl_slice_allocator.sv",
    "rtl/qrl_slice_delay.sv",
    "rtl/qrl_slice_output_queue.sv",
    "rtl/qrl_slice_pipeline.sv",
    "rtl/qrl_slice_profiles.sv",
    "rtl/qrl_slice_sweep.sv",
    "rtl/qrl_slice_visitor.sv",
    "rtl/qrl_slice_wheel.sv",
    "rtl/qrl_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.1198,
      "target_ns": 1.1198
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "qrl_tb",
    "files": [
      "rtl/qrl_top_dispatch.sv",
      "rtl/qrl_top_intake.sv",
      "rtl/qrl_top_merge.sv",
      "rtl/qrl_top_pass_station.sv",
      "rtl/qrl_top_reset.sv",
      "rtl/qrl_top_skid.sv",
      "rtl/qrl_top_tenant.sv",
      "rtl/qrl_top_time_base.sv",
      "rtl/qrl_top.sv",
      "tb/qrl_model_pkg.sv",
      "tb/qrl_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=config",
      "+test=backpressure",
      "+test=reset",
      "+test=review",
      "+test=overload",
      "+test=pass",
      "+test=tenant",
      "+test=hold",
      "+test=pool",
      "+test=debt"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/qrl_model_pkg.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/qrl_slice_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "doc/spec.rst",
      "doc/interface.rst"
    ]
  }
}
