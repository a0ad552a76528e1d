  // polls spaced this many ring cycles apart, about 700 clk_dp cycles a try
  localparam int POLL_GAP = 40;

  function automatic int poll_tries(input int cycles);
    int tries;
    tries = $rtoi(real'(cycles) * period_ns / (real'(POLL_GAP + 27) * ring_period_ns)) + 1;
    return tries > 255 ? 255 : tries;
  endfunction

  task automatic fresh_start(input int parity);
    band_mode = BANDS_IDLE;
    reset_all(parity);
    if (memory_depth == 0) find_memory_depth();
    board.data_known = 1;
    board.tables_known[0] = 0;
    board.tables_known[1] = 0;
  endtask

  task automatic start_checked_traffic(input int mode);
    band_mode = mode;
    wait_cycle(cycle + 30);
    board.check_on = 1;
  endtask

  task automatic stop_traffic();
    band_mode = BANDS_IDLE;
    wait_cycle(cycle + 30);
    board.check_on = 0;
  endtask

  // held settings, then an APPLY whose frame start the scoreboard is told
  function automatic void push_bands(input logic [31:0] frequency_a, input logic [31:0] frequency_b,
                                     input logic [31:0] start_a, input logic [31:0] start_b, input logic [1:0] clear,
                                     input int delay_a, input int delay_b);
    write(NCO_A_FREQ, frequency_a);
    write(NCO_B_FREQ, frequency_b);
    write(NCO_A_START, start_a);
    write(NCO_B_START, start_b);
    write(ALIGN_DELAY, {25'h0, 3'(delay_b), 1'b0, 3'(delay_a)});
    write(PHASE_CLEAR, {30'h0, clear});
    write(COMMAND, APPLY);
  endfunction

  task automatic set_bands(input logic [31:0] frequency_a, input logic [31:0] frequency_b, input logic [31:0] start_a,
                           input logic [31:0] start_b, input logic [1:0] clear, input int delay_a, input int delay_b);
    push_bands(frequency_a, frequency_b, start_a, start_b, clear, delay_a, delay_b);
    sync();
    wait_cycle(last_frame + 40);
  endtask

  // latency of one marker sample, in register stages from the band pins to the DAC pins
  int latency_min = 1000;
  int latency_max = -1;

  task automatic measure_latency(input int band, input int delay);
    int mode;
    int seen;
    int latency;
    bit checking;
    mode = band_mode;
    checking = board.check_on;
    band_mode = BANDS_IDLE;
    marker_band = band;
    marker_edge = cycle + 40;
    wait_cycle(cycle + 4);
    band_mode = BANDS_MARKER;
    wait_cycle(marker_edge + 40);
    seen = -1;
    for (int c = marker_edge; c < marker_edge + 40; c++) begin
      if (seen < 0 && dac_valid_history[c % HISTORY]) seen = c;
    end
    band_mode = mode;
    if (seen < 0) begin
      fail($sformatf("latency: marker on band %0d at delay %0d never reached the DAC", band, delay));
    end else begin
      // captured at marker_edge, in the DAC register from cycle seen, taken by the neighbour one edge later
      latency = seen - marker_edge + 1 - delay;
      $display("latency band %0d delay %0d: %0d stages", band, delay, latency);
      if (latency < latency_min) latency_min = latency;
      if (latency > latency_max) latency_max = latency;
    end
    board.check_on = checking;
  endtask

  function automatic void report_latency();
    if (latency_max < 0) return;
    $display("FIGURE latency_cycles %0d", latency_max);
    $display("latency spread %0d", latency_max - latency_min);
    if (latency_max != latency_min) fail($sformatf("latency spread %0d to %0d", latency_min, latency_max));
    if (latency_max != 16) fail($sformatf("latency %0d stages, the specification gives 16", latency_max));
  endfunction

  // Writes into the shadow set while the active set serves checked traffic must leave the output as it was. The case
  // "tables" leaves set 1 active with known tables and predistortion on.
  task automatic shadow_writes_under_traffic();
    start_checked_traffic(BANDS_RANDOM);
    for (int m = 0; m < memory_depth; m++) begin
      for (int k = 0; k < 64; k += 4) write(TABLE_BASE + 16'(64 * m + k), $urandom() & 32'h0FFF_FFFF);
    end
    sync();
    wait_cycle(cycle + 2000);
    stop_traffic();
  endtask

  // R5, R10 and the model's vector cases
  task automatic run_vectors();
    string names[4];
    names = '{"passthrough", "delay7", "fullscale", "tables"};
    foreach (names[i]) run_case(names[i]);
    shadow_writes_under_traffic();

    // latency at delays 0 and 7 on both bands
    fresh_start(-1);
    board.check_on = 1;
    for (int setting = 0; setting < 2; setting++) begin
      set_bands(32'h0, 32'h0, 32'h0, 32'h0, 2'b00, 7 * setting, 7 * setting);
      measure_latency(0, 7 * setting);
      measure_latency(1, 7 * setting);
    end
    report_latency();

    // corners over every NCO phase index: 1024 indexes in 1024 + 7 samples
    set_bands(32'h0040_1000, 32'hFFBF_E000, 32'h0000_0000, 32'h2000_0000, 2'b11, 0, 1);
    corner_index = 0;
    band_mode = BANDS_CORNER;
    wait_cycle(cycle + 7 * 1100);
    band_mode = BANDS_RANDOM;
    band_amplitude = 32767;
    wait_cycle(cycle + 2000);
    stop_traffic();
    $display("vectors: scoreboard compared %0d cycles, %0d with known data", board.checked, board.data_checked);
  endtask

  initial if (selected("vectors")) begin
    run_vectors();
    finish_run();
  end

  // R11 and S2: retunes of both bands, with the phase between them checked after applies and resets
  task automatic retune_after(input int kind);
    case (kind)
      1: begin
        stop_traffic();
        reset_all(0);
      end
      2: begin
        push_reset(0, LB_RESET_MIN, 0, -1, -1);
        sync();
      end
      3: begin
        ring_reset(RING_RESET_MIN, 4, 1);
        sync();
      end
      4: begin
        stop_traffic();
        reset_all(1);
      end
      default: ;
    endcase
    start_checked_traffic(BANDS_RANDOM);
    set_bands(32'h2000_0000, 32'h5555_5555, 32'h1234_5678, 32'h8765_4321, 2'b11, 2, 5);
    wait_cycle(cycle + 200);
  endtask

  task automatic run_retune();
    int          frame;
    logic [31:0] value;

    fresh_start(-1);
    band_amplitude = 20000;
    valid_percent = '{100, 100};
    start_checked_traffic(BANDS_RANDOM);
    set_bands(32'h1000_0000, 32'hC000_0000, 32'h1234_5678, 32'h8765_4321, 2'b11, 2, 5);

    // S2: frame starts between the writes change nothing until the APPLY
    write(NCO_A_FREQ, 32'h0800_0000);
    sync();
    wait_cycle(next_frame(cycle) + 30);
    write(NCO_B_FREQ, 32'h0400_0000);
    write(ALIGN_DELAY, 32'h0000_0070);
    sync();
    wait_cycle(next_frame(cycle) + 30);
    check(STATUS, 32'h0, APPLY_PENDING);
    check(NCO_A_FREQ, 32'h0800_0000, 32'hFFFF_FFFF);
    check(ALIGN_DELAY, 32'h0000_0070, 32'hFFFF_FFFF);
    write(PHASE_CLEAR, 32'h0);
    write(COMMAND, APPLY);
    read(STATUS);
    sync();
    frame = last_frame;
    value = take();
    if (cycle < frame - 8 && !value[2]) fail("APPLY_PENDING clear before its frame start");

    // a write after the frame start waits for the next APPLY
    wait_cycle(frame + 2);
    write(NCO_B_FREQ, 32'h0100_0000);
    check(STATUS, 32'h0, APPLY_PENDING);
    check(PHASE_CLEAR, 32'h0, 32'h3);
    sync();
    wait_cycle(next_frame(cycle) + 50);
    write(PHASE_CLEAR, 32'h2);
    write(COMMAND, APPLY);
    sync();
    wait_cycle(last_frame + 100);
    check(PHASE_CLEAR, 32'h0, 32'h3);
    sync();

    // the same retune after each kind of reset gives the same phases
    for (int kind = 0; kind < 5; kind++) retune_after(kind);
    stop_traffic();
    $display("retune: scoreboard compared %0d cycles", board.checked);
  endtask

  initial if (selected("retune")) begin
    run_retune();
    finish_run();
  end
