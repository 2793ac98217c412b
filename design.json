{
  "top": "vpe",
  "files": [
    "rtl/vpe_cop_pkg.sv",
    "rtl/vpe.sv",
    "rtl/vpe_accum.sv",
    "rtl/vpe_agen.sv",
    "rtl/vpe_ahb.sv",
    "rtl/vpe_bridge.sv",
    "rtl/vpe_clock_gate.sv",
    "rtl/vpe_coef.sv",
    "rtl/vpe_cop.sv",
    "rtl/vpe_cpu.sv",
    "rtl/vpe_cpu_alu.sv",
    "rtl/vpe_cpu_decode.sv",
    "rtl/vpe_cpu_div.sv",
    "rtl/vpe_cpu_fetch.sv",
    "rtl/vpe_cpu_mul.sv",
    "rtl/vpe_cpu_regfile.sv",
    "rtl/vpe_lane.sv",
    "rtl/vpe_lmem.sv",
    "rtl/vpe_pixin.sv",
    "rtl/vpe_regs.sv",
    "rtl/vpe_resbuf.sv",
    "rtl/vpe_reset_sync.sv",
    "rtl/vpe_resout.sv",
    "rtl/vpe_reswr.sv",
    "rtl/vpe_shlim.sv",
    "rtl/vpe_sram_256x32.sv",
    "rtl/vpe_sram_256x48.sv",
    "rtl/vpe_sram_512x32.sv",
    "rtl/vpe_sram_64x64.sv",
    "rtl/vpe_sync.sv",
    "rtl/vpe_useq.sv",
    "rtl/vpe_xbar.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.474,
      "target_ns": 8.474
    },
    {
      "port": "clk_fabric",
      "period_ns": 13.333,
      "target_ns": 13.333
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fabric_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "vpe_tb",
    "files": [
      "model/vpe_model_pkg.sv",
      "tb/vpe_rv32_pkg.sv",
      "tb/vpe_uword_pkg.sv",
      "tb/vpe_programs_pkg.sv",
      "tb/vpe_ahb_master.sv",
      "tb/vpe_pix_dma.sv",
      "tb/vpe_res_sink.sv",
      "tb/vpe_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=boot",
      "+test=isa",
      "+test=loops",
      "+test=ring",
      "+test=timing",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=unaligned"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/vpe_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/vpe_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_candidate_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "A MIMD-based video signal processing architecture suitable for large area integration and a 16.6-cm2 monolithic implementation"
    ]
  }
}