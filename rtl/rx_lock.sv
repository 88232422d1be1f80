module rx_lock (
  input  logic       clk,
  input  logic       rst,
  input  logic [1:0] sync_header,
  output logic       block_lock,
  output logic       alive
);

  localparam int WINDOW = 64;
  localparam int BAD_LIMIT = 16;

  logic       header_valid;
  logic [6:0] header_count;
  logic [4:0] bad_count;

  assign header_valid = sync_header == 2'b01 || sync_header == 2'b10;

  // Clause 49 lock: 64 good headers in a row to lock, 16 bad ones in a window of 64 to lose it.
  // The aligner ahead of this port already delivers whole blocks, so a slip only restarts the count.
  always_ff @(posedge clk) begin
    if (rst) begin
      block_lock   <= 1'b0;
      header_count <= '0;
      bad_count    <= '0;
    end else if (!block_lock) begin
      if (!header_valid) begin
        header_count <= '0;
      end else if (header_count == 7'(WINDOW - 1)) begin
        block_lock   <= 1'b1;
        header_count <= '0;
      end else begin
        header_count <= header_count + 7'd1;
      end
    end else begin
      if (!header_valid && bad_count == 5'(BAD_LIMIT - 1)) begin
        block_lock   <= 1'b0;
        header_count <= '0;
        bad_count    <= '0;
      end else if (header_count == 7'(WINDOW - 1)) begin
        header_count <= '0;
        bad_count    <= '0;
      end else begin
        header_count <= header_count + 7'd1;
        bad_count    <= bad_count + 5'(!header_valid);
      end
    end
  end

  // The divider runs through the port reset, because the core side counts its changes to
  // decide when the reset may end. It therefore has no reset of its own.
  logic [2:0] alive_count;

  always_ff @(posedge clk) begin
    alive_count <= alive_count + 3'd1;
  end

  assign alive = alive_count[2];

endmodule
