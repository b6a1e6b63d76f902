{
  "top": "pimento_pex",
  "files": [
    "rtl/pex_pkg.sv",
    "rtl/pex_sram_2p.sv",
    "rtl/pex_sram_1p.sv",
    "rtl/pex_clock_gate.sv",
    "rtl/pex_sync.sv",
    "rtl/pex_reset_sync.sv",
    "rtl/pex_async_fifo.sv",
    "rtl/pex_record.sv",
    "rtl/pex_ingress.sv",
    "rtl/pex_cir_bank.sv",
    "rtl/pex_correlator.sv",
    "rtl/pex_steering.sv",
    "rtl/pex_lane.sv",
    "rtl/pex_winner.sv",
    "rtl/pex_subtract.sv",
    "rtl/pex_search_ctrl.sv",
    "rtl/pex_carry_add.sv",
    "rtl/pex_split_add.sv",
    "rtl/pex_refine.sv",
    "rtl/pimento_pex.sv"
  ],
  "inc": [],
  "defines": [
    "PEX_SUBBIN"
  ],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.0128,
      "target_ns": 8.0128
    },
    {
      "port": "clk_host",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_host_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pex_tb",
    "files": [
      "tb/pex_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=config",
      "+test=reset_core",
      "+test=reset_host",
      "+test=pulse",
      "+test=errors",
      "+test=window",
      "+test=search",
      "+test=subbin",
      "+test=subbin_stalls +seed=3"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pex_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_path",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
