module dpd_ring_node (
  input  logic        clk,
  input  logic        rst,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_frame,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_frame,

  output logic        bridge_start,
  output logic        bridge_write,
  output logic [15:0] bridge_addr,
  output logic [31:0] bridge_wdata,
  input  logic        bridge_idle,
  input  logic        bridge_done,
  input  logic [1:0]  bridge_resp,
  input  logic [31:0] bridge_rdata,
  input  logic        dp_in_reset
);

  localparam logic [7:0]  COMMAND_WRITE = 8'h01;
  localparam logic [7:0]  COMMAND_READ = 8'h02;
  localparam logic [31:0] RING_ID_VALUE = 32'h5350_4450;
  localparam logic [1:0]  RESULT_DONE = 2'b01;
  localparam logic [1:0]  RESULT_REFUSED = 2'b10;
  localparam logic [1:0]  RESULT_NONE = 2'b11;
  localparam int          PACKET_BYTES = 9;
  localparam int          DEPTH = 7;

  // input register
  logic [7:0] in_data;
  logic       in_frame;
  logic       in_drop;

  // After reset a packet is taken only from its first byte. The drop flag follows the frame bit through reset, so
  // a packet that starts in the first cycle out of reset is taken and one already in flight is not.
  always_ff @(posedge clk) begin
    if (rst) begin
      in_data <= 8'h00;
      in_frame <= 1'b0;
      in_drop <= ring_in_frame;
    end else begin
      in_drop <= in_drop && ring_in_frame;
      in_frame <= ring_in_frame && !in_drop;
      in_data <= (ring_in_frame && !in_drop) ? ring_in_data : 8'h00;
    end
  end

  // byte position on the input side
  logic [3:0] rx_count;
  logic       rx_first;
  logic       rx_end;

  assign rx_first = in_frame && (rx_count == 4'd0);
  assign rx_end = !in_frame && (rx_count == 4'(PACKET_BYTES));

  always_ff @(posedge clk) begin
    if (rst) begin
      rx_count <= 4'd0;
    end else if (!in_frame) begin
      rx_count <= 4'd0;
    end else if (rx_count != 4'd15) begin
      rx_count <= rx_count + 4'd1;
    end
  end

  // forwarding pipeline
  logic [7:0] hop_out;
  logic [7:0] stage_data [1:DEPTH];
  logic       stage_frame [1:DEPTH];

  assign hop_out = (in_data == 8'h00) ? 8'hFF : in_data - 8'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 1; i <= DEPTH; i++) begin
        stage_data[i] <= 8'h00;
        stage_frame[i] <= 1'b0;
      end
    end else begin
      stage_data[1] <= rx_first ? hop_out : in_data;
      stage_frame[1] <= in_frame;
      for (int i = 2; i <= DEPTH; i++) begin
        stage_data[i] <= stage_data[i-1];
        stage_frame[i] <= stage_frame[i-1];
      end
    end
  end

  // packet fields
  logic        rx_slot;
  logic        rx_execute;
  logic [7:0]  rx_command;
  logic [15:0] rx_addr;
  logic [31:0] rx_wdata;

  always_ff @(posedge clk) begin
    if (rst) begin
      rx_execute <= 1'b0;
      rx_command <= 8'h00;
      rx_addr <= 16'h0000;
      rx_wdata <= 32'h0;
    end else if (in_frame) begin
      case (rx_count)
        4'd0: rx_execute <= (in_data == 8'h00);
        4'd1: rx_command <= in_data;
        4'd2: rx_addr[15:8] <= in_data;
        4'd3: rx_addr[7:0] <= in_data;
        4'd4: rx_wdata[31:24] <= in_data;
        4'd5: rx_wdata[23:16] <= in_data;
        4'd6: rx_wdata[15:8] <= in_data;
        4'd7: rx_wdata[7:0] <= in_data;
        default: ;
      endcase
    end
  end

  // ring domain registers
  logic        local_addr;
  logic        local_known;
  logic [31:0] local_value;
  logic [31:0] ring_scratch;

  assign local_addr = (rx_addr[15:4] == 12'h000);
  assign local_known = local_addr && (rx_addr[3:0] <= 4'd2);

  always_comb begin
    case (rx_addr[1:0])
      2'd0: local_value = RING_ID_VALUE;
      2'd1: local_value = ring_scratch;
      2'd2: local_value = {31'b0, dp_in_reset};
      default: local_value = 32'h0;
    endcase
    if (!local_known) begin
      local_value = 32'h0;
    end
  end

  // execution decisions
  logic is_read;
  logic is_write;
  logic read_window;
  logic read_deadline;
  logic read_pending;
  logic read_local;
  logic read_start;
  logic write_now;
  logic write_start;
  logic command_unknown;

  assign is_read = rx_execute && (rx_command == COMMAND_READ);
  assign is_write = rx_execute && (rx_command == COMMAND_WRITE);

  // a read may wait two cycles for the bridge, the longest that still fills its data bytes in time
  assign read_window = in_frame && ((rx_count == 4'd4) || (rx_count == 4'd5));
  assign read_deadline = in_frame && (rx_count == 4'd5);
  assign read_local = is_read && in_frame && (rx_count == 4'd4) && local_addr;
  assign read_start = read_pending && read_window && !local_addr && bridge_idle && !dp_in_reset;

  assign write_now = rx_end && is_write;
  assign write_start = write_now && !local_addr && bridge_idle && !dp_in_reset;
  assign command_unknown = rx_end && rx_execute && !is_read && !is_write;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= 1'b0;
    end else if (is_read && in_frame && (rx_count == 4'd3)) begin
      read_pending <= 1'b1;
    end else if (read_start || read_deadline || !in_frame) begin
      read_pending <= 1'b0;
    end
  end

  assign bridge_start = read_start || write_start;
  assign bridge_write = write_now;
  assign bridge_addr = rx_addr;
  assign bridge_wdata = rx_wdata;

  always_ff @(posedge clk) begin
    if (rst) begin
      ring_scratch <= 32'h0;
    end else if (write_now && local_known && (rx_addr[1:0] == 2'd1)) begin
      ring_scratch <= rx_wdata;
    end
  end

  // results, one slot for each of two executed packets in flight
  logic [1:0]  result_code [2];
  logic [31:0] result_data [2];
  logic        result_fill [2];
  logic        result_read [2];
  logic        transfer_slot;
  logic        transfer_wanted;
  logic        rx_malformed;

  // Only an executed packet moves on to the other slot. A run that is not executed, a short one among them, reuses
  // the free slot, so it never clears the slot of a packet whose data and status bytes are still in the pipeline.
  always_ff @(posedge clk) begin
    if (rst) begin
      rx_slot <= 1'b0;
    end else if (rx_end && rx_execute) begin
      rx_slot <= !rx_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      transfer_slot <= 1'b0;
    end else if (bridge_start) begin
      transfer_slot <= rx_slot;
    end
  end

  // A read started by a run that then ends malformed is not executed, so its answer is dropped, or it would land in
  // the free slot after the next run has cleared it. An answer still owed to the last executed packet is for the
  // other slot and is kept.
  assign rx_malformed = !in_frame && (rx_count != 4'd0) && !rx_end;

  always_ff @(posedge clk) begin
    if (rst) begin
      transfer_wanted <= 1'b0;
    end else if (bridge_start) begin
      transfer_wanted <= 1'b1;
    end else if (bridge_done || (rx_malformed && (transfer_slot == rx_slot))) begin
      transfer_wanted <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int s = 0; s < 2; s++) begin
        result_code[s] <= 2'b00;
        result_data[s] <= 32'h0;
        result_fill[s] <= 1'b0;
        result_read[s] <= 1'b0;
      end
    end else begin
      if (rx_first) begin
        result_fill[rx_slot] <= 1'b0;
        result_read[rx_slot] <= 1'b0;
        result_code[rx_slot] <= RESULT_REFUSED;
        result_data[rx_slot] <= 32'h0;
      end

      if (read_local) begin
        result_code[rx_slot] <= local_known ? RESULT_DONE : RESULT_NONE;
        result_data[rx_slot] <= local_value;
      end

      if (write_now && local_addr) begin
        result_code[rx_slot] <= local_known ? RESULT_DONE : RESULT_NONE;
      end

      if (command_unknown) begin
        result_code[rx_slot] <= RESULT_NONE;
      end

      if (rx_end && rx_execute) begin
        result_fill[rx_slot] <= 1'b1;
        result_read[rx_slot] <= is_read;
      end

      if (bridge_done && transfer_wanted) begin
        result_code[transfer_slot] <= (bridge_resp == 2'b00) ? RESULT_REFUSED : bridge_resp;
        result_data[transfer_slot] <= (bridge_resp == RESULT_DONE) ? bridge_rdata : 32'h0;
      end
    end
  end

  // byte position on the output side
  logic [3:0] tx_count;
  logic       tx_slot;
  logic       fill_data;
  logic       fill_status;
  logic [7:0] fill_byte;

  always_ff @(posedge clk) begin
    if (rst) begin
      tx_count <= 4'd0;
      tx_slot <= 1'b0;
    end else if (!stage_frame[DEPTH]) begin
      tx_count <= 4'd0;
    end else begin
      if (tx_count != 4'd15) begin
        tx_count <= tx_count + 4'd1;
      end
      // next slot once an executed packet's status has left
      if (fill_status) begin
        tx_slot <= !tx_slot;
      end
    end
  end

  assign fill_data = stage_frame[DEPTH] && result_fill[tx_slot] && result_read[tx_slot]
                     && (tx_count >= 4'd4) && (tx_count <= 4'd7);
  assign fill_status = stage_frame[DEPTH] && result_fill[tx_slot] && (tx_count == 4'd8);

  always_comb begin
    case (tx_count[1:0])
      2'd0: fill_byte = result_data[tx_slot][31:24];
      2'd1: fill_byte = result_data[tx_slot][23:16];
      2'd2: fill_byte = result_data[tx_slot][15:8];
      default: fill_byte = result_data[tx_slot][7:0];
    endcase
  end

  // output register
  always_ff @(posedge clk) begin
    if (rst) begin
      ring_out_data <= 8'h00;
      ring_out_frame <= 1'b0;
    end else begin
      ring_out_frame <= stage_frame[DEPTH];
      if (fill_status) begin
        ring_out_data <= {6'b0, result_code[tx_slot]};
      end else if (fill_data) begin
        ring_out_data <= fill_byte;
      end else begin
        ring_out_data <= stage_data[DEPTH];
      end
    end
  end

endmodule
