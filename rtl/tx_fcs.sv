module tx_fcs (
  input  logic         clk,
  input  logic         rst,

  input  logic         in_valid,
  input  logic         in_first,
  input  logic         in_last,
  input  logic         in_error,
  input  logic [127:0] in_data,
  input  logic [4:0]   in_count,

  output logic         fcs_valid,
  output logic [31:0]  fcs_value
);

  logic [31:0] state;
  logic [31:0] state_base;
  logic [31:0] state_next;

  // running crc over whole words, bytes past the end are zero
  assign state_base = in_first ? 32'hFFFF_FFFF : state;

  crc32_step #(
    .BYTES (16)
  ) u_word_step (
    .state_in  (state_base),
    .data_in   (in_data),
    .state_out (state_next)
  );

  always_ff @(posedge clk) begin
    if (in_valid) begin
      state <= state_next;
    end
  end

  // The last word was run through all 16 byte lanes, so the zero bytes after its end are taken
  // back out here, one binary step per cycle. The result comes three cycles after the word's
  // entry is written, which the transmit FIFO allows for before it publishes the entry.
  logic [3:0]  stage_valid;
  logic [3:0]  stage_flag;
  logic [3:0]  stage_shift [4];
  logic [31:0] stage_state [4];
  logic [31:0] unshift_out [4];

  crc32_unshift #(.BYTES (8)) u_unshift8 (.state_in (stage_state[0]), .state_out (unshift_out[0]));
  crc32_unshift #(.BYTES (4)) u_unshift4 (.state_in (stage_state[1]), .state_out (unshift_out[1]));
  crc32_unshift #(.BYTES (2)) u_unshift2 (.state_in (stage_state[2]), .state_out (unshift_out[2]));
  crc32_unshift #(.BYTES (1)) u_unshift1 (.state_in (stage_state[3]), .state_out (unshift_out[3]));

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[2:0], in_valid & in_last};
    end
  end

  always_ff @(posedge clk) begin
    stage_state[0] <= state_next;
    stage_shift[0] <= 4'(5'd16 - in_count);
    stage_flag[0]  <= in_error;
    for (int s = 1; s < 4; s++) begin
      stage_state[s] <= stage_shift[s-1][4-s] ? unshift_out[s-1] : stage_state[s-1];
      stage_shift[s] <= stage_shift[s-1];
      stage_flag[s]  <= stage_flag[s-1];
    end
  end

  // a flagged frame is sent with the complement of its fcs
  logic [31:0] residue;

  assign residue   = stage_shift[3][0] ? unshift_out[3] : stage_state[3];
  assign fcs_valid = stage_valid[3];
  assign fcs_value = stage_flag[3] ? residue : ~residue;

endmodule
