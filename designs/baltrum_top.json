{
  "top": "baltrum_top",
  "files": [
    "rtl/common/baltrum_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/reset_synchronizer.sv",
    "rtl/common/sram_64x64_2p.sv",
    "rtl/common/sram_128x64_2p.sv",
    "rtl/slice/baltrum_inflight_pkg.sv",
    "rtl/slice/baltrum_slice.sv",
    "rtl/slice/slice_control.sv",
    "rtl/slice/slice_ingress.sv",
    "rtl/slice/slice_issue.sv",
    "rtl/slice/slice_merge.sv",
    "rtl/slice/slice_release.sv",
    "rtl/slice/slice_replay.sv",
    "rtl/slice/slice_table.sv",
    "rtl/slice/slice_vault.sv",
    "rtl/top/axi_config.sv",
    "rtl/top/baltrum_top.sv",
    "rtl/top/clock_reset.sv",
    "rtl/top/host_port.sv",
    "rtl/top/request_select.sv",
    "rtl/top/request_xbar.sv",
    "rtl/top/response_buffer.sv",
    "rtl/top/response_xbar.sv",
    "rtl/top/signal_synchronizer.sv",
    "rtl/top/slice_arbiter.sv",
    "rtl/top/spine_registers.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "axi_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "baltrum_tb",
    "files": [
      "tb/models/fakeregfile_64x64.v",
      "tb/models/fakeregfile_128x64.v",
      "model/baltrum_model_pkg.sv",
      "model/baltrum_reference.sv",
      "tb/common/cube_link_model.sv",
      "tb/top/baltrum_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random",
      "+test=merge",
      "+test=replay",
      "+test=conflict",
      "+test=backpressure",
      "+test=config",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=reset_both",
      "+test=reset_handshake",
      "+test=idle"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/baltrum_model_pkg.sv",
  "macros": [
    "baltrum_slice",
    "fakeregfile_64x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/baltrum_top/setup.tcl",
    "sdc": [
      "constraints/baltrum_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_requests_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ]
}