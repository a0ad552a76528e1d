// the released mixer and predistorter unless the run names the speed grade's
`ifndef DATAPATH_MIXER
`define DATAPATH_MIXER dpd_mixer
`endif
`ifndef DATAPATH_PREDISTORTER
`define DATAPATH_PREDISTORTER dpd_predistorter
`endif

module dpd_datapath_tb;

  localparam int MEMORY_DEPTH = 3;
  localparam int HISTORY = 4096;
  localparam int SETTLE = 24;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #0.5 clk = ~clk;

  // stimulus, driven on the falling edge
  logic [31:0] band_a_data = '0;
  logic [31:0] band_b_data = '0;
  logic        band_a_valid = 1'b0;
  logic        band_b_valid = 1'b0;
  logic [31:0] staged_freq_a = '0;
  logic [31:0] staged_freq_b = '0;
  logic [31:0] staged_start_a = '0;
  logic [31:0] staged_start_b = '0;
  logic        staged_clear_a = 1'b0;
  logic        staged_clear_b = 1'b0;
  logic [2:0]  staged_delay_a = '0;
  logic [2:0]  staged_delay_b = '0;
  logic        apply_request = 1'b0;
  logic        swap_request = 1'b0;
  logic [15:0] frame_length = 16'd40;
  logic        lb_running = 1'b1;
  logic        lb_phase = 1'b0;
  logic        pd_enable = 1'b0;
  logic        tbl_we = 1'b0;
  logic        tbl_re = 1'b0;
  logic [1:0]  tbl_tap = '0;
  logic [5:0]  tbl_addr = '0;
  logic [27:0] tbl_wdata = '0;

  // register file stand-in
  logic apply_pending;
  logic swap_pending;
  logic active_set;
  logic lb_coincident;
  int   cycle = 0;

  // data path
  logic [31:0] align_a_data;
  logic [31:0] align_b_data;
  logic        align_a_valid;
  logic        align_b_valid;
  logic [15:0] cos_a;
  logic [15:0] sin_a;
  logic [15:0] cos_b;
  logic [15:0] sin_b;
  logic [31:0] mixed_a_data;
  logic [31:0] mixed_b_data;
  logic        mixed_a_valid;
  logic        mixed_b_valid;
  logic [31:0] composite_data;
  logic        composite_valid;
  logic [31:0] pd_data;
  logic        pd_valid;
  logic [27:0] tbl_rdata;
  logic [31:0] dac_data;
  logic        dac_valid;
  logic [31:0] ref_sample;
  logic        ref_valid;
  logic        frame_ahead;
  logic        frame_start;
  logic        apply_take;

  assign lb_coincident = lb_phase ^ cycle[0];

  dpd_frame u_frame (
    .clk           (clk),
    .rst           (rst),
    .frame_length  (frame_length),
    .lb_running    (lb_running),
    .lb_coincident (lb_coincident),
    .apply_pending (apply_pending),
    .frame_ahead   (frame_ahead),
    .frame_start   (frame_start),
    .apply_take    (apply_take)
  );

  dpd_band_in u_band_a (
    .clk          (clk),
    .rst          (rst),
    .band_data    (band_a_data),
    .band_valid   (band_a_valid),
    .staged_delay (staged_delay_a),
    .apply_take   (apply_take),
    .frame_start  (frame_start),
    .sample_data  (align_a_data),
    .sample_valid (align_a_valid)
  );

  dpd_band_in u_band_b (
    .clk          (clk),
    .rst          (rst),
    .band_data    (band_b_data),
    .band_valid   (band_b_valid),
    .staged_delay (staged_delay_b),
    .apply_take   (apply_take),
    .frame_start  (frame_start),
    .sample_data  (align_b_data),
    .sample_valid (align_b_valid)
  );

  dpd_nco u_nco_a (
    .clk          (clk),
    .rst          (rst),
    .staged_freq  (staged_freq_a),
    .staged_start (staged_start_a),
    .staged_clear (staged_clear_a),
    .apply_take   (apply_take),
    .cos_value    (cos_a),
    .sin_value    (sin_a)
  );

  dpd_nco u_nco_b (
    .clk          (clk),
    .rst          (rst),
    .staged_freq  (staged_freq_b),
    .staged_start (staged_start_b),
    .staged_clear (staged_clear_b),
    .apply_take   (apply_take),
    .cos_value    (cos_b),
    .sin_value    (sin_b)
  );

  `DATAPATH_MIXER u_mixer_a (
    .clk          (clk),
    .rst          (rst),
    .sample_data  (align_a_data),
    .sample_valid (align_a_valid),
    .cos_value    (cos_a),
    .sin_value    (sin_a),
    .mixed_data   (mixed_a_data),
    .mixed_valid  (mixed_a_valid)
  );

  `DATAPATH_MIXER u_mixer_b (
    .clk          (clk),
    .rst          (rst),
    .sample_data  (align_b_data),
    .sample_valid (align_b_valid),
    .cos_value    (cos_b),
    .sin_value    (sin_b),
    .mixed_data   (mixed_b_data),
    .mixed_valid  (mixed_b_valid)
  );

  dpd_combine u_combine (
    .clk          (clk),
    .rst          (rst),
    .band_a_data  (mixed_a_data),
    .band_a_valid (mixed_a_valid),
    .band_b_data  (mixed_b_data),
    .band_b_valid (mixed_b_valid),
    .sum_data     (composite_data),
    .sum_valid    (composite_valid)
  );

  `DATAPATH_PREDISTORTER #(
    .MEMORY_DEPTH (MEMORY_DEPTH)
  ) u_predistorter (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (1'b0),
    .sample_data  (composite_data),
    .sample_valid (composite_valid),
    .pd_enable    (pd_enable),
    .active_set   (active_set),
    .tbl_we       (tbl_we),
    .tbl_re       (tbl_re),
    .tbl_tap      (tbl_tap),
    .tbl_addr     (tbl_addr),
    .tbl_wdata    (tbl_wdata),
    .tbl_rdata    (tbl_rdata),
    .output_data  (pd_data),
    .output_valid (pd_valid)
  );

  dpd_dac_out u_dac_out (
    .clk          (clk),
    .rst          (rst),
    .output_data  (pd_data),
    .output_valid (pd_valid),
    .dac_data     (dac_data),
    .dac_valid    (dac_valid),
    .ref_sample   (ref_sample),
    .ref_valid    (ref_valid)
  );

  always @(posedge clk) begin
    if (rst) begin
      apply_pending <= 1'b0;
      swap_pending <= 1'b0;
      active_set <= 1'b0;
    end else begin
      apply_pending <= (apply_pending & ~apply_take) | apply_request;
      swap_pending <= (swap_pending & ~frame_start) | swap_request;
      if (frame_start && swap_pending) begin
        active_set <= ~active_set;
      end
    end
  end

  // reference arithmetic
  longint sine_table [256];
  logic [27:0] tables [2][MEMORY_DEPTH][64];

  function automatic longint saturate(input longint value);
    if (value > 32767) begin
      return 32767;
    end else if (value < -32768) begin
      return -32768;
    end
    return value;
  endfunction

  function automatic longint part_i(input logic [31:0] sample);
    return longint'(signed'(sample[31:16]));
  endfunction

  function automatic longint part_q(input logic [31:0] sample);
    return longint'(signed'(sample[15:0]));
  endfunction

  function automatic logic [31:0] pack(input longint i, input longint q);
    return {16'(i), 16'(q)};
  endfunction

  function automatic logic [31:0] rotate(input logic [31:0] sample, input logic [31:0] phase);
    logic [1:0] quadrant;
    int k;
    longint sine;
    longint cosine;
    longint rotated_i;
    longint rotated_q;
    quadrant = phase[31:30];
    k = int'(phase[29:22]);
    case (quadrant)
      2'd0: begin
        sine = sine_table[k];
        cosine = sine_table[255 - k];
      end
      2'd1: begin
        sine = sine_table[255 - k];
        cosine = -sine_table[k];
      end
      2'd2: begin
        sine = -sine_table[k];
        cosine = -sine_table[255 - k];
      end
      default: begin
        sine = -sine_table[255 - k];
        cosine = sine_table[k];
      end
    endcase
    rotated_i = part_i(sample) * cosine - part_q(sample) * sine;
    rotated_q = part_i(sample) * sine + part_q(sample) * cosine;
    return pack(saturate((rotated_i + 16384) >>> 15), saturate((rotated_q + 16384) >>> 15));
  endfunction

  function automatic int table_address(input logic [31:0] sample);
    longint power;
    power = part_i(sample) * part_i(sample) + part_q(sample) * part_q(sample);
    if (power >= (longint'(1) << 30)) begin
      return 63;
    end
    return int'(power >>> 24);
  endfunction

  // model state, indexed by the edge that loads a register
  logic [32:0] port_a [HISTORY];
  logic [32:0] port_b [HISTORY];
  logic [32:0] model_composite [HISTORY];
  logic [32:0] seen_composite [HISTORY];
  logic [32:0] model_dac [HISTORY];
  logic [28:0] model_rdata [HISTORY];

  logic [31:0] model_phase [2];
  logic [31:0] model_freq [2];
  int          model_delay [2];
  logic [31:0] next_freq [2];
  logic [31:0] next_start [2];
  logic        next_clear [2];
  int          next_delay [2];
  int  apply_edge = -1;
  int  reset_edge = 0;
  int  errors = 0;
  int  dac_checks = 0;
  int  composite_checks = 0;
  int  clipped = 0;
  int  set_outputs [2];
  int  last_frame_start = -1;
  int  first_out_of_reset = -1;
  int  frame_starts = 0;
  int  late_frames = 0;
  int  ahead_length = 0;
  int  start_length = 0;
  logic [63:0] ahead_history = '0;
  logic [63:0] running_history = '0;
  logic [63:0] coincident_history = '0;

  // each posedge sees the values of the cycle that it ends, so the model runs on cycle e - 1 at edge e
  always @(posedge clk) begin
    int edge_index;
    logic [32:0] aligned_a;
    logic [32:0] aligned_b;
    logic [31:0] rotated_a;
    logic [31:0] rotated_b;
    longint sum_i;
    longint sum_q;
    edge_index = cycle + 1;

    port_a[edge_index % HISTORY] = {band_a_valid & ~rst, band_a_data};
    port_b[edge_index % HISTORY] = {band_b_valid & ~rst, band_b_data};

    // front end
    if (rst) begin
      for (int band = 0; band < 2; band++) begin
        model_phase[band] = '0;
        model_freq[band] = '0;
        model_delay[band] = 0;
      end
      apply_edge = -1;
      reset_edge = edge_index;
      first_out_of_reset = edge_index + 1;
      last_frame_start = -1;
    end else begin
      if (apply_take) begin
        next_freq[0] = staged_freq_a;
        next_start[0] = staged_start_a;
        next_clear[0] = staged_clear_a;
        next_delay[0] = int'(staged_delay_a);
        next_freq[1] = staged_freq_b;
        next_start[1] = staged_start_b;
        next_clear[1] = staged_clear_b;
        next_delay[1] = int'(staged_delay_b);
        apply_edge = edge_index + 8;
      end
      for (int band = 0; band < 2; band++) begin
        if (edge_index == apply_edge) begin
          model_delay[band] = next_delay[band];
          model_freq[band] = next_freq[band];
          model_phase[band] = next_clear[band] ? next_start[band] : model_phase[band] + model_freq[band];
        end else begin
          model_phase[band] = model_phase[band] + model_freq[band];
        end
      end
      aligned_a = port_a[(edge_index - 1 - model_delay[0]) % HISTORY];
      aligned_b = port_b[(edge_index - 1 - model_delay[1]) % HISTORY];
      rotated_a = rotate(aligned_a[31:0], model_phase[0]);
      rotated_b = rotate(aligned_b[31:0], model_phase[1]);
      sum_i = (aligned_a[32] ? part_i(rotated_a) : 0) + (aligned_b[32] ? part_i(rotated_b) : 0);
      sum_q = (aligned_a[32] ? part_q(rotated_a) : 0) + (aligned_b[32] ? part_q(rotated_b) : 0);
      model_composite[(edge_index + 4) % HISTORY] = {aligned_a[32] | aligned_b[32],
                                                     pack(saturate(sum_i), saturate(sum_q))};
      if (aligned_a[32] && (part_i(rotated_a) == 32767 || part_i(rotated_a) == -32768 ||
                            part_q(rotated_a) == 32767 || part_q(rotated_a) == -32768)) begin
        clipped++;
      end
    end

    seen_composite[cycle % HISTORY] = {composite_valid, composite_data};
    if (cycle > reset_edge + SETTLE) begin
      composite_checks++;
      if ({composite_valid, composite_data} !== model_composite[cycle % HISTORY]) begin
        errors++;
        $error("composite at cycle %0d is %h, valid %b; expected %h", cycle, composite_data, composite_valid,
               model_composite[cycle % HISTORY]);
      end
    end

    // predistorter: the sample whose address register holds in this cycle reaches the DAC register 8 edges later
    if (cycle > 8) begin
      logic [32:0] newest;
      longint z_i;
      longint z_q;
      newest = seen_composite[(cycle - 2) % HISTORY];
      z_i = 2048;
      z_q = 2048;
      for (int m = 0; m < MEMORY_DEPTH; m++) begin
        logic [31:0] x;
        logic [27:0] entry;
        longint g_i;
        longint g_q;
        x = seen_composite[(cycle - 2 - m) % HISTORY][31:0];
        if (pd_enable) begin
          entry = tables[active_set][m][table_address(x)];
        end else begin
          entry = m == 0 ? {14'd4096, 14'd0} : 28'd0;
        end
        g_i = longint'(signed'(entry[27:14]));
        g_q = longint'(signed'(entry[13:0]));
        z_i += part_i(x) * g_i - part_q(x) * g_q;
        z_q += part_i(x) * g_q + part_q(x) * g_i;
      end
      model_dac[(cycle + 8) % HISTORY] = newest[32] ? {1'b1, pack(saturate(z_i >>> 12), saturate(z_q >>> 12))}
                                                         : 33'd0;
      if (newest[32] && pd_enable) begin
        set_outputs[active_set]++;
      end
    end

    if (cycle > reset_edge + SETTLE) begin
      dac_checks++;
      if ({dac_valid, dac_data} !== model_dac[cycle % HISTORY]) begin
        errors++;
        $error("DAC at cycle %0d is %h, valid %b; expected %h", cycle, dac_data, dac_valid, model_dac[cycle % HISTORY]);
      end
      if (ref_sample !== dac_data || ref_valid !== dac_valid) begin
        errors++;
        $error("reference port differs from the DAC register at cycle %0d", cycle);
      end
    end

    // table port
    model_rdata[(cycle + 2) % HISTORY] = '0;
    if (!rst && tbl_we && int'(tbl_tap) < MEMORY_DEPTH) begin
      tables[!active_set][tbl_tap][tbl_addr] = tbl_wdata;
    end
    if (!rst && tbl_re && int'(tbl_tap) < MEMORY_DEPTH) begin
      model_rdata[(cycle + 2) % HISTORY] = {1'b1, tables[!active_set][tbl_tap][tbl_addr]};
    end
    if (model_rdata[cycle % HISTORY][28] && tbl_rdata !== model_rdata[cycle % HISTORY][27:0]) begin
      errors++;
      $error("table read at cycle %0d gave %h, expected %h", cycle, tbl_rdata, model_rdata[cycle % HISTORY][27:0]);
    end

    // frames
    ahead_history = {ahead_history[62:0], frame_ahead};
    running_history = {running_history[62:0], lb_running};
    coincident_history = {coincident_history[62:0], lb_coincident};
    if (!rst && frame_ahead) begin
      ahead_length = frame_length < 16'd64 ? 64 : int'(frame_length) & ~1;
    end
    if (!rst && frame_start !== ahead_history[8]) begin
      errors++;
      $error("frame start at cycle %0d is not 8 cycles after its decision", cycle);
    end
    if (!rst && frame_start) begin
      int candidate;
      int expected;
      frame_starts++;
      candidate = last_frame_start < 0 ? first_out_of_reset : last_frame_start + start_length - 8;
      expected = candidate + 8;
      if (cycle - candidate < 64 && running_history[cycle - candidate] && !coincident_history[cycle - candidate]) begin
        expected = candidate + 9;
        late_frames++;
      end
      if (cycle != expected) begin
        errors++;
        $error("frame start at cycle %0d, expected at %0d", cycle, expected);
      end
      last_frame_start = cycle;
      start_length = ahead_length;
    end

    cycle <= cycle + 1;
  end

  // stimulus
  task automatic idle(input int cycles);
    repeat (cycles) begin
      @(negedge clk);
    end
  endtask

  task automatic wait_frame_start();
    @(negedge clk);
    while (!frame_start) begin
      @(negedge clk);
    end
  endtask

  task automatic apply(input logic [31:0] freq_a, input logic [31:0] freq_b, input logic [31:0] start_a,
                       input logic [31:0] start_b, input logic clear_a, input logic clear_b, input logic [2:0] delay_a,
                       input logic [2:0] delay_b);
    @(negedge clk);
    staged_freq_a = freq_a;
    staged_freq_b = freq_b;
    staged_start_a = start_a;
    staged_start_b = start_b;
    staged_clear_a = clear_a;
    staged_clear_b = clear_b;
    staged_delay_a = delay_a;
    staged_delay_b = delay_b;
    apply_request = 1'b1;
    @(negedge clk);
    apply_request = 1'b0;
    while (apply_pending) begin
      @(negedge clk);
    end
    wait_frame_start();
    idle(2);
  endtask

  task automatic swap();
    @(negedge clk);
    swap_request = 1'b1;
    @(negedge clk);
    swap_request = 1'b0;
    wait_frame_start();
  endtask

  task automatic write_table(input int tap, input int address, input logic [27:0] value);
    @(negedge clk);
    tbl_we = 1'b1;
    tbl_tap = 2'(tap);
    tbl_addr = 6'(address);
    tbl_wdata = value;
    @(negedge clk);
    tbl_we = 1'b0;
  endtask

  task automatic read_table(input int tap, input int address);
    @(negedge clk);
    tbl_re = 1'b1;
    tbl_tap = 2'(tap);
    tbl_addr = 6'(address);
    @(negedge clk);
    tbl_re = 1'b0;
  endtask

  function automatic logic [27:0] gain_entry(input int set, input int tap, input int address);
    int g_i;
    int g_q;
    g_i = (set == 0 ? 1 : -1) * (1500 + 41 * address - 350 * tap);
    g_q = 13 * address - 200 * tap + 90 * set - 300;
    return {14'(g_i), 14'(g_q)};
  endfunction

  task automatic fill_shadow_tables();
    for (int m = 0; m < MEMORY_DEPTH; m++) begin
      for (int a = 0; a < 64; a++) begin
        write_table(m, a, gain_entry(active_set ? 0 : 1, m, a));
      end
    end
  endtask

  // impulse on band A; the DAC register must load it 15 + delay edges after the port register
  task automatic measure_latency(input int delay);
    int start;
    int seen;
    band_a_valid = 1'b0;
    band_b_valid = 1'b0;
    idle(30);
    band_a_data = {16'sd12000, -16'sd7000};
    band_a_valid = 1'b1;
    start = cycle + 1;
    @(negedge clk);
    band_a_valid = 1'b0;
    seen = -1;
    for (int i = 0; i < 40; i++) begin
      @(negedge clk);
      if (dac_valid && seen < 0) begin
        seen = cycle;
      end
    end
    $display("latency at delay %0d: DAC register loads at edge t + %0d", delay, seen - start);
    if (seen - start != 15 + delay) begin
      errors++;
      $error("latency at delay %0d is t + %0d", delay, seen - start);
    end
  endtask

  task automatic traffic(input int cycles, input int valid_percent_a, input int valid_percent_b,
                         input int amplitude);
    repeat (cycles) begin
      @(negedge clk);
      band_a_valid = ($urandom_range(99) < valid_percent_a);
      band_b_valid = ($urandom_range(99) < valid_percent_b);
      band_a_data = {16'($signed($urandom_range(2 * amplitude)) - amplitude),
                     16'($signed($urandom_range(2 * amplitude)) - amplitude)};
      band_b_data = {16'($signed($urandom_range(2 * amplitude)) - amplitude),
                     16'($signed($urandom_range(2 * amplitude)) - amplitude)};
    end
  endtask

  initial begin
    for (int k = 0; k < 256; k++) begin
      sine_table[k] = longint'($floor(32767.0 * $sin(3.14159265358979323846 * real'(2 * k + 1) / 1024.0) + 0.5));
    end

    // reset
    idle(64);
    rst = 1'b0;
    idle(40);

    // rounding just past full scale at phase 0
    @(negedge clk);
    band_a_valid = 1'b1;
    band_a_data = {16'sd32767, -16'sd700};
    @(negedge clk);
    band_a_data = {-16'sd32768, 16'sd700};
    @(negedge clk);
    band_a_data = {-16'sd700, 16'sd32767};
    @(negedge clk);
    band_a_data = {16'sd700, -16'sd32768};
    @(negedge clk);
    band_a_valid = 1'b0;

    // latency at delay 0 and 7
    measure_latency(0);
    apply(32'd0, 32'd0, 32'd0, 32'd0, 1'b0, 1'b0, 3'd7, 3'd7);
    measure_latency(7);

    // corner input 0.75 + j0.75 swept over every phase index, with band B adding on top
    apply(32'h0040_0000, 32'hfff0_0000 - 32'd777, 32'h12bf_ffff, 32'h8000_0000, 1'b1, 1'b1, 3'd0, 3'd3);
    band_a_data = {16'sd24576, 16'sd24576};
    band_a_valid = 1'b1;
    band_b_data = {16'sd8192, -16'sd4096};
    band_b_valid = 1'b0;
    idle(1100);
    band_b_valid = 1'b1;
    idle(300);
    $display("corner sweep: %0d band A samples clipped in the mixer", clipped);
    if (clipped == 0) begin
      errors++;
      $error("the corner sweep never reached the clipping level");
    end

    // retune without a phase clear and change the delays under random traffic with gaps
    fork
      traffic(400, 70, 60, 20000);
      apply(32'h0123_4567, 32'h7654_3210, 32'd0, 32'd0, 1'b0, 1'b0, 3'd5, 3'd1);
    join
    fork
      traffic(300, 90, 90, 20000);
      apply(32'h0123_4567, 32'h0765_4321, 32'h1357_9bdf, 32'd0, 1'b1, 1'b0, 3'd0, 3'd6);
    join

    // tables in both sets, then swaps under traffic
    fill_shadow_tables();
    for (int m = 0; m < MEMORY_DEPTH; m++) begin
      read_table(m, 5 + 20 * m);
    end
    read_table(3, 7);
    swap();
    fill_shadow_tables();
    read_table(0, 63);
    @(negedge clk);
    pd_enable = 1'b1;
    frame_length = 16'd101;
    fork
      traffic(700, 80, 80, 16000);
      begin
        swap();
        swap();
        idle(30);
        pd_enable = 1'b0;
        idle(20);
        pd_enable = 1'b1;
        swap();
        swap();
      end
    join

    // clk_lb restarts on the other phase, then stops
    lb_phase = ~lb_phase;
    traffic(300, 90, 90, 12000);
    lb_running = 1'b0;
    lb_phase = ~lb_phase;
    traffic(300, 90, 90, 12000);
    lb_running = 1'b1;

    // reset in mid-traffic
    fork
      traffic(200, 100, 100, 30000);
      begin
        idle(100);
        rst = 1'b1;
        idle(2);
        if (dac_valid || dac_data != '0) begin
          errors++;
          $error("DAC output is not silent in reset");
        end
        idle(62);
        rst = 1'b0;
      end
    join
    traffic(300, 90, 90, 12000);
    band_a_valid = 1'b0;
    band_b_valid = 1'b0;
    idle(40);

    $display("checked %0d composite and %0d DAC samples; %0d outputs on set 0, %0d on set 1; %0d frame starts, %0d late",
             composite_checks, dac_checks, set_outputs[0], set_outputs[1], frame_starts, late_frames);
    if (set_outputs[0] == 0 || set_outputs[1] == 0 || late_frames == 0) begin
      errors++;
      $error("a case was not reached");
    end
    if (errors != 0) begin
      $fatal(1, "DATAPATH FAIL: %0d errors", errors);
    end
    $display("DATAPATH PASS");
    $finish;
  end

  initial begin
    #200000;
    $fatal(1, "DATAPATH FAIL: watchdog");
  end

endmodule
