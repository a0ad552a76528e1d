  // vector cases written by the reference model into tests/cases/depth<memory depth>/<case>/

  logic [47:0] case_regs[64];
  logic [31:0] case_tables[256];
  logic [35:0] case_dac[VECTOR_LINES];
  logic [99:0] case_loopback[1024];
  logic [47:0] case_train_regs[16];
  logic [31:0] case_weights[32];
  logic [31:0] case_update_count[1];
  logic [31:0] case_refill[256];
  int          regs_count = 0;
  int          tables_count = 0;
  int          dac_count = 0;
  int          loopback_count = 0;
  int          train_regs_count = 0;
  int          weights_count = 0;
  int          refill_count = 0;

  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) return 0;
    $fclose(handle);
    return 1;
  endfunction

  // each array is filled with ones first, which no line of its format can hold
  function automatic bit load_case(input string name);
    string folder;
    folder = $sformatf("tests/cases/depth%0d/%s/", memory_depth, name);
    if (!file_exists({folder, "regs.hex"}) || !file_exists({folder, "bands.hex"})
        || !file_exists({folder, "dac.hex"})) return 0;
    foreach (case_regs[i]) case_regs[i] = '1;
    foreach (case_tables[i]) case_tables[i] = '1;
    foreach (band_vectors[i]) band_vectors[i] = '1;
    foreach (case_dac[i]) case_dac[i] = '1;
    foreach (case_loopback[i]) case_loopback[i] = '1;
    foreach (case_train_regs[i]) case_train_regs[i] = '1;
    foreach (case_weights[i]) case_weights[i] = '1;
    foreach (case_refill[i]) case_refill[i] = '1;
    case_update_count[0] = '1;
    $readmemh({folder, "regs.hex"}, case_regs);
    $readmemh({folder, "bands.hex"}, band_vectors);
    $readmemh({folder, "dac.hex"}, case_dac);
    if (file_exists({folder, "tables.hex"})) $readmemh({folder, "tables.hex"}, case_tables);
    if (file_exists({folder, "lb.hex"})) $readmemh({folder, "lb.hex"}, case_loopback);
    if (file_exists({folder, "train_regs.hex"})) $readmemh({folder, "train_regs.hex"}, case_train_regs);
    if (file_exists({folder, "weights.hex"})) $readmemh({folder, "weights.hex"}, case_weights);
    if (file_exists({folder, "update_count.hex"})) $readmemh({folder, "update_count.hex"}, case_update_count);
    if (file_exists({folder, "refill.hex"})) $readmemh({folder, "refill.hex"}, case_refill);
    regs_count = 0;
    tables_count = 0;
    vector_count = 0;
    dac_count = 0;
    loopback_count = 0;
    train_regs_count = 0;
    weights_count = 0;
    refill_count = 0;
    while (regs_count < 64 && case_regs[regs_count] !== '1) regs_count++;
    while (tables_count < 256 && case_tables[tables_count] !== '1) tables_count++;
    while (vector_count < VECTOR_LINES && band_vectors[vector_count] !== '1) vector_count++;
    while (dac_count < VECTOR_LINES && case_dac[dac_count] !== '1) dac_count++;
    while (loopback_count < 1024 && case_loopback[loopback_count] !== '1) loopback_count++;
    while (train_regs_count < 16 && case_train_regs[train_regs_count] !== '1) train_regs_count++;
    while (weights_count < 32 && case_weights[weights_count] !== '1) weights_count++;
    while (refill_count < 256 && case_refill[refill_count] !== '1) refill_count++;
    return 1;
  endfunction

  // the DAC pins against the case, line k in cycle F + 16 + k
  bit case_armed = 0;
  bit dac_compare_on = 0;
  int dac_frame = 0;
  int dac_mismatches = 0;
  int dac_compared = 0;

  always @(negedge clk_dp) begin
    int k;
    if (dac_compare_on) begin
      k = cycle - (dac_frame + 16);
      if (k >= 0 && k < dac_count) begin
        dac_compared = dac_compared + 1;
        if ({dac_valid, dac_data} !== case_dac[k][32:0]) begin
          dac_mismatches = dac_mismatches + 1;
          if (dac_mismatches <= 8) begin
            $display("ERROR case: dac line %0d (cycle %0d) is %b %h, expected %b %h", k, cycle, dac_valid,
                     dac_data, case_dac[k][32], case_dac[k][31:0]);
          end
        end
      end
    end
  end

  // the APPLY that ends a case's registers fixes the frame that the bands, loopback and DAC lines count from
  always @(posedge clk_dp) begin
    if (case_armed && board.apply_pending) begin
      vector_frame = board.apply_frame;
      dac_frame = board.apply_frame;
      amplifier.vector_frame = board.apply_frame;
      case_armed = 0;
    end
  end

  // tables into the shadow set, then a host swap, taken before the registers are written
  task automatic load_tables(input logic [31:0] entries[256]);
    int set;
    read(STATUS);
    sync();
    set = int'(take() & ACTIVE_SET);
    for (int m = 0; m < memory_depth; m++) begin
      for (int k = 0; k < 64; k++) begin
        write(TABLE_BASE + 16'(64 * m + k), {4'h0, entries[64 * m + k][27:0]});
        board.tables[1 - set][m][k] = entries[64 * m + k][27:0];
      end
    end
    check(STATUS, 32'h80, SHADOW_OWNER);
    write(COMMAND, HOST_SWAP);
    poll(STATUS, 32'h0, SWAP_PENDING, 20, 4, 0);
    check(STATUS, {24'h0, 2'd0, 5'h0, ~set[0]}, SHADOW_OWNER | ACTIVE_SET);
    sync();
    board.tables_known[1 - set] = 1;
  endtask

  // one case: reset, tables, registers, APPLY at frame F, bands from F + 1, DAC from F + 16
  task automatic run_case(input string name);
    logic [31:0] value;

    // the reset finds the memory depth, which picks the set of cases
    fresh_start(-1);
    if (!load_case(name)) begin
      fail($sformatf("case %s is missing from tests/cases/depth%0d", name, memory_depth));
      return;
    end
    $display("case %s: %0d register writes, %0d table entries, %0d band lines, %0d dac lines", name, regs_count,
             tables_count, vector_count, dac_count);
    if (regs_count == 0 || case_regs[regs_count - 1] !== {COMMAND, APPLY}) begin
      fail($sformatf("case %s: the last line of regs.hex is not the APPLY", name));
      return;
    end

    if (tables_count != 0) begin
      if (tables_count != 64 * memory_depth) begin
        fail($sformatf("case %s: %0d table lines for a memory depth of %0d", name, tables_count, memory_depth));
      end
      load_tables(case_tables);
    end

    vector_frame = 1 << 30;
    band_mode = BANDS_VECTOR;
    if (loopback_count != 0) begin
      for (int j = 0; j < loopback_count; j++) amplifier.vector_words[j] = case_loopback[j];
      amplifier.vector_count = loopback_count;
      amplifier.vector_frame = 1 << 30;
      amplifier.vector_mode = 1;
    end
    for (int i = 0; i < regs_count - 1; i++) begin
      write(case_regs[i][47:32], case_regs[i][31:0]);
    end
    sync();
    dac_mismatches = 0;
    dac_compared = 0;
    dac_frame = 1 << 30;
    dac_compare_on = 1;
    case_armed = 1;
    write(COMMAND, APPLY);
    sync();
    wait_cycle(last_frame);
    board.check_on = 1;
    if (loopback_count != 0) train_case_steps(last_frame);
    wait_cycle(dac_frame + 16 + dac_count + 4);
    amplifier.vector_mode = 0;
    dac_compare_on = 0;
    board.check_on = 0;
    band_mode = BANDS_IDLE;
    if (dac_compared != dac_count) begin
      fail($sformatf("case %s: compared %0d of %0d dac lines", name, dac_compared, dac_count));
    end
    if (dac_mismatches != 0) fail($sformatf("case %s: %0d dac lines differ", name, dac_mismatches));
    $display("case %s: apply at frame %0d, %0d dac lines compared, %0d differ", name, dac_frame, dac_compared,
             dac_mismatches);
  endtask

  // a training case: P_REINIT and once-mode training from the next frame, then its results read back
  task automatic train_case_steps(input int frame);
    logic [31:0] value;
    int          length;
    int          mismatches;
    wait_cycle(frame + 1);
    for (int i = 0; i < train_regs_count; i++) write(case_train_regs[i][47:32], case_train_regs[i][31:0]);
    sync();
    length = frame_length_dp;
    if (last_frame != frame + length) begin
      fail($sformatf("case: training enabled for frame %0d, expected %0d", last_frame, frame + length));
    end
    wait_cycle(frame + length + 600);
    poll(STATUS, 32'h0, TRAIN_BUSY, poll_tries(100000), POLL_GAP, 0);
    read(UPDATE_COUNT);
    for (int i = 0; i < weights_count; i++) read(WEIGHT_BASE + 16'(i));
    sync();
    value = take();
    if (value !== case_update_count[0]) fail($sformatf("case: UPDATE_COUNT %0d, expected %0d", value,
                                                       case_update_count[0]));
    mismatches = 0;
    for (int i = 0; i < weights_count; i++) begin
      value = take();
      if (value !== case_weights[i]) begin
        mismatches++;
        if (mismatches <= 4) fail($sformatf("case: weight word %0d is %h, expected %h", i, value, case_weights[i]));
      end
    end

    // the refilled set, made the shadow set again by a host swap
    if (refill_count != 64 * memory_depth) fail($sformatf("case: %0d refill lines", refill_count));
    check(TRAIN_COUNT, 32'h1, 32'hFFFF_FFFF);
    check(STATUS, 32'h0, SHADOW_OWNER | SWAP_PENDING);
    write(COMMAND, HOST_SWAP);
    poll(STATUS, 32'h0, SWAP_PENDING, 20, 4, 0);
    for (int i = 0; i < refill_count; i++) read(TABLE_BASE + 16'(i));
    sync();
    mismatches = 0;
    for (int i = 0; i < refill_count; i++) begin
      value = take();
      if (value !== {4'h0, case_refill[i][27:0]}) begin
        mismatches++;
        if (mismatches <= 4) fail($sformatf("case: refill entry %0d is %h, expected %h", i, value, case_refill[i]));
      end
    end
  endtask
