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

  // frame timer, a decision every FRAME cycles from the first cycle out of reset and its frame start 8 cycles later
  localparam int FRAME = 1024;

  logic       frames_on = 1'b0;
  int         case_cycle = 0;
  logic [7:0] ahead_line = '0;
  logic       frame_ahead;
  logic       frame_start;
  logic       apply_take;

  assign frame_ahead = frames_on && (case_cycle % FRAME == 0);
  assign frame_start = ahead_line[7];
  assign apply_take = frame_ahead && apply_pending;

  always @(posedge clk) begin
    if (rst) begin
      case_cycle <= 0;
      ahead_line <= '0;
    end else begin
      case_cycle <= case_cycle + 1;
      ahead_line <= {ahead_line[6:0], frame_ahead};
    end
  end

  // both table sets, written and read on the shadow side with the predistorter's timing
  logic [27:0] table_sets [2][4][64];
  logic [27:0] table_word = '0;
  logic [27:0] tbl_rdata = '0;

  always @(posedge clk) begin
    if (tbl_we) begin
      table_sets[!active_set][tbl_tap][tbl_addr] <= tbl_wdata;
    end
    table_word <= table_sets[!active_set][tbl_tap][tbl_addr];
    tbl_rdata <= table_word;
  end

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
    .tbl_rdata           (tbl_rdata),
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

  localparam logic [15:0] ADDR_CONTROL = 16'h0010;
  localparam logic [15:0] ADDR_COMMAND = 16'h0011;
  localparam logic [15:0] ADDR_STATUS = 16'h0012;
  localparam logic [15:0] ADDR_FRAME_LENGTH = 16'h0013;
  localparam logic [15:0] ADDR_NCO_A_FREQ = 16'h0020;
  localparam logic [15:0] ADDR_TABLE_0_7 = 16'h1007;
  localparam logic [15:0] ADDR_TABLE_0_8 = 16'h1008;
  localparam logic [31:0] APPLY = 32'h01;
  localparam logic [31:0] P_REINIT = 32'h02;
  localparam logic [31:0] HOST_SWAP = 32'h04;

  // swaps and applies since the last reset, by the cycle in which the new set or the apply is seen
  int          swap_cycles [$];
  int          apply_cycles [$];
  logic [31:0] applied_freq [$];
  logic        active_before = 1'b0;

  always @(negedge clk) begin
    if (!rst && active_set !== active_before) begin
      swap_cycles.push_back(case_cycle);
    end
    if (!rst && apply_take) begin
      apply_cycles.push_back(case_cycle);
      applied_freq.push_back(staged_freq_a);
    end
    active_before = active_set;
  end

  task automatic restart(input logic with_frames);
    rst = 1'b1;
    frames_on = with_frames;
    repeat (4) @(negedge clk);
    swap_cycles.delete();
    apply_cycles.delete();
    applied_freq.delete();
    rst = 1'b0;
  endtask

  // entries that tell the two sets apart
  function automatic logic [27:0] entry(input int set, input int tap, input int bin);
    return 28'((set + 1) << 24 | tap << 8 | bin);
  endfunction

  task automatic fill_tables();
    for (int s = 0; s < 2; s++) begin
      for (int t = 0; t < 4; t++) begin
        for (int k = 0; k < 64; k++) begin
          table_sets[s][t][k] = entry(s, t, k);
        end
      end
    end
  endtask

  function automatic string cycle_name(input int offset);
    if (offset == 0) begin
      return "F";
    end else if (offset < 0) begin
      return $sformatf("F-%0d", -offset);
    end
    return $sformatf("F+%0d", offset);
  endfunction

  function automatic string cycle_list(input int cycles [$]);
    string text = "";
    foreach (cycles[i]) begin
      text = {text, $sformatf(" %0d", cycles[i])};
    end
    return cycles.size() == 0 ? " none" : text;
  endfunction

  // returns at the falling edge before cycle `target`, so that the next access takes effect in that cycle
  task automatic wait_for_cycle(input int target);
    while (case_cycle < target - 1) begin
      @(negedge clk);
    end
    if (case_cycle != target - 1) begin
      errors++;
      $display("ERROR cycle %0d had passed before its access", target);
    end
  endtask

  task automatic write_at(input int target, input logic [15:0] address, input logic [31:0] data);
    logic [1:0]  code;
    logic [31:0] value;
    wait_for_cycle(target);
    access(1'b1, address, data, code, value);
    checks++;
    if (code != 2'b01) begin
      errors++;
      $display("ERROR write of %h to %h in cycle %0d answered with status %0d", data, address, target, code);
    end
  endtask

  task automatic expect_status(input string what, input logic set, input logic swap_waiting,
                               input logic apply_waiting, input logic [1:0] owner);
    logic [1:0]  code;
    logic [31:0] value;
    access(1'b0, ADDR_STATUS, 32'h0, code, value);
    checks++;
    if (code != 2'b01 || value[0] !== set || value[1] !== swap_waiting || value[2] !== apply_waiting ||
        value[7:6] !== owner) begin
      errors++;
      $display("ERROR %s: ACTIVE_SET %b SWAP_PENDING %b APPLY_PENDING %b SHADOW_OWNER %0d, expected %b %b %b %0d",
               what, value[0], value[1], value[2], value[7:6], set, swap_waiting, apply_waiting, owner);
    end
  endtask

  task automatic expect_cycles(input string what, input int seen [$], input int wanted [$]);
    logic same;
    same = seen.size() == wanted.size();
    foreach (wanted[i]) begin
      if (same && seen[i] != wanted[i]) begin
        same = 1'b0;
      end
    end
    checks++;
    if (!same) begin
      errors++;
      $display("ERROR %s in cycles%s, expected%s", what, cycle_list(seen), cycle_list(wanted));
    end
  endtask

  // a second HOST_SWAP with an APPLY, `offset` cycles from the frame start F of the first; from F - 8 on both wait
  // for F + FRAME, and before F - 8 the swap joins the first
  task automatic check_second_swap(input int offset);
    string       what;
    int          first_start;
    int          second_start;
    logic        waits;
    logic [31:0] frequency;
    int          wanted_swaps [$];
    int          wanted_applies [$];

    what = {"second swap in ", cycle_name(offset)};
    first_start = FRAME + 8;
    second_start = 2 * FRAME + 8;
    waits = offset >= -8;
    frequency = 32'h1357_9BDF + 32'(offset);

    restart(1'b1);
    fill_tables();
    write_at(16, ADDR_CONTROL, 32'h1);
    write_at(32, ADDR_FRAME_LENGTH, FRAME);
    write_at(600, ADDR_COMMAND, HOST_SWAP);
    write_at(700, ADDR_NCO_A_FREQ, frequency);
    expect_status({what, ", before the decision"}, 1'b0, 1'b1, 1'b0, 2'd0);
    write_at(first_start + offset, ADDR_COMMAND, APPLY | HOST_SWAP);

    wait_for_cycle(first_start + 16);
    expect_status({what, ", after F"}, 1'b1, waits, waits, 2'd0);
    expect_read({what, ", shadow entry after F"}, ADDR_TABLE_0_7, 32'(entry(0, 0, 7)));

    wait_for_cycle(second_start + 16);
    expect_status({what, ", after F + FRAME"}, !waits, 1'b0, 1'b0, 2'd0);
    expect_read({what, ", shadow entry after F + FRAME"}, ADDR_TABLE_0_7, 32'(entry(waits ? 1 : 0, 0, 7)));

    wanted_swaps.push_back(first_start + 1);
    if (waits) begin
      wanted_swaps.push_back(second_start + 1);
    end
    wanted_applies.push_back(waits ? 2 * FRAME : FRAME);
    expect_cycles({what, ": bank select changed"}, swap_cycles, wanted_swaps);
    expect_cycles({what, ": APPLY taken"}, apply_cycles, wanted_applies);
    checks++;
    if (applied_freq.size() != 1 || applied_freq[0] !== frequency) begin
      errors++;
      $display("ERROR %s: NCO_A_FREQ applied as %h, expected %h", what, applied_freq.size() ? applied_freq[0] : 'x,
               frequency);
    end
  endtask

  // a host write to TABLE[0][7] `offset` cycles from the frame start F of a host swap; up to F - 1 it lands in the
  // set that becomes active, which leaves no owner, and from F on in the new shadow set, which stays the host's
  task automatic check_write_at_swap(input int offset, input logic host_owned);
    string       what;
    int          first_start;
    logic        after;
    logic [27:0] value;
    int          wanted_swaps [$];

    what = {"TABLE write in ", cycle_name(offset), host_owned ? " of the host's set" : " of a set with no owner"};
    first_start = FRAME + 8;
    after = offset >= 0;
    value = 28'h0A5_C3E1 + 28'(offset);

    restart(1'b1);
    fill_tables();
    write_at(16, ADDR_CONTROL, 32'h1);
    if (host_owned) begin
      write_at(500, ADDR_TABLE_0_8, 32'h0123_4567);
    end
    write_at(600, ADDR_COMMAND, HOST_SWAP);
    expect_status({what, ", before F"}, 1'b0, 1'b1, 1'b0, host_owned ? 2'd2 : 2'd0);
    write_at(first_start + offset, ADDR_TABLE_0_7, 32'(value));

    wait_for_cycle(first_start + 16);
    expect_status({what, ", after F"}, 1'b1, 1'b0, 1'b0, after ? 2'd2 : 2'd0);
    expect_read({what, ", read back"}, ADDR_TABLE_0_7, 32'(after ? value : entry(0, 0, 7)));
    checks++;
    if (table_sets[0][0][7] !== (after ? value : entry(0, 0, 7)) ||
        table_sets[1][0][7] !== (after ? entry(1, 0, 7) : value)) begin
      errors++;
      $display("ERROR %s: set 0 holds %h and set 1 holds %h, the write %h was to land in set %0d", what,
               table_sets[0][0][7], table_sets[1][0][7], value, after ? 0 : 1);
    end
    wanted_swaps.push_back(first_start + 1);
    expect_cycles({what, ": bank select changed"}, swap_cycles, wanted_swaps);

    // the trainer's refill
    refill_request = 1'b1;
    repeat (4) @(negedge clk);
    checks++;
    if (refill_grant !== !after) begin
      errors++;
      $display("ERROR %s: refill grant %b, expected %b", what, refill_grant, !after);
    end
    refill_request = 1'b0;
    repeat (4) @(negedge clk);
  endtask

`ifdef REG_FILE_1G2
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

    // a second swap around the frame start of the first
    for (int offset = -9; offset <= 1; offset++) begin
      check_second_swap(offset);
    end

    // a host table write around the frame start of a host swap
    for (int offset = -1; offset <= 1; offset++) begin
      check_write_at_swap(offset, 1'b1);
      check_write_at_swap(offset, 1'b0);
    end
    restart(1'b0);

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
