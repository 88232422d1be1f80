module dl_reader
  import thames_pkg::*;
#(
  parameter int CELL = 0,
  parameter int PAGE_STAMP_WIDTH = 9
) (
  input  logic                      core_clk,
  input  logic                      core_rst,

  input  logic [PORTS-1:0]          cell_mask,
  input  logic [PORTS-1:0]          cell_active,
  input  logic [PORTS-1:0]          port_active,
  input  logic [PORTS-1:0]          credit_ok,
  input  logic [PORTS-1:0]          credit_full,
  input  logic [CELLS-1:0][PORTS-1:0] hold_all,
  output logic [PORTS-1:0]          hold,

  input  logic                      admit_valid,
  input  logic [1:0]                admit_cell,
  input  logic [DL_PAGE_WIDTH-1:0]  admit_page,
  input  logic [STAMP_WIDTH-1:0]    admit_stamp,
  input  logic [STAMP_WIDTH-1:0]    cycle_stamp,
  input  logic                      admit_end_valid,
  input  logic [3:0]                admit_end_offset,
  input  logic [3:0]                admit_end_byte,
  input  logic [DL_PAGE_WIDTH-1:0]  write_page,
  input  logic [4:0]                write_count,

  output logic                      entry_request,
  input  logic                      entry_grant,
  input  logic                      entry_link_valid,
  input  logic [DL_PAGE_WIDTH-1:0]  entry_link,
  input  logic                      entry_end_valid,
  input  logic [3:0]                entry_end_offset,
  input  logic [3:0]                entry_end_byte,
  input  logic                      entry_end_flagged,
  input  logic [PAGE_STAMP_WIDTH-1:0] entry_stamp,
  input  logic                      entry_old,
  input  logic                      table_link_write,
  input  logic [DL_PAGE_WIDTH-1:0]  table_link_from,
  input  logic [DL_PAGE_WIDTH-1:0]  table_link_to,
  input  logic                      table_end_write,
  input  logic [DL_PAGE_WIDTH-1:0]  table_end_page,
  input  logic [3:0]                table_end_offset,
  input  logic [3:0]                table_end_byte,
  input  logic                      table_end_flagged,

  output logic                      reader_idle,
  output logic                      read_request,
  output logic [DL_PAGE_WIDTH-1:0]  read_page,
  output logic [3:0]                read_offset,
  output logic [PORTS-1:0]          read_ports,
  output logic                      read_first,
  output logic                      read_last,
  output logic                      read_error,
  output logic [3:0]                read_last_byte,
  input  logic                      read_grant,
  output logic                      return_valid,
  output logic [DL_PAGE_WIDTH-1:0]  return_page,

  output logic                      latency_start,
  output logic [PORTS-1:0]          latency_ports,
  output logic [STAMP_WIDTH-1:0]    latency_stamp
);

  logic                     active;
  logic [PORTS-1:0]         port_set;
  logic                     joining;
  logic [PORTS-1:0]         held_elsewhere;

  // copy of the table entry of read_page
  logic                     entry_valid;
  logic                     copy_link_valid;
  logic [DL_PAGE_WIDTH-1:0] copy_link;
  logic                     copy_end_valid;
  logic [3:0]               copy_end_offset;
  logic [3:0]               copy_end_byte;
  logic                     copy_end_flagged;

  // the copy merged with the table write of the last edge
  logic                     link_hit;
  logic                     end_hit;
  logic                     link_valid;
  logic [DL_PAGE_WIDTH-1:0] link;
  logic                     end_valid;
  logic [3:0]               end_offset;
  logic [3:0]               end_byte;
  logic                     end_flagged;

  assign link_hit    = table_link_write & (table_link_from == read_page);
  assign end_hit     = table_end_write & (table_end_page == read_page);
  assign link_valid  = copy_link_valid | link_hit;
  assign link        = link_hit ? table_link_to : copy_link;
  assign end_valid   = copy_end_valid | end_hit;
  assign end_offset  = end_hit ? table_end_offset : copy_end_offset;
  assign end_byte    = end_hit ? table_end_byte : copy_end_byte;
  assign end_flagged = end_hit ? table_end_flagged : copy_end_flagged;

  // read request
  logic written;
  logic credits_held;

  assign written       = (read_page != write_page) | ({1'b0, read_offset} < write_count);
  assign read_ports    = port_set & port_active;
  assign credits_held  = &((credit_ok & hold & (credit_full | {PORTS{~joining}})) | ~read_ports);
  assign read_request  = active & entry_valid & written & credits_held;
  assign entry_request = active & ~entry_valid;

  assign reader_idle    = ~active;
  assign read_last      = end_valid & (end_offset == read_offset);
  assign read_error     = read_last & end_flagged;
  assign read_last_byte = end_byte;

  // outcome of a granted read, prepared ahead of the grant
  logic admit_here;
  logic leave_page;
  logic to_admit;
  logic to_idle;
  logic granted_leave;
  logic load_admit;

  assign admit_here = admit_valid & (admit_cell == 2'(CELL));

  // the writer links the next page as it writes word 15, so a full page always has its link
  assign leave_page = read_last ? link_valid : (read_offset == 4'd15);
  assign to_admit   = read_last & ~link_valid & admit_here;
  assign to_idle    = read_last & ~link_valid & ~admit_here;

  assign granted_leave = read_grant & leave_page;
  assign load_admit    = (~active & admit_here) | (read_grant & to_admit);

  logic new_message;

  assign new_message = load_admit | (granted_leave & read_last);

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      active      <= 1'b0;
      entry_valid <= 1'b0;
      read_first  <= 1'b0;
      port_set    <= '0;
      joining     <= 1'b0;
    end else begin
      // An idle reader forgets a port that another reader holds, so the port joins when it returns. A message
      // forgets a port that it has not taken once the port leaves the mask, because it could never take it.
      port_set <= new_message ? cell_active : port_set & port_active & (active ? hold | cell_mask : ~held_elsewhere);
      if (load_admit) begin
        active <= 1'b1;
      end else if (read_grant && to_idle) begin
        active <= 1'b0;
      end
      if (new_message) begin
        read_first <= 1'b1;
      end else if (read_grant) begin
        read_first <= 1'b0;
      end
      // A port that joins a busy cell would start its frame at the rate of the other ports'
      // credits, with no lead over its lane. Such a message waits until every port of its set
      // holds all its credits, and then builds the lead as on idle ports.
      if (new_message) begin
        joining <= (cell_active & ~port_set) != '0;
      end else if (read_grant) begin
        joining <= 1'b0;
      end
      if (load_admit || entry_grant) begin
        entry_valid <= 1'b1;
      end else if (granted_leave) begin
        entry_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (load_admit) begin
      read_page   <= admit_page;
      read_offset <= '0;
    end else if (granted_leave) begin
      read_page   <= link;
      read_offset <= '0;
    end else if (read_grant) begin
      read_offset <= read_offset + 4'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (load_admit) begin
      copy_link_valid  <= 1'b0;
      copy_end_valid   <= admit_end_valid;
      copy_end_offset  <= admit_end_offset;
      copy_end_byte    <= admit_end_byte;
      copy_end_flagged <= 1'b1;
    end else if (entry_grant) begin
      copy_link_valid  <= entry_link_valid;
      copy_link        <= entry_link;
      copy_end_valid   <= entry_end_valid;
      copy_end_offset  <= entry_end_offset;
      copy_end_byte    <= entry_end_byte;
      copy_end_flagged <= entry_end_flagged;
    end else begin
      copy_link_valid  <= link_valid;
      copy_link        <= link;
      copy_end_valid   <= end_valid;
      copy_end_offset  <= end_offset;
      copy_end_byte    <= end_byte;
      copy_end_flagged <= end_flagged;
    end
  end

  // Ports that this reader may send to. A port moved to another cell stays held until the message
  // that it is in has ended, so the new cell's reader never drives it through the crossbar as well.
  always_comb begin
    held_elsewhere = '0;
    for (int c = 0; c < CELLS; c++) begin
      if (c != CELL) begin
        held_elsewhere = held_elsewhere | hold_all[c];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      hold <= '0;
    end else begin
      hold <= (hold & (cell_mask | (port_set & {PORTS{active}}))) | (cell_mask & ~held_elsewhere);
    end
  end

  // a page goes back once its last word is read and the reader has left it
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      return_valid <= 1'b0;
    end else begin
      return_valid <= read_grant & (read_last | (read_offset == 4'd15));
    end
  end

  always_ff @(posedge core_clk) begin
    return_page <= read_page;
  end

  // accept stamp of the message being read, from its admission or from its first page's entry
  logic [PAGE_STAMP_WIDTH-1:0] stamp;
  logic                        stamp_old;
  logic [PAGE_STAMP_WIDTH-1:0] stamp_age;
  logic                        stamp_late;

  assign stamp_age  = cycle_stamp[PAGE_STAMP_WIDTH-1:0] - stamp;
  assign stamp_late = stamp_old | (stamp_age[PAGE_STAMP_WIDTH-1:8] != '0);

  always_ff @(posedge core_clk) begin
    if (load_admit) begin
      stamp     <= admit_stamp[PAGE_STAMP_WIDTH-1:0];
      stamp_old <= 1'b0;
    end else if (entry_grant && read_first) begin
      stamp     <= entry_stamp;
      stamp_old <= entry_old;
    end else begin
      stamp_old <= stamp_late;
    end
  end

  // reported when word 0 is read, rebuilt to the full width, and 256 cycles old once late
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      latency_start <= 1'b0;
    end else begin
      latency_start <= read_grant & read_first;
    end
  end

  always_ff @(posedge core_clk) begin
    latency_ports <= read_ports;
    if (stamp_late) begin
      latency_stamp <= cycle_stamp - STAMP_WIDTH'(256);
    end else begin
      latency_stamp <= cycle_stamp - STAMP_WIDTH'(stamp_age);
    end
  end

endmodule
