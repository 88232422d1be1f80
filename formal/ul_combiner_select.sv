module ul_combiner_select #(
  parameter int LANES             = 4,
  parameter int GROUPS            = 6,
  parameter int GROUP_WIDTH       = 5,
  parameter int COMPONENTS        = 24,
  parameter int SECTION_LOW_GROUP = 1
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic [3:0][63:0]            bank_even,
  input  logic [3:0][63:0]            bank_odd,
  input  logic [GROUP_WIDTH-1:0]      group,
  input  logic [3:0]                  holders,
  input  logic [1:0]                  reference,
  input  logic [11:0]                 a_section,
  input  logic [GROUPS-1:0]           select_group,
  input  logic [3:0]                  select_holders,
  input  logic [1:0]                  select_reference,
  input  logic [LANES-1:0]            lane_used,
  input  logic [LANES-1:0][3:0][23:0] value,
  input  logic [11:0]                 section_now
);

  function automatic int component_parity(int group_number, int lane);
    int component;
    component = group_number * LANES + lane;
    return ((component / 2) / 3) % 2;
  endfunction

  function automatic int component_msb(int group_number, int lane);
    int component;
    component = group_number * LANES + lane;
    return 53 - 18 * ((component / 2) % 3) - 9 * (component % 2);
  endfunction

  // reset in the first cycle, unreset selects loaded by the second
  logic started = 1'b0;
  logic settled = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    settled <= started;
  end

  // decompress and section id straight from the group, holders and reference muxes
  logic [LANES-1:0][3:0][23:0] value_expected;
  logic [LANES-1:0]            lane_used_expected;
  logic [11:0]                 section_expected;

  always_comb begin
    logic [63:0] word;
    logic [8:0]  mantissa;
    word     = '0;
    mantissa = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_used_expected[lane] = 1'b0;
      for (int q = 0; q < 4; q++) begin
        value_expected[lane][q] = '0;
      end
      for (int g = 0; g < GROUPS; g++) begin
        if (group == GROUP_WIDTH'(g) && g * LANES + lane < COMPONENTS) begin
          lane_used_expected[lane] = 1'b1;
          for (int q = 0; q < 4; q++) begin
            word     = component_parity(g, lane) == 1 ? bank_odd[q] : bank_even[q];
            mantissa = word[component_msb(g, lane) -: 9];
            if (holders[q]) begin
              value_expected[lane][q] = {{15{mantissa[8]}}, mantissa} << word[57:54];
            end
          end
        end
      end
    end
    section_expected = a_section;
    if (group == '0) begin
      section_expected[11:6] = bank_even[reference][63:58];
    end
    if (group == GROUP_WIDTH'(SECTION_LOW_GROUP)) begin
      section_expected[5:0] = bank_odd[reference][63:58];
    end
  end

  always_comb begin
    if (!started) begin
      assume (rst);
    end else begin
      for (int g = 0; g < GROUPS; g++) begin
        assert (select_group[g] == (group == GROUP_WIDTH'(g)));
      end
      assert (lane_used == lane_used_expected);
    end
    if (settled) begin
      assert (select_holders == holders);
      assert (select_reference == reference);
      assert (value == value_expected);
      assert (section_now == section_expected);
    end
  end

endmodule

bind ul_combiner ul_combiner_select #(
  .LANES             (LANES),
  .GROUPS            (GROUPS),
  .GROUP_WIDTH       (GROUP_WIDTH),
  .COMPONENTS        (UL_PRB_COMPONENTS),
  .SECTION_LOW_GROUP (SECTION_LOW_GROUP)
) u_select_check (.*);
