module crc32_unshift #(
  parameter int BYTES = 1
) (
  input  logic [31:0] state_in,
  output logic [31:0] state_out
);

  localparam logic [31:0] POLY = 32'hEDB8_8320;

  // inverse of crc32_step over zero bytes
  function automatic logic [31:0] retreat(input logic [31:0] state);
    logic feedback;
    for (int i = 0; i < 8 * BYTES; i++) begin
      feedback = state[31];
      state    = state ^ ({32{feedback}} & POLY);
      state    = {state[30:0], feedback};
    end
    return state;
  endfunction

  function automatic logic [32*32-1:0] state_rows();
    logic [31:0] column;
    state_rows = '0;
    for (int j = 0; j < 32; j++) begin
      column = retreat(32'd1 << j);
      for (int k = 0; k < 32; k++) begin
        state_rows[32*k+j] = column[k];
      end
    end
  endfunction

  localparam logic [32*32-1:0] STATE_ROWS = state_rows();

  always_comb begin
    for (int k = 0; k < 32; k++) begin
      state_out[k] = ^(state_in & STATE_ROWS[32*k +: 32]);
    end
  end

endmodule
