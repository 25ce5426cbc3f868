{
  "top": "mbf_top",
  "files": [
    "build/eco4/source/rtl/mbf_edge_check.sv",
    "build/eco4/source/rtl/mbf_clock_gate.sv",
    "build/eco4/source/rtl/mbf_sync.sv",
    "build/eco4/source/rtl/mbf_test_mux.sv",
    "build/eco4/source/rtl/mbf_reset_sync.sv",
    "build/eco4/source/rtl/mbf_sync_clear.sv",
    "build/eco4/source/rtl/mbf_bank_ram.sv",
    "build/eco4/source/rtl/mbf_coef_ram.sv",
    "build/eco4/source/rtl/mbf_regfile.sv",
    "rtl_lp/mbf_delay_state.sv",
    "build/eco4/source/rtl/mbf_interp.sv",
    "build/eco4/source/rtl/mbf_beam_sum.sv",
    "build/eco4/source/rtl/mbf_tile_ctrl.sv",
    "build/eco4/source/rtl/mbf_tile.sv",
    "build/eco4/source/rtl/mbf_feeder.sv",
    "build/eco4/source/rtl/mbf_compound.sv",
    "build/eco4/source/rtl/mbf_out_queue.sv",
    "build/eco4/source/rtl/mbf_sqrt.sv",
    "build/eco4/source/rtl/mbf_setup.sv",
    "build/eco4/source/rtl/mbf_regs.sv",
    "build/eco4/source/rtl/mbf_clock_reset.sv",
    "build/eco4/source/rtl/mbf_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 9.615,
      "target_ns": 9.615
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
    "top": "mbf_tb",
    "files": [
      "build/eco4/source/tb/mbf_model_pkg.sv",
      "build/eco4/source/tb/mbf_axi_master.sv",
      "build/eco4/source/tb/mbf_scoreboard.sv",
      "build/eco4/source/tb/mbf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/vectors"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=idle,beat_hold",
      "+test=wrap",
      "+test=back_to_back",
      "+test=max_delay",
      "+test=config_mid_frame",
      "+test=coef_reset,coef_reset_edges",
      "+test=core_reset",
      "+test=reg_reset,trigger_reg_reset,reg_clock_reset",
      "+test=backpressure",
      "+test=frames",
      "+test=vectors"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mbf_model.py",
  "macros": [
    "RM_IHPSG13_2P_1024x32_c2_bm_bist",
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "mbf_tile"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/mbf_top_eco4/config.mk",
    "sdc": [
      "constraints/mbf_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_sample_period",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
