module tx_encode (
  input  logic         clk,
  input  logic         rst,

  input  logic         in_valid,
  input  logic         in_first,
  input  logic         in_last,
  input  logic         in_error,
  input  logic [127:0] in_data,
  input  logic [4:0]   in_count,

  output logic         out_valid,
  output logic         out_sof,
  output logic         out_eof,
  output logic [4:0]   out_count,
  output logic [65:0]  out_block0,
  output logic [65:0]  out_block1,

  output logic         stat_tx_sof,
  output logic         stat_tx_frame,
  output logic         stat_tx_flagged
);

  localparam logic [1:0] SYNC_DATA = 2'b01;
  localparam logic [1:0] SYNC_CONTROL = 2'b10;

  function automatic logic [7:0] terminate_type(input logic [2:0] bytes);
    case (bytes)
      3'd0:    terminate_type = 8'h87;
      3'd1:    terminate_type = 8'h99;
      3'd2:    terminate_type = 8'hAA;
      3'd3:    terminate_type = 8'hB4;
      3'd4:    terminate_type = 8'hCC;
      3'd5:    terminate_type = 8'hD2;
      3'd6:    terminate_type = 8'hE1;
      default: terminate_type = 8'hFF;
    endcase
  endfunction

  // The frame bytes and the four fcs bytes fill data blocks and then a terminate block. The fcs
  // lanes are left zero here and filled on the read side of the transmit FIFO. A last word of
  // 12 bytes or more needs a third block, a terminate holding fcs bytes only, which the read
  // side builds from the count.
  logic [5:0]  total;
  logic [65:0] block0_next;
  logic [65:0] block1_next;

  assign total = {1'b0, in_count} + 6'd4;

  always_comb begin
    block0_next = {in_data[63:0], SYNC_DATA};
    block1_next = {in_data[127:64], SYNC_DATA};
    if (in_last) begin
      if (total < 6'd8) begin
        block0_next = {in_data[55:0], terminate_type(total[2:0]), SYNC_CONTROL};
      end else if (total < 6'd16) begin
        block1_next = {in_data[119:64], terminate_type(total[2:0]), SYNC_CONTROL};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid       <= 1'b0;
      stat_tx_sof     <= 1'b0;
      stat_tx_frame   <= 1'b0;
      stat_tx_flagged <= 1'b0;
    end else begin
      out_valid       <= in_valid;
      stat_tx_sof     <= in_valid & in_first;
      stat_tx_frame   <= in_valid & in_last;
      stat_tx_flagged <= in_valid & in_last & in_error;
    end
  end

  always_ff @(posedge clk) begin
    out_sof    <= in_first;
    out_eof    <= in_last;
    out_count  <= in_count;
    out_block0 <= block0_next;
    out_block1 <= block1_next;
  end

endmodule
