`timescale 1ns/1ps

// REG_FILE_1G2 runs the speed grade's register file, with its DAC output register, and adds the mute's checks
`ifdef REG_FILE_1G2
`define REG_FILE dpd_reg_file_1g2
`else
`define REG_FILE dpd_reg_file
`endif

module reg_file_tb;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        req = 1'b0;
  logic        write = 1'b0;
  logic [15:0] addr = '0;
  logic [31:0] wdata = '0;
  logic        resp_valid;
  logic [1:0]  resp;
  logic [31:0] rdata;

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
  logic [7:0]       wt_rd_addr;
  logic             refill_request = 1'b0;
`ifdef REG_FILE_1G2
  logic             dac_muted;
`endif

  always #0.5 clk = !clk;

  `REG_FILE #(
    .MEMORY_DEPTH (2)
  ) u_reg_file (
    .clk                 (clk),
    .rst                 (rst),
    .req                 (req),
    .write               (write),
    .addr                (addr),
    .wdata               (wdata),
    .resp_valid          (resp_valid),
    .resp                (resp),
    .rdata               (rdata),
    .frame_ahead         (1'b0),
    .frame_start         (1'b0),
    .apply_take          (1'b0),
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
`ifdef REG_FILE_1G2
    .dac_muted           (dac_muted),
