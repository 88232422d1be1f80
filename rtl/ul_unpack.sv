module ul_unpack (
  input  logic        clk,
  input  logic        rst,

  input  logic        word_valid,
  input  logic [63:0] word_data,
  input  logic [3:0]  word_count,
  input  logic [2:0]  word_index,

  input  logic        record_valid,
  input  logic [71:0] record_data,

  input  logic        end_valid,
  input  logic        end_good,

  output logic        ul_valid,
  output logic [1:0]  ul_kind,
  output logic [71:0] ul_data
);

  localparam logic [1:0] KIND_RECORD = 2'd0;
  localparam logic [1:0] KIND_PRB = 2'd1;
  localparam logic [1:0] KIND_END = 2'd2;
  localparam logic [1:0] KIND_ERROR = 2'd3;

  // A PRB is 28 bytes and the first one starts at frame byte 36, so every PRB is seven whole
  // 4-byte quads. The fifth word of the frame brings the first quad in its upper half, and each
  // later word up to two.
  logic [31:0] quad_low;
  logic [31:0] quad_high;
  logic        low_ok;
  logic        high_ok;

  assign quad_low  = word_data[31:0];
  assign quad_high = word_data[63:32];
  assign low_ok    = word_valid && word_index == 3'd5 && word_count >= 4'd4;
  assign high_ok   = word_valid && word_index >= 3'd4 && word_count == 4'd8;

  logic [31:0] slot [6];
  logic [2:0]  quad_index;
  logic [7:0]  prb_count;
  logic [7:0]  prb_limit;
  logic        active;
  logic        complete;
  logic [31:0] complete_quad5;
  logic [31:0] complete_quad6;

  always_comb begin
    complete       = 1'b0;
    complete_quad5 = slot[5];
    complete_quad6 = low_ok ? quad_low : quad_high;
    if (low_ok && high_ok && quad_index == 3'd5) begin
      complete       = 1'b1;
      complete_quad5 = quad_low;
      complete_quad6 = quad_high;
    end else if ((low_ok || high_ok) && quad_index == 3'd6 && word_index == 3'd5) begin
      complete = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      quad_index <= '0;
      prb_count  <= '0;
      prb_limit  <= '0;
      active     <= 1'b0;
    end else begin
      if (word_valid && word_index == 3'd0) begin
        active <= 1'b0;
      end
      if (record_valid) begin
        active    <= 1'b1;
        prb_limit <= record_data[9:2];
      end
      if (word_valid && word_index == 3'd4) begin
        quad_index <= high_ok ? 3'd1 : 3'd0;
        prb_count  <= '0;
      end else if (low_ok && high_ok) begin
        if (quad_index == 3'd6) begin
          quad_index <= 3'd1;
        end else if (quad_index == 3'd5) begin
          quad_index <= 3'd0;
        end else begin
          quad_index <= quad_index + 3'd2;
        end
      end else if (low_ok || high_ok) begin
        quad_index <= quad_index == 3'd6 ? 3'd0 : quad_index + 3'd1;
      end
      if (complete && prb_count != 8'hFF) begin
        prb_count <= prb_count + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (word_valid && word_index == 3'd4) begin
      slot[0] <= quad_high;
    end else if (low_ok && high_ok) begin
      if (quad_index == 3'd6) begin
        slot[0] <= quad_high;
      end else if (quad_index < 3'd5) begin
        slot[quad_index]        <= quad_low;
        slot[quad_index + 3'd1] <= quad_high;
      end
    end else if ((low_ok || high_ok) && quad_index < 3'd6) begin
      slot[quad_index] <= low_ok ? quad_low : quad_high;
    end
  end

  // PRB being sent, 3 REs a word, MSB first after the exponent byte
  logic [3:0]   exponent;
  logic [215:0] re_bits;
  logic [215:0] re_bits_next;
  logic [223:0] prb_quads;
  logic         prb_busy;
  logic [1:0]   prb_word;

  assign prb_quads = {complete_quad6, complete_quad5, slot[4], slot[3], slot[2], slot[1], slot[0]};

  always_comb begin
    for (int b = 1; b < 28; b++) begin
      re_bits_next[215-8*(b-1) -: 8] = prb_quads[8*b +: 8];
    end
  end

  always_ff @(posedge clk) begin
    if (complete) begin
      exponent <= prb_quads[3:0];
      re_bits  <= re_bits_next;
    end
  end

  // output: PRB words first, so a section end always follows its PRBs
  logic        record_pending;
  logic [71:0] record_hold;
  logic        end_pending;
  logic        end_hold_good;

  always_ff @(posedge clk) begin
    if (rst) begin
      prb_busy       <= 1'b0;
      prb_word       <= '0;
      record_pending <= 1'b0;
      end_pending    <= 1'b0;
      ul_valid       <= 1'b0;
      ul_kind        <= KIND_RECORD;
      ul_data        <= '0;
    end else begin
      if (record_valid) begin
        record_pending <= 1'b1;
      end
      if (end_valid) begin
        end_pending <= 1'b1;
      end

      if (prb_busy) begin
        ul_valid <= 1'b1;
        ul_kind  <= KIND_PRB;
        ul_data  <= {12'd0, prb_word, exponent, re_bits[215-54*prb_word -: 54]};
        prb_word <= prb_word + 2'd1;
        prb_busy <= prb_word != 2'd3;
      end else if (end_pending) begin
        ul_valid    <= 1'b1;
        ul_kind     <= end_hold_good ? KIND_END : KIND_ERROR;
        ul_data     <= '0;
        end_pending <= end_valid;
      end else if (record_pending) begin
        ul_valid       <= 1'b1;
        ul_kind        <= KIND_RECORD;
        ul_data        <= record_hold;
        record_pending <= record_valid;
      end else begin
        ul_valid <= 1'b0;
      end

      if (complete && active && prb_count < prb_limit) begin
        prb_busy <= 1'b1;
        prb_word <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (record_valid) begin
      record_hold <= record_data;
    end
    if (end_valid) begin
      end_hold_good <= end_good;
    end
  end

endmodule
