{
  "top": "mbf_top",
  "files": [
    "rtl_120/mbf_edge_check.sv",
    "rtl/mbf_clock_gate.sv",
    "rtl/mbf_sync.sv",
    "rtl/mbf_test_mux.sv",
    "rtl/mbf_reset_sync.sv",
    "rtl_120/mbf_sync_clear.sv",
    "rtl_120/mbf_bank_ram.sv",
    "rtl/mbf_coef_ram.sv",
    "rtl/mbf_regfile.sv",
    "rtl_lp/mbf_delay_state.sv",
    "rtl/mbf_interp.sv",
    "rtl/mbf_beam_sum.sv",
    "rtl/mbf_tile_ctrl.sv",
    "rtl/mbf_tile.sv",
    "rtl_120/mbf_feeder.sv",
    "rtl_120/mbf_compound.sv",
    "rtl/mbf_out_queue.sv",
    "rtl_120/mbf_sqrt.sv",
    "rtl_120/mbf_grade_checks.sv",
    "rtl_120/mbf_setup.sv",
    "rtl_120/mbf_regs.sv",
    "rtl_120/mbf_clock_reset.sv",
    "rtl_120/mbf_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.333,
      "target_ns": 8.333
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
      "+test=workload +assertion_bound_ns=4.15 +output_bound_ns=4.15",
      "+test=idle,beat_hold +assertion_bound_ns=4.15 +output_bound_ns=4.15",
      "+test=wrap +assertion_bound_ns=4.15 +output_bound_ns=4.15",
      "+test=back_to_back +assertion_bound_ns=4.15 +output_bound_ns=4.15",
      "+test=max_delay +assertion_bound_ns=4.15 +output_bound_ns=4.15",
      "+test=config_mid_frame +assertion_bound_ns=4.15 +output_bound_ns=4.15",
      "+test=coef_reset,coef_reset_edges +assertion_bound_ns=4.15 +output_bound_ns=4.15",
      "+test=core_reset +assertion_bound_ns=4.15 +output_bound_ns=4.15",
      "+test=reg_reset,trigger_reg_reset,reg_clock_reset +assertion_bound_ns=4.15 +output_bound_ns=4.15",
      "+test=backpressure +assertion_bound_ns=4.15 +output_bound_ns=4.15",
      "+test=frames +assertion_bound_ns=4.15 +output_bound_ns=4.15",
      "+test=vectors +assertion_bound_ns=4.15 +output_bound_ns=4.15"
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
    "config": "flow/mbf_top_120/config.mk",
    "sdc": [
      "constraints/mbf_top_120.func.sdc"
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
