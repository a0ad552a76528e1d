module spurwing_dpd_1g2 #(
  parameter int MEMORY_DEPTH = 2
) (
  input  logic [31:0] band_a_data,
  input  logic        band_a_valid,
  output logic [31:0] dac_data,
  output logic        dac_valid,
  input  logic [95:0] lb_data,
  input  logic        lb_valid,
  input  logic [31:0] band_b_data,
  input  logic        band_b_valid,
  input  logic        clk_dp,
  input  logic        clk_lb,
  input  logic        clk_ring,
  input  logic        rst_ring_n,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_frame,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_frame,
  input  logic        rst_dp_n,
  input  logic        rst_lb_n,
  input  logic        scan_clk,
  input  logic        scan_en,
  input  logic        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  // the chains are stitched in the layout
  assign scan_out = 8'h00;

  // clock roots
  logic dp_clk;
  logic lb_clk;
  logic ring_clk;

  dpd_clock_mux u_dp_clock_mux (
    .clk_func  (clk_dp),
    .clk_test  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (dp_clk)
  );

  dpd_clock_mux u_lb_clock_mux (
    .clk_func  (clk_lb),
    .clk_test  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (lb_clk)
  );

  dpd_clock_mux u_ring_clock_mux (
    .clk_func  (clk_ring),
    .clk_test  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (ring_clk)
  );

  // resets
  logic dp_rst;
  logic lb_rst;
  logic ring_rst;

  dpd_reset_sync u_dp_reset_sync (
    .clk      (dp_clk),
    .rst_n_in (rst_dp_n),
    .rst      (dp_rst)
  );

  dpd_reset_sync u_lb_reset_sync (
    .clk      (lb_clk),
    .rst_n_in (rst_lb_n),
    .rst      (lb_rst)
  );

  dpd_reset_sync u_ring_reset_sync (
    .clk      (ring_clk),
    .rst_n_in (rst_ring_n),
    .rst      (ring_rst)
  );

  // register file outputs
  logic             apply_pending;
  logic [31:0]      staged_freq_a;
  logic [31:0]      staged_freq_b;
  logic [2:0]       staged_delay_a;
  logic [2:0]       staged_delay_b;
  logic             staged_clear_a;
  logic             staged_clear_b;
  logic [31:0]      start_phase_a;
  logic [31:0]      start_phase_b;
  logic             pd_enable;
  logic             dac_muted;
  logic             train_enable;
  logic             train_continuous;
  logic             p_reinit;
  logic [15:0]      frame_length;
  logic [11:0]      capture_offset;
  logic [9:0]       loop_delay;
  logic [1:0]       decimation_phase;
  logic [31:0]      loop_gain;
  logic [7:0][31:0] train_param;
  logic             active_set;
  logic             swap_taken;
  logic             refill_grant;
  logic             tbl_we;
  logic             tbl_re;
  logic [1:0]       tbl_tap;
  logic [5:0]       tbl_addr;
  logic [27:0]      tbl_wdata;
  logic [27:0]      tbl_rdata;
  logic [7:0]       wt_rd_addr;
  logic [31:0]      wt_rd_data;

  // frames
  logic frame_ahead;
  logic frame_start;
  logic apply_take;
  logic lb_running;
  logic lb_coincident;

  dpd_frame u_frame (
    .clk           (dp_clk),
    .rst           (dp_rst),
    .frame_length  (frame_length),
    .lb_running    (lb_running),
    .lb_coincident (lb_coincident),
    .apply_pending (apply_pending),
    .frame_ahead   (frame_ahead),
    .frame_start   (frame_start),
    .apply_take    (apply_take)
  );

  // band A
  logic [31:0] band_a_sample;
  logic        band_a_sample_valid;
  logic [15:0] band_a_cos;
  logic [15:0] band_a_sin;
  logic [31:0] band_a_mixed;
  logic        band_a_mixed_valid;

  dpd_band_in u_band_a (
    .clk          (dp_clk),
    .rst          (dp_rst),
    .band_data    (band_a_data),
    .band_valid   (band_a_valid),
    .staged_delay (staged_delay_a),
    .apply_take   (apply_take),
    .frame_start  (frame_start),
    .sample_data  (band_a_sample),
    .sample_valid (band_a_sample_valid)
  );

  dpd_nco u_nco_a (
    .clk          (dp_clk),
    .rst          (dp_rst),
    .staged_freq  (staged_freq_a),
    .staged_start (start_phase_a),
    .staged_clear (staged_clear_a),
    .apply_take   (apply_take),
    .cos_value    (band_a_cos),
    .sin_value    (band_a_sin)
  );

  dpd_mixer_1g2 u_mixer_a (
    .clk          (dp_clk),
    .rst          (dp_rst),
    .sample_data  (band_a_sample),
    .sample_valid (band_a_sample_valid),
    .cos_value    (band_a_cos),
    .sin_value    (band_a_sin),
    .mixed_data   (band_a_mixed),
    .mixed_valid  (band_a_mixed_valid)
  );

  // band B
  logic [31:0] band_b_sample;
  logic        band_b_sample_valid;
  logic [15:0] band_b_cos;
  logic [15:0] band_b_sin;
  logic [31:0] band_b_mixed;
  logic        band_b_mixed_valid;

  dpd_band_in u_band_b (
    .clk          (dp_clk),
    .rst          (dp_rst),
    .band_data    (band_b_data),
    .band_valid   (band_b_valid),
    .staged_delay (staged_delay_b),
    .apply_take   (apply_take),
    .frame_start  (frame_start),
    .sample_data  (band_b_sample),
    .sample_valid (band_b_sample_valid)
  );

  dpd_nco u_nco_b (
    .clk          (dp_clk),
    .rst          (dp_rst),
    .staged_freq  (staged_freq_b),
    .staged_start (start_phase_b),
    .staged_clear (staged_clear_b),
    .apply_take   (apply_take),
    .cos_value    (band_b_cos),
    .sin_value    (band_b_sin)
  );

  dpd_mixer_1g2 u_mixer_b (
    .clk          (dp_clk),
    .rst          (dp_rst),
    .sample_data  (band_b_sample),
    .sample_valid (band_b_sample_valid),
    .cos_value    (band_b_cos),
    .sin_value    (band_b_sin),
    .mixed_data   (band_b_mixed),
    .mixed_valid  (band_b_mixed_valid)
  );

  // composite, predistorter and DAC register
  logic [31:0] sum_data;
  logic        sum_valid;
  logic [31:0] predistorted_data;
  logic        predistorted_valid;
  logic [31:0] ref_sample;
  logic        ref_valid;

  dpd_combine u_combine (
    .clk          (dp_clk),
    .rst          (dp_rst),
    .band_a_data  (band_a_mixed),
    .band_a_valid (band_a_mixed_valid),
    .band_b_data  (band_b_mixed),
    .band_b_valid (band_b_mixed_valid),
    .sum_data     (sum_data),
    .sum_valid    (sum_valid)
  );

  dpd_predistorter_1g2 #(
    .MEMORY_DEPTH (MEMORY_DEPTH)
  ) u_predistorter (
    .clk          (dp_clk),
    .rst          (dp_rst),
    .scan_en      (scan_en),
    .sample_data  (sum_data),
    .sample_valid (sum_valid),
    .pd_enable    (pd_enable),
    .active_set   (active_set),
    .tbl_we       (tbl_we),
    .tbl_re       (tbl_re),
    .tbl_tap      (tbl_tap),
    .tbl_addr     (tbl_addr),
    .tbl_wdata    (tbl_wdata),
    .tbl_rdata    (tbl_rdata),
    .output_data  (predistorted_data),
    .output_valid (predistorted_valid)
  );

  dpd_dac_out_1g2 u_dac_out (
    .clk          (dp_clk),
    .rst          (dp_rst),
    .output_data  (predistorted_data),
    .output_valid (predistorted_valid),
    .mute         (dac_muted),
    .dac_data     (dac_data),
    .dac_valid    (dac_valid),
    .ref_sample   (ref_sample),
    .ref_valid    (ref_valid)
  );

  // capture
  logic         cap_start;
  logic         cap_abandon;
  logic         cap_done;
  logic         cap_failed;
  logic         ref_rd_en;
  logic [6:0]   ref_rd_addr;
  logic [63:0]  ref_rd_data;
  logic [255:0] ref_valid_bits;
  logic         lb_rd_en;
  logic [6:0]   lb_rd_addr;
  logic [63:0]  lb_rd_data_0;
  logic [63:0]  lb_rd_data_1;

  dpd_capture u_capture (
    .clk            (dp_clk),
    .rst            (dp_rst),
    .clk_lb         (lb_clk),
    .rst_lb         (lb_rst),
    .scan_en        (scan_en),
    .lb_data        (lb_data),
    .lb_valid       (lb_valid),
    .ref_sample     (ref_sample),
    .ref_valid      (ref_valid),
    .cap_start      (cap_start),
    .cap_abandon    (cap_abandon),
    .capture_offset (capture_offset),
    .loop_delay     (loop_delay),
    .cap_done       (cap_done),
    .cap_failed     (cap_failed),
    .ref_rd_en      (ref_rd_en),
    .ref_rd_addr    (ref_rd_addr),
    .ref_rd_data    (ref_rd_data),
    .ref_valid_bits (ref_valid_bits),
    .lb_rd_en       (lb_rd_en),
    .lb_rd_addr     (lb_rd_addr),
    .lb_rd_data_0   (lb_rd_data_0),
    .lb_rd_data_1   (lb_rd_data_1),
    .lb_running     (lb_running),
    .lb_coincident  (lb_coincident)
  );

  // trainer
  logic        refill_req;
  logic        refill_we;
  logic [1:0]  refill_tap;
  logic [5:0]  refill_addr;
  logic [27:0] refill_wdata;
  logic        trainer_swap_req;
  logic        once_done;
  logic        train_busy;
  logic        overflow;
  logic        p_ready;
  logic [8:0]  update_count;
  logic [15:0] train_count;
  logic [15:0] update_interval_max;

  dpd_trainer_1g2 #(
    .MEMORY_DEPTH (MEMORY_DEPTH)
  ) u_trainer (
    .clk                 (dp_clk),
    .rst                 (dp_rst),
    .scan_en             (scan_en),
    .frame_start         (frame_start),
    .train_enable        (train_enable),
    .train_continuous    (train_continuous),
    .p_reinit            (p_reinit),
    .train_param         (train_param),
    .loop_gain           (loop_gain),
    .decimation_phase    (decimation_phase),
    .cap_start           (cap_start),
    .cap_abandon         (cap_abandon),
    .cap_done            (cap_done),
    .cap_failed          (cap_failed),
    .lb_running          (lb_running),
    .ref_rd_en           (ref_rd_en),
    .ref_rd_addr         (ref_rd_addr),
    .ref_rd_data         (ref_rd_data),
    .ref_valid_bits      (ref_valid_bits),
    .lb_rd_en            (lb_rd_en),
    .lb_rd_addr          (lb_rd_addr),
    .lb_rd_data_0        (lb_rd_data_0),
    .lb_rd_data_1        (lb_rd_data_1),
    .refill_req          (refill_req),
    .refill_grant        (refill_grant),
    .refill_we           (refill_we),
    .refill_tap          (refill_tap),
    .refill_addr         (refill_addr),
    .refill_wdata        (refill_wdata),
    .trainer_swap_req    (trainer_swap_req),
    .swap_taken          (swap_taken),
    .once_done           (once_done),
    .busy                (train_busy),
    .overflow            (overflow),
    .p_ready             (p_ready),
    .update_count        (update_count),
    .train_count         (train_count),
    .update_interval_max (update_interval_max),
    .wt_rd_addr          (wt_rd_addr),
    .wt_rd_data          (wt_rd_data)
  );

  // register ring
  logic        bridge_start;
  logic        bridge_write;
  logic [15:0] bridge_addr;
  logic [31:0] bridge_wdata;
  logic        bridge_idle;
  logic        bridge_done;
  logic [1:0]  bridge_resp;
  logic [31:0] bridge_rdata;
  logic        dp_in_reset;
  logic        reg_req;
  logic        reg_write;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_resp_valid;
  logic [1:0]  reg_resp;
  logic [31:0] reg_rdata;

  dpd_ring_node u_ring_node (
    .clk            (ring_clk),
    .rst            (ring_rst),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .bridge_start   (bridge_start),
    .bridge_write   (bridge_write),
    .bridge_addr    (bridge_addr),
    .bridge_wdata   (bridge_wdata),
    .bridge_idle    (bridge_idle),
    .bridge_done    (bridge_done),
    .bridge_resp    (bridge_resp),
    .bridge_rdata   (bridge_rdata),
    .dp_in_reset    (dp_in_reset)
  );

  dpd_reg_bridge u_reg_bridge (
    .clk_ring         (ring_clk),
    .rst_ring         (ring_rst),
    .ring_start       (bridge_start),
    .ring_write       (bridge_write),
    .ring_addr        (bridge_addr),
    .ring_wdata       (bridge_wdata),
    .ring_idle        (bridge_idle),
    .ring_done        (bridge_done),
    .ring_resp        (bridge_resp),
    .ring_rdata       (bridge_rdata),
    .ring_dp_in_reset (dp_in_reset),
    .clk_dp           (dp_clk),
    .rst_dp           (dp_rst),
    .dp_req           (reg_req),
    .dp_write         (reg_write),
    .dp_addr          (reg_addr),
    .dp_wdata         (reg_wdata),
    .dp_resp_valid    (reg_resp_valid),
    .dp_resp          (reg_resp),
    .dp_rdata         (reg_rdata)
  );

  dpd_reg_file_1g2 #(
    .MEMORY_DEPTH (MEMORY_DEPTH)
  ) u_reg_file (
    .clk                 (dp_clk),
    .rst                 (dp_rst),
    .req                 (reg_req),
    .write               (reg_write),
    .addr                (reg_addr),
    .wdata               (reg_wdata),
    .resp_valid          (reg_resp_valid),
    .resp                (reg_resp),
    .rdata               (reg_rdata),
    .frame_ahead         (frame_ahead),
    .frame_start         (frame_start),
    .apply_take          (apply_take),
    .apply_pending       (apply_pending),
    .staged_freq_a       (staged_freq_a),
    .staged_freq_b       (staged_freq_b),
    .staged_delay_a      (staged_delay_a),
    .staged_delay_b      (staged_delay_b),
    .staged_clear_a      (staged_clear_a),
    .staged_clear_b      (staged_clear_b),
    .start_phase_a       (start_phase_a),
    .start_phase_b       (start_phase_b),
    .pd_enable           (pd_enable),
    .dac_muted           (dac_muted),
    .train_enable        (train_enable),
    .train_continuous    (train_continuous),
    .p_reinit            (p_reinit),
    .frame_length        (frame_length),
    .capture_offset      (capture_offset),
    .loop_delay          (loop_delay),
    .decimation_phase    (decimation_phase),
    .loop_gain           (loop_gain),
    .train_param         (train_param),
    .active_set          (active_set),
    .swap_taken          (swap_taken),
    .refill_req          (refill_req),
    .refill_grant        (refill_grant),
    .refill_we           (refill_we),
    .refill_tap          (refill_tap),
    .refill_addr         (refill_addr),
    .refill_wdata        (refill_wdata),
    .trainer_swap_req    (trainer_swap_req),
    .once_done           (once_done),
    .tbl_we              (tbl_we),
    .tbl_re              (tbl_re),
    .tbl_tap             (tbl_tap),
    .tbl_addr            (tbl_addr),
    .tbl_wdata           (tbl_wdata),
    .tbl_rdata           (tbl_rdata),
    .train_busy          (train_busy),
    .overflow            (overflow),
    .p_ready             (p_ready),
    .update_count        (update_count),
    .train_count         (train_count),
    .update_interval_max (update_interval_max),
    .wt_rd_addr          (wt_rd_addr),
    .wt_rd_data          (wt_rd_data),
    .lb_running          (lb_running)
  );

endmodule
