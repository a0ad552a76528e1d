+define+DATAPATH_MIXER=dpd_mixer_1g2
+define+DATAPATH_PREDISTORTER=dpd_predistorter_1g2
rtl/dpd_frame.sv
rtl/dpd_band_in.sv
rtl/dpd_nco.sv
rtl/dpd_sine_rom.sv
rtl/dpd_product_1g2.sv
rtl/dpd_mixer_1g2.sv
rtl/dpd_combine.sv
rtl/dpd_clock_gate.sv
rtl/dpd_table_bank.sv
rtl/dpd_predistorter_1g2.sv
rtl/dpd_dac_out.sv
rtl/dpd_sram_64x28.sv
tb/models/fakeram7_64x28.sv
tests/trainer/icg_model.sv
tests/datapath/dpd_datapath_tb.sv
