{
  "top": "vfb",
  "files": [
    "rtl/mem/vfb_sram_512x64.sv",
    "rtl/mem/vfb_sram_512x32.sv",
    "rtl/mem/vfb_sram_256x32.sv",
    "rtl/vfb_sync.sv",
    "rtl/vfb_reset_sync.sv",
    "rtl/vfb_clock_gate.sv",
    "rtl/vfb_ring.sv",
    "rtl/vfb_regs.sv",
    "rtl/vfb_geometry.sv",
    "rtl/vfb_recip_reader.sv",
    "rtl/vfb_sequencer.sv",
    "rtl/vfb_prior_loader.sv",
    "rtl/vfb_bank.sv",
    "rtl/vfb_lane.sv",
    "rtl/vfb_reducer.sv",
    "rtl/vfb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "clk_ring",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "vfb_tb",
    "files": [
      "tb/vfb_tb_model.sv",
      "tb/vfb_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=golden,edges,clamp_edges",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=reset_core,reset_ring",
      "+test=reset_both,prior_ahead",
      "+test=framing,prior_error,azimuth_restart",
      "+test=commit,restart_side",
      "+test=ring,answer_tlast",
      "+test=reset_crossing",
      "+test=ring_phase",
      "+test=table_traffic,restart_error"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/vfb_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/vfb_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cells_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
