module rx_fifo (
  input  logic        write_clk,
  input  logic        write_rst,
  input  logic        write_enable,
  input  logic [65:0] write_block,

  input  logic        read_clk,
  input  logic        read_rst,
  input  logic        read_enable,
  input  logic        read_ready,
  output logic        read_valid,
  output logic [65:0] read_block
);

  localparam int DEPTH = 8;
  localparam int ADDR_BITS = 3;
  localparam int POINTER_BITS = ADDR_BITS + 1;

  function automatic logic [POINTER_BITS-1:0] to_gray(input logic [POINTER_BITS-1:0] binary);
    to_gray = binary ^ (binary >> 1);
  endfunction

  logic [65:0] entry [DEPTH];

  // write side
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] write_gray;
  logic [POINTER_BITS-1:0] read_gray;
  logic [POINTER_BITS-1:0] read_gray_write;
  logic                    full;
  logic                    push;

  for (genvar i = 0; i < POINTER_BITS; i++) begin : g_read_sync
    sync_bit u_sync (
      .clk (write_clk),
      .d   (read_gray[i]),
      .q   (read_gray_write[i])
    );
  end

  assign full = write_gray == {~read_gray_write[POINTER_BITS-1:POINTER_BITS-2], read_gray_write[POINTER_BITS-3:0]};
  assign push = write_enable & ~full;

  always_ff @(posedge write_clk) begin
    if (push) begin
      entry[write_pointer[ADDR_BITS-1:0]] <= write_block;
    end
  end

  always_ff @(posedge write_clk) begin
    if (write_rst) begin
      write_pointer <= '0;
      write_gray    <= '0;
    end else if (push) begin
      write_pointer <= write_pointer + 1'b1;
      write_gray    <= to_gray(write_pointer + 1'b1);
    end
  end

  // read side, with the head block in an output register
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] write_gray_read;
  logic                    empty;
  logic                    load;

  for (genvar i = 0; i < POINTER_BITS; i++) begin : g_write_sync
    sync_bit u_sync (
      .clk (read_clk),
      .d   (write_gray[i]),
      .q   (write_gray_read[i])
    );
  end

  assign empty = read_gray == write_gray_read;
  assign load  = read_enable & ~empty & (~read_valid | read_ready);

  always_ff @(posedge read_clk) begin
    if (read_rst) begin
      read_pointer <= '0;
      read_gray    <= '0;
      read_valid   <= 1'b0;
    end else begin
      if (load) begin
        read_pointer <= read_pointer + 1'b1;
        read_gray    <= to_gray(read_pointer + 1'b1);
        read_valid   <= 1'b1;
      end else if (read_ready) begin
        read_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge read_clk) begin
    if (load) begin
      read_block <= entry[read_pointer[ADDR_BITS-1:0]];
    end
  end

endmodule
