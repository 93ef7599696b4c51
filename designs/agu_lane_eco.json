{
  "top": "agu_lane",
  "files": [
    "build/eco/rtl/agu_clock_gate.v",
    "build/eco/rtl/agu_sram_64x256.v",
    "build/eco/rtl/lane_addrgen.v",
    "build/eco/rtl/lane_coalesce.v",
    "build/eco/rtl/lane_desc.v",
    "build/eco/rtl/lane_element_queue.v",
    "build/eco/rtl/lane_load_rotate.v",
    "build/eco/rtl/lane_req.v",
    "build/eco/rtl/lane_staging.v",
    "build/eco/rtl/lane_store_rotate.v",
    "build/eco/rtl/agu_lane.v"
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
      "build/eco/rtl/agu_sync.v",
      "build/eco/rtl/agu_regfile_64x64.v",
      "build/eco/rtl/merge_arb.v",
      "build/eco/rtl/merge_bank_select.v",
      "build/eco/rtl/merge_check.v",
      "build/eco/rtl/merge_encode.v",
      "build/eco/rtl/merge_first.v",
      "build/eco/rtl/merge_in.v",
      "build/eco/rtl/merge_lines.v",
      "build/eco/rtl/merge_pending.v",
      "build/eco/rtl/agu_merge.v",
      "build/eco/rtl/top_ahb.v",
      "build/eco/rtl/top_cdc.v",
      "build/eco/rtl/top_descq.v",
      "build/eco/rtl/top_reset.v",
      "build/eco/rtl/top_xbar.v",
      "build/eco/rtl/agu_top.v",
      "model/agu_ref_pkg.sv",
      "tb/agu_tb_pkg.sv",
      "tb/agu_sp_port.sv",
      "tb/agu_te_lane.sv",
      "tb/agu_top_tb.sv"
    ],
    "inc": [],
    "defines": [
      "AGU_ECO"
    ],
    "data": [],
    "instance": "dut.u_lane0",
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
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/agu_lane/setup.tcl",
    "sdc": [
      "constraints/agu_lane.sdc"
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
