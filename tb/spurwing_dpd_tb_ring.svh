  // reset values, field widths, unlisted addresses and commands, forwarding and broken runs
  typedef struct packed {
    logic [15:0] address;
    logic [31:0] reset_value;
    logic [31:0] written;
    logic [31:0] read_back;
  } register_row_t;

  localparam int REGISTER_ROWS = 21;
  localparam register_row_t REGISTERS[REGISTER_ROWS] = '{
    '{RING_ID, 32'h5350_4450, 32'h1234_5678, 32'h5350_4450},
    '{RING_STATUS, 32'h0, 32'hFFFF_FFFF, 32'h0},
    '{RING_SCRATCH, 32'h0, 32'hA5C3_0F96, 32'hA5C3_0F96},
    '{CONTROL, 32'h0, 32'hFFFF_FFF8, 32'h0},
    '{FRAME_LENGTH, 32'd1024, 32'hFFFF_1235, 32'h0000_1234},
    '{CAPTURE_OFFSET, 32'h0, 32'hFFFF_FFFF, 32'h0000_0FFF},
    '{LOOP_DELAY, 32'h0, 32'hFFFF_FFFF, 32'h0000_03FF},
    '{DECIMATION_PHASE, 32'h0, 32'hFFFF_FFFF, 32'h3},
    '{LOOP_GAIN, 32'h2000_0000, 32'hDEAD_BEEF, 32'hDEAD_BEEF},
    '{TRAIN_LAMBDA, 32'h0000_FD71, 32'h0000_FEB8, 32'h0000_FEB8},
    '{TRAIN_P_INIT, 32'h0100_0000, 32'h0080_0000, 32'h0080_0000},
    '{TRAIN_P_CEILING, 32'h2000_0000, 32'h1000_0000, 32'h1000_0000},
    '{TRAIN_ENERGY_FLOOR, 32'h0000_0021, 32'hFFFF_FFFF, 32'h000F_FFFF},
    '{TRAIN_MIN_UPDATES, 32'h0000_0040, 32'hFFFF_FFFF, 32'h0000_01FF},
    '{NCO_A_FREQ, 32'h0, 32'h1357_9BDF, 32'h1357_9BDF},
    '{NCO_A_START, 32'h0, 32'hDEAD_BEEF, 32'hDEAD_BEEF},
    '{NCO_B_FREQ, 32'h0, 32'h2468_ACE0, 32'h2468_ACE0},
    '{NCO_B_START, 32'h0, 32'h0F0F_0F0F, 32'h0F0F_0F0F},
    '{ALIGN_DELAY, 32'h0, 32'hFFFF_FFFF, 32'h77},
    '{PHASE_CLEAR, 32'h0, 32'hFFFF_FFFF, 32'h3},
    '{UPDATE_INTERVAL_MAX, 32'h0, 32'hFFFF_FFFF, 32'h0}
  };

  task automatic ring_registers();
    logic [31:0] value;

    // reset values, then each field's width, then the reset value written back
    for (int i = 0; i < REGISTER_ROWS; i++) check(REGISTERS[i].address, REGISTERS[i].reset_value, 32'hFFFF_FFFF);
    check(COMMAND, 32'h0, 32'hFFFF_FFFF);
    check(STATUS, 32'h100, 32'h0000_01FF);
    check(UPDATE_COUNT, 32'h0, 32'hFFFF_FFFF);
    check(TRAIN_COUNT, 32'h0, 32'hFFFF_FFFF);
    for (int i = 0; i < REGISTER_ROWS; i++) begin
      write(REGISTERS[i].address, REGISTERS[i].written);
      check(REGISTERS[i].address, REGISTERS[i].read_back, 32'hFFFF_FFFF);
      if (REGISTERS[i].address != RING_SCRATCH) write(REGISTERS[i].address, REGISTERS[i].reset_value);
    end
    for (int i = 0; i < 8; i++) begin
      write(16'h001D + 16'(i % 3), 32'h0101_0101 << i);
      check(16'h001D + 16'(i % 3), 32'h0101_0101 << i, 32'hFFFF_FFFF);
    end
    check(WEIGHT_BASE + 16'(6 * memory_depth), 32'h0, 32'hFFFF_FFFF);
    check(WEIGHT_BASE + 16'hFF, 32'h0, 32'hFFFF_FFFF);

    // unlisted registers and commands change nothing
    read_expect(16'h0003, NO_SUCH);
    read_expect(16'h0026, NO_SUCH);
    read_expect(16'h0030, NO_SUCH);
    read_expect(16'h0200, NO_SUCH);
    write_expect(16'h0027, 32'h1, NO_SUCH);
    read_expect(TABLE_BASE + 16'(64 * memory_depth), NO_SUCH);
    write_expect(TABLE_BASE + 16'(64 * memory_depth), 32'h1, NO_SUCH);
    access(8'h07, RING_SCRATCH, 32'h1111_2222, NO_SUCH, 32'h0, 32'h0);
    access(8'h00, CONTROL, 32'h0000_0001, NO_SUCH, 32'h0, 32'h0);
    check(RING_SCRATCH, 32'hA5C3_0F96, 32'hFFFF_FFFF);
    check(CONTROL, 32'h0, 32'hFFFF_FFFF);
    sync();
    for (int i = 0; i < 5; i++) void'(take());

    ring_tables();

    // packets for later nodes are forwarded with the count less one and not executed
    push_run('{8'h03, 8'h01, 8'h00, 8'h01, 8'h11, 8'h22, 8'h33, 8'h44, 8'h00}, 9, 1, 1);
    push_run('{8'hFF, 8'h01, 8'h00, 8'h10, 8'h00, 8'h00, 8'h00, 8'h01, 8'h00}, 9, 1, 1);
    push_run('{8'h01, 8'h02, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00}, 9, 1, 1);

    // truncated and malformed runs come out as runs of their length and are not executed
    push_run('{8'h00, 8'h01, 8'h00, 8'h01, 8'h00}, 5, 1, 1);
    push_run('{8'h00, 8'h01, 8'h00, 8'h01, 8'h00, 8'h00, 8'h00, 8'h00}, 8, 1, 1);
    push_run('{8'h00, 8'h01, 8'h00, 8'h10, 8'h00, 8'h00, 8'h00, 8'h01}, 8, 1, 1);
    push_run('{8'h00, 8'h01, 8'h00, 8'h01, 8'h00, 8'h00, 8'h00, 8'h07, 8'h00, 8'h00}, 10, 1, 1);

    // a packet broken by one frame-low cycle is two short runs
    push_run('{8'h00, 8'h01, 8'h00, 8'h01}, 4, 0, 1);
    push_run('{8'h00, 8'h00, 8'h00, 8'h05, 8'h00}, 5, 1, 1);
    check(RING_SCRATCH, 32'hA5C3_0F96, 32'hFFFF_FFFF);
    check(CONTROL, 32'h0, 32'hFFFF_FFFF);

    // two packets with one idle byte between them are executed in order
    push_run('{8'h00, WRITE, 8'h00, 8'h01, 8'h01, 8'h02, 8'h03, 8'h04, 8'h00}, 9, 0, 1);
    check(RING_SCRATCH, 32'h0102_0304, 32'hFFFF_FFFF);
    push_run('{8'h00, WRITE, 8'h00, 8'h14, 8'h00, 8'h00, 8'h00, 8'h21, 8'h00}, 9, 0, 1);
    check(CAPTURE_OFFSET, 32'h21, 32'hFFFF_FFFF);
    write(CAPTURE_OFFSET, 32'h0);
    sync();
  endtask

  function automatic logic [27:0] table_pattern(input int set, input int tap, input int bin);
    return 28'(32'h9E37_79B9 * 32'(256 * set + 64 * tap + bin + 1));
  endfunction

  // TABLE reaches the shadow bank of every tap in either set, and a swap keeps what was written. Bin 0, each power of
  // two and bin 63 are written, so that an address bit stuck at either level folds one written bin onto another.
  task automatic ring_tables();
    int          bin_list[8];
    logic [15:0] address;
    bin_list = '{0, 1, 2, 4, 8, 16, 32, 63};
    for (int s = 0; s < 2; s++) begin
      check(STATUS, s, ACTIVE_SET | SHADOW_OWNER);
      for (int m = 0; m < memory_depth; m++) begin
        foreach (bin_list[b]) begin
          address = TABLE_BASE + 16'(64 * m + bin_list[b]);
          write(address, {4'h0, table_pattern(1 - s, m, bin_list[b])});
          check(address, {4'h0, table_pattern(1 - s, m, bin_list[b])}, 32'hFFFF_FFFF);
        end
      end
      check(STATUS, 32'h80 | s, ACTIVE_SET | SHADOW_OWNER);
      write(COMMAND, HOST_SWAP);
      poll(STATUS, 32'h0, SWAP_PENDING, 20, 4, 0);
    end

    // both sets read back after all their writes, then set 0 active again
    for (int s = 0; s < 2; s++) begin
      check(STATUS, s, ACTIVE_SET | SHADOW_OWNER);
      for (int m = 0; m < memory_depth; m++) begin
        foreach (bin_list[b]) begin
          address = TABLE_BASE + 16'(64 * m + bin_list[b]);
          check(address, {4'h0, table_pattern(1 - s, m, bin_list[b])}, 32'hFFFF_FFFF);
        end
      end
      write(COMMAND, HOST_SWAP);
      poll(STATUS, 32'h0, SWAP_PENDING, 20, 4, 0);
    end
    check(STATUS, 32'h0, ACTIVE_SET | SHADOW_OWNER);
    sync();
  endtask

  // writes sent so that they arrive from before the end of rst_dp_n to after it: a refused one changes nothing
  task automatic ring_dp_release();
    int          refused_count;
    int          done_count;
    int          start;
    logic [31:0] value;
    refused_count = 0;
    done_count = 0;
    for (int lead = 140; lead >= 75; lead -= 5) begin
      // a packet's write starts about 115 clk_dp cycles after its first byte
      start = cycle + 200;
      push_reset(DP_RESET_MIN, 0, 0, start, -1);
      wait_cycle(start + DP_RESET_MIN - lead);
      value = 32'h800 | 32'(lead);
      write_expect(CAPTURE_OFFSET, value, ANY_STATUS);
      sync();
      forget_settings();
      if (last_status == DONE) done_count++;
      else if (last_status == REFUSED) refused_count++;
      else fail($sformatf("write at the end of rst_dp_n gave status %h", last_status));
      poll(RING_STATUS, 32'h0, 32'h1, 20, 1, 0);
      check(CAPTURE_OFFSET, last_status == DONE ? value : 32'h0, 32'hFFFF_FFFF);
      sync();
    end
    $display("writes at the end of rst_dp_n: %0d refused, %0d done", refused_count, done_count);
    if (refused_count == 0 || done_count == 0) fail("the writes did not straddle the end of rst_dp_n");

    // and across its start, where either answer is right and the reset clears the write
    for (int lead = 135; lead >= 85; lead -= 5) begin
      start = cycle + 200;
      push_reset(DP_RESET_MIN, 0, 0, start, -1);
      wait_cycle(start - lead);
      write_expect(CAPTURE_OFFSET, 32'h400 | 32'(lead), ANY_STATUS);
      sync();
      forget_settings();
      if (last_status != DONE && last_status != REFUSED) begin
        fail($sformatf("write at the start of rst_dp_n gave status %h", last_status));
      end
      poll(RING_STATUS, 32'h0, 32'h1, 20, 1, 0);
      check(CAPTURE_OFFSET, 32'h0, 32'hFFFF_FFFF);
      sync();
    end
    write(CAPTURE_OFFSET, 32'h0);
    sync();
  endtask

  // rst_ring_n while a forwarded packet fills the forwarding stages: none of its bytes comes out after the reset
  task automatic ring_reset_in_flight();
    int start;
    for (int delay = 0; delay <= 200; delay += 11) begin
      sync();
      @(posedge clk_ring);
      start = cycle;
      push_run('{8'h05, 8'h5A, 8'hA5, 8'h3C, 8'hC3, 8'h69, 8'h96, 8'h0F, 8'hF0}, LENGTH_EITHER, 0, 1);
      push_reset(0, 0, RING_RESET_MIN, start + delay, -1);
      sync();
      wait_cycle(cycle + 200);
    end
  endtask

  // R9: accesses during each reset, and the first access after it
  task automatic ring_resets();
    // rst_dp_n: clk_dp registers refused, ring registers served
    push_reset(4000, 0, 0, -1, -1);
    wait_cycle(cycle + 8);
    poll(RING_STATUS, 32'h1, 32'hFFFF_FFFF, 4, 1, 0);
    read_expect(CONTROL, REFUSED);
    write_expect(CONTROL, 32'h1, REFUSED);
    write_expect(FRAME_LENGTH, 32'd512, REFUSED);
    write_expect(NCO_A_FREQ, 32'h1234_5678, REFUSED);
    write_expect(COMMAND, APPLY, REFUSED);
    write(RING_SCRATCH, 32'h0BAD_F00D);
    check(RING_SCRATCH, 32'h0BAD_F00D, 32'hFFFF_FFFF);
    check(RING_STATUS, 32'h1, 32'hFFFF_FFFF);
    sync();
    void'(take());
    forget_settings();
    poll(RING_STATUS, 32'h0, 32'h1, 20, 1, 0);
    check(CONTROL, 32'h0, 32'hFFFF_FFFF);
    check(FRAME_LENGTH, 32'd1024, 32'hFFFF_FFFF);
    check(NCO_A_FREQ, 32'h0, 32'hFFFF_FFFF);
    check(STATUS, 32'h0, 32'h0000_00FF);
    sync();
    ring_dp_release();

    // rst_lb_n: the register map stays and LB_IN_RESET shows
    push_reset(0, 64 * LB_RESET_MIN, 0, -1, -1);
    wait_cycle(cycle + 30);
    check(STATUS, LB_IN_RESET, LB_IN_RESET);
    write(CAPTURE_OFFSET, 32'h10);
    check(CAPTURE_OFFSET, 32'h10, 32'hFFFF_FFFF);
    sync();
    wait_cycle(cycle + 40);
    check(STATUS, 32'h0, LB_IN_RESET);
    write(CAPTURE_OFFSET, 32'h0);

    // rst_ring_n: a packet sent while it is held is neither taken nor forwarded
    write(RING_SCRATCH, 32'h5555_AAAA);
    ring_reset(RING_RESET_MIN + 10, 2, 0);
    push_run('{8'h00, WRITE, 8'h00, 8'h10, 8'h00, 8'h00, 8'h00, 8'h01, 8'h00}, 0, 1, 12);
    check(CONTROL, 32'h0, 32'hFFFF_FFFF);
    check(RING_SCRATCH, 32'h0, 32'hFFFF_FFFF);

    // a packet that is in flight when the reset ends is dropped
    ring_reset(RING_RESET_MIN, 2, 0);
    push_run('{8'h00, WRITE, 8'h00, 8'h01, 8'h00, 8'h00, 8'h00, 8'h09, 8'h00}, 0, 1, 12);
    check(RING_SCRATCH, 32'h0, 32'hFFFF_FFFF);

    ring_reset_in_flight();

    // an access in the first cycle out of ring reset
    ring_reset(RING_RESET_MIN, 2, 1);
    write(RING_SCRATCH, 32'hC0FF_EE01);
    sync();
    if (first_byte_cycle != ring_release + 2) fail("the first access was not in the first cycle out of ring reset");
    check(RING_SCRATCH, 32'hC0FF_EE01, 32'hFFFF_FFFF);

    // a clk_dp write that has taken effect when rst_ring_n acts stays, and its answer is dropped
    push_run('{8'h00, WRITE, 8'h00, 8'h14, 8'h00, 8'h00, 8'h01, 8'h23, 8'h00}, LENGTH_EITHER, 0, 3);
    ring_reset(RING_RESET_MIN, 20, 1);
    read(CAPTURE_OFFSET);
    sync();
    if (take() !== 32'h123) fail("a write that took effect before rst_ring_n acted was lost");
    write(CAPTURE_OFFSET, 32'h0);
    sync();
  endtask

  // S4: the shadow set has one owner at a time
  task automatic ring_ownership();
    int          frame;
    int          count;
    logic [31:0] value;

    board.data_known = 0;
    set_loop(0.10, 0.0, 0.0, 1.0, 0.0, 0);
    // Sparse traffic gives few updates, so that the trainer's swap waits several thousand cycles for its frame start
    // at every depth. The ownership checks below fall in that wait.
    start_training_traffic(15, 9000);
    // frames longer than 2^14 cycles, so that the top bits of the frame length count
    push_training(0, 0, 8, 32'h0, 16400);

    // the trainer owns the set from its refill until its swap: host writes, reads and swaps are refused
    control_at_frame(TRAIN_ENABLE, frame);
    poll(STATUS, 32'h40, SHADOW_OWNER, 255, 1, 0);
    write_expect(TABLE_BASE + 16'd5, 32'h0100_0000, REFUSED);
    read_expect(TABLE_BASE + 16'd5, REFUSED);
    write_expect(COMMAND, HOST_SWAP, REFUSED);
    check(STATUS, 32'h40, SHADOW_OWNER);
    sync();
    void'(take());
    push_wait_idle(100000);
    check(STATUS, 32'h0, SHADOW_OWNER);
    read(TRAIN_COUNT);
    sync();
    count = int'(take());
    if (count != 1) fail($sformatf("ownership: TRAIN_COUNT %0d after the first cycle", count));

    // the host owns it from its first table write: a refill waits for the host's swap
    write(TABLE_BASE + 16'd7, 32'h0100_0000);
    check(STATUS, 32'h80, SHADOW_OWNER);
    sync();
    control_at_frame(TRAIN_ENABLE, frame);
    wait_cycle(frame + 40000);
    check(STATUS, 32'h80, SHADOW_OWNER);
    check(TRAIN_COUNT, count, 32'hFFFF_FFFF);
    write(COMMAND, HOST_SWAP);
    push_wait_count(count + 1, 100000);
    check(STATUS, 32'h0, SHADOW_OWNER);
    sync();

    // P_REINIT while the trainer waits for its swap: the set has no owner, the swap is dropped, the count clears
    control_at_frame(TRAIN_ENABLE, frame);
    poll(STATUS, 32'h40, SHADOW_OWNER, 255, 1, 0);
    write(CONTROL, 32'h0);
    read(STATUS);
    write(COMMAND, P_REINIT);
    check(STATUS, P_READY, P_READY | TRAIN_BUSY | SHADOW_OWNER | SWAP_PENDING);
    check(TRAIN_COUNT, 32'h0, 32'hFFFF_FFFF);
    sync();
    value = take();
    if ((value & (SWAP_PENDING | SHADOW_OWNER)) != (SWAP_PENDING | 32'h40)) begin
      fail($sformatf("ownership: STATUS %h before P_REINIT, expected the trainer's swap pending", value));
    end
    wait_cycle(next_frame(cycle) + 20);
    check(STATUS, value & ACTIVE_SET, ACTIVE_SET | SWAP_PENDING | SHADOW_OWNER | TRAIN_BUSY);
    sync();
  endtask

  task automatic run_ring();
    fresh_start(-1);
    start_checked_traffic(BANDS_RANDOM);
    ring_registers();
    ring_resets();
    ring_ownership();
    stop_traffic();
  endtask

  initial if (selected("ring")) begin
    run_ring();
    finish_run();
  end
