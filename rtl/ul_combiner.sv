module ul_combiner
  import thames_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst,

  input  logic [3:0][63:0]                  bank_even,
  input  logic [3:0][63:0]                  bank_odd,

  input  logic                              issue_valid,
  input  logic [3:0]                        issue_holders,
  input  logic [1:0]                        issue_reference,
  input  logic [1:0]                        issue_fill,
  input  logic [4:0]                        issue_index,
  input  logic [23:0]                       issue_time,
  input  logic [9:0]                        issue_prb,
  input  logic                              issue_first,
  input  logic                              issue_last,

  output logic                              prb_valid,
  output logic [$clog2(UL_PRB_COMPONENTS)-1:0] prb_group,
  output logic                              prb_group_last,
  output logic [COMBINER_LANES-1:0][8:0]    prb_mantissa,
  output logic [3:0]                        prb_exponent,
  output logic [11:0]                       prb_section,
  output logic [1:0]                        prb_fill,
  output logic [4:0]                        prb_index,
  output logic                              prb_stale,
  output logic [23:0]                       prb_time,
  output logic [9:0]                        prb_number,
  output logic                              prb_first,
  output logic                              prb_last,

  input  logic                              eaxc_renew,
  input  logic [4:0]                        eaxc_renew_entry
);

  localparam int LANES = COMBINER_LANES;
  localparam int GROUPS = (UL_PRB_COMPONENTS + LANES - 1) / LANES;
  localparam int GROUP_WIDTH = $clog2(UL_PRB_COMPONENTS);
  localparam int READ_DELAY = 3;
  localparam int SECTION_LOW_GROUP = 6 / LANES;

  // position of lane's component within a stored word: bank parity and mantissa msb
  function automatic int component_parity(int group, int lane);
    int component;
    component = group * LANES + lane;
    return ((component / 2) / 3) % 2;
  endfunction

  function automatic int component_msb(int group, int lane);
    int component;
    component = group * LANES + lane;
    return 53 - 18 * ((component / 2) % 3) - 9 * (component % 2);
  endfunction

  // align the issue with the bank read data
  logic [READ_DELAY-1:0]      delay_valid;
  logic [READ_DELAY-1:0][3:0] delay_holders;
  logic [READ_DELAY-1:0][1:0] delay_reference;

  always_ff @(posedge clk) begin
    if (rst) begin
      delay_valid <= '0;
    end else begin
      delay_valid <= {delay_valid[READ_DELAY-2:0], issue_valid};
    end
    delay_holders   <= {delay_holders[READ_DELAY-2:0], issue_holders};
    delay_reference <= {delay_reference[READ_DELAY-2:0], issue_reference};
  end

  // group sequence over the PRB
  logic                   start;
  logic                   run_active;
  logic [GROUP_WIDTH-1:0] run_group;
  logic [3:0]             run_holders;
  logic [1:0]             run_reference;
  logic                   group_valid;
  logic [GROUP_WIDTH-1:0] group;
  logic [3:0]             holders;
  logic [1:0]             reference;

  assign start       = delay_valid[READ_DELAY-1];
  assign group_valid = start || run_active;
  assign group       = start ? '0 : run_group;
  assign holders     = start ? delay_holders[READ_DELAY-1] : run_holders;
  assign reference   = start ? delay_reference[READ_DELAY-1] : run_reference;

  always_ff @(posedge clk) begin
    if (rst) begin
      run_active <= 1'b0;
      run_group  <= '0;
    end else begin
      if (group_valid && group != GROUP_WIDTH'(GROUPS - 1)) begin
        run_active <= 1'b1;
        run_group  <= group + GROUP_WIDTH'(1);
      end else begin
        run_active <= 1'b0;
      end
    end
    if (start) begin
      run_holders   <= delay_holders[READ_DELAY-1];
      run_reference <= delay_reference[READ_DELAY-1];
    end
  end

  // The next cycle's group is decoded one-hot here, with its holders and reference, so that the lane selects
  // below start from flops and not from the start and group muxes.
  logic                   start_ahead;
  logic [GROUP_WIDTH-1:0] group_ahead;
  logic [GROUPS-1:0]      select_group;
  logic [3:0]             select_holders;
  logic [1:0]             select_reference;

  assign start_ahead = !rst && delay_valid[READ_DELAY-2];

  always_comb begin
    group_ahead = run_group;
    if (group_valid && group != GROUP_WIDTH'(GROUPS - 1)) begin
      group_ahead = group + GROUP_WIDTH'(1);
    end
    if (rst || start_ahead) begin
      group_ahead = '0;
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      select_group[g] <= group_ahead == GROUP_WIDTH'(g);
    end
    select_holders   <= start_ahead ? delay_holders[READ_DELAY-2] : holders;
    select_reference <= start_ahead ? delay_reference[READ_DELAY-2] : reference;
  end

  // decompress: mantissa shifted by the PRB exponent of its port
  logic [LANES-1:0][3:0][23:0] value;
  logic [LANES-1:0]            lane_used;

  always_comb begin
    logic [63:0] word;
    logic [8:0]  mantissa;
    logic [3:0]  exponent;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_used[lane] = 1'b0;
      for (int g = 0; g < GROUPS; g++) begin
        if (g * LANES + lane < UL_PRB_COMPONENTS) begin
          lane_used[lane] = lane_used[lane] | select_group[g];
        end
      end
      for (int q = 0; q < 4; q++) begin
        word     = '0;
        mantissa = '0;
        exponent = '0;
        for (int g = 0; g < GROUPS; g++) begin
          if (g * LANES + lane < UL_PRB_COMPONENTS) begin
            word     = component_parity(g, lane) == 1 ? bank_odd[q] : bank_even[q];
            mantissa = mantissa | (word[component_msb(g, lane) -: 9] & {9{select_group[g]}});
            exponent = exponent | (word[57:54] & {4{select_group[g]}});
          end
        end
        value[lane][q] = select_holders[q] ? {{15{mantissa[8]}}, mantissa} << exponent : 24'd0;
      end
    end
  end

  // stage a
  logic                        a_valid;
  logic [GROUP_WIDTH-1:0]      a_group;
  logic [LANES-1:0]            a_used;
  logic [11:0]                 a_section;
  logic [LANES-1:0][3:0][23:0] a_value;

  // stage b
  logic                        b_valid;
  logic [GROUP_WIDTH-1:0]      b_group;
  logic [LANES-1:0]            b_used;
  logic [11:0]                 b_section;
  logic [LANES-1:0][25:0]      b_sum;

  // section id of the reference port, from the spare bits of words 0 and 1
  logic [11:0] section_now;

  always_comb begin
    section_now = a_section;
    if (select_group[0]) begin
      section_now[11:6] = bank_even[select_reference][63:58];
    end
    if (select_group[SECTION_LOW_GROUP]) begin
      section_now[5:0] = bank_odd[select_reference][63:58];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      a_valid <= 1'b0;
      b_valid <= 1'b0;
    end else begin
      a_valid <= group_valid;
      b_valid <= a_valid;
    end
    a_group   <= group;
    a_used    <= lane_used;
    a_section <= section_now;
    a_value   <= value;

    b_group   <= a_group;
    b_used    <= a_used;
    b_section <= a_section;
    for (int lane = 0; lane < LANES; lane++) begin
      b_sum[lane] <= 26'($signed(a_value[lane][0])) + 26'($signed(a_value[lane][1]))
                     + 26'($signed(a_value[lane][2])) + 26'($signed(a_value[lane][3]));
    end
  end

  // saturate, hold the PRB's sums and find its exponent
  logic [LANES-1:0][15:0] saturated;
  logic [6:0]             group_mask;

  always_comb begin
    group_mask = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      logic overflow;
      logic [6:0]  magnitude;
      overflow = b_sum[lane][25:15] != {11{b_sum[lane][25]}};
      if (overflow) begin
        saturated[lane] = b_sum[lane][25] ? 16'h8000 : 16'h7FFF;
      end else begin
        saturated[lane] = b_sum[lane][15:0];
      end
      magnitude = b_sum[lane][14:8] ^ {7{b_sum[lane][15]}};
      if (b_used[lane]) begin
        group_mask = group_mask | (overflow ? 7'h7F : magnitude);
      end
    end
  end

  logic [GROUPS-1:0][LANES-1:0][15:0] sums;
  logic [6:0]                         mask_run;
  logic [6:0]                         mask_prb;
  logic                               done;
  logic [3:0]                         done_exponent;
  logic [11:0]                        done_section;

  assign mask_prb = (b_group == '0 ? 7'd0 : mask_run) | group_mask;

  always_ff @(posedge clk) begin
    if (rst) begin
      done <= 1'b0;
    end else begin
      done <= b_valid && b_group == GROUP_WIDTH'(GROUPS - 1);
    end
    for (int g = 0; g < GROUPS; g++) begin
      if (b_valid && b_group == GROUP_WIDTH'(g)) begin
        sums[g] <= saturated;
      end
    end
    if (b_valid) begin
      mask_run <= mask_prb;
    end
    if (b_valid && b_group == GROUP_WIDTH'(GROUPS - 1)) begin
      done_section  <= b_section;
      done_exponent <= '0;
      for (int bit_index = 0; bit_index < 7; bit_index++) begin
        if (mask_prb[bit_index]) begin
          done_exponent <= 4'(bit_index + 1);
        end
      end
    end
  end

  // recompress group by group
  logic                   out_active;
  logic [GROUP_WIDTH-1:0] out_group;
  logic [3:0]             out_exponent;
  logic [11:0]            out_section;
  logic                   emit_valid;
  logic [GROUP_WIDTH-1:0] emit_group;

  assign emit_valid = done || out_active;
  assign emit_group = done ? '0 : out_group;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_active <= 1'b0;
      out_group  <= '0;
    end else begin
      if (emit_valid && emit_group != GROUP_WIDTH'(GROUPS - 1)) begin
        out_active <= 1'b1;
        out_group  <= emit_group + GROUP_WIDTH'(1);
      end else begin
        out_active <= 1'b0;
      end
    end
    if (done) begin
      out_exponent <= done_exponent;
      out_section  <= done_section;
    end
  end

  logic [3:0]  emit_exponent;
  logic [11:0] emit_section;

  assign emit_exponent = done ? done_exponent : out_exponent;
  assign emit_section  = done ? done_section : out_section;

  // descriptors wait here from issue to output, with the entry index at bit 36
  localparam int INDEX_LSB = 36;

  logic [3:0][42:0] descriptor;
  logic [3:0]       descriptor_stale;
  logic [1:0]       descriptor_write;
  logic [1:0]       descriptor_read;
  logic [42:0]      head;
  logic             head_stale;
  logic             emit_last;

  assign head       = descriptor[descriptor_read];
  assign head_stale = descriptor_stale[descriptor_read] || (eaxc_renew && head[INDEX_LSB +: 5] == eaxc_renew_entry);
  assign emit_last  = emit_valid && emit_group == GROUP_WIDTH'(GROUPS - 1);

  always_ff @(posedge clk) begin
    if (rst) begin
      descriptor_write <= '0;
      descriptor_read  <= '0;
    end else begin
      if (issue_valid) begin
        descriptor_write <= descriptor_write + 2'd1;
      end
      if (emit_last) begin
        descriptor_read <= descriptor_read + 2'd1;
      end
    end
    for (int i = 0; i < 4; i++) begin
      if (issue_valid && descriptor_write == 2'(i)) begin
        descriptor[i]       <= {issue_fill, issue_index, issue_time, issue_prb, issue_first, issue_last};
        descriptor_stale[i] <= eaxc_renew && issue_index == eaxc_renew_entry;
      end else if (eaxc_renew && descriptor[i][INDEX_LSB +: 5] == eaxc_renew_entry) begin
        descriptor_stale[i] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      prb_valid <= 1'b0;
    end else begin
      prb_valid <= emit_valid;
    end
    prb_group      <= emit_group;
    prb_group_last <= emit_last;
    prb_exponent   <= emit_exponent;
    prb_section    <= emit_section;
    {prb_fill, prb_index, prb_time, prb_number, prb_first, prb_last} <= head;
    prb_stale      <= head_stale;
    for (int lane = 0; lane < LANES; lane++) begin
      prb_mantissa[lane] <= 9'($signed(sums[emit_group][lane]) >>> emit_exponent);
    end
  end

endmodule
