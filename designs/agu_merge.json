{
  "top": "agu_merge",
  "files": [
    "rtl/agu_clock_gate.v",
    "rtl/agu_sram_64x256.v",
    "rtl/agu_regfile_64x64.v",
    "rtl/merge_arb.v",
    "rtl/merge_bank_select.v",
    "rtl/merge_check.v",
    "rtl/merge_encode.v",
    "rtl/merge_first.v",
    "rtl/merge_in.v",
    "rtl/merge_lines.v",
    "rtl/merge_pending.v",
    "rtl/agu_merge.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "agu_top_tb",
    "files": [
      "rtl/agu_sync.v",
      "rtl/lane_addrgen.v",
      "rtl/lane_coalesce.v",
      "rtl/lane_desc.v",
      "rtl/lane_element_queue.v",
      "rtl/lane_load_rotate.v",
      "rtl/lane_req.v",
      "rtl/lane_staging.v",
      "rtl/lane_store_rotate.v",
      "rtl/agu_lane.v",
      "rtl/top_ahb.v",
      "rtl/top_cdc.v",
      "rtl/top_descq.v",
      "rtl/top_reset.v",
      "rtl/top_xbar.v",
      "rtl/agu_top.v",
      "model/agu_ref_pkg.sv",
      "tb/agu_tb_pkg.sv",
      "tb/agu_sp_port.sv",
      "tb/agu_te_lane.sv",
      "tb/agu_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "instance": "dut.u_merge",
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=strided",
      "+test=stores",
      "+test=backpressure",
      "+test=credits",
      "+test=unaligned",
      "+test=corereset",
      "+test=fabricreset",
      "+test=ahberrors",
      "+test=latency",
      "+test=ordering",
      "+test=random"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/agu_ref_pkg.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/agu_merge/setup.tcl",
    "sdc": [
      "constraints/agu_merge.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": [
      "Address Generation Unit as Accelerator Block in DSP"
    ]
  }
}
