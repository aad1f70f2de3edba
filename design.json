{
  "top": "cahow_dfe",
  "files": [
    "rtl/gen/dfe_coeff_pkg.sv",
    "rtl/align_buffer.sv",
    "rtl/apb_regs.sv",
    "rtl/bank_control.sv",
    "rtl/booth_csa_tree.sv",
    "rtl/cahow_dfe.sv",
    "rtl/cdc_channel.sv",
    "rtl/cdc_reset_link.sv",
    "rtl/chain_context.sv",
    "rtl/clk_bridge.sv",
    "rtl/clock_gate.sv",
    "rtl/decimator.sv",
    "rtl/dfe_engine.sv",
    "rtl/dfe_front.sv",
    "rtl/engine_coeff_rom.sv",
    "rtl/engine_sequencer.sv",
    "rtl/history_ctrl.sv",
    "rtl/mac_engine.sv",
    "rtl/mac_lane.sv",
    "rtl/mul_csa.sv",
    "rtl/nco_mixer.sv",
    "rtl/out_framer.sv",
    "rtl/phase_multiplier.sv",
    "rtl/reset_tree.sv",
    "rtl/retune_ctrl.sv",
    "rtl/role_filter.sv",
    "rtl/sample_feeder.sv",
    "rtl/sram_128x64_1r1w.sv",
    "rtl/sram_256x64.sv",
    "rtl/sync_2ff.sv",
    "rtl/time_base.sv",
    "rtl/tx_pipeline.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8138,
      "target_ns": 0.8138
    },
    {
      "port": "pclk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "cahow_dfe_tb",
    "files": [
      "tb/cahow_dfe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/*.scn",
      "tests/cases/*.exp"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=narrow",
      "+test=seam_up",
      "+test=seam_down",
      "+test=seam_farrow",
      "+test=kinds",
      "+test=backpressure",
      "+test=apb",
      "+test=wrap",
      "+test=resets",
      "+test=resets_clk"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/dfe_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/cahow_dfe_func.sdc"
    ]
  },
  "goal": {
    "figure": "core_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Arithmetic Control of Very Large Computers"
    ]
  }
}
