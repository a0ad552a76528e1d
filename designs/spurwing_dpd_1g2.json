{
  "top": "spurwing_dpd_1g2",
  "files": [
    "rtl/dpd_sync.sv",
    "rtl/dpd_reset_sync.sv",
    "rtl/dpd_clock_mux.sv",
    "rtl/dpd_clock_gate.sv",
    "rtl/dpd_sram_64x28.sv",
    "rtl/dpd_sram_128x64.sv",
    "rtl/dpd_rf_128x64.sv",
    "rtl/dpd_rf_64x64.sv",
    "rtl/dpd_sine_rom.sv",
    "rtl/dpd_band_in.sv",
    "rtl/dpd_nco.sv",
    "rtl/dpd_product_1g2.sv",
    "rtl/dpd_mixer_1g2.sv",
    "rtl/dpd_combine.sv",
    "rtl/dpd_table_bank.sv",
    "rtl/dpd_predistorter_1g2.sv",
    "rtl/dpd_dac_out_1g2.sv",
    "rtl/dpd_frame.sv",
    "rtl/dpd_capture.sv",
    "rtl/dpd_complex_multiplier_1g2.sv",
    "rtl/dpd_reciprocal.sv",
    "rtl/dpd_scalar_unit_1g2.sv",
    "rtl/dpd_mac_lane_1g2.sv",
    "rtl/dpd_regressor.sv",
    "rtl/dpd_refill.sv",
    "rtl/dpd_trainer_1g2.sv",
    "rtl/dpd_ring_node.sv",
    "rtl/dpd_reg_bridge.sv",
    "rtl/dpd_reg_file_1g2.sv",
    "rtl/spurwing_dpd_1g2.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_dp",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "clk_lb",
      "period_ns": 1.666,
      "target_ns": 1.666
    },
    {
      "port": "clk_ring",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_dp_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_lb_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "spurwing_dpd_tb",
    "files": [
      "build/spurwing_dpd_eco1/src/tb/models/fakeram7_64x28.sv",
      "build/spurwing_dpd_eco1/src/tb/models/fakeram7_128x64.sv",
      "build/spurwing_dpd_eco1/src/tb/models/fakeregfile_128x64.sv",
      "build/spurwing_dpd_eco1/src/tb/models/fakeregfile_64x64.sv",
      "build/spurwing_dpd_eco1/src/tb/tb_ring_host.sv",
      "build/spurwing_dpd_eco1/src/tb/tb_scoreboard.sv",
      "build/spurwing_dpd_eco1/src/tb/tb_pa_model.sv",
      "build/spurwing_dpd_eco1/src/tb/spurwing_dpd_tb.sv"
    ],
    "inc": [
      "build/spurwing_dpd_eco1/src/tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=vectors",
      "+test=retune",
      "+test=converge",
      "+test=phases",
      "+test=gap",
      "+test=ring",
      "+test=resets",
      "+test=mute",
      "+test=mute_training"
    ],
    "defines": [
      "DPD_TOP=spurwing_dpd_1g2"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/spurwing_dpd_eco1/src/model/spurwing_model.py",
  "macros": [
    "fakeram7_64x28",
    "fakeram7_128x64",
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/func_1g2.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}