`endif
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
    .refill_req          (refill_request),
    .refill_grant        (refill_grant),
    .refill_we           (1'b0),
    .refill_tap          (2'd0),
    .refill_addr         (6'd0),
    .refill_wdata        (28'd0),
    .trainer_swap_req    (1'b0),
    .once_done           (1'b0),
    .tbl_we              (tbl_we),
    .tbl_re              (tbl_re),
    .tbl_tap             (tbl_tap),
    .tbl_addr            (tbl_addr),
    .tbl_wdata           (tbl_wdata),
    .tbl_rdata           (28'd0),
    .train_busy          (1'b0),
    .overflow            (1'b0),
    .p_ready             (1'b1),
    .update_count        (9'd0),
    .train_count         (16'd0),
    .update_interval_max (16'd0),
    .wt_rd_addr          (wt_rd_addr),
    .wt_rd_data          (32'd0),
    .lb_running          (1'b1)
  );

  int errors = 0;
  int checks = 0;

  // one access, answered with resp_valid a fixed number of cycles later
  task automatic access(input logic is_write, input logic [15:0] address, input logic [31:0] data,
                        output logic [1:0] code, output logic [31:0] value);
    int waited = 0;
    @(negedge clk);
    req = 1'b1;
    write = is_write;
    addr = address;
    wdata = data;
    @(negedge clk);
    req = 1'b0;
    while (!resp_valid && waited < 10) begin
      @(negedge clk);
      waited++;
    end
    code = resp;
    value = rdata;
    if (!resp_valid) begin
      errors++;
      $display("ERROR no response at %h", address);
    end
  endtask

  task automatic expect_read(input string what, input logic [15:0] address, input logic [31:0] wanted);
    logic [1:0]  code;
    logic [31:0] value;
    access(1'b0, address, 32'h0, code, value);
    checks++;
    if (code != 2'b01 || value !== wanted) begin
      errors++;
      $display("ERROR %s: register %h reads %h with status %0d, expected %h", what, address, value, code, wanted);
    end
  endtask

  // address, reset value and the bits that the register map lists
  typedef struct {
    logic [15:0] address;
    logic [31:0] reset_value;
    logic [31:0] fields;
  } register_t;

  register_t registers [] = '{
    '{16'h0010, 32'h0000_0000, 32'h0000_0007},
    '{16'h0013, 32'h0000_0400, 32'h0000_FFFE},
    '{16'h0014, 32'h0000_0000, 32'h0000_0FFF},
    '{16'h0015, 32'h0000_0000, 32'h0000_03FF},
    '{16'h0016, 32'h0000_0000, 32'h0000_0003},
    '{16'h0017, 32'h2000_0000, 32'hFFFF_FFFF},
    '{16'h0018, 32'h0000_FD71, 32'h0000_FFFF},
    '{16'h0019, 32'h0100_0000, 32'hFFFF_FFFF},
    '{16'h001A, 32'h2000_0000, 32'hFFFF_FFFF},
    '{16'h001B, 32'h0000_0021, 32'h000F_FFFF},
    '{16'h001C, 32'h0000_0040, 32'h0000_01FF},
    '{16'h001D, 32'h0000_0000, 32'hFFFF_FFFF},
    '{16'h001E, 32'h0000_0000, 32'hFFFF_FFFF},
    '{16'h001F, 32'h0000_0000, 32'hFFFF_FFFF},
    '{16'h0020, 32'h0000_0000, 32'hFFFF_FFFF},
    '{16'h0021, 32'h0000_0000, 32'hFFFF_FFFF},
    '{16'h0022, 32'h0000_0000, 32'hFFFF_FFFF},
    '{16'h0023, 32'h0000_0000, 32'hFFFF_FFFF},
    '{16'h0024, 32'h0000_0000, 32'h0000_0077},
    '{16'h0025, 32'h0000_0000, 32'h0000_0003}
  };

`ifdef REG_FILE_1G2
  localparam logic [15:0] ADDR_COMMAND = 16'h0011;
  localparam logic [15:0] ADDR_STATUS = 16'h0012;
  localparam logic [31:0] APPLY = 32'h01;
  localparam logic [31:0] P_REINIT = 32'h02;
  localparam logic [31:0] HOST_SWAP = 32'h04;
  localparam logic [31:0] MUTE = 32'h08;
  localparam logic [31:0] UNMUTE = 32'h10;

  // DAC output register, muted by the register file as in the top
  logic [31:0] output_data = '0;
  logic        output_valid = 1'b0;
  logic [31:0] dac_data;
  logic        dac_valid;
  logic [31:0] ref_sample;
  logic        ref_valid;

  dpd_dac_out_1g2 u_dac_out (
    .clk          (clk),
    .rst          (rst),
    .output_data  (output_data),
    .output_valid (output_valid),
    .mute         (dac_muted),
    .dac_data     (dac_data),
    .dac_valid    (dac_valid),
    .ref_sample   (ref_sample),
    .ref_valid    (ref_valid)
  );

  // each load against the inputs at its edge, with a sample valid in six cycles of seven
  logic [31:0] expected_data = '0;
  logic        expected_valid = 1'b0;
  logic        muted_before = 1'b0;
  int          cycle = 0;
  int          muted_valid_loads = 0;
  int          first_loads_after_unmute = 0;
  int          load_errors = 0;

  always @(posedge clk) begin
    expected_valid <= !rst && !dac_muted && output_valid;
    expected_data <= (!rst && !dac_muted && output_valid) ? output_data : 32'd0;
    muted_before <= dac_muted;
    if (!rst && dac_muted && output_valid) begin
      muted_valid_loads++;
    end
    if (!rst && muted_before && !dac_muted && output_valid) begin
      first_loads_after_unmute++;
    end
  end

  always @(negedge clk) begin
    if (cycle > 0 && (dac_valid !== expected_valid || dac_data !== expected_data || ref_valid !== dac_valid ||
                      ref_sample !== dac_data)) begin
      load_errors++;
      if (load_errors <= 10) begin
        $display("ERROR DAC load at cycle %0d: valid %b data %h, expected valid %b data %h (ref %b %h)", cycle,
                 dac_valid, dac_data, expected_valid, expected_data, ref_valid, ref_sample);
      end
    end
    cycle++;
    output_valid <= (cycle % 7) != 3;
    output_data <= 32'h9E37_79B9 * cycle + 32'h1234_5678;
  end

  task automatic expect_muted(input string what, input logic wanted);
    logic [1:0]  code;
    logic [31:0] value;
    access(1'b0, ADDR_STATUS, 32'h0, code, value);
    checks++;
    if (code != 2'b01 || value[9] !== wanted || dac_muted !== wanted) begin
      errors++;
      $display("ERROR %s: DAC_MUTED reads %b with status %0d and the mute is %b, expected %b", what, value[9], code,
               dac_muted, wanted);
    end
  endtask

  task automatic command(input logic [31:0] bits, input logic [1:0] wanted_code);
    logic [1:0]  code;
    logic [31:0] value;
    access(1'b1, ADDR_COMMAND, bits, code, value);
    checks++;
    if (code != wanted_code) begin
      errors++;
      $display("ERROR COMMAND write %h answered with status %0d, expected %0d", bits, code, wanted_code);
    end
  endtask

  task automatic check_mute();
    logic [1:0]  code;
    logic [31:0] value;

    // write-one bits
    expect_muted("after reset", 1'b0);
    command(MUTE, 2'b01);
    expect_muted("MUTE", 1'b1);
    expect_read("COMMAND while muted", ADDR_COMMAND, 32'h0);
    command(MUTE, 2'b01);
    expect_muted("MUTE again", 1'b1);
    command(32'h0, 2'b01);
    expect_muted("zero written while muted", 1'b1);
    command(32'hFFFF_FFE0, 2'b01);
    expect_muted("unlisted bits while muted", 1'b1);
    command(UNMUTE, 2'b01);
    expect_muted("UNMUTE", 1'b0);
    command(UNMUTE, 2'b01);
    expect_muted("UNMUTE again", 1'b0);
    command(32'hFFFF_FFE0, 2'b01);
    expect_muted("unlisted bits while unmuted", 1'b0);

    // both bits unmute
    command(MUTE | UNMUTE, 2'b01);
    expect_muted("MUTE and UNMUTE from 0", 1'b0);
    expect_read("COMMAND after MUTE and UNMUTE", ADDR_COMMAND, 32'h0);
    command(MUTE, 2'b01);
    expect_muted("MUTE before both", 1'b1);
    command(MUTE | UNMUTE, 2'b01);
    expect_muted("MUTE and UNMUTE from 1", 1'b0);

    // a write refused while the trainer owns the shadow set changes nothing
    command(UNMUTE, 2'b01);
    refill_request = 1'b1;
    repeat (2) @(negedge clk);
    access(1'b0, ADDR_STATUS, 32'h0, code, value);
    checks++;
    if (value[7:6] !== 2'd1) begin
      errors++;
      $display("ERROR SHADOW_OWNER reads %0d with the refill requested, expected 1 (trainer)", value[7:6]);
    end
    command(HOST_SWAP | MUTE, 2'b10);
    expect_muted("refused MUTE", 1'b0);
    refill_request = 1'b0;
    repeat (2) @(negedge clk);
    command(MUTE, 2'b01);
    refill_request = 1'b1;
    repeat (2) @(negedge clk);
    command(HOST_SWAP | UNMUTE, 2'b10);
    expect_muted("refused UNMUTE", 1'b1);
    refill_request = 1'b0;
    repeat (2) @(negedge clk);
    command(UNMUTE, 2'b01);

    // the other command bits leave the mute alone
    command(APPLY, 2'b01);
    expect_muted("APPLY while unmuted", 1'b0);
    command(P_REINIT, 2'b01);
    expect_muted("P_REINIT while unmuted", 1'b0);
    command(MUTE, 2'b01);
    command(APPLY, 2'b01);
    expect_muted("APPLY while muted", 1'b1);
    command(P_REINIT, 2'b01);
    expect_muted("P_REINIT while muted", 1'b1);
    command(HOST_SWAP, 2'b01);
    expect_muted("HOST_SWAP while muted", 1'b1);
    command(UNMUTE, 2'b01);
    command(HOST_SWAP, 2'b01);
    expect_muted("HOST_SWAP while unmuted", 1'b0);
    expect_read("COMMAND after the other bits", ADDR_COMMAND, 32'h0);

    // reset unmutes
    command(MUTE, 2'b01);
    expect_muted("MUTE before reset", 1'b1);
    rst = 1'b1;
    repeat (4) @(negedge clk);
    checks++;
    if (dac_muted !== 1'b0) begin
      errors++;
      $display("ERROR the mute is %b in reset", dac_muted);
    end
    rst = 1'b0;
    repeat (2) @(negedge clk);
    expect_muted("after a reset while muted", 1'b0);

    // DAC output register
    checks++;
    if (load_errors != 0 || muted_valid_loads == 0 || first_loads_after_unmute == 0) begin
      errors++;
      $display("ERROR DAC output register: %0d wrong loads, %0d muted with a valid sample, %0d first after an unmute",
               load_errors, muted_valid_loads, first_loads_after_unmute);
    end else begin
      $display("DAC output register: %0d loads, %0d muted with a valid sample, %0d first after an unmute",
               cycle - 1, muted_valid_loads, first_loads_after_unmute);
    end
  endtask
`endif

  initial begin
    logic [1:0]  code;
    logic [31:0] value;
    repeat (4) @(negedge clk);
    rst = 1'b0;
    repeat (2) @(negedge clk);

    // reset values
    foreach (registers[i]) begin
      expect_read("reset value", registers[i].address, registers[i].reset_value);
    end

    // bits that are not listed read 0 and ignore writes
    foreach (registers[i]) begin
      access(1'b1, registers[i].address, 32'hFFFF_FFFF, code, value);
      expect_read("all ones written", registers[i].address, registers[i].fields);
      access(1'b1, registers[i].address, 32'h0, code, value);
      expect_read("zero written", registers[i].address, 32'h0);
    end

    // the trainer sees the parameters as they read
    access(1'b1, 16'h001B, 32'hFFFF_FFFF, code, value);
    access(1'b1, 16'h001C, 32'hFFFF_FFFF, code, value);
    checks++;
    if (train_param[3] !== 32'h000F_FFFF || train_param[4] !== 32'h0000_01FF) begin
      errors++;
      $display("ERROR trainer parameters %h %h", train_param[3], train_param[4]);
    end

`ifdef REG_FILE_1G2
    check_mute();
`endif

    if (errors == 0) begin
      $display("%0d passed, 0 failed", checks);
      $display("BENCH PASS");
    end else begin
      $display("%0d passed, %0d failed", checks - errors, errors);
      $display("BENCH FAIL");
      $fatal(1, "register file test failed");
    end
    $finish;
  end

  initial begin
    #100000;
    $display("ERROR watchdog");
    $display("BENCH FAIL");
    $fatal(1, "register file test timed out");
  end

endmodule
