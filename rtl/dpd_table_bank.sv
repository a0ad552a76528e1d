module dpd_table_bank #(
  parameter logic [27:0] BYPASS_GAIN = 28'd0
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        active_set,
  input  logic        pd_enable,
  input  logic [5:0]  read_address,
  input  logic [1:0]  read_pick,
  input  logic        bypass,
  input  logic        port_write,
  input  logic        port_read,
  input  logic [5:0]  port_address,
  input  logic [27:0] port_wdata,
  output logic [27:0] gain,
  output logic [27:0] port_rdata
);

  logic [1:0]  bank_active;
  logic [1:0]  bank_enable;
  logic [1:0]  bank_write;
  logic [1:0]  bank_clk;
  logic [5:0]  bank_address [2];
  logic [27:0] bank_rdata [2];
  logic [1:0]  port_pick;

  // the active bank serves the pipeline, the shadow bank the table port
  assign bank_active = active_set ? 2'b10 : 2'b01;

  for (genvar b = 0; b < 2; b++) begin : g_set
    assign bank_enable[b] = bank_active[b] ? pd_enable : port_write | port_read;
    assign bank_write[b] = ~bank_active[b] & port_write;
    assign bank_address[b] = bank_active[b] ? read_address : port_address;

    // a bank is clocked only in the cycles that read or write it, and throughout reset
    dpd_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (bank_enable[b] || rst),
      .test_enable (scan_en),
      .gated_clk   (bank_clk[b])
    );

    dpd_sram_64x28 u_sram (
      .clk   (bank_clk[b]),
      .ce    (bank_enable[b]),
      .we    (bank_write[b]),
      .addr  (bank_address[b]),
      .wdata (port_wdata),
      .rdata (bank_rdata[b])
    );
  end

  // only an and-or gate stands between the macro outputs and the gain register
  always_ff @(posedge clk) begin
    gain <= ({28{read_pick[0]}} & bank_rdata[0])
          | ({28{read_pick[1]}} & bank_rdata[1])
          | ({28{bypass}} & BYPASS_GAIN);
  end

  // shadow reads
  always_ff @(posedge clk) begin
    port_pick <= ~bank_active & {2{port_read}};
  end

  assign port_rdata = ({28{port_pick[0]}} & bank_rdata[0]) | ({28{port_pick[1]}} & bank_rdata[1]);

endmodule
