module scrambler (
  input  logic        clk,
  input  logic        rst,
  input  logic [65:0] block_in,
  output logic [65:0] block_out
);

  localparam logic [65:0] IDLE_BLOCK = {56'd0, 8'h1E, 2'b10};

  logic [63:0] scrambled;

  // x^58 + x^39 + 1 over the payload, the previous output payload is the state
  always_comb begin
    logic [127:0] stream;
    stream         = '0;
    stream[63:0]   = block_out[65:2];
    for (int i = 0; i < 64; i++) begin
      stream[64+i] = block_in[2+i] ^ stream[64+i-39] ^ stream[64+i-58];
    end
    scrambled = stream[127:64];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      block_out <= IDLE_BLOCK;
    end else begin
      block_out <= {scrambled, block_in[1:0]};
    end
  end

endmodule
