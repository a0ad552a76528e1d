  localparam int LOOP_DELAY_WORDS = 10;

  // error at the loopback against the composite, with the programmed loop gain applied
  bit  loop_error_on = 0;
  real loop_error_sum = 0.0;
  real loop_signal_sum = 0.0;
  int  loop_samples = 0;
  real programmed_gain_i = 1.0;
  real programmed_gain_q = 0.0;
  int  dac_peak = 0;

  always @(negedge clk_dp) begin
    int  c;
    real u_i;
    real u_q;
    real y_i;
    real y_q;
    int  magnitude;
    c = cycle - 1;
    if (loop_error_on && board.composite_valid[c % HISTORY]) begin
      u_i = real'($signed(board.composite_sample[c % HISTORY][31:16])) / 32768.0;
      u_q = real'($signed(board.composite_sample[c % HISTORY][15:0])) / 32768.0;
      y_i = programmed_gain_i * amplifier.out_i[c % HISTORY] - programmed_gain_q * amplifier.out_q[c % HISTORY];
      y_q = programmed_gain_i * amplifier.out_q[c % HISTORY] + programmed_gain_q * amplifier.out_i[c % HISTORY];
      loop_error_sum = loop_error_sum + (y_i - u_i) * (y_i - u_i) + (y_q - u_q) * (y_q - u_q);
      loop_signal_sum = loop_signal_sum + u_i * u_i + u_q * u_q;
      loop_samples = loop_samples + 1;
    end
    if (loop_error_on && dac_valid === 1'b1) begin
      magnitude = $signed(dac_data[31:16]);
      if (magnitude < 0) magnitude = -magnitude;
      if (magnitude > dac_peak) dac_peak = magnitude;
      magnitude = $signed(dac_data[15:0]);
      if (magnitude < 0) magnitude = -magnitude;
      if (magnitude > dac_peak) dac_peak = magnitude;
    end
  end

  // error in dB over a window of cycles
  task automatic measure_loop_error(input int cycles, output real error_db);
    loop_error_sum = 0.0;
    loop_signal_sum = 0.0;
    loop_samples = 0;
    dac_peak = 0;
    loop_error_on = 1;
    wait_cycle(cycle + cycles);
    loop_error_on = 0;
    error_db = 0.0;
    if (loop_samples < cycles / 10 || loop_signal_sum <= 0.0) begin
      fail($sformatf("loop error: only %0d valid samples in %0d cycles", loop_samples, cycles));
    end else begin
      error_db = 10.0 * $log10(loop_error_sum / loop_signal_sum + 1.0e-12);
    end
  endtask

  function automatic logic [15:0] q3_13(input real value);
    int code;
    code = $rtoi(value * 8192.0 + ((value >= 0.0) ? 0.5 : -0.5));
    return code[15:0];
  endfunction

  // amplifier and loop; LOOP_GAIN is the inverse of the loop's gain, and of its phase when asked
  function automatic void set_loop(input real compression, input real am_pm, input real memory, input real gain,
                                   input real phase, input bit compensate_phase);
    real angle;
    amplifier.compression = compression;
    amplifier.am_pm_degrees = am_pm;
    amplifier.memory_gain = memory;
    amplifier.loop_gain = gain;
    amplifier.loop_phase_degrees = phase;
    angle = compensate_phase ? -phase * 3.14159265358979 / 180.0 : 0.0;
    programmed_gain_i = $cos(angle) / gain;
    programmed_gain_q = $sin(angle) / gain;
  endfunction

  // capture alignment: loopback sample DECIMATION_PHASE + 2n holds the amplifier's output for reference n
  function automatic void push_training(input int decimation, input int offset, input int min_updates,
                                        input logic [31:0] energy_floor, input int length);
    amplifier.delay_half_samples = 4 * LOOP_DELAY_WORDS + decimation - 2 * offset;
    write(LOOP_DELAY, LOOP_DELAY_WORDS);
    write(DECIMATION_PHASE, decimation);
    write(CAPTURE_OFFSET, offset);
    write(LOOP_GAIN, {q3_13(programmed_gain_i), q3_13(programmed_gain_q)});
    write(TRAIN_MIN_UPDATES, min_updates);
    write(TRAIN_ENERGY_FLOOR, energy_floor);
    write(FRAME_LENGTH, length);
  endfunction

  // traffic for training: both bands through their NCOs into the amplifier
  task automatic start_training_traffic(input int percent, input int amplitude);
    valid_percent = '{percent, percent};
    band_amplitude = amplitude;
    band_mode = BANDS_RANDOM;
    set_bands(32'h0F00_0000, 32'hE600_0000, 32'h0, 32'h0, 2'b11, 0, 0);
    board.check_on = 1;
  endtask

  // CONTROL written so that the frame start that first sees it is known
  task automatic control_at_frame(input logic [31:0] value, output int frame);
    write(CONTROL, value);
    sync();
    frame = last_frame;
  endtask

  function automatic void push_wait_idle(input int cycles);
    poll(STATUS, 32'h0, TRAIN_BUSY, poll_tries(cycles), POLL_GAP, 0);
  endfunction

  function automatic void push_wait_count(input int target, input int cycles);
    poll(TRAIN_COUNT, target, 32'hFFFF_FFFF, poll_tries(cycles), POLL_GAP, 1);
  endfunction

  task automatic wait_train_count(input int target, input int cycles, output int count);
    push_wait_count(target, cycles);
    read(TRAIN_COUNT);
    sync();
    count = int'(take());
  endtask

  // weights in Q4.28
  real         weight_i[12];
  real         weight_q[12];
  logic [31:0] weight_word[24];

  task automatic read_weights();
    for (int i = 0; i < 6 * memory_depth; i++) read(WEIGHT_BASE + 16'(i));
    check(WEIGHT_BASE + 16'(6 * memory_depth), 32'h0, 32'hFFFF_FFFF);
    sync();
    for (int i = 0; i < 6 * memory_depth; i++) weight_word[i] = take();
    for (int i = 0; i < 3 * memory_depth; i++) begin
      weight_i[i] = real'($signed(weight_word[2 * i])) / 268435456.0;
      weight_q[i] = real'($signed(weight_word[2 * i + 1])) / 268435456.0;
    end
  endtask

  // w_0 read again and again while updates run; each read gives w_0, whatever the update has reached
  task automatic read_weight_during_updates(input string label);
    localparam int READS = 96;
    ring_op_t    op;
    real         value[READS];
    real         sorted[READS];
    real         middle;
    logic [31:0] word;
    for (int i = 0; i < READS; i++) begin
      op = packet(8'h00, READ, WEIGHT_BASE + 16'(i % 2), 32'h0);
      op.expect_status = DONE;
      op.gap = 8'(1 + i % 3);
      push(op);
    end
    sync();
    for (int i = 0; i < READS; i++) begin
      word = take();
      value[i] = real'($signed(word)) / 268435456.0;
    end
    for (int part = 0; part < 2; part++) begin
      for (int i = 0; i < READS / 2; i++) sorted[i] = value[2 * i + part];
      for (int i = 1; i < READS / 2; i++) begin
        for (int j = i; j > 0 && sorted[j - 1] > sorted[j]; j--) begin
          middle = sorted[j];
          sorted[j] = sorted[j - 1];
          sorted[j - 1] = middle;
        end
      end
      middle = sorted[READS / 4];
      for (int i = part; i < READS; i += 2) begin
        if (value[i] > middle + 0.02 || value[i] < middle - 0.02) begin
          fail($sformatf("%s: read %0d of w_0 during the updates gave %0.4f, against %0.4f in most reads", label, i,
                         value[i], middle));
        end
      end
      $display("%s: %0d reads of w_0 part %0d from %0.4f to %0.4f", label, READS / 2, part, sorted[0],
               sorted[READS / 2 - 1]);
    end
  endtask

  // table entry that a refill writes for one tap and bin, from the weights read back
  function automatic logic [27:0] refill_entry(input int tap, input int bin);
    longint c1;
    longint c3;
    longint c5;
    longint odd;
    longint total;
    logic [13:0] part[2];
    odd = 2 * bin + 1;
    for (int p = 0; p < 2; p++) begin
      c1 = longint'($signed(weight_word[6 * tap + p]));
      c3 = longint'($signed(weight_word[6 * tap + 2 + p]));
      c5 = longint'($signed(weight_word[6 * tap + 4 + p]));
      total = (c1 <<< 14) + 128 * odd * c3 + odd * odd * c5;
      if (p == 1) total = -total;
      total = (total + (64'sd1 <<< 29)) >>> 30;
      if (total > 8191) total = 8191;
      if (total < -8192) total = -8192;
      part[p] = total[13:0];
    end
    return {part[0], part[1]};
  endfunction

  function automatic real weight_angle(input int i);
    return $atan2(weight_q[i], weight_i[i]) * 180.0 / 3.14159265358979;
  endfunction

  function automatic real weight_magnitude(input int i);
    return $sqrt(weight_i[i] * weight_i[i] + weight_q[i] * weight_q[i]);
  endfunction

  // updates that the skip rules allow with the energy floor at 0, every loopback word valid but one
  function automatic int expected_updates(input int frame, input int offset, input int decimation,
                                          input int dropped_word);
    int count;
    bit take_it;
    int sample;
    count = 0;
    for (int n = 0; n < 256; n++) begin
      take_it = dac_valid_history[(frame + offset + n) % HISTORY];
      for (int m = 0; m < memory_depth; m++) begin
        sample = decimation + 2 * (n - m);
        if (sample < 0 || sample > 511) take_it = 0;
        else if (sample / 4 == dropped_word) take_it = 0;
      end
      if (take_it) count++;
    end
    return count;
  endfunction

  // one once-mode training cycle from a known frame, with the updates counted against the skip rules
  task automatic train_once(input int offset, input int decimation, input int dropped_word, input string label);
    int          frame;
    int          expected;
    logic [31:0] value;
    control_at_frame(TRAIN_ENABLE, frame);
    amplifier.drop_valid_edge = (dropped_word >= 0) ? frame + 2 + 2 * LOOP_DELAY_WORDS + 2 * dropped_word : -1;
    wait_cycle(frame + offset + 300);
    expected = expected_updates(frame, offset, decimation, dropped_word);
    push_wait_idle(100000);
    read(UPDATE_COUNT);
    sync();
    amplifier.drop_valid_edge = -1;
    value = take();
    if (int'(value) != expected) fail($sformatf("%s: UPDATE_COUNT %0d, expected %0d", label, value, expected));
  endtask

  // R1 and R3: the error at the loopback falls across training cycles
  task automatic converge_at(input real gain, input real phase, input string label);
    real         error_off;
    real         error_db[3];
    int          frame;
    int          count;
    logic [31:0] value;

    fresh_start(-1);
    board.data_known = 0;
    set_loop(0.15, 10.0, 0.0, gain, phase, 0);
    start_training_traffic(40, 9000);
    push_training(0, 0, 32, 32'h21, 1024);
    sync();
    measure_loop_error(3000, error_off);
    $display("converge %s: error %0.1f dB without predistortion", label, error_off);

    control_at_frame(TRAIN_ENABLE | TRAIN_CONTINUOUS, frame);
    wait_train_count(1, 120000, count);
    control_at_frame(PD_ENABLE | TRAIN_ENABLE | TRAIN_CONTINUOUS, frame);
    for (int i = 0; i < 3; i++) begin
      wait_train_count(count + 1, 120000, count);
      measure_loop_error(3000, error_db[i]);
      $display("converge %s: error %0.1f dB after %0d training cycles, DAC peak %0d", label, error_db[i], count,
               dac_peak);
    end
    read_weight_during_updates({"converge ", label});
    check(STATUS, 32'h0, OVERFLOW);
    sync();
    if (error_db[2] > error_off - 10.0) begin
      fail($sformatf("converge %s: error %0.1f dB against %0.1f dB without", label, error_db[2], error_off));
    end
    if (error_db[2] > error_db[0] + 1.0) begin
      fail($sformatf("converge %s: error rose from %0.1f to %0.1f dB", label, error_db[0], error_db[2]));
    end
    if (dac_peak >= 32767) fail($sformatf("converge %s: DAC saturated", label));
    read_weights();
    $display("converge %s: w0 %0.4f at %0.1f degrees", label, weight_magnitude(0), weight_angle(0));

    // the cycle in progress runs to its end, so that UPDATE_COUNT holds a whole cycle's updates at any depth
    control_at_frame(PD_ENABLE, frame);
    push_wait_idle(60000);
    read(UPDATE_COUNT);
    sync();
    value = take();
    if (value < 32) fail($sformatf("converge %s: UPDATE_COUNT %0d", label, value));
  endtask

  // LOOP_GAIN at a third of the inverse loop gain makes w_0 about 3, so the refill clips the linear gains
  task automatic train_clipped();
    logic [27:0] expected;
    logic [31:0] entry;
    int          mismatches;
    int          clipped_high;
    int          clipped_low;
    int          frame;
    int          updates;
    logic [31:0] set;

    fresh_start(-1);
    board.data_known = 0;
    set_loop(0.10, 0.0, 0.0, 1.0, 45.0, 0);
    start_training_traffic(60, 9000);
    push_training(0, 0, 8, 32'h0, 2048);
    write(LOOP_GAIN, {q3_13(0.3), 16'h0});
    train_once(0, 0, -1, "clipped refill");
    check(STATUS, 32'h0, OVERFLOW | SHADOW_OWNER);
    check(TRAIN_COUNT, 32'h1, 32'hFFFF_FFFF);
    read_weights();
    $display("clipped refill: w0 %0.4f at %0.1f degrees", weight_magnitude(0), weight_angle(0));

    // the refilled set made the shadow set again
    write(COMMAND, HOST_SWAP);
    poll(STATUS, 32'h0, SWAP_PENDING, 20, 4, 0);
    for (int i = 0; i < 64 * memory_depth; i++) read(TABLE_BASE + 16'(i));
    sync();
    mismatches = 0;
    clipped_high = 0;
    clipped_low = 0;
    for (int i = 0; i < 64 * memory_depth; i++) begin
      entry = take();
      expected = refill_entry(i / 64, i % 64);
      if (expected[27:14] == 14'h1FFF || expected[13:0] == 14'h1FFF) clipped_high++;
      if (expected[27:14] == 14'h2000 || expected[13:0] == 14'h2000) clipped_low++;
      if (entry !== {4'h0, expected}) begin
        mismatches++;
        if (mismatches <= 4) fail($sformatf("clipped refill: tap %0d bin %0d is %h, expected %h", i / 64, i % 64,
                                            entry, expected));
      end
    end
    $display("clipped refill: %0d entries at the upper limit, %0d at the lower, %0d differ", clipped_high,
             clipped_low, mismatches);
    if (clipped_high == 0 || clipped_low == 0) fail("clipped refill: the gains did not reach both limits");

    // a twentieth drives w_0 past the range of a weight, and a large P gets there in a few updates: OVERFLOW, no
    // refill or swap, and no capture until P_REINIT
    write(LOOP_GAIN, {q3_13(0.05), 16'h0});
    write(TRAIN_P_INIT, 32'h4000_0000);
    write(COMMAND, P_REINIT);
    read(STATUS);
    sync();
    set = take() & ACTIVE_SET;
    control_at_frame(TRAIN_ENABLE | TRAIN_CONTINUOUS, frame);
    wait_cycle(frame + 300);
    push_wait_idle(100000);
    read(UPDATE_COUNT);
    check(STATUS, OVERFLOW | set, OVERFLOW | ACTIVE_SET | SHADOW_OWNER | SWAP_PENDING);
    sync();
    updates = int'(take());
    $display("overflow: UPDATE_COUNT %0d", updates);
    if (updates == 0 || updates >= expected_updates(frame, 0, 0, -1)) begin
      fail($sformatf("overflow: UPDATE_COUNT %0d, expected the cycle to stop early", updates));
    end
    wait_cycle(cycle + 2 * frame_length_dp);
    check(STATUS, OVERFLOW, OVERFLOW | TRAIN_BUSY);
    check(UPDATE_COUNT, updates, 32'hFFFF_FFFF);
    write(CONTROL, 32'h0);
    write(COMMAND, P_REINIT);
    check(STATUS, P_READY, P_READY | OVERFLOW | TRAIN_BUSY);
    check(TRAIN_COUNT, 32'h0, 32'hFFFF_FFFF);
    sync();
    stop_traffic();
  endtask

  task automatic run_converge();
    for (int setting = 0; setting < 2; setting++) begin
      converge_at(setting == 0 ? 1.0 : 0.5, 30.0, setting == 0 ? "phase 30" : "gain 0.5");
    end
    train_clipped();
    run_case("train_open");
  endtask

  initial if (selected("converge")) begin
    run_converge();
    finish_run();
  end

  // R4: both clk_lb phases after rst_dp_n and every decimation phase
  task automatic run_phases();
    real         w_i[8];
    real         w_q[8];
    real         distance;
    int          plain_interval;
    logic [31:0] value;

    // Skipped samples cost no update time unless more of them run in a row than the regressor prepares during one
    // update (17 at three taps). The traffic of the runs below never gives such a run, so each of them must show the
    // interval of a cycle in which every sample is valid.
    fresh_start(-1);
    board.data_known = 0;
    set_loop(0.10, 5.0, 0.0, 1.0, 0.0, 0);
    start_training_traffic(100, 9000);
    push_training(0, 3, 8, 32'h0, 2048);
    train_once(3, 0, -1, "phases: every sample valid");
    read(UPDATE_INTERVAL_MAX);
    sync();
    plain_interval = int'(take());
    $display("phases: update interval %0d with every sample valid", plain_interval);

    for (int run = 0; run < 8; run++) begin
      fresh_start(run / 4);
      board.data_known = 0;
      set_loop(0.10, 5.0, 0.0, 1.0, 0.0, 0);
      start_training_traffic(60, 9000);
      push_training(run % 4, 3, 8, 32'h0, 2048);
      train_once(3, run % 4, -1, $sformatf("phases: parity %0d decimation %0d", run / 4, run % 4));
      read(UPDATE_INTERVAL_MAX);
      sync();
      value = take();
      if (int'(value) != plain_interval) begin
        fail($sformatf("phases: UPDATE_INTERVAL_MAX %0d with gaps, %0d with every sample valid", value,
                       plain_interval));
      end
      read_weights();
      w_i[run] = weight_i[0];
      w_q[run] = weight_q[0];
      $display("phases: release parity %0d, decimation %0d: w0 %0.4f at %0.2f degrees", run / 4, run % 4,
               weight_magnitude(0), weight_angle(0));
    end
    for (int run = 1; run < 8; run++) begin
      distance = $sqrt((w_i[run] - w_i[0]) * (w_i[run] - w_i[0]) + (w_q[run] - w_q[0]) * (w_q[run] - w_q[0]));
      if (distance > 0.01) fail($sformatf("phases: w0 of run %0d is %0.4f from run 0", run, distance));
    end

    // LOOP_DELAY 0: the first loopback word is written on the edge that takes the request
    run_case("train_delay0");
  endtask

  initial if (selected("phases")) begin
    run_phases();
    finish_run();
  end

  // R8 and S3: a traffic gap and a long tone leave the tables in use as they were
  task automatic run_gap();
    real         error_before;
    real         error_after;
    real         error_tone;
    int          frame;
    int          count;
    logic [31:0] value;

    fresh_start(-1);
    board.data_known = 0;
    set_loop(0.15, 8.0, 0.05, 1.0, 20.0, 1);
    start_training_traffic(40, 9000);
    push_training(0, 0, 32, 32'h21, 1024);
    control_at_frame(TRAIN_ENABLE | TRAIN_CONTINUOUS, frame);
    wait_train_count(1, 120000, count);
    control_at_frame(PD_ENABLE | TRAIN_ENABLE | TRAIN_CONTINUOUS, frame);
    wait_train_count(count + 2, 200000, count);
    measure_loop_error(3000, error_before);

    // a gap: the cycle in progress ends, and the cycles captured in the gap take no update and no swap
    band_mode = BANDS_IDLE;
    push_wait_idle(60000);
    read(TRAIN_COUNT);
    sync();
    count = int'(take());
    wait_cycle(cycle + 8 * frame_length_dp);
    check(UPDATE_COUNT, 32'h0, 32'hFFFF_FFFF);
    check(TRAIN_COUNT, count, 32'hFFFF_FFFF);
    sync();
    band_mode = BANDS_RANDOM;
    wait_cycle(cycle + 40);
    measure_loop_error(800, error_after);
    $display("gap: error %0.1f dB before, %0.1f dB right after", error_before, error_after);
    if (error_after > error_before + 3.0) fail("gap: the tables in use lost their gain over the gap");

    // a long tone on band A alone
    band_enable = '{1, 0};
    band_amplitude = 14000;
    band_mode = BANDS_TONE;
    wait_train_count(count + 3, 200000, count);
    measure_loop_error(2000, error_tone);
    check(STATUS, 32'h0, OVERFLOW);
    band_enable = '{1, 1};
    band_amplitude = 9000;
    band_mode = BANDS_RANDOM;
    wait_train_count(count + 1, 120000, count);
    measure_loop_error(3000, error_after);
    $display("tone: error %0.1f dB on the tone, %0.1f dB on traffic after it", error_tone, error_after);
    if (error_tone > error_before + 6.0) fail("tone: the output lost its gain on the tone");
    if (error_after > error_before + 6.0) fail("tone: the tables collapsed over the tone");

    // the ceiling rule bit for bit: most updates of the case's tone run with lambda = 1
    run_case("train_tone");
  endtask

  initial if (selected("gap")) begin
    run_gap();
    finish_run();
  end

  // the sustained workload: both bands, closed-loop continuous training, every unit busy
  task automatic run_workload();
    real         error_off;
    real         error_on;
    int          frame;
    int          count;
    int          window_start;
    int          window_valid;
    logic [31:0] value;

    fresh_start(-1);
    board.data_known = 0;
    set_loop(0.15, 6.0, 0.05, 0.8, 25.0, 1);
    start_training_traffic(100, 7000);
    push_training(1, 2, 64, 32'h21, 1024);
    sync();
    measure_loop_error(2000, error_off);
    control_at_frame(TRAIN_ENABLE | TRAIN_CONTINUOUS, frame);
    wait_train_count(1, 120000, count);
    control_at_frame(PD_ENABLE | TRAIN_ENABLE | TRAIN_CONTINUOUS, frame);

    // output rate over a window of continuous input
    // the scoreboard counts at falling edges, so the window starts at a rising edge to hold 4,000 of them
    @(posedge clk_dp);
    window_start = board.valid_outputs;
    wait_cycle(cycle + 4000);
    window_valid = board.valid_outputs - window_start;
    $display("FIGURE output_samples_per_cycle %0.4f", real'(window_valid) / 4000.0);
    if (window_valid != 4000) fail($sformatf("%0d valid DAC samples in 4000 cycles of continuous input",
                                             window_valid));

    wait_train_count(count + 2, 200000, count);
    measure_loop_error(2000, error_on);
    $display("workload: error %0.1f dB without predistortion, %0.1f dB after %0d training cycles", error_off,
             error_on, count);
    if (error_on > error_off - 10.0) fail("workload: training did not reduce the error at the loopback");

    // training stops after the cycle in progress, whose count is then final
    control_at_frame(PD_ENABLE, frame);
    push_wait_idle(60000);
    read(UPDATE_INTERVAL_MAX);
    read(UPDATE_COUNT);
    check(STATUS, 32'h0, OVERFLOW);
    sync();
    value = take();
    $display("FIGURE rls_update_cycles %0d", value);
    if (value == 0 || value > 128) fail($sformatf("UPDATE_INTERVAL_MAX %0d", value));
    value = take();
    if (value < 64) fail($sformatf("workload: UPDATE_COUNT %0d", value));

    measure_latency(0, 0);
    measure_latency(1, 0);
    report_latency();
  endtask

  initial if (selected("workload")) begin
    run_workload();
    finish_run();
  end
