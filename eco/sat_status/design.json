{
  "top": "wse_engine",
  "files": [
    "build/eco/sat_status/src/rtl/wse_arith.sv",
    "build/eco/sat_status/src/rtl/wse_axil_regs.sv",
    "build/eco/sat_status/src/rtl/wse_booth_encoder.sv",
    "build/eco/sat_status/src/rtl/wse_booth_multiplier.sv",
    "build/eco/sat_status/src/rtl/wse_carry_save_tree.sv",
    "build/eco/sat_status/src/rtl/wse_clock_gate.sv",
    "build/eco/sat_status/src/rtl/wse_engine.sv",
    "build/eco/sat_status/src/rtl/wse_gated_register.sv",
    "build/eco/sat_status/src/rtl/wse_halo_trim.sv",
    "build/eco/sat_status/src/rtl/wse_product_shifter.sv",
    "build/eco/sat_status/src/rtl/wse_rowbuf_ctrl.sv",
    "build/eco/sat_status/src/rtl/wse_sram_64x256.sv",
    "build/eco/sat_status/src/rtl/wse_stage.sv",
    "build/eco/sat_status/src/rtl/wse_stall_ctrl.sv",
    "build/eco/sat_status/src/rtl/wse_stream_in.sv",
    "build/eco/sat_status/src/rtl/wse_stream_out.sv",
    "build/eco/sat_status/src/rtl/wse_tile_ctrl.sv",
    "build/eco/sat_status/src/rtl/wse_window.sv"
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
      "build/eco/sat_status/src/tb/wse_model_pkg.sv",
      "build/eco/sat_status/src/tb/wse_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/sat_status/src/tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=core_reset+sat_resets",
      "+test=axi_reset+start_reset",
      "+test=races+reg_writes+sat_race",
      "+test=active_s",
      "+test=saturation+sat_stages",
      "+test=heights+bubble+golden",
      "+test=join",
      "+test=full_start",
      "+test=no_command_beats+sat_stall",
      "+test=reset_first_cycle"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/eco/sat_status/src/model/wse_model.py",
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
