`timescale 1ns/1ps

module ring_node_tb;

  localparam int NODES = 2;

  logic clk_ring = 1'b0;
  logic clk_dp = 1'b0;
  logic rst_ring = 1'b1;
  logic rst_dp [NODES];

  always #5.0 clk_ring = !clk_ring;
  always #0.4705 clk_dp = !clk_dp;

  logic [7:0] link_data [NODES+1];
  logic       link_frame [NODES+1];

  logic [7:0] host_data = 8'h00;
  logic       host_frame = 1'b0;

  assign link_data[0] = host_data;
  assign link_frame[0] = host_frame;

  // clk_dp register space of each node, answered after a few cycles
  logic [31:0] dp_space [NODES][16];
  int          dp_writes [NODES];

  for (genvar n = 0; n < NODES; n++) begin : g_node
    logic        bridge_start;
    logic        bridge_write;
    logic [15:0] bridge_addr;
    logic [31:0] bridge_wdata;
    logic        bridge_idle;
    logic        bridge_done;
    logic [1:0]  bridge_resp;
    logic [31:0] bridge_rdata;
    logic        dp_in_reset;
    logic        dp_req;
    logic        dp_write;
    logic [15:0] dp_addr;
    logic [31:0] dp_wdata;
    logic        dp_resp_valid;
    logic [1:0]  dp_resp;
    logic [31:0] dp_rdata;
    logic [2:0]  dp_delay;

    dpd_ring_node u_node (
      .clk            (clk_ring),
      .rst            (rst_ring),
      .ring_in_data   (link_data[n]),
      .ring_in_frame  (link_frame[n]),
      .ring_out_data  (link_data[n+1]),
      .ring_out_frame (link_frame[n+1]),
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

    dpd_reg_bridge u_bridge (
      .clk_ring         (clk_ring),
      .rst_ring         (rst_ring),
      .ring_start       (bridge_start),
      .ring_write       (bridge_write),
      .ring_addr        (bridge_addr),
      .ring_wdata       (bridge_wdata),
      .ring_idle        (bridge_idle),
      .ring_done        (bridge_done),
      .ring_resp        (bridge_resp),
      .ring_rdata       (bridge_rdata),
      .ring_dp_in_reset (dp_in_reset),
      .clk_dp           (clk_dp),
      .rst_dp           (rst_dp[n]),
      .dp_req           (dp_req),
      .dp_write         (dp_write),
      .dp_addr          (dp_addr),
      .dp_wdata         (dp_wdata),
      .dp_resp_valid    (dp_resp_valid),
      .dp_resp          (dp_resp),
      .dp_rdata         (dp_rdata)
    );

    // register 0x0010 + k exists for k < 16; anything else has no register
    always @(posedge clk_dp) begin
      dp_resp_valid <= 1'b0;
      if (rst_dp[n]) begin
        dp_delay <= 3'd0;
      end else if (dp_req) begin
        dp_delay <= 3'd3;
      end else if (dp_delay != 3'd0) begin
        dp_delay <= dp_delay - 3'd1;
        if (dp_delay == 3'd1) begin
          dp_resp_valid <= 1'b1;
          if (dp_addr[15:4] != 12'h001) begin
            dp_resp <= 2'b11;
            dp_rdata <= 32'h0;
          end else begin
            dp_resp <= 2'b01;
            dp_rdata <= dp_write ? 32'h0 : dp_space[n][dp_addr[3:0]];
            if (dp_write) begin
              dp_space[n][dp_addr[3:0]] <= dp_wdata;
              dp_writes[n] <= dp_writes[n] + 1;
            end
          end
        end
      end
    end
  end

  // ring cycle counter and output monitor
  int          ring_cycle = 0;
  logic [7:0]  out_bytes [$];
  int          out_first [$];
  logic [7:0]  run_bytes [$];
  logic [7:0]  packet [$];
  int          run_first;
  int          errors = 0;
  int          checks = 0;

  logic reset_done = 1'b0;

  // outputs are judged from the first edge after the ring reset has acted
  always @(posedge clk_ring) begin
    ring_cycle <= ring_cycle + 1;
    if (rst_ring) begin
      reset_done <= 1'b1;
    end
    if (!reset_done) begin
    end else if (link_frame[NODES] === 1'b1) begin
      if (run_bytes.size() == 0) begin
        run_first = ring_cycle;
      end
      run_bytes.push_back(link_data[NODES]);
    end else begin
      if (link_frame[NODES] !== 1'b0) begin
        fail($sformatf("ring_out_frame unknown at cycle %0d", ring_cycle));
      end
      if (!rst_ring && link_data[NODES] !== 8'h00) begin
        fail($sformatf("ring_out_data not 0 between packets at cycle %0d", ring_cycle));
      end
      if (run_bytes.size() != 0) begin
        foreach (run_bytes[i]) begin
          out_bytes.push_back(run_bytes[i]);
        end
        out_first.push_back(run_first);
        out_first.push_back(run_bytes.size());
        run_bytes.delete();
      end
    end
  end

  // the first 100 errors are printed, all are counted
  task automatic fail(input string what);
    errors++;
    if (errors <= 100) begin
      $display("ERROR %s", what);
    end
  endtask

  task automatic check_byte(input string what, input logic [7:0] seen, input logic [7:0] wanted);
    checks++;
    if (seen !== wanted) begin
      fail($sformatf("%s: 0x%02h, expected 0x%02h", what, seen, wanted));
    end
  endtask

  // a byte set up here is captured by the first node at the next edge
  task automatic send_run(input logic [7:0] bytes [$], output int first_cycle);
    @(negedge clk_ring);
    first_cycle = ring_cycle;
    foreach (bytes[i]) begin
      host_data = bytes[i];
      host_frame = 1'b1;
      @(negedge clk_ring);
    end
    host_data = 8'h00;
    host_frame = 1'b0;
  endtask

  task automatic make_packet(input logic [7:0] hop, input logic [7:0] command, input logic [15:0] addr,
                             input logic [31:0] data);
    packet = {hop, command, addr[15:8], addr[7:0], data[31:24], data[23:16], data[15:8], data[7:0], 8'h00};
  endtask

  // waits for the next run at the last node's output, checks its timing and length
  task automatic receive_run(input int first_cycle, input int length, output logic [7:0] bytes [$]);
    int waited = 0;
    while (out_first.size() < 2) begin
      @(posedge clk_ring);
      waited++;
      if (waited > 100) begin
        fail("no run came out of the ring");
        return;
      end
    end
    checks++;
    // each node drives a byte 8 cycles after its capture edge, and the next capture is one edge later
    if (out_first[0] != first_cycle + 9 * NODES) begin
      fail($sformatf("run sent at cycle %0d came out at %0d", first_cycle, out_first[0]));
    end
    if (out_first[1] != length) begin
      fail($sformatf("run of %0d bytes came out with %0d", length, out_first[1]));
    end
    bytes.delete();
    for (int i = 0; i < out_first[1]; i++) begin
      bytes.push_back(out_bytes.pop_front());
    end
    void'(out_first.pop_front());
    void'(out_first.pop_front());
  endtask

  task automatic access(input string what, input logic [7:0] hop, input logic [7:0] command,
                        input logic [15:0] addr, input logic [31:0] data,
                        input logic [7:0] hop_out, input logic [31:0] data_out, input logic [7:0] status);
    int          first_cycle;
    logic [7:0]  bytes [$];
    make_packet(hop, command, addr, data);
    send_run(packet, first_cycle);
    receive_run(first_cycle, 9, bytes);
    check_packet(what, bytes, hop_out, command, addr, data_out, status);
  endtask

  task automatic check_packet(input string what, input logic [7:0] bytes [$], input logic [7:0] hop_out,
                              input logic [7:0] command, input logic [15:0] addr, input logic [31:0] data_out,
                              input logic [7:0] status);
    if (bytes.size() != 9) begin
      return;
    end
    check_byte({what, " hop count"}, bytes[0], hop_out);
    check_byte({what, " command"}, bytes[1], command);
    check_byte({what, " address high"}, bytes[2], addr[15:8]);
    check_byte({what, " address low"}, bytes[3], addr[7:0]);
    check_byte({what, " data 31:24"}, bytes[4], data_out[31:24]);
    check_byte({what, " data 23:16"}, bytes[5], data_out[23:16]);
    check_byte({what, " data 15:8"}, bytes[6], data_out[15:8]);
    check_byte({what, " data 7:0"}, bytes[7], data_out[7:0]);
    check_byte({what, " status"}, bytes[8], status);
  endtask

  task automatic truncated(input string what, input int length, input logic [7:0] hop_out);
    int          first_cycle;
    logic [7:0]  bytes [$];
    logic [7:0]  run [$];
    make_packet(8'h00, 8'h01, 16'h0011, 32'hDEAD_0000 + length);
    for (int i = 0; i < length; i++) begin
      run.push_back((i < 9) ? packet[i] : 8'h5A);
    end
    send_run(run, first_cycle);
    receive_run(first_cycle, length, bytes);
    if (bytes.size() != length) begin
      return;
    end
    check_byte({what, " hop count"}, bytes[0], hop_out);
    for (int i = 1; i < length; i++) begin
      check_byte($sformatf("%s byte %0d", what, i), bytes[i], run[i]);
    end
  endtask

  task automatic gap(input int cycles);
    repeat (cycles) @(posedge clk_ring);
  endtask

  localparam logic [7:0] WRITE = 8'h01;
  localparam logic [7:0] READ = 8'h02;
  localparam logic [7:0] DONE = 8'h01;
  localparam logic [7:0] REFUSED = 8'h02;
  localparam logic [7:0] NONE = 8'h03;

  int writes_before [NODES];

  // one {frame, data} word a cycle, then idle; the first word is captured at the next edge
  task automatic send_words(input logic [8:0] words [$], output int first_cycle);
    @(negedge clk_ring);
    first_cycle = ring_cycle;
    foreach (words[i]) begin
      {host_frame, host_data} = words[i];
      @(negedge clk_ring);
    end
    host_data = 8'h00;
    host_frame = 1'b0;
  endtask

  task automatic add_run(inout logic [8:0] words [$], input logic [7:0] bytes [$]);
    foreach (bytes[i]) begin
      words.push_back({1'b1, bytes[i]});
    end
  endtask

  task automatic add_idle(inout logic [8:0] words [$], input int cycles);
    repeat (cycles) words.push_back(9'h000);
  endtask

  // hop count after every node of the ring
  function automatic logic [7:0] hop_after_ring(input logic [7:0] hop);
    for (int n = 0; n < NODES; n++) begin
      hop = (hop == 8'h00) ? 8'hFF : hop - 8'd1;
    end
    return hop;
  endfunction

  // a run that is not a packet: first byte under the hop rule, the rest as sent
  task automatic check_forwarded(input string what, input logic [7:0] bytes [$], input logic [7:0] sent [$]);
    if (bytes.size() != sent.size()) begin
      return;
    end
    check_byte({what, " hop count"}, bytes[0], hop_after_ring(sent[0]));
    for (int i = 1; i < sent.size(); i++) begin
      check_byte($sformatf("%s byte %0d", what, i), bytes[i], sent[i]);
    end
  endtask

  // Sweep case: a packet executed by node target, a run of run_length bytes, then a read by the same node. The run
  // is the start of a read of 0x0016 by that node, so from 5 bytes on it starts a read through the bridge, and at
  // 9 bytes it is a packet itself. Kinds: 0 writes RING_SCRATCH, 1 writes 0x0013, 2 reads RING_SCRATCH, 3 reads
  // 0x0014.
  logic [31:0] scratch [NODES];
  int          sweep_cases = 0;
  int          sweep_failed = 0;
  int          sweep_failed_short = 0;

  task automatic packet_run_packet(input int kind, input int target, input int run_length, input int idle_before,
                                   input int idle_after);
    string       what;
    int          errors_before;
    int          first_cycle;
    logic [8:0]  words [$];
    logic [7:0]  first [$];
    logic [7:0]  run [$];
    logic [7:0]  second [$];
    logic [7:0]  bytes [$];
    logic [7:0]  command;
    logic [15:0] addr;
    logic [31:0] value;
    logic [31:0] first_out;
    logic [31:0] second_value;
    logic [7:0]  second_status;

    what = $sformatf("kind %0d node %0d run %0d idle %0d+%0d", kind, target, run_length, idle_before, idle_after);
    errors_before = errors;
    sweep_cases++;
    value = 32'h4DBC_0000 + sweep_cases;
    command = (kind < 2) ? WRITE : READ;
    addr = (kind == 1) ? 16'h0013 : (kind == 3) ? 16'h0014 : 16'h0001;
    case (kind)
      0: first_out = value;
      1: first_out = value;
      2: first_out = scratch[target];
      default: first_out = dp_space[target][4];
    endcase
    make_packet(8'(target), command, addr, (kind < 2) ? value : 32'h0);
    first = packet;
    make_packet(8'(target), READ, 16'h0016, 32'h0);
    for (int i = 0; i < run_length; i++) begin
      run.push_back((i < 9) ? packet[i] : 8'h5A);
    end
    make_packet(8'(target), READ, 16'h0015, 32'h0);
    second = packet;

    add_run(words, first);
    add_idle(words, idle_before);
    add_run(words, run);
    add_idle(words, idle_after);
    add_run(words, second);
    send_words(words, first_cycle);

    receive_run(first_cycle, 9, bytes);
    check_packet({what, " first"}, bytes, hop_after_ring(8'(target)), command, addr, first_out, DONE);
    receive_run(first_cycle + 9 + idle_before, run_length, bytes);
    if (run_length == 9) begin
      check_packet({what, " run"}, bytes, hop_after_ring(8'(target)), READ, 16'h0016, dp_space[target][6], DONE);
    end else begin
      check_forwarded({what, " run"}, bytes, run);
    end

    // a malformed read ahead of it may leave the bridge busy, and then a refusal is allowed
    receive_run(first_cycle + 9 + idle_before + run_length + idle_after, 9, bytes);
    second_value = dp_space[target][5];
    second_status = DONE;
    if (run_length >= 5 && run_length <= 8 && bytes.size() == 9 && bytes[8] === REFUSED) begin
      second_value = 32'h0;
      second_status = REFUSED;
    end
    check_packet({what, " second"}, bytes, hop_after_ring(8'(target)), READ, 16'h0015, second_value,
                 second_status);

    if (kind == 0) begin
      scratch[target] = value;
    end
    checks++;
    if (kind == 1 && dp_space[target][3] != value) begin
      fail({what, ": the write of 0x0013 was not done"});
    end
    if (errors != errors_before) begin
      sweep_failed++;
      if (run_length <= 3) begin
        sweep_failed_short++;
      end
    end
    gap(2);
  endtask

  // the clk_dp side's held answer must not move while its acknowledge can still be seen on clk_ring
  for (genvar n = 0; n < NODES; n++) begin : g_hold_check
    logic        ack_seen;
    logic [1:0]  resp_before;
    logic [31:0] rdata_before;

    always @(posedge clk_dp) begin
      if (ack_seen === 1'b1 && (g_node[n].u_bridge.dp_held_resp !== resp_before
                                || g_node[n].u_bridge.dp_held_rdata !== rdata_before)) begin
        fail($sformatf("node %0d: held answer changed from %b 0x%08h to %b 0x%08h with the acknowledge up at %0t",
                       n, resp_before, rdata_before, g_node[n].u_bridge.dp_held_resp,
                       g_node[n].u_bridge.dp_held_rdata, $realtime));
      end
      ack_seen <= g_node[n].u_bridge.dp_ack || g_node[n].u_bridge.u_ack_sync.sync_stage_1
                  || g_node[n].u_bridge.ring_ack;
      resp_before <= g_node[n].u_bridge.dp_held_resp;
      rdata_before <= g_node[n].u_bridge.dp_held_rdata;
    end

    always @(posedge clk_ring) begin
      if (g_node[n].bridge_done === 1'b1 && $isunknown({g_node[n].bridge_resp, g_node[n].bridge_rdata})) begin
        fail($sformatf("node %0d: the ring side took an unknown answer at %0t", n, $realtime));
      end
    end
  end

  initial begin
    rst_dp[0] = 1'b1;
    rst_dp[1] = 1'b1;
    dp_writes[0] = 0;
    dp_writes[1] = 0;
    for (int k = 0; k < 16; k++) begin
      dp_space[0][k] = 32'h0A00_0000 + k;
      dp_space[1][k] = 32'h0B00_0000 + k;
    end

    repeat (4) @(posedge clk_ring);
    rst_ring = 1'b0;
    gap(3);

    // clk_dp side in reset: its registers are refused, the ring registers still answer
    access("status in reset", 8'h00, READ, 16'h0002, 32'h0, 8'hFE, 32'h1, DONE);
    access("dp read in reset", 8'h00, READ, 16'h0012, 32'h0, 8'hFE, 32'h0, REFUSED);
    access("dp write in reset", 8'h01, WRITE, 16'h0013, 32'h1234_5678, 8'hFF, 32'h1234_5678, REFUSED);
    checks++;
    if (dp_writes[0] != 0 || dp_writes[1] != 0) begin
      fail("a write in reset reached the clk_dp side");
    end

    @(posedge clk_dp);
    rst_dp[0] = 1'b0;
    rst_dp[1] = 1'b0;
    gap(4);
    access("status out of reset", 8'h01, READ, 16'h0002, 32'h0, 8'hFF, 32'h0, DONE);

    // identifier and scratch of each node
    access("identifier node 0", 8'h00, READ, 16'h0000, 32'h0, 8'hFE, 32'h5350_4450, DONE);
    access("scratch write node 1", 8'h01, WRITE, 16'h0001, 32'hC0DE_0001, 8'hFF, 32'hC0DE_0001, DONE);
    access("scratch read node 0", 8'h00, READ, 16'h0001, 32'h0, 8'hFE, 32'h0, DONE);
    access("scratch read node 1", 8'h01, READ, 16'h0001, 32'h0, 8'hFF, 32'hC0DE_0001, DONE);

    // only the addressed node writes
    writes_before = dp_writes;
    access("dp write node 1", 8'h01, WRITE, 16'h0014, 32'h1111_2222, 8'hFF, 32'h1111_2222, DONE);
    checks++;
    if (dp_writes[0] != writes_before[0] || dp_writes[1] != writes_before[1] + 1) begin
      fail("the write to node 1 was not executed by node 1 alone");
    end
    access("dp read node 1", 8'h01, READ, 16'h0014, 32'h0, 8'hFF, 32'h1111_2222, DONE);
    access("dp read node 0", 8'h00, READ, 16'h0014, 32'h0, 8'hFE, 32'h0A00_0004, DONE);

    // packets for no node keep counting down
    access("past the ring", 8'h05, READ, 16'h0014, 32'h0, 8'h03, 32'h0, 8'h00);
    access("executed earlier", 8'hFF, WRITE, 16'h0014, 32'h9999_9999, 8'hFD, 32'h9999_9999, 8'h00);
    checks++;
    if (dp_space[0][4] != 32'h0A00_0004 || dp_space[1][4] != 32'h1111_2222) begin
      fail("a packet that no node addressed changed a register");
    end

    // missing registers and commands
    access("missing dp register", 8'h00, READ, 16'h0120, 32'h0, 8'hFE, 32'h0, NONE);
    access("missing ring register", 8'h01, READ, 16'h0007, 32'h0, 8'hFF, 32'h0, NONE);
    access("unknown command", 8'h00, 8'h07, 16'h0014, 32'h4444_4444, 8'hFE, 32'h4444_4444, NONE);

    // truncated and overlong runs are forwarded and never executed
    writes_before = dp_writes;
    truncated("run of 1", 1, 8'hFE);
    truncated("run of 4", 4, 8'hFE);
    truncated("run of 8", 8, 8'hFE);
    truncated("run of 10", 10, 8'hFE);
    truncated("run of 12", 12, 8'hFE);
    checks++;
    if (dp_writes[0] != writes_before[0] || dp_writes[1] != writes_before[1]) begin
      fail("a truncated packet wrote a register");
    end
    checks++;
    if (dp_space[0][1] != 32'h0A00_0001) begin
      fail("a truncated packet changed register 0x0011");
    end

    // a refusal by node 0 passes node 1 unchanged
    @(posedge clk_dp);
    rst_dp[0] = 1'b1;
    gap(4);
    access("refused by node 0", 8'h00, READ, 16'h0014, 32'h0, 8'hFE, 32'h0, REFUSED);
    access("node 1 beside a reset", 8'h01, READ, 16'h0014, 32'h0, 8'hFF, 32'h1111_2222, DONE);
    writes_before = dp_writes;
    access("write refused by node 0", 8'h00, WRITE, 16'h0015, 32'h5555_5555, 8'hFE, 32'h5555_5555, REFUSED);
    checks++;
    if (dp_writes[0] != writes_before[0]) begin
      fail("a write to a node in reset was executed");
    end
    @(posedge clk_dp);
    rst_dp[0] = 1'b0;
    gap(4);

    // back to back: the second packet sees the first
    begin
      int          first_cycle [3];
      logic [7:0]  bytes [$];
      make_packet(8'h00, WRITE, 16'h0016, 32'h7777_0001);
      send_run(packet, first_cycle[0]);
      make_packet(8'h00, READ, 16'h0016, 32'h0);
      send_run(packet, first_cycle[1]);
      make_packet(8'h01, READ, 16'h0016, 32'h0);
      send_run(packet, first_cycle[2]);
      receive_run(first_cycle[0], 9, bytes);
      check_byte("back to back write status", bytes[8], DONE);
      receive_run(first_cycle[1], 9, bytes);
      check_byte("back to back read data", bytes[7], 8'h01);
      check_byte("back to back read data high", bytes[4], 8'h77);
      check_byte("back to back read status", bytes[8], DONE);
      receive_run(first_cycle[2], 9, bytes);
      check_byte("back to back read node 1", bytes[7], 8'h06);
      check_byte("back to back read node 1 status", bytes[8], DONE);
    end

    // clk_dp reset in the middle of a write
    begin
      int          first_cycle;
      logic [7:0]  bytes [$];
      make_packet(8'h00, WRITE, 16'h0017, 32'h8888_0001);
      fork
        send_run(packet, first_cycle);
        begin
          repeat (9) @(posedge clk_ring);
          #3.0;
          rst_dp[0] = 1'b1;
        end
      join
      receive_run(first_cycle, 9, bytes);
      checks++;
      if (bytes[8] != REFUSED && bytes[8] != DONE) begin
        fail($sformatf("write cut by a clk_dp reset gave status 0x%02h", bytes[8]));
      end
      gap(8);
      @(posedge clk_dp);
      rst_dp[0] = 1'b0;
      gap(4);
      access("first access after clk_dp reset", 8'h00, READ, 16'h0010, 32'h0, 8'hFE, 32'h0A00_0000, DONE);
    end

    // ring reset in the middle of a packet: the rest is dropped
    begin
      int          first_cycle;
      logic [7:0]  bytes [$];
      make_packet(8'h00, READ, 16'h0010, 32'h0);
      fork
        send_run(packet, first_cycle);
        begin
          repeat (3) @(posedge clk_ring);
          rst_ring = 1'b1;
          repeat (4) @(posedge clk_ring);
          rst_ring = 1'b0;
        end
      join
      gap(30);
      out_bytes.delete();
      out_first.delete();
      access("first access after ring reset", 8'h01, READ, 16'h0001, 32'h0, 8'hFF, 32'h0, DONE);
    end

    // a packet whose first byte is captured at the first edge out of ring reset is executed
    begin
      int          first_cycle;
      logic [7:0]  bytes [$];
      gap(30);
      @(negedge clk_ring);
      rst_ring = 1'b1;
      repeat (4) @(negedge clk_ring);
      make_packet(8'h00, WRITE, 16'h0001, 32'hC0DE_0002);
      fork
        send_run(packet, first_cycle);
        begin
          @(negedge clk_ring);
          rst_ring = 1'b0;
        end
      join
      receive_run(first_cycle, 9, bytes);
      if (bytes.size() == 9) begin
        check_byte("write at the reset end status", bytes[8], DONE);
      end
      access("scratch after the reset end", 8'h00, READ, 16'h0001, 32'h0, 8'hFE, 32'hC0DE_0002, DONE);
    end

    // write, idle, one frame-high byte, idle, next packet: the write still leaves with its status
    begin
      int          first_cycle;
      logic [8:0]  words [$];
      logic [7:0]  write_packet [$];
      logic [7:0]  one_byte [$];
      logic [7:0]  read_packet [$];
      logic [7:0]  bytes [$];
      gap(4);
      make_packet(8'h00, WRITE, 16'h0001, 32'h4DBC_0AED);
      write_packet = packet;
      one_byte.push_back(8'h00);
      make_packet(8'h03, READ, 16'h0001, 32'h0);
      read_packet = packet;
      add_run(words, write_packet);
      add_idle(words, 1);
      add_run(words, one_byte);
      add_idle(words, 1);
      add_run(words, read_packet);
      send_words(words, first_cycle);
      receive_run(first_cycle, 9, bytes);
      check_packet("write ahead of a one-byte run", bytes, 8'hFE, WRITE, 16'h0001, 32'h4DBC_0AED, DONE);
      receive_run(first_cycle + 10, 1, bytes);
      check_forwarded("one-byte run", bytes, one_byte);
      receive_run(first_cycle + 12, 9, bytes);
      check_packet("read behind a one-byte run", bytes, 8'h01, READ, 16'h0001, 32'h0, 8'h00);
      access("scratch after the one-byte run", 8'h00, READ, 16'h0001, 32'h0, 8'hFE, 32'h4DBC_0AED, DONE);
    end

    // runs of 1 to 15 bytes between two packets, for each kind of first packet and each node
    access("scratch write node 0", 8'h00, WRITE, 16'h0001, 32'h5C00_0000, 8'hFE, 32'h5C00_0000, DONE);
    access("scratch write node 1", 8'h01, WRITE, 16'h0001, 32'h5C00_0001, 8'hFF, 32'h5C00_0001, DONE);
    scratch[0] = 32'h5C00_0000;
    scratch[1] = 32'h5C00_0001;
    for (int kind = 0; kind < 4; kind++) begin
      for (int target = 0; target < NODES; target++) begin
        for (int run_length = 1; run_length <= 15; run_length++) begin
          for (int idle_before = 1; idle_before <= 3; idle_before++) begin
            for (int idle_after = 1; idle_after <= 3; idle_after++) begin
              packet_run_packet(kind, target, run_length, idle_before, idle_after);
            end
          end
        end
      end
    end
    $display("short run sweep: %0d of %0d cases failed, %0d of them with runs of 1 to 3 bytes", sweep_failed,
             sweep_cases, sweep_failed_short);

    // clk_dp reset while a read's acknowledge is up, 0 to 2 clk_ring edges after it rose
    for (int delay = 0; delay < 3; delay++) begin
      int          first_cycle;
      logic [7:0]  bytes [$];
      logic [31:0] value;
      logic [7:0]  status;
      make_packet(8'h00, READ, 16'h0018, 32'h0);
      fork
        send_run(packet, first_cycle);
        begin
          @(posedge g_node[0].u_bridge.dp_ack);
          repeat (delay) @(posedge clk_ring);
          @(negedge clk_dp);
          rst_dp[0] = 1'b1;
        end
      join
      receive_run(first_cycle, 9, bytes);
      value = dp_space[0][8];
      status = DONE;
      if (bytes.size() == 9 && bytes[8] === REFUSED) begin
        value = 32'h0;
        status = REFUSED;
      end
      check_packet($sformatf("read under a clk_dp reset %0d edges after its acknowledge", delay), bytes, 8'hFE,
                   READ, 16'h0018, value, status);
      gap(8);
      @(posedge clk_dp);
      rst_dp[0] = 1'b0;
      gap(4);
      access("first read after a reset under the acknowledge", 8'h00, READ, 16'h0018, 32'h0, 8'hFE, dp_space[0][8],
             DONE);
    end

    // A malformed read is answered after the next packet has cleared its slot, and that packet is refused by a
    // clk_dp reset. The packet must not leave with the malformed read's answer.
    begin
      int          first_cycle;
      logic [8:0]  words [$];
      logic [7:0]  run [$];
      logic [7:0]  bytes [$];
      logic [31:0] value;
      logic [7:0]  status;
      make_packet(8'h00, READ, 16'h0016, 32'h0);
      for (int i = 0; i < 5; i++) begin
        run.push_back(packet[i]);
      end
      add_run(words, run);
      add_idle(words, 1);
      make_packet(8'h00, READ, 16'h0015, 32'h0);
      add_run(words, packet);
      fork
        send_words(words, first_cycle);
        begin
          @(posedge g_node[0].u_bridge.dp_ack);
          @(posedge clk_ring);
          @(negedge clk_dp);
          rst_dp[0] = 1'b1;
        end
      join
      receive_run(first_cycle, 5, bytes);
      check_forwarded("malformed read ahead of a reset", bytes, run);
      receive_run(first_cycle + 6, 9, bytes);
      value = dp_space[0][5];
      status = DONE;
      if (bytes.size() == 9 && bytes[8] === REFUSED) begin
        value = 32'h0;
        status = REFUSED;
      end
      check_packet("read behind a malformed read in a clk_dp reset", bytes, 8'hFE, READ, 16'h0015, value, status);
      gap(8);
      @(posedge clk_dp);
      rst_dp[0] = 1'b0;
      gap(4);
    end

    gap(4);
    if (errors == 0) begin
      $display("%0d passed, 0 failed", checks);
      $display("BENCH PASS");
    end else begin
      $display("%0d passed, %0d failed", checks - errors, errors);
      $display("BENCH FAIL");
      $fatal(1, "ring node test failed");
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("ERROR watchdog");
    $display("BENCH FAIL");
    $fatal(1, "ring node test timed out");
    $finish;
  end

endmodule
