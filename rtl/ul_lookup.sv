module ul_lookup
  import thames_pkg::*;
(
  input  logic              clk,
  input  logic              rst,

  input  logic [3:0]        request,
  input  logic [3:0][15:0]  request_id,
  output logic [3:0]        done,
  output logic              accept,
  output logic [4:0]        index,
  output logic              stale,

  input  logic              ul_enable,
  input  logic [3:0][3:0]   cell_mask,
  input  logic [3:0]        cell_ul_enable,
  input  logic [31:0]       eaxc_valid,
  input  logic [31:0][15:0] eaxc_id,
  input  logic              eaxc_renew,
  input  logic [4:0]        eaxc_renew_entry,
  input  logic [31:0][1:0]  eaxc_cell
);

  localparam int LANES = COMBINER_LANES;
  localparam int GROUPS = (UL_PRB_COMPONENTS + LANES - 1) / LANES;
  localparam int FILLS = 924 / (100 * GROUPS) > 4 ? 4 : 924 / (100 * GROUPS);

  // grant one port a cycle; a port waits for its answer before asking again
  logic [3:0]  busy;
  logic [1:0]  last_grant;
  logic        grant_found;
  logic [1:0]  grant_port;

  always_comb begin
    grant_found = 1'b0;
    grant_port  = '0;
    for (int i = 4; i >= 1; i--) begin
      if (request[2'(last_grant + 2'(i))] && !busy[2'(last_grant + 2'(i))]) begin
        grant_found = 1'b1;
        grant_port  = last_grant + 2'(i);
      end
    end
  end

  logic        granted;
  logic [1:0]  granted_port;
  logic [15:0] granted_id;

  always_ff @(posedge clk) begin
    if (rst) begin
      granted    <= 1'b0;
      busy       <= '0;
      last_grant <= '0;
    end else begin
      granted <= grant_found;
      busy    <= (busy & ~done) | (grant_found ? 4'(1) << grant_port : 4'd0);
      if (grant_found) begin
        last_grant <= grant_port;
      end
    end
    granted_port <= grant_port;
    granted_id   <= request_id[grant_port];
  end

  // table search
  logic       matched;
  logic [1:0] matched_port;
  logic       matched_found;
  logic [4:0] matched_index;
  logic       hit_found;
  logic [4:0] hit_index;

  always_comb begin
    hit_found = 1'b0;
    hit_index = '0;
    for (int i = 31; i >= 0; i--) begin
      if (eaxc_valid[i] && eaxc_id[i] == granted_id) begin
        hit_found = 1'b1;
        hit_index = 5'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      matched <= 1'b0;
    end else begin
      matched <= granted;
    end
    matched_port  <= granted_port;
    matched_found <= hit_found;
    matched_index <= hit_index;
  end

  // the section needs an uplink cell with a message buffer, holding this port
  logic [1:0] section_cell;
  logic [2:0] rank;
  logic       cell_ok;

  always_comb begin
    section_cell = eaxc_cell[matched_index];
    rank = '0;
    for (int c = 0; c < 4; c++) begin
      if (c < int'(section_cell) && cell_ul_enable[c]) begin
        rank = rank + 3'd1;
      end
    end
    cell_ok = matched_found && ul_enable && cell_ul_enable[section_cell] && cell_mask[section_cell][matched_port] && int'(rank) < FILLS;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      done <= '0;
    end else begin
      done <= matched ? 4'(1) << matched_port : 4'd0;
    end
    accept <= cell_ok;
    index  <= matched_index;
    stale  <= eaxc_renew && matched_index == eaxc_renew_entry;
  end

endmodule
