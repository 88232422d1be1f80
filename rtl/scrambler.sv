module scrambler (
  input  logic        clk,
  input  logic        rst,
  input  logic [65:0] block_in,
  output logic [65:0] block_out
);

  localparam logic [65:0] IDLE_BLOCK = {56'd0, 8'h1E, 2'b10};

  logic [65:0] block_sent;
  logic [63:0] scrambled;

  // A port in reset still sends scrambled idle blocks. The state is the payload last sent and has
  // no reset, so the receiver's descrambler stays in step through the reset and after it.
  assign block_sent = rst ? IDLE_BLOCK : block_in;

  // x^58 + x^39 + 1 over the payload
  always_comb begin
    logic [127:0] stream;
    stream         = '0;
    stream[63:0]   = block_out[65:2];
    for (int i = 0; i < 64; i++) begin
      stream[64+i] = block_sent[2+i] ^ stream[64+i-39] ^ stream[64+i-58];
    end
    scrambled = stream[127:64];
  end

  always_ff @(posedge clk) begin
    block_out <= {scrambled, block_sent[1:0]};
  end

endmodule
