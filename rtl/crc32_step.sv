module crc32_step #(
  parameter int BYTES = 8
) (
  input  logic [31:0]        state_in,
  input  logic [8*BYTES-1:0] data_in,
  output logic [31:0]        state_out
);

  localparam logic [31:0] POLY = 32'hEDB8_8320;

  // reflected crc-32, byte 0 first, each byte least significant bit first
  function automatic logic [31:0] advance(input logic [31:0] state, input logic [8*BYTES-1:0] data);
    for (int i = 0; i < 8 * BYTES; i++) begin
      state = (state >> 1) ^ ({32{state[0] ^ data[i]}} & POLY);
    end
    return state;
  endfunction

  function automatic logic [32*32-1:0] state_rows();
    logic [31:0] column;
    state_rows = '0;
    for (int j = 0; j < 32; j++) begin
      column = advance(32'd1 << j, '0);
      for (int k = 0; k < 32; k++) begin
        state_rows[32*k+j] = column[k];
      end
    end
  endfunction

  function automatic logic [32*8*BYTES-1:0] data_rows();
    logic [31:0]        column;
    logic [8*BYTES-1:0] unit;
    data_rows = '0;
    for (int j = 0; j < 8 * BYTES; j++) begin
      unit    = '0;
      unit[j] = 1'b1;
      column  = advance('0, unit);
      for (int k = 0; k < 32; k++) begin
        data_rows[8*BYTES*k+j] = column[k];
      end
    end
  endfunction

  // The update is written as one parity per output bit over the inputs that reach it, so that
  // synthesis builds balanced trees. Unrolling the serial form gives a chain 8*BYTES deep.
  localparam logic [32*32-1:0] STATE_ROWS = state_rows();
  localparam logic [32*8*BYTES-1:0] DATA_ROWS = data_rows();

  always_comb begin
    for (int k = 0; k < 32; k++) begin
      state_out[k] = ^(state_in & STATE_ROWS[32*k +: 32]) ^ ^(data_in & DATA_ROWS[8*BYTES*k +: 8*BYTES]);
    end
  end

endmodule
