{
  "top": "aou_slice",
  "files": [
    "rtl/common/aou_pkg.sv",
    "rtl/common/aou_clock_gate.sv",
    "rtl/common/aou_rf_128x64.sv",
    "rtl/slice/aou_slice.sv",
    "rtl/slice/aou_slice_arrival_queue.sv",
    "rtl/slice/aou_slice_issue_queue.sv",
    "rtl/slice/aou_slice_update.sv",
    "rtl/slice/aou_slice_wait_buffer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "aou_tb",
    "files": [
      "rtl/common/aou_ram_256x128.sv",
      "rtl/common/aou_sync.sv",
      "rtl/top/aou.sv",
      "rtl/top/aou_apb_regs.sv",
      "rtl/top/aou_completion.sv",
      "rtl/top/aou_core_regs.sv",
      "rtl/top/aou_desc_ctrl.sv",
      "rtl/top/aou_dispatch.sv",
      "rtl/top/aou_first_set.sv",
      "rtl/top/aou_host_out.sv",
      "rtl/top/aou_late_select.sv",
      "rtl/top/aou_mbist.sv",
      "rtl/top/aou_merge.sv",
      "rtl/top/aou_receive.sv",
      "rtl/top/aou_reset.sv",
      "rtl/top/aou_tag_alloc.sv",
      "rtl/top/aou_tag_decode.sv",
      "rtl/top/aou_tag_queue.sv",
      "rtl/top/aou_toggle_receive.sv",
      "tb/aou_fault_pkg.sv",
      "model/aou_ref_model.sv",
      "tb/aou_tb.sv"
    ],
    "inc": [],
    "data": [],
    "instance": "dut.u_slice_0",
    "plusargs": [
      "+test=workload",
      "+test=hot",
      "+test=bank",
      "+test=backpressure",
      "+test=exhaust",
      "+test=completions",
      "+test=apb",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=mbist",
      "+test=mbist_faults",
      "+test=stress"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/aou_ref_model.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/aou_slice/config.mk",
    "sdc": [
      "flow/constraints/aou_slice.sdc"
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
