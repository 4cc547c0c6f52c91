{
  "top": "imc_sch",
  "files": [
    "rtl/common/imc_pkg.sv",
    "rtl/common/imc_clock_gate.sv",
    "rtl/sch/imc_sch_alloc.sv",
    "rtl/sch/imc_sch_bank.sv",
    "rtl/sch/imc_sch_descriptor.sv",
    "rtl/sch/imc_sch_port.sv",
    "rtl/sch/imc_sch_session.sv",
    "rtl/sch/imc_sch_write.sv",
    "rtl/sch/imc_sch.sv"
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
    "top": "imc_tb",
    "files": [
      "rtl/common/imc_sync.sv",
      "rtl/common/imc_reset_sync.sv",
      "rtl/common/imc_sram_256x128.sv",
      "rtl/common/imc_sram_256x32.sv",
      "rtl/common/imc_regfile_64x64.sv",
      "rtl/bnk/imc_bnk_bank.sv",
      "rtl/bnk/imc_bnk_free_list.sv",
      "rtl/bnk/imc_bnk_pointer.sv",
      "rtl/bnk/imc_bnk_read.sv",
      "rtl/bnk/imc_bnk_header.sv",
      "rtl/bnk/imc_bnk.sv",
      "rtl/top/imc_top_counters.sv",
      "rtl/top/imc_top_dsc_lane.sv",
      "rtl/top/imc_top_egress.sv",
      "rtl/top/imc_top_header.sv",
      "rtl/top/imc_top_ingress.sv",
      "rtl/top/imc_top_reg_back.sv",
      "rtl/top/imc_top_reg_front.sv",
      "rtl/top/imc_top_reset.sv",
      "rtl/top/imc_top.sv",
      "tb/imc_ref_model.sv",
      "tb/imc_egress.sv",
      "tb/imc_tb.sv"
    ],
    "instance": "dut.u_sch",
    "plusargs": [
      "+test=workload",
      "+test=line_rate",
      "+test=mirror",
      "+test=buffer_full",
      "+test=dsc_ready",
      "+test=session_write",
      "+test=clk_reset",
      "+test=reg_reset",
      "+test=frees",
      "+test=stranded",
      "+test=packet_format",
      "+test=read_stress"
    ]
  },
  "spec": "doc/specification.rst",
  "model": null,
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/imc_sch/config.mk",
    "sdc": [
      "constraints/imc_sch.sdc"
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
