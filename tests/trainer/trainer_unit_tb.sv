`timescale 1ns / 1ps

// the trainer under test, the released one unless the run names another
`ifndef TRAINER
`define TRAINER dpd_trainer
`endif

module trainer_unit_tb;

  localparam int MEMORY_DEPTH = 3;
  localparam int N = 3 * MEMORY_DEPTH;
  localparam int CYCLES = 3;

  logic              clk = 1'b0;
  logic              rst = 1'b1;
  logic              frame_start = 1'b0;
  logic              train_enable = 1'b0;
  logic              train_continuous = 1'b1;
  logic              p_reinit = 1'b0;
  logic [7:0][31:0]  train_param = '0;
  logic       [31:0] loop_gain = '0;
  logic       [1:0]  decimation_phase = '0;
  logic              cap_start;
  logic              cap_abandon;
  logic              cap_done = 1'b0;
  logic              lb_running = 1'b1;
  logic              ref_rd_en;
  logic       [6:0]  ref_rd_addr;
  logic       [63:0] ref_rd_data;
  logic      [255:0] ref_valid_bits;
  logic              lb_rd_en;
  logic       [6:0]  lb_rd_addr;
  logic       [63:0] lb_rd_data_0;
  logic       [63:0] lb_rd_data_1;
  logic              refill_req;
  logic              refill_grant = 1'b0;
  logic              refill_we;
  logic       [1:0]  refill_tap;
  logic       [5:0]  refill_addr;
  logic       [27:0] refill_wdata;
  logic              trainer_swap_req;
  logic              swap_taken = 1'b0;
  logic              once_done;
  logic              busy;
  logic              overflow;
  logic              p_ready;
  logic       [8:0]  update_count;
  logic       [15:0] train_count;
  logic       [15:0] update_interval_max;
  logic       [7:0]  wt_rd_addr = '0;
  logic       [31:0] wt_rd_data;

  logic [63:0] ref_memory [128];
  logic [63:0] lb_memory_0 [128];
  logic [63:0] lb_memory_1 [128];
  logic [31:0] expected_w_re [N];
  logic [31:0] expected_w_im [N];
  logic [27:0] expected_table [64 * MEMORY_DEPTH];
  logic [27:0] written_table [64 * MEMORY_DEPTH];
  bit          known [2 * N][bit [31:0]];
  int          expected_updates;
  int          errors = 0;
  int          writes;
  int          once_pulses = 0;
  int          update_limit;
  int          cycle = 0;
  int          last_start = -1;
  int          interval_max = 0;
  string       folder;

  always #0.5 clk = ~clk;

  `TRAINER #(
    .MEMORY_DEPTH (MEMORY_DEPTH)
  ) dut (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (1'b0),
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
    .cap_failed          (1'b0),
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
    .busy                (busy),
    .overflow            (overflow),
    .p_ready             (p_ready),
    .update_count        (update_count),
    .train_count         (train_count),
    .update_interval_max (update_interval_max),
    .wt_rd_addr          (wt_rd_addr),
    .wt_rd_data          (wt_rd_data)
  );

  // capture memories
  always_ff @(posedge clk) begin
    if (ref_rd_en) begin
      ref_rd_data <= ref_memory[ref_rd_addr];
    end
    if (lb_rd_en) begin
      lb_rd_data_0 <= lb_memory_0[lb_rd_addr];
      lb_rd_data_1 <= lb_memory_1[lb_rd_addr];
    end
  end

  always_ff @(posedge clk) begin
    if (refill_we) begin
      if (!refill_grant) begin
        $error("table write without the grant");
      end
      written_table[64 * refill_tap + refill_addr] <= refill_wdata;
      writes <= writes + 1;
    end
  end

  // update interval, counted on the ungated clock from each update start to the next of one training cycle
  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
    if (cap_start) begin
      last_start <= -1;
    end else if (dut.take) begin
      if (last_start >= 0 && cycle - last_start > interval_max) begin
        interval_max <= cycle - last_start;
      end
      last_start <= cycle;
    end
  end

  always_ff @(posedge clk) begin
    if (once_done) begin
      once_pulses <= once_pulses + 1;
    end
  end

  task automatic load_cycle(input int index);
    int   file;
    int   count;
    logic [31:0] words [8];
    logic [31:0] re;
    logic [31:0] im;
    file = $fopen($sformatf("%s/cycle%0d.hex", folder, index), "r");
    if (file == 0) begin
      $fatal(1, "no vectors in %s", folder);
    end
    for (int k = 0; k < 8; k++) begin
      count = $fscanf(file, "%h", words[k]);
    end
    train_param[0] = words[0];
    train_param[1] = words[1];
    train_param[2] = words[2];
    train_param[3] = words[3];
    train_param[4] = words[4];
    loop_gain = words[5];
    decimation_phase = words[6][1:0];
    expected_updates = int'(words[7]);
    for (int w = 0; w < 128; w++) begin
      count = $fscanf(file, "%h", ref_memory[w]);
    end
    count = $fscanf(file, "%h", ref_valid_bits);
    for (int j = 0; j < 128; j++) begin
      count = $fscanf(file, "%h", lb_memory_0[j]);
      count = $fscanf(file, "%h", lb_memory_1[j]);
    end
    for (int i = 0; i < N; i++) begin
      count = $fscanf(file, "%h %h", re, im);
      expected_w_re[i] = re;
      expected_w_im[i] = im;
    end
    for (int k = 0; k < 64 * MEMORY_DEPTH; k++) begin
      count = $fscanf(file, "%h", expected_table[k]);
    end
    $fclose(file);
    file = $fopen($sformatf("%s/history%0d.hex", folder, index), "r");
    if (file == 0) begin
      $fatal(1, "no weight history in %s", folder);
    end
    count = $fscanf(file, "%h", words[0]);
    for (int k = 0; k < 2 * N; k++) begin
      known[k].delete();
    end
    for (int line = 0; line < int'(words[0]); line++) begin
      for (int k = 0; k < 2 * N; k++) begin
        count = $fscanf(file, "%h", re);
        known[k][re] = 1'b1;
      end
    end
    $fclose(file);
  endtask

  task automatic read_weight(input int address, output logic [31:0] value);
    @(negedge clk);
    wt_rd_addr = 8'(address);
    repeat (3) @(negedge clk);
    value = wt_rd_data;
  endtask

  task automatic run_cycle(input int index);
    logic [31:0] value;
    int          polls;
    int          column;
    int          pulses_before;
    load_cycle(index);
    writes = 0;
    wait (p_ready);
    @(negedge clk);
    train_enable = 1'b1;
    frame_start = 1'b1;
    #0.1;
    if (!cap_start) begin
      $error("cycle %0d: no capture start at the frame start", index);
    end
    @(negedge clk);
    frame_start = 1'b0;
    repeat (300) @(negedge clk);
    cap_done = 1'b1;
    @(negedge clk);
    cap_done = 1'b0;

    // readback during the updates: each weight must be one that the model held before or after some update
    polls = 0;
    while (!refill_req) begin
      read_weight(polls % (2 * N), value);
      column = (polls % 2 == 0 ? 0 : N) + (polls % (2 * N)) / 2;
      if (!known[column].exists(value)) begin
        $error("cycle %0d: weight readback %0d during the updates gave %h, which the model never held", index,
               polls % (2 * N), value);
        errors++;
      end
      polls++;
    end
    if (polls < 100) begin
      $error("cycle %0d: only %0d weight reads during the updates", index, polls);
      errors++;
    end
    wait (refill_req);
    repeat (5) @(negedge clk);
    refill_grant = 1'b1;
    wait (trainer_swap_req);
    repeat (20) @(negedge clk);
    pulses_before = once_pulses;
    frame_start = 1'b1;
    swap_taken = 1'b1;
    @(negedge clk);
    frame_start = 1'b0;
    swap_taken = 1'b0;
    refill_grant = 1'b0;
    @(negedge clk);
    if (refill_req || busy) begin
      $error("cycle %0d: trainer still busy after the swap", index);
    end
    if (int'(update_count) != expected_updates) begin
      $error("cycle %0d: %0d updates, expected %0d", index, update_count, expected_updates);
      errors++;
    end
    for (int i = 0; i < N; i++) begin
      read_weight(2 * i, value);
      if (value != expected_w_re[i]) begin
        $error("cycle %0d: WEIGHT_I[%0d] %h, expected %h", index, i, value, expected_w_re[i]);
        errors++;
      end
      read_weight(2 * i + 1, value);
      if (value != expected_w_im[i]) begin
        $error("cycle %0d: WEIGHT_Q[%0d] %h, expected %h", index, i, value, expected_w_im[i]);
        errors++;
      end
    end
    if (writes != 64 * MEMORY_DEPTH) begin
      $error("cycle %0d: %0d table writes", index, writes);
      errors++;
    end
    for (int k = 0; k < 64 * MEMORY_DEPTH; k++) begin
      if (written_table[k] != expected_table[k]) begin
        $error("cycle %0d: table entry %0d %h, expected %h", index, k, written_table[k], expected_table[k]);
        errors++;
      end
    end
    // the trainer's clock stops after the swap, so a pulse held by it would show here as many cycles
    if (once_pulses - pulses_before != (train_continuous ? 0 : 1)) begin
      $error("cycle %0d: once_done high in %0d cycles after the swap", index, once_pulses - pulses_before);
      errors++;
    end
    $display("cycle %0d: %0d updates, interval max %0d, train count %0d, overflow %0d", index, update_count,
             update_interval_max, train_count, overflow);
  endtask

  // no capture starts while clk_lb is in reset or with P_REINIT, and UPDATE_COUNT keeps its value until one does;
  // P_REINIT during a capture tells the capture unit to drop it
  task automatic capture_conditions();
    logic [8:0] count_before;
    count_before = update_count;
    train_enable = 1'b1;
    @(negedge clk);
    frame_start = 1'b1;
    p_reinit = 1'b1;
    #0.1;
    if (cap_start) begin
      $display("ERROR capture start in the cycle of P_REINIT");
      errors++;
    end
    @(negedge clk);
    p_reinit = 1'b0;
    frame_start = 1'b0;
    wait (p_ready);
    @(negedge clk);
    lb_running = 1'b0;
    frame_start = 1'b1;
    #0.1;
    if (cap_start) begin
      $display("ERROR capture start while clk_lb is in reset");
      errors++;
    end
    @(negedge clk);
    frame_start = 1'b0;
    lb_running = 1'b1;
    @(negedge clk);
    if (update_count != count_before || busy) begin
      $display("ERROR UPDATE_COUNT %0d and busy %0d after frame starts without a capture, expected %0d and 0",
               update_count, busy, count_before);
      errors++;
    end
    @(negedge clk);
    frame_start = 1'b1;
    #0.1;
    if (!cap_start || cap_abandon) begin
      $display("ERROR no capture start once clk_lb runs and P is ready");
      errors++;
    end
    @(negedge clk);
    frame_start = 1'b0;
    repeat (50) @(negedge clk);
    p_reinit = 1'b1;
    #0.1;
    if (!cap_abandon) begin
      $display("ERROR no cap_abandon with P_REINIT during the capture");
      errors++;
    end
    @(negedge clk);
    p_reinit = 1'b0;
    #0.1;
    if (cap_abandon) begin
      $display("ERROR cap_abandon after P_REINIT");
      errors++;
    end
    wait (p_ready);
    @(negedge clk);
    if (busy) begin
      $display("ERROR trainer busy after P_REINIT during the capture");
      errors++;
    end
  endtask

  initial begin
    int init_cycles;
    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = "build/trainer/vectors";
    end
    if (!$value$plusargs("update_limit=%d", update_limit)) begin
      $fatal(1, "no update limit given (+update_limit=N)");
    end
    repeat (10) @(negedge clk);
    rst = 1'b0;
    for (int index = 0; index < CYCLES; index++) begin
      train_continuous = index != CYCLES - 1;
      run_cycle(index);
    end
    $display("FIGURE rls_update_cycles_%0dtaps %0d", MEMORY_DEPTH, interval_max);
    if (interval_max == 0 || interval_max > update_limit) begin
      $display("MISS rls_update_cycles_%0dtaps %0d against the limit of %0d", MEMORY_DEPTH, interval_max,
               update_limit);
      errors++;
    end
    if (interval_max != int'(update_interval_max)) begin
      $error("UPDATE_INTERVAL_MAX %0d, counted %0d", update_interval_max, interval_max);
      errors++;
    end
    if (overflow) begin
      $error("overflow set");
      errors++;
    end
    capture_conditions();

    // rst_dp_n after training: P_READY stays low through the reset and the P initialization that follows
    @(negedge clk);
    rst = 1'b1;
    repeat (8) begin
      @(negedge clk);
      if (p_ready) begin
        $display("ERROR P_READY high during the reset");
        errors++;
      end
    end
    rst = 1'b0;
    init_cycles = 0;
    do begin
      @(negedge clk);
      init_cycles++;
      if (p_ready && dut.state == dut.INIT) begin
        $display("ERROR P_READY high in cycle %0d of the P initialization after the reset", init_cycles);
        errors++;
      end
    end while (dut.state == dut.INIT && init_cycles < 32);
    if (!p_ready || dut.state == dut.INIT) begin
      $display("ERROR P initialization not complete %0d cycles after the reset", init_cycles);
      errors++;
    end
    $display("P_READY after the reset in cycle %0d", init_cycles);
    if (errors == 0) begin
      $display("TRAINER UNIT PASS");
    end else begin
      $display("TRAINER UNIT FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2ms;
    $fatal(1, "watchdog");
  end

endmodule
