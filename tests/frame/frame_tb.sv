`timescale 1ns/1ps

module frame_tb;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic [15:0] frame_length = 16'd64;
  logic        lb_running = 1'b0;
  logic        lb_coincident = 1'b0;
  logic        apply_pending = 1'b0;
  logic        frame_ahead;
  logic        frame_start;
  logic        apply_take;

  always #0.4705 clk = !clk;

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

  // Cycle c begins at clk_dp edge c, and the even edges are those of clk_lb.
  int cycle = 0;
  int errors = 0;
  int checks = 0;

  function automatic void fail(input string what);
    errors++;
    if (errors <= 20) $display("ERROR cycle %0d: %s", cycle, what);
  endfunction

  // the window cases report every miss
  function automatic void fail_case(input string what);
    errors++;
    $display("ERROR %s", what);
  endfunction

  // stimulus for the next cycle
  logic        rst_next = 1'b1;
  logic [15:0] length_next = 16'd64;
  logic        apply_next = 1'b0;
  logic        pin_next = 1'b0;

  // the loopback toggle as the interface document, section "clk_lb as seen from clk_dp", gives it
  logic       toggle = 1'b0;
  logic       pin_two_back = 1'b0;
  logic       pin_one_back = 1'b0;
  logic [7:0] change_history = '0;
  int         last_change = -1000;
  int         last_stop = -1000;
  int         last_restart = -1000;

  function automatic bit coincident(input int c);
    return (c % 2) == 0;
  endfunction

  // frames as the interface document, section "Frames", defines them
  int   due = -1;
  bit   late = 0;
  bit   rst_before = 1;
  int   pending_starts[$];
  int   decisions[$];
  int   decision_count = 0;
  int   late_count = 0;
  int   edge_differences = 0;
  int   window_dues[7];
  int   due_before = -1;

  function automatic int length_of(input logic [15:0] value);
    return value < 16'd64 ? 64 : int'(value) & ~1;
  endfunction

  task automatic step();
    logic seen_coincident;
    logic seen_running;
    bit   decide;

    @(posedge clk);
    cycle++;
    #0.1;
    rst = rst_next;
    frame_length = length_next;
    apply_pending = apply_next;

    // the toggle at this edge, from the pin as sampled two clk_lb edges before
    change_history = change_history << 1;
    if (coincident(cycle)) begin
      logic toggle_new;
      toggle_new = pin_two_back ? !toggle : 1'b0;
      if (toggle_new != toggle) begin
        change_history[0] = 1'b1;
        if (cycle - last_change > 2) begin
          last_stop = last_change;
          last_restart = cycle;
        end
        last_change = cycle;
      end
      toggle = toggle_new;
      pin_two_back = pin_one_back;
      pin_one_back = pin_next;
    end
    seen_coincident = change_history[2];
    seen_running = |change_history[5:2];
    lb_coincident = seen_coincident;
    lb_running = seen_running;
    #0.2;

    if (rst_before) begin
      due = cycle + 1;
      late = 0;
      pending_starts.delete();
    end
    rst_before = rst;
    if (rst) return;

    decide = late || (cycle == due && (seen_coincident || !seen_running));

    // due cycles that counting coincidence by the clock edges would decide otherwise
    if (cycle == due && !late && (coincident(cycle) || !seen_running) != decide) edge_differences++;

    // a due cycle counts as E + k once no change has followed E up to the cycle after it
    if (due_before == cycle - 1 && last_change < due_before && due_before - last_change <= 6) begin
      window_dues[due_before - last_change]++;
    end
    due_before = (cycle == due && !late) ? cycle : -1;
    late = cycle == due && !decide;
    if (decide) begin
      decision_count++;
      if (cycle != due) late_count++;
      pending_starts.push_back(cycle + 8);
      due = cycle + length_of(frame_length);
    end

    // the window cases read the decisions of the frame timer itself
    if (frame_ahead === 1'b1) decisions.push_back(cycle);

    checks++;
    if (frame_ahead !== decide) begin
      fail($sformatf("frame_ahead is %b, expected %b", frame_ahead, decide));
    end
    if (apply_take !== (decide && apply_pending)) begin
      fail($sformatf("apply_take is %b, expected %b (apply pending %b)", apply_take, decide && apply_pending,
                     apply_pending));
    end
    if (pending_starts.size() > 0 && pending_starts[0] == cycle) begin
      void'(pending_starts.pop_front());
      if (frame_start !== 1'b1) fail($sformatf("frame_start is %b, expected 1", frame_start));
    end else if (frame_start !== 1'b0) begin
      fail($sformatf("frame_start is %b, expected 0", frame_start));
    end
  endtask

  function automatic string from_stop(input int offset);
    if (offset == 0) return "E";
    return $sformatf("E %s %0d", offset < 0 ? "-" : "+", offset < 0 ? -offset : offset);
  endfunction

  // toggle value after an even edge at or after the next one, while the pin has been high long enough
  function automatic logic toggle_after(input int edge_number);
    int last_edge;
    last_edge = coincident(cycle) ? cycle : cycle - 1;
    return (((edge_number - last_edge) / 2) % 2 == 1) ? !toggle : toggle;
  endfunction

  // Runs one decision due in cycle E + offset, where E is the toggle's last change after rst_lb_n, then one with
  // clk_lb seen in reset, then the first one after clk_lb restarts. The pin falls one or two clk_lb edges ahead of E.
  task automatic window_case(input int offset, input int pin_lead, input int length);
    int stop;
    int fall;
    int first_due;
    int expected;
    int restart;
    int next_expected;
    int third_due;
    string name;

    rst_next = 1'b1;
    pin_next = 1'b1;
    length_next = 16'(length);
    repeat (4) step();

    stop = cycle + 24;
    if (!coincident(stop)) stop++;
    if (toggle_after(stop) != 1'b0) stop += 2;
    fall = stop - 2 * pin_lead;
    first_due = stop + offset;
    name = $sformatf("due at %s, rst_lb_n low %0d clk_lb %s ahead of E", from_stop(offset), pin_lead,
                     pin_lead == 1 ? "edge" : "edges");

    // the rows of the table in section "Frames", and while clk_lb runs before E
    if (offset <= 0) begin
      expected = coincident(first_due) ? first_due : first_due + 1;
    end else if (offset <= 5) begin
      expected = stop + (offset <= 2 ? 2 : offset + 1);
    end else begin
      expected = first_due;
    end
    restart = expected + 2 * length - 2;
    if (!coincident(restart)) restart--;
    third_due = expected + 2 * length;

    decisions.delete();
    while (cycle < third_due + 12) begin
      rst_next = cycle + 1 < first_due - 1;
      pin_next = !(cycle + 1 >= fall && cycle + 1 < restart - 4);
      apply_next = !apply_next;
      step();
    end

    checks += 5;
    if (last_stop != stop || last_restart != restart) begin
      fail_case($sformatf("%s: the toggle stood still from %0d to %0d, expected %0d to %0d", name, last_stop,
                          last_restart, stop, restart));
    end
    if (decisions.size() != 3) begin
      fail_case($sformatf("%s: %0d decisions, expected 3", name, decisions.size()));
      return;
    end
    if (decisions[0] != expected) begin
      fail_case($sformatf("%s: decision taken at %s, expected %s (E = %0d)", name, from_stop(decisions[0] - stop),
                          from_stop(expected - stop), stop));
    end
    next_expected = decisions[0] + length;
    if (decisions[1] != next_expected) begin
      fail_case($sformatf("%s: next decision, clk_lb in reset, taken at %0d, expected %0d", name, decisions[1],
                          next_expected));
    end
    next_expected = decisions[1] + length;
    if (!coincident(next_expected)) next_expected++;
    if (decisions[2] != next_expected) begin
      fail_case($sformatf("%s: first decision after the restart at S = %0d taken at %0d, expected %0d", name,
                          restart, decisions[2], next_expected));
    end
  endtask

  // random resets, standstills and frame lengths, against the same rule
  task automatic random_run(input int cycles);
    int rst_left = 0;
    int pin_left = 200;
    int lengths[10] = '{0, 1, 63, 64, 65, 66, 68, 98, 130, 260};

    rst_next = 1'b0;
    pin_next = 1'b1;
    repeat (cycles) begin
      if (rst_left > 0) begin
        rst_left--;
        rst_next = rst_left > 0;
      end else if ($urandom_range(2999) == 0) begin
        rst_left = $urandom_range(70, 1);
        rst_next = 1'b1;
      end
      if (pin_left > 0) begin
        pin_left--;
      end else begin
        pin_next = !pin_next;
        if (pin_next) begin
          pin_left = $urandom_range(1) ? $urandom_range(40, 1) : $urandom_range(600, 40);
        end else begin
          pin_left = $urandom_range(80, 4);
        end
      end
      if ($urandom_range(299) == 0) length_next = 16'(lengths[$urandom_range(9)]);
      if ($urandom_range(9) == 0) apply_next = !apply_next;
      step();
    end
  endtask

  initial begin
    // clk_lb in reset, then running
    repeat (40) step();
    pin_next = 1'b1;
    repeat (40) step();

    for (int offset = -3; offset <= 9; offset++) begin
      window_case(offset, 1, 64);
      window_case(offset, 2, 130);
    end
    $display("window cases: %0d decisions, %0d of them late", decision_count, late_count);

    random_run(400000);
    $display("all runs: %0d decisions, %0d of them late, %0d due cycles decided other than by the edge count",
             decision_count, late_count, edge_differences);
    $display("due cycles after a standstill began at E: E+1 %0d, E+2 %0d, E+3 %0d, E+4 %0d, E+5 %0d, E+6 %0d",
             window_dues[1], window_dues[2], window_dues[3], window_dues[4], window_dues[5], window_dues[6]);

    if (errors == 0) begin
      $display("%0d passed, 0 failed", checks);
      $display("BENCH PASS");
    end else begin
      $display("%0d passed, %0d failed", checks - errors, errors);
      $display("BENCH FAIL");
      $fatal(1, "frame timer test failed");
    end
    $finish;
  end

endmodule
