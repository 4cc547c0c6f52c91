{
  "top": "imc_top",
  "files": [
    "rtl/common/imc_pkg.sv",
    "rtl/common/imc_clock_gate.sv",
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
    "rtl/sch/imc_sch_alloc.sv",
    "rtl/sch/imc_sch_bank.sv",
    "rtl/sch/imc_sch_descriptor.sv",
    "rtl/sch/imc_sch_port.sv",
    "rtl/sch/imc_sch_session.sv",
    "rtl/sch/imc_sch_write.sv",
    "rtl/sch/imc_sch.sv",
    "rtl/top/imc_top_counters.sv",
    "rtl/top/imc_top_dsc_lane.sv",
    "rtl/top/imc_top_egress.sv",
    "rtl/top/imc_top_header.sv",
    "rtl/top/imc_top_ingress.sv",
    "rtl/top/imc_top_reg_back.sv",
    "rtl/top/imc_top_reg_front.sv",
    "rtl/top/imc_top_reset.sv",
    "rtl/top/imc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "reg_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "imc_tb",
    "files": [
      "tb/imc_ref_model.sv",
      "tb/imc_egress.sv",
      "tb/imc_tb.sv"
    ],
    "inc": [],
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
    "imc_bnk",
    "imc_sch",
    "fakeram_256x128",
    "fakeram7_256x32",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/imc_top/config.mk",
    "sdc": [
      "constraints/imc_top.sdc"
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
