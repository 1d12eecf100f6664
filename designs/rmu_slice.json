{
  "top": "rmu_slice",
  "files": [
    "rtl/rmu_pkg.sv",
    "rtl/rmu_ram_sp_256x64.sv",
    "rtl/rmu_ram_1r1w_128x64.sv",
    "rtl/rmu_slice_first.sv",
    "rtl/rmu_slice_select.sv",
    "rtl/rmu_slice_queue.sv",
    "rtl/rmu_slice_tags.sv",
    "rtl/rmu_slice_combine.sv",
    "rtl/rmu_slice_egress.sv",
    "rtl/rmu_slice_response.sv",
    "rtl/rmu_slice_ort.sv",
    "rtl/rmu_slice_return.sv",
    "rtl/rmu_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "rmu_tb",
    "files": [
      "rtl/rmu_sync.sv",
      "rtl/rmu_reset_sync.sv",
      "rtl/rmu_reset_control.sv",
      "rtl/rmu_round_robin.sv",
      "rtl/rmu_input_register.sv",
      "rtl/rmu_output_queue.sv",
      "rtl/rmu_ingress.sv",
      "rtl/rmu_fence_tracker.sv",
      "rtl/rmu_steering.sv",
      "rtl/rmu_error_responder.sv",
      "rtl/rmu_egress_arbiter.sv",
      "rtl/rmu_link_request.sv",
      "rtl/rmu_response_distributor.sv",
      "rtl/rmu_return_arbiter.sv",
      "rtl/rmu_register_block.sv",
      "rtl/rmu.sv",
      "tb/rmu_tb_pkg.sv",
      "tb/rmu_tb_axi.sv",
      "tb/rmu_tb_link.sv",
      "tb/rmu_tb_reg.sv",
      "tb/rmu_tb_scoreboard.sv",
      "tb/rmu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload",
      "+test=single_id",
      "+test=live_limit",
      "+test=latency",
      "+test=merging",
      "+test=atomics",
      "+test=backpressure",
      "+test=errors",
      "+test=reset_traffic",
      "+test=cfg_reset",
      "+test=min_resets +verilator+rand+reset+2",
      "+test=registers"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": null,
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/rmu_slice_flow.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
