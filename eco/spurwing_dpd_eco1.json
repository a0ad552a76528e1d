{
  "top": "spurwing_dpd",
  "files": [
    "build/spurwing_dpd_eco1/src/rtl/dpd_sync.sv",
    "build/spurwing_dpd_eco1/src/rtl/dpd_reset_sync.sv",
    "build/spurwing_dpd_eco1/src/rtl/dpd_clock_mux.sv",
    "build/spurwing_dpd_eco1/src/rtl/dpd_clock_gate.sv",
    "build/spurwing_dpd_eco1/src/rtl/dpd_sram_64x28.sv",
    "build/spurwing_dpd_eco1/src/rtl/dpd_sram_128x64.sv",
    "build/spurwing_dpd_eco1/src/rtl/dpd_rf_128x64.sv",
    "build/spurwing_dpd_eco1/src/rtl/dpd_rf_64x64.sv",
    "build/spurwing_dpd_eco1/src/rtl/dpd_sine_rom.sv",
    "build/spurwing_dpd_eco1/src/rtl/dpd_band_in.sv",
    "build/spurwing_dpd_eco1/src/rtl/dpd_nco.sv",
    "build/spurwing_dpd_eco1/src/rtl/dpd_mixer.sv",
    "build/spurwing_dpd_eco1/src/rtl/dpd_combine.sv",
    "build/spurwing_dpd_eco1/src/rtl/dpd_table_bank.sv",
    "build/spurwing_dpd_eco1/src/rtl/dpd_predistorter.sv",
    "build/spurwing_dpd_eco1/src/rtl/dpd_dac_out.sv",
    "build/spurwing_dpd_eco1/src/rtl/dpd_frame.sv",
    "build/spurwing_dpd_eco1/src/rtl/dpd_capture.sv",
    "build/spurwing_dpd_eco1/src/rtl/dpd_complex_multiplier.sv",
    "build/spurwing_dpd_eco1/src/rtl/dpd_scaler.sv",
    "build/spurwing_dpd_eco1/src/rtl/dpd_reciprocal.sv",
    "build/spurwing_dpd_eco1/src/rtl/dpd_scalar_unit.sv",
    "build/spurwing_dpd_eco1/src/rtl/dpd_mac_lane.sv",
    "build/spurwing_dpd_eco1/src/rtl/dpd_regressor.sv",
    "build/spurwing_dpd_eco1/src/rtl/dpd_refill.sv",
    "build/spurwing_dpd_eco1/src/rtl/dpd_trainer.sv",
    "build/spurwing_dpd_eco1/src/rtl/dpd_ring_node.sv",
    "build/spurwing_dpd_eco1/src/rtl/dpd_reg_bridge.sv",
    "build/spurwing_dpd_eco1/src/rtl/dpd_reg_file.sv",
    "build/spurwing_dpd_eco1/src/rtl/spurwing_dpd.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_dp", "period_ns": 0.941, "target_ns": 0.941},
    {"port": "clk_lb", "period_ns": 1.882, "target_ns": 1.882},
    {"port": "clk_ring", "period_ns": 10, "target_ns": 10}
  ],
  "reset": {"port": "rst_dp_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_lb_n", "active": "low", "sync": false},
    {"port": "rst_ring_n", "active": "low", "sync": false}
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
    "inc": ["build/spurwing_dpd_eco1/src/tb"],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=vectors", "+test=retune", "+test=converge", "+test=phases", "+test=gap",
                 "+test=ring", "+test=resets", "+test=mute", "+test=mute_training"]
  },
  "spec": "doc/interface.rst",
  "model": "build/spurwing_dpd_eco1/src/model/spurwing_model.py",
  "macros": ["fakeram7_64x28", "fakeram7_128x64", "fakeregfile_128x64", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": null, "sdc": ["constraints/func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
