`timescale 1ns/1ps

// top of the level under test
`ifndef DPD_TOP
`define DPD_TOP spurwing_dpd
`endif

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int EXTRA_BITS = 256;

  logic scan_clk = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  wire dac_valid;
  wire ring_out_frame;
  wire [31:0] dac_data;
  wire [7:0] ring_out_data;

  // shift mode, with the functional clocks held low and the resets released
  `DPD_TOP dut (
    .band_a_valid   (1'b0),
    .band_b_valid   (1'b0),
    .clk_dp         (1'b0),
    .clk_lb         (1'b0),
    .clk_ring       (1'b0),
    .dac_valid      (dac_valid),
    .lb_valid       (1'b0),
    .ring_in_frame  (1'b0),
    .ring_out_frame (ring_out_frame),
    .rst_dp_n       (1'b1),
    .rst_lb_n       (1'b1),
    .rst_ring_n     (1'b1),
    .scan_clk       (scan_clk),
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .band_a_data    (32'd0),
    .band_b_data    (32'd0),
    .dac_data       (dac_data),
    .lb_data        (96'd0),
    .ring_in_data   (8'd0),
    .ring_out_data  (ring_out_data),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  int length [CHAINS];
  bit invert [CHAINS];
  bit pattern [CHAINS][];
  int errors [CHAINS];
  int compared [CHAINS];

  initial begin
    string table_file;
    int table_handle;
    int chain;
    int flops;
    int inverting;
    int longest;
    int cycles;
    int failing;

    if (!$value$plusargs("chains=%s", table_file)) begin
      $fatal(1, "no +chains=FILE");
    end
    table_handle = $fopen(table_file, "r");
    if (table_handle == 0) begin
      $fatal(1, "cannot open %s", table_file);
    end
    for (int line = 0; line < CHAINS; line++) begin
      if ($fscanf(table_handle, "%d %d %d", chain, flops, inverting) != 3 || chain != line || flops < 1) begin
        $fatal(1, "unparsed line %0d of %s", line + 1, table_file);
      end
      length[chain] = flops;
      invert[chain] = inverting[0];
    end
    $fclose(table_handle);

    longest = 0;
    foreach (length[c]) begin
      longest = (length[c] > longest) ? length[c] : longest;
    end
    cycles = longest + EXTRA_BITS;
    foreach (pattern[c]) begin
      pattern[c] = new[cycles];
      for (int i = 0; i < cycles; i++) begin
        pattern[c][i] = $urandom_range(1, 0);
      end
    end

    // bit i enters at edge i + 1 and, after edge p, the last flop of a chain of n holds bit p - n
    for (int edge_index = 1; edge_index <= cycles; edge_index++) begin
      for (int c = 0; c < CHAINS; c++) begin
        scan_in[c] = pattern[c][edge_index - 1];
      end
      #5 scan_clk = 1'b1;
      #4;
      for (int c = 0; c < CHAINS; c++) begin
        if (edge_index >= length[c]) begin
          compared[c]++;
          if (scan_out[c] !== (pattern[c][edge_index - length[c]] ^ invert[c])) begin
            if (errors[c] < 3) begin
              $display("chain %0d: after edge %0d scan_out is %b, expected %b", c, edge_index, scan_out[c],
                       pattern[c][edge_index - length[c]] ^ invert[c]);
            end
            errors[c]++;
          end
        end
      end
      #1 scan_clk = 1'b0;
    end

    failing = 0;
    for (int c = 0; c < CHAINS; c++) begin
      $display("chain %0d: %0d flops, %0s, %0d of %0d bits wrong", c, length[c], invert[c] ? "inverting" : "not inverting",
               errors[c], compared[c]);
      failing += (errors[c] > 0 || compared[c] < EXTRA_BITS) ? 1 : 0;
    end
    $display("FIGURE scan_shift_failing_chains %0d", failing);
    if (failing > 0) begin
      $display("MISS scan_shift %0d of %0d chains do not shift a pattern through", failing, CHAINS);
      $error("scan shift: FAIL");
    end else begin
      $display("scan shift: PASS");
    end
    $finish;
  end

endmodule
