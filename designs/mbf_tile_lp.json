{
  "top": "mbf_tile",
  "files": [
    "rtl/mbf_clock_gate.sv",
    "rtl/mbf_regfile.sv",
    "rtl_lp/mbf_delay_state.sv",
    "rtl/mbf_interp.sv",
    "rtl/mbf_beam_sum.sv",
    "rtl/mbf_tile_ctrl.sv",
    "rtl/mbf_tile.sv"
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
  "bench": {
    "top": "mbf_tb",
    "files": [
      "rtl/mbf_sync.sv",
      "rtl/mbf_test_mux.sv",
      "rtl/mbf_reset_sync.sv",
      "rtl/mbf_bank_ram.sv",
      "rtl/mbf_coef_ram.sv",
      "rtl/mbf_feeder.sv",
      "rtl/mbf_compound.sv",
      "rtl/mbf_out_queue.sv",
      "rtl/mbf_sqrt.sv",
      "rtl/mbf_setup.sv",
      "rtl/mbf_regs.sv",
      "rtl/mbf_clock_reset.sv",
      "rtl/mbf_top.sv",
      "tb/mbf_model_pkg.sv",
      "tb/mbf_axi_master.sv",
      "tb/mbf_scoreboard.sv",
      "tb/mbf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/vectors"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=wrap",
      "+test=back_to_back",
      "+test=max_delay",
      "+test=config_mid_frame",
      "+test=coef_reset",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=backpressure",
      "+test=frames",
      "+test=vectors"
    ],
    "instance": "dut.u_tile0"
  },
  "spec": "doc/specification.rst",
  "model": "model/mbf_model.py",
  "macros": [],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/mbf_tile_lp/config.mk",
    "sdc": [
      "constraints/mbf_tile.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
