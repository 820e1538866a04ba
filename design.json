{
  "top": "wse_engine",
  "files": [
    "rtl/wse_arith.sv",
    "rtl/wse_axil_regs.sv",
    "rtl/wse_booth_encoder.sv",
    "rtl/wse_booth_multiplier.sv",
    "rtl/wse_carry_save_tree.sv",
    "rtl/wse_clock_gate.sv",
    "rtl/wse_engine.sv",
    "rtl/wse_gated_register.sv",
    "rtl/wse_halo_trim.sv",
    "rtl/wse_product_shifter.sv",
    "rtl/wse_rowbuf_ctrl.sv",
    "rtl/wse_sram_64x256.sv",
    "rtl/wse_stage.sv",
    "rtl/wse_stall_ctrl.sv",
    "rtl/wse_stream_in.sv",
    "rtl/wse_stream_out.sv",
    "rtl/wse_tile_ctrl.sv",
    "rtl/wse_window.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "axi_clk",
      "period_ns": 1.666,
      "target_ns": 1.666
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "wse_engine_tb",
    "files": [
      "tb/wse_model_pkg.sv",
      "tb/wse_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=core_reset",
      "+test=axi_reset+start_reset",
      "+test=races+reg_writes",
      "+test=active_s",
      "+test=saturation",
      "+test=heights+bubble+golden",
      "+test=join",
      "+test=full_start",
      "+test=no_command_beats",
      "+test=reset_first_cycle"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/wse_model.py",
  "macros": [
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/wse_engine.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_updates_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
