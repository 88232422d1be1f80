module ul_framer
  import thames_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst,

  input  logic                              prb_valid,
  input  logic [$clog2(UL_PRB_COMPONENTS)-1:0] prb_group,
  input  logic                              prb_group_last,
  input  logic [COMBINER_LANES-1:0][8:0]    prb_mantissa,
  input  logic [3:0]                        prb_exponent,
  input  logic [11:0]                       prb_section,
  input  logic [1:0]                        prb_fill,
  input  logic [4:0]                        prb_index,
  input  logic                              prb_stale,
  input  logic [23:0]                       prb_time,
  input  logic [9:0]                        prb_number,
  input  logic                              prb_first,
  input  logic                              prb_last,

  input  logic [3:0]                        close_request,
  input  logic [3:0][3:0]                   close_count,
  output logic [3:0]                        fill_free,

  input  logic [47:0]                       ul_dst_mac,
  input  logic [47:0]                       ul_src_mac,
  input  logic [15:0]                       ul_tci,
  input  logic [31:0][15:0]                 eaxc_id,
  input  logic                              eaxc_renew,
  input  logic [4:0]                        eaxc_renew_entry,

  output logic [127:0]                      du_ul_tdata,
  output logic [15:0]                       du_ul_tkeep,
  output logic                              du_ul_tlast,
  output logic                              du_ul_tuser,
  output logic                              du_ul_tvalid,
  input  logic                              du_ul_tready,

  output logic                              ev_ul_message
);

  localparam int LANES = COMBINER_LANES;
  localparam int GROUPS = (UL_PRB_COMPONENTS + LANES - 1) / LANES;
  localparam int FILLS = 924 / (100 * GROUPS) > 4 ? 4 : 924 / (100 * GROUPS);
  localparam int PRBS = UL_MESSAGE_PRBS;
  localparam int BEATS = (36 + 28 * PRBS + 15) / 16;

  // fill buffers, shared by the uplink cells
  logic [FILLS-1:0][PRBS-1:0][UL_PRB_COMPONENTS-1:0][8:0] fill_mantissa;
  logic [FILLS-1:0][PRBS-1:0][3:0]                       fill_exponent;
  logic [FILLS-1:0][4:0]                                 fill_index;
  logic [FILLS-1:0]                                      fill_dead;
  logic [FILLS-1:0][23:0]                                fill_time;
  logic [FILLS-1:0][9:0]                                 fill_start;
  logic [FILLS-1:0][11:0]                                fill_section;
  logic [FILLS-1:0][3:0]                                 fill_count;
  logic [FILLS-1:0]                                      fill_open;
  logic [FILLS-1:0]                                      fill_closed;
  logic [FILLS-1:0]                                      close_pending;
  logic [FILLS-1:0][3:0]                                 close_target;
  logic [FILLS-1:0]                                      fill_landing;
  logic [FILLS-1:0]                                      closing;
  logic [FILLS-1:0][FILLS-1:0]                           older;
  logic [FILLS-1:0]                                      oldest;
  logic [FILLS-1:0]                                      fill_stale;

  logic [2:0] slot;
  logic       group_first;

  assign group_first = prb_group == '0;

  always_comb begin
    slot = prb_first && group_first ? 3'd0 : fill_count[prb_fill][2:0];
  end

  // send buffer
  logic                                           send_busy;
  logic [PRBS-1:0][UL_PRB_COMPONENTS-1:0][8:0]     send_mantissa;
  logic [PRBS-1:0][3:0]                            send_exponent;
  logic [15:0]                                     send_id;
  logic [7:0]                                      send_sequence;
  logic [23:0]                                     send_time;
  logic [9:0]                                      send_start;
  logic [11:0]                                     send_section;
  logic [3:0]                                      send_count;
  logic [4:0]                                      send_beat;
  logic [31:0][7:0]                                sequence_count;

  logic                     copy;
  logic                     send;
  logic [$clog2(FILLS+1)-1:0] copy_fill;
  logic [4:0]                 copy_index;
  logic [7:0]                 copy_sequence;

  assign copy_index    = fill_index[copy_fill];
  assign copy_sequence = sequence_count[copy_index];

  // A cell's messages close in the order in which they were combined, so closed messages are copied oldest first.
  // Two that close in one cycle belong to different cells and go in buffer order.
  always_comb begin
    for (int f = 0; f < FILLS; f++) begin
      fill_landing[f] = prb_valid && prb_fill == 2'(f);
      if (fill_landing[f]) begin
        closing[f] = prb_group_last && prb_last;
      end else begin
        closing[f] = fill_open[f] && close_pending[f] && fill_count[f] == close_target[f];
      end
      oldest[f] = fill_closed[f];
      for (int g = 0; g < FILLS; g++) begin
        if (g != f && fill_closed[g] && older[g][f]) begin
          oldest[f] = 1'b0;
        end
      end
      fill_stale[f] = fill_dead[f] || (eaxc_renew && fill_index[f] == eaxc_renew_entry);
    end
    copy      = 1'b0;
    copy_fill = '0;
    for (int f = FILLS - 1; f >= 0; f--) begin
      if (oldest[f]) begin
        copy      = !send_busy;
        copy_fill = f[$clog2(FILLS+1)-1:0];
      end
    end
  end

  // A message combined before its entry was written with another ID is dropped at the copy, also in the cycle of
  // the renewal itself. Its buffer is freed as after a copy, and the sequence count of the new ID is left alone.
  assign send = copy && (oldest & fill_stale) == '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      older <= '0;
    end else begin
      for (int a = 0; a < FILLS; a++) begin
        for (int b = 0; b < FILLS; b++) begin
          if (a != b) begin
            if (closing[b]) begin
              older[a][b] <= fill_closed[a] || (closing[a] && a < b);
            end else if (closing[a]) begin
              older[a][b] <= 1'b0;
            end
          end
        end
      end
    end
  end

  // with a single fill buffer nothing else can take an idle send buffer, so the credit for the next message is
  // returned while the current one still fills. That one is then copied out in the cycle after it closes, before
  // the next can land. With several fill buffers the credit returns at the copy.
  localparam bit EARLY_CREDIT = FILLS == 1;

  logic [FILLS-1:0] credit_held;

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_open     <= '0;
      fill_closed   <= '0;
      close_pending <= '0;
      fill_count    <= '0;
      fill_free     <= '0;
      credit_held   <= '1;
    end else begin
      fill_free <= '0;
      for (int f = 0; f < FILLS; f++) begin
        if (fill_stale[f]) begin
          fill_dead[f] <= 1'b1;
        end
        if (close_request[f]) begin
          close_pending[f] <= 1'b1;
          close_target[f]  <= close_count[f];
        end
        if (fill_landing[f]) begin
          if (group_first && prb_first) begin
            fill_open[f]       <= 1'b1;
            fill_count[f]      <= '0;
            fill_index[f]      <= prb_index;
            fill_dead[f]       <= prb_stale || (eaxc_renew && prb_index == eaxc_renew_entry);
            fill_time[f]       <= prb_time;
            fill_start[f]      <= prb_number;
            fill_section[f]    <= prb_section;
          end
          if (prb_group_last) begin
            fill_count[f] <= {1'b0, slot} + 4'd1;
          end
        end else if (closing[f]) begin
          close_pending[f] <= 1'b0;
        end
        if (closing[f]) begin
          fill_open[f]   <= 1'b0;
          fill_closed[f] <= 1'b1;
        end
        if (copy && copy_fill == f[$clog2(FILLS+1)-1:0]) begin
          fill_closed[f] <= 1'b0;
          fill_free[f]   <= !EARLY_CREDIT;
        end
        if (EARLY_CREDIT) begin
          if (prb_valid && prb_fill == 2'(f) && group_first && prb_first) begin
            credit_held[f] <= 1'b0;
          end else if (!credit_held[f] && !send_busy) begin
            credit_held[f] <= 1'b1;
            fill_free[f]   <= 1'b1;
          end
        end
      end
    end
  end

  // components land in their PRB slot as the groups arrive
  always_ff @(posedge clk) begin
    for (int f = 0; f < FILLS; f++) begin
      for (int s = 0; s < PRBS; s++) begin
        if (prb_valid && prb_fill == 2'(f) && slot == 3'(s)) begin
          if (group_first) begin
            fill_exponent[f][s] <= prb_exponent;
          end
          for (int g = 0; g < GROUPS; g++) begin
            if (prb_group == $bits(prb_group)'(g)) begin
              for (int lane = 0; lane < LANES; lane++) begin
                if (g * LANES + lane < UL_PRB_COMPONENTS) begin
                  fill_mantissa[f][s][g * LANES + lane] <= prb_mantissa[lane];
                end
              end
            end
          end
        end
      end
    end
  end

  // copy a closed message into the send buffer
  always_ff @(posedge clk) begin
    if (rst) begin
      sequence_count <= '0;
      send_count     <= '0;
    end else begin
      for (int i = 0; i < 32; i++) begin
        if (eaxc_renew && eaxc_renew_entry == 5'(i)) begin
          sequence_count[i] <= '0;
        end else if (send && copy_index == 5'(i)) begin
          sequence_count[i] <= copy_sequence + 8'd1;
        end
      end
    end
    if (send) begin
      send_mantissa <= fill_mantissa[copy_fill];
      send_exponent <= fill_exponent[copy_fill];
      send_id       <= eaxc_id[copy_index];
      send_sequence <= copy_sequence;
      send_time     <= fill_time[copy_fill];
      send_start    <= fill_start[copy_fill];
      send_section  <= fill_section[copy_fill];
      send_count    <= fill_count[copy_fill];
    end
  end

  // message bytes, byte m at bits 8m+7 down to 8m
  logic [BEATS*128-1:0] message;
  logic [15:0]          payload_size;
  logic [31:0]          section_header;
  logic [8:0]           length;
  logic [4:0]           last_beat;

  assign payload_size   = 16'd14 + 16'd28 * {12'd0, send_count};
  assign section_header = {send_section, 2'b00, send_start, 4'd0, send_count};
  assign length         = 9'd36 + 9'd28 * {5'd0, send_count};
  assign last_beat      = 5'((length - 9'd1) >> 4);

  always_comb begin
    logic [215:0] stream;
    message = '0;
    message[0 +: 48]    = {ul_dst_mac[7:0], ul_dst_mac[15:8], ul_dst_mac[23:16], ul_dst_mac[31:24], ul_dst_mac[39:32],
                           ul_dst_mac[47:40]};
    message[48 +: 48]   = {ul_src_mac[7:0], ul_src_mac[15:8], ul_src_mac[23:16], ul_src_mac[31:24], ul_src_mac[39:32],
                           ul_src_mac[47:40]};
    message[96 +: 32]   = {ul_tci[7:0], ul_tci[15:8], 8'h00, 8'h81};
    message[128 +: 48]  = {payload_size[7:0], payload_size[15:8], 8'h00, 8'h10, 8'hFE, 8'hAE};
    message[176 +: 32]  = {8'h80, send_sequence, send_id[7:0], send_id[15:8]};
    message[208 +: 32]  = {send_time[7:0], send_time[15:8], send_time[23:16], 8'h10};
    message[240 +: 32]  = {section_header[7:0], section_header[15:8], section_header[23:16], section_header[31:24]};
    message[272 +: 16]  = {8'h00, 8'h91};
    for (int s = 0; s < PRBS; s++) begin
      for (int c = 0; c < UL_PRB_COMPONENTS; c++) begin
        stream[215 - 9 * c -: 9] = send_mantissa[s][c];
      end
      message[(36 + 28 * s) * 8 +: 8] = {4'd0, send_exponent[s]};
      for (int b = 1; b < 28; b++) begin
        message[(36 + 28 * s + b) * 8 +: 8] = stream[215 - 8 * (b - 1) -: 8];
      end
    end
  end

  // output register
  logic [15:0]  beat_keep;
  logic [127:0] beat_data;
  logic         beat_last;

  always_comb begin
    beat_last = send_beat == last_beat;
    beat_keep = 16'hFFFF;
    if (beat_last) begin
      beat_keep = 16'hFFFF >> (5'd16 - 5'(length - {last_beat, 4'd0}));
    end
    beat_data = '0;
    for (int b = 0; b < BEATS; b++) begin
      beat_data = beat_data | (message[b * 128 +: 128] & {128{send_beat == 5'(b)}});
    end
    for (int k = 0; k < 16; k++) begin
      if (!beat_keep[k]) begin
        beat_data[8 * k +: 8] = 8'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      send_busy     <= 1'b0;
      send_beat     <= '0;
      du_ul_tvalid  <= 1'b0;
      ev_ul_message <= 1'b0;
    end else begin
      ev_ul_message <= du_ul_tvalid && du_ul_tready && du_ul_tlast;
      if (send) begin
        send_busy <= 1'b1;
        send_beat <= '0;
      end
      if (!du_ul_tvalid || du_ul_tready) begin
        du_ul_tvalid <= send_busy;
        if (send_busy) begin
          send_beat <= send_beat + 5'd1;
          if (beat_last) begin
            send_busy <= 1'b0;
          end
        end
      end
    end
    if (!du_ul_tvalid || du_ul_tready) begin
      du_ul_tdata <= beat_data;
      du_ul_tkeep <= beat_keep;
      du_ul_tlast <= beat_last;
    end
  end

  assign du_ul_tuser = 1'b0;

endmodule
