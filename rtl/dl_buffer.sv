module dl_buffer
  import thames_pkg::*;
#(
  parameter int PAGE_STAMP_WIDTH = 9
) (
  input  logic                                    core_clk,
  input  logic                                    core_rst,
  input  logic [PORTS-1:0]                        port_rst,

  input  logic                                    in_valid,
  input  logic [127:0]                            in_data,
  input  logic [15:0]                             in_keep,
  input  logic                                    in_last,
  input  logic                                    in_user,
  input  logic                                    in_first,
  input  logic [DL_INDEX_WIDTH-1:0]               in_index,
  input  logic [DL_BANKS-1:0]                     in_bank,

  input  logic                                    lookup_valid,
  input  logic                                    lookup_format_ok,
  input  logic                                    lookup_hit,
  input  logic [1:0]                              lookup_cell,
  input  logic [DL_PAGE_WIDTH:0]                  lookup_extra_pages,
  input  logic [DL_INDEX_WIDTH-1:0]               lookup_last_index,
  input  logic [3:0]                              lookup_last_byte,
  input  logic [STAMP_WIDTH-1:0]                  lookup_stamp,
  input  logic [STAMP_WIDTH-1:0]                  cycle_stamp,
  input  logic [CELLS-1:0][PORTS-1:0]             cell_mask,

  output logic                                    admit_valid,
  output logic [1:0]                              admit_cell,
  output logic [DL_PAGE_WIDTH-1:0]                admit_page,
  output logic [STAMP_WIDTH-1:0]                  admit_stamp,
  output logic                                    admit_end_valid,
  output logic [3:0]                              admit_end_offset,
  output logic [3:0]                              admit_end_byte,
  output logic [DL_PAGE_WIDTH-1:0]                write_page,
  output logic [4:0]                              write_count,

  input  logic [CELLS-1:0]                        reader_idle,
  input  logic [CELLS-1:0]                        read_request,
  input  logic [CELLS-1:0][DL_PAGE_WIDTH-1:0]     read_page,
  input  logic [CELLS-1:0][3:0]                   read_offset,
  input  logic [CELLS-1:0][PORTS-1:0]             read_ports,
  input  logic [CELLS-1:0]                        read_first,
  input  logic [CELLS-1:0]                        read_last,
  input  logic [CELLS-1:0]                        read_error,
  input  logic [CELLS-1:0][3:0]                   read_last_byte,
  output logic [CELLS-1:0]                        read_grant,
  input  logic [CELLS-1:0]                        return_valid,
  input  logic [CELLS-1:0][DL_PAGE_WIDTH-1:0]     return_page,

  input  logic [CELLS-1:0]                        entry_request,
  output logic [CELLS-1:0]                        entry_grant,
  output logic                                    entry_link_valid,
  output logic [DL_PAGE_WIDTH-1:0]                entry_link,
  output logic                                    entry_end_valid,
  output logic [3:0]                              entry_end_offset,
  output logic [3:0]                              entry_end_byte,
  output logic                                    entry_end_flagged,
  output logic [PAGE_STAMP_WIDTH-1:0]             entry_stamp,
  output logic                                    entry_old,
  output logic                                    table_link_write,
  output logic [DL_PAGE_WIDTH-1:0]                table_link_from,
  output logic [DL_PAGE_WIDTH-1:0]                table_link_to,
  output logic                                    table_end_write,
  output logic [DL_PAGE_WIDTH-1:0]                table_end_page,
  output logic [3:0]                              table_end_offset,
  output logic [3:0]                              table_end_byte,
  output logic                                    table_end_flagged,

  input  logic [PORTS-1:0]                        dl_credit,
  output logic [PORTS-1:0]                        credit_ok,
  output logic [PORTS-1:0]                        credit_full,

  output logic [DL_BANKS-1:0][127:0]              bank_data,
  output logic [DL_BANKS-1:0][PORTS-1:0]          bank_ports,
  output logic [DL_BANKS-1:0][15:0]               bank_keep,
  output logic [DL_BANKS-1:0]                     bank_first,
  output logic [DL_BANKS-1:0]                     bank_last,
  output logic [DL_BANKS-1:0]                     bank_error,

  output logic                                    ev_dl_frame,
  output logic                                    ev_dl_drop_format,
  output logic                                    ev_dl_drop_unknown,
  output logic                                    ev_dl_drop_full,
  output logic                                    ev_dl_flagged
);

  localparam int P = DL_PAGE_WIDTH;

  // page pool
  logic [DL_PAGES-1:0]        free_map;
  logic [P:0]                 free_count;
  logic [P-1:0]               alloc_page;
  logic                       alloc_valid;

  // page tables
  logic [DL_PAGES-1:0][P-1:0] link_table;
  logic [DL_PAGES-1:0]        link_valid;
  logic [DL_PAGES-1:0]        end_valid;
  logic [DL_PAGES-1:0][3:0]   end_offset;
  logic [DL_PAGES-1:0][3:0]   end_byte;
  logic [DL_PAGES-1:0]        end_flagged;

  // accept stamp of the message that starts in each page
  logic [DL_PAGES-1:0][PAGE_STAMP_WIDTH-1:0] first_stamp;
  logic [DL_PAGES-1:0]                       first_old;

  // writer
  logic                       write_active;
  logic                       write_admitted;
  logic [1:0]                 write_cell;
  logic [DL_INDEX_WIDTH-1:0]  write_last_index;
  logic [3:0]                 write_last_byte;
  logic [15:0]                write_last_keep;
  logic [CELLS-1:0][P-1:0]    tail_page;

  // frame waiting for its lookup
  logic [P-1:0]               pending_page;
  logic                       pending_has_page;
  logic                       pending_ended;
  logic [3:0]                 pending_end_offset;
  logic [3:0]                 pending_end_byte;

  // writer decisions
  logic                       word_start;
  logic                       take_first;
  logic                       write_word;
  logic                       at_limit;
  logic                       word_end;
  logic                       prefetch;
  logic [P-1:0]               word_page;
  logic [DL_BANKS-1:0]        write_bank;
  logic [3:0]                 keep_top;
  logic [3:0]                 end_byte_now;
  logic                       end_flagged_now;

  assign word_start = in_valid & in_first;
  assign take_first = word_start & ~in_last & alloc_valid;
  assign write_word = take_first | (in_valid & ~in_first & write_active);
  assign at_limit   = write_admitted & (in_index == write_last_index);
  assign word_end   = write_word & (in_last | at_limit);
  assign word_page  = take_first ? alloc_page : write_page;

  // the next page is taken with word 15 so that takes are always two cycles apart
  assign prefetch = write_word & write_admitted & (in_index[3:0] == 4'd15) & ~in_last & ~at_limit;

  assign write_bank = in_bank & {DL_BANKS{write_word}};

  always_comb begin
    keep_top = 4'd0;
    for (int i = 1; i < 16; i++) begin
      if (in_keep[i]) begin
        keep_top = 4'(i);
      end
    end
  end

  // end of the forwarded message: a frame longer than L is cut at L, so keep the smaller byte count
  always_comb begin
    end_byte_now = in_last ? keep_top : 4'd15;
    if (at_limit && write_last_byte < end_byte_now) begin
      end_byte_now = write_last_byte;
    end
  end

  assign end_flagged_now = ~write_admitted
                         | ~in_last
                         | in_user
                         | (in_index != write_last_index)
                         | (in_keep != write_last_keep);

  // admission
  logic known;
  logic fits;
  logic admit;
  logic drop;
  logic drop_return;
  logic drop_return_reg;
  logic [P-1:0] drop_page_reg;
  logic flagged_event;

  assign known = lookup_hit & (|cell_mask[lookup_cell]);
  assign fits  = pending_has_page & (lookup_extra_pages <= free_count);
  assign admit = lookup_valid & lookup_format_ok & known & fits;
  assign drop  = lookup_valid & ~admit;
  assign drop_return = drop & pending_has_page;

  assign admit_valid = admit;
  assign admit_cell  = lookup_cell;
  assign admit_page  = pending_page;
  assign admit_stamp = lookup_stamp;

  // a frame that ended before its lookup brings its end along, since its reader missed the table write
  assign admit_end_valid  = pending_ended;
  assign admit_end_offset = pending_end_offset;
  assign admit_end_byte   = pending_end_byte;

  assign flagged_event = (admit & (pending_ended | (word_end & ~write_admitted)))
                       | (word_end & write_admitted & end_flagged_now);

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      ev_dl_frame        <= 1'b0;
      ev_dl_drop_format  <= 1'b0;
      ev_dl_drop_unknown <= 1'b0;
      ev_dl_drop_full    <= 1'b0;
      ev_dl_flagged      <= 1'b0;
    end else begin
      ev_dl_frame        <= admit;
      ev_dl_drop_format  <= lookup_valid & ~lookup_format_ok;
      ev_dl_drop_unknown <= lookup_valid & lookup_format_ok & ~known;
      ev_dl_drop_full    <= lookup_valid & lookup_format_ok & known & ~fits;
      ev_dl_flagged      <= flagged_event;
    end
  end

  // writer state
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      write_active     <= 1'b0;
      write_admitted   <= 1'b0;
      pending_has_page <= 1'b0;
      pending_ended    <= 1'b1;
    end else begin
      if (word_start) begin
        write_active     <= take_first;
        write_admitted   <= 1'b0;
        pending_has_page <= take_first;
        pending_ended    <= in_last;
      end else begin
        if (word_end || (drop && !pending_ended)) begin
          write_active <= 1'b0;
        end
        if (admit && !pending_ended) begin
          write_admitted <= 1'b1;
        end
        if (in_valid && in_last) begin
          pending_ended <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (word_start) begin
      pending_page <= alloc_page;
    end
    if (word_end && !write_admitted) begin
      pending_end_offset <= in_index[3:0];
      pending_end_byte   <= end_byte_now;
    end
    if (admit && !pending_ended) begin
      write_cell       <= lookup_cell;
      write_last_index <= lookup_last_index;
      write_last_byte  <= lookup_last_byte;
      write_last_keep  <= 16'hFFFF >> (4'd15 - lookup_last_byte);
    end
  end

  // write position seen by the readers: a page other than write_page is complete
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      write_page  <= '0;
      write_count <= '0;
    end else if (take_first) begin
      write_page  <= alloc_page;
      write_count <= 5'd1;
    end else if (prefetch) begin
      write_page  <= alloc_page;
      write_count <= 5'd0;
    end else if (write_word) begin
      write_count <= write_count + 5'd1;
    end
  end

  // per-cell tail page, where the next message of the cell is linked
  always_ff @(posedge core_clk) begin
    for (int c = 0; c < CELLS; c++) begin
      if (admit && lookup_cell == 2'(c)) begin
        tail_page[c] <= pending_page;
      end else if (prefetch && write_cell == 2'(c)) begin
        tail_page[c] <= alloc_page;
      end
    end
  end

  // page tables, written by at most one link and one end in a cycle
  logic         link_write;
  logic [P-1:0] link_from;
  logic [P-1:0] link_to;
  logic         take;

  assign take       = take_first | prefetch;
  assign link_write = prefetch | (admit & ~reader_idle[lookup_cell]);
  assign link_from  = prefetch ? write_page : tail_page[lookup_cell];
  assign link_to    = prefetch ? alloc_page : pending_page;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      link_valid <= '0;
      end_valid  <= '0;
    end else begin
      for (int i = 0; i < DL_PAGES; i++) begin
        if (link_write && link_from == P'(i)) begin
          link_valid[i] <= 1'b1;
        end else if (take && alloc_page == P'(i)) begin
          link_valid[i] <= 1'b0;
        end
        if (word_end && word_page == P'(i)) begin
          end_valid[i] <= 1'b1;
        end else if (take && alloc_page == P'(i)) begin
          end_valid[i] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int i = 0; i < DL_PAGES; i++) begin
      if (link_write && link_from == P'(i)) begin
        link_table[i] <= link_to;
      end
      if (word_end && word_page == P'(i)) begin
        end_offset[i]  <= in_index[3:0];
        end_byte[i]    <= end_byte_now;
        end_flagged[i] <= end_flagged_now;
      end
    end
  end

  // First-page stamps hold the low bits of the accept stamp until the message's word 0 is read.
  // A scan reads one entry a cycle and sets its old bit once the stamp is 256 cycles old, so a
  // message that waits past the stamp's wrap still reads as saturated.
  logic [P-1:0]                scan_page;
  logic [PAGE_STAMP_WIDTH-1:0] scan_age;
  logic                        scan_late;
  logic [P-1:0]                scan_late_page;

  assign scan_age = cycle_stamp[PAGE_STAMP_WIDTH-1:0] - first_stamp[scan_page];

  // an admission into the scanned page replaces the stamp that was just aged
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      scan_page <= '0;
      scan_late <= 1'b0;
    end else begin
      scan_page <= scan_page + P'(1);
      scan_late <= (scan_age[PAGE_STAMP_WIDTH-1:8] != '0) & ~(admit & (pending_page == scan_page));
    end
    scan_late_page <= scan_page;
  end

  always_ff @(posedge core_clk) begin
    for (int i = 0; i < DL_PAGES; i++) begin
      if (admit && pending_page == P'(i)) begin
        first_stamp[i] <= lookup_stamp[PAGE_STAMP_WIDTH-1:0];
        first_old[i]   <= 1'b0;
      end else if (scan_late && scan_late_page == P'(i)) begin
        first_old[i] <= 1'b1;
      end
    end
  end

  // reader priority rotates every cycle
  logic [1:0] turn;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      turn <= '0;
    end else begin
      turn <= turn + 2'd1;
    end
  end

  // one lookup port for the readers, which then follow the table writes themselves. The port
  // picks a reader in one cycle and reads the table in the next.
  logic [P-1:0]     entry_page;
  logic [CELLS-1:0] entry_pick;
  logic [P-1:0]     entry_pick_page;

  always_comb begin
    entry_pick      = '0;
    entry_pick_page = read_page[turn];
    for (int k = 0; k < CELLS; k++) begin
      if (entry_request[turn + 2'(k)] && !entry_grant[turn + 2'(k)] && entry_pick == '0) begin
        entry_pick[turn + 2'(k)] = 1'b1;
        entry_pick_page = read_page[turn + 2'(k)];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      entry_grant <= '0;
    end else begin
      entry_grant <= entry_pick;
    end
    entry_page <= entry_pick_page;
  end

  assign entry_link_valid  = link_valid[entry_page];
  assign entry_link        = link_table[entry_page];
  assign entry_end_valid   = end_valid[entry_page];
  assign entry_end_offset  = end_offset[entry_page];
  assign entry_end_byte    = end_byte[entry_page];
  assign entry_end_flagged = end_flagged[entry_page];
  assign entry_stamp       = first_stamp[entry_page];
  assign entry_old         = first_old[entry_page];

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      table_link_write <= 1'b0;
      table_end_write  <= 1'b0;
    end else begin
      table_link_write <= link_write;
      table_end_write  <= word_end;
    end
  end

  always_ff @(posedge core_clk) begin
    table_link_from   <= link_from;
    table_link_to     <= link_to;
    table_end_page    <= word_page;
    table_end_offset  <= in_index[3:0];
    table_end_byte    <= end_byte_now;
    table_end_flagged <= end_flagged_now;
  end

  // free list: pages return from the readers and, a cycle after the lookup, from dropped frames
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      drop_return_reg <= 1'b0;
    end else begin
      drop_return_reg <= drop_return;
    end
    drop_page_reg <= pending_page;
  end

  logic [DL_PAGES-1:0] free_set;
  logic [DL_PAGES-1:0] free_next;
  logic [2:0]          return_count;
  logic [P:0]          count_kept;
  logic [P:0]          count_taken;

  always_comb begin
    free_set     = '0;
    return_count = {2'd0, drop_return_reg};
    if (drop_return_reg) begin
      free_set[drop_page_reg] = 1'b1;
    end
    for (int c = 0; c < CELLS; c++) begin
      if (return_valid[c]) begin
        free_set[return_page[c]] = 1'b1;
      end
      return_count = return_count + {2'd0, return_valid[c]};
    end
    free_next = free_map | free_set;
    if (take) begin
      free_next[alloc_page] = 1'b0;
    end
  end

  // both sums come from registers, the take only selects
  assign count_kept  = free_count + (P+1)'(return_count);
  assign count_taken = free_count + (P+1)'(return_count) - (P+1)'(1);

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      free_map   <= '1;
      free_count <= (P+1)'(DL_PAGES);
    end else begin
      free_map   <= free_next;
      free_count <= take ? count_taken : count_kept;
    end
  end

  // lowest free page, one cycle behind the map, found by a tree of pairs
  logic [DL_PAGES-1:0]        search_valid;
  logic [DL_PAGES-1:0][P-1:0] search_page;

  always_comb begin
    search_valid = free_map;
    search_page  = '0;
    for (int level = 0; level < P; level++) begin
      for (int i = 0; i < DL_PAGES / 2; i++) begin
        if (i < (DL_PAGES >> (level + 1))) begin
          search_page[i]  = search_valid[2*i] ? search_page[2*i] : (search_page[2*i+1] | P'(1 << level));
          search_valid[i] = search_valid[2*i] | search_valid[2*i+1];
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      alloc_valid <= 1'b0;
      alloc_page  <= '0;
    end else begin
      alloc_valid <= search_valid[0];
      alloc_page  <= search_page[0];
    end
  end

  // credits
  logic [PORTS-1:0]      credit_spend;
  logic [PORTS-1:0][4:0] credit_count;
  logic [PORTS-1:0][4:0] credit_next;
  logic [PORTS-1:0][4:0] credit_spent;

  always_comb begin
    credit_spend = '0;
    for (int c = 0; c < CELLS; c++) begin
      credit_spend = credit_spend | (read_ports[c] & {PORTS{read_grant[c]}});
    end
  end

  // the counts with and without a spend are ready before the grants settle
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      credit_next[p] = credit_count[p];
      if (dl_credit[p] && credit_count[p] != 5'(TX_CREDITS)) begin
        credit_next[p] = credit_count[p] + 5'd1;
      end
      credit_spent[p] = dl_credit[p] ? credit_count[p] : credit_count[p] - 5'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    for (int p = 0; p < PORTS; p++) begin
      if (core_rst || port_rst[p]) begin
        credit_count[p] <= 5'(TX_CREDITS);
        credit_ok[p]    <= 1'b1;
        credit_full[p]  <= 1'b1;
      end else if (credit_spend[p]) begin
        credit_count[p] <= credit_spent[p];
        credit_ok[p]    <= dl_credit[p] || credit_count[p] != 5'd1;
        credit_full[p]  <= dl_credit[p] && credit_count[p] == 5'(TX_CREDITS);
      end else begin
        credit_count[p] <= credit_next[p];
        credit_ok[p]    <= dl_credit[p] || credit_count[p] != 5'd0;
        credit_full[p]  <= credit_count[p] == 5'(TX_CREDITS) || (dl_credit[p] && credit_count[p] == 5'(TX_CREDITS - 1));
      end
    end
  end

  // bank arbitration: the writer first, then the readers in the rotating turn. Everything but the
  // requests is settled from registers, so a request passes three gates to its grant.
  logic [CELLS-1:0][DL_BANKS-1:0] read_bank;
  logic [DL_BANKS-1:0][CELLS-1:0] bank_reader;
  logic [CELLS-1:0][CELLS-1:0]    read_beaten_by;
  logic [CELLS-1:0]               write_conflict;

  for (genvar c = 0; c < CELLS; c++) begin : g_arbiter
    assign read_bank[c]      = DL_BANKS'(1) << read_offset[c][1:0];
    assign write_conflict[c] = |(write_bank & read_bank[c]);

    for (genvar d = 0; d < CELLS; d++) begin : g_rival
      if (d == c) begin : g_self
        assign read_beaten_by[c][d] = 1'b0;
      end else begin : g_other
        assign read_beaten_by[c][d] = (2'(d - int'(turn)) < 2'(c - int'(turn)))
                                    & (read_offset[d][1:0] == read_offset[c][1:0]);
      end
    end

    assign read_grant[c] = read_request[c] & ~write_conflict[c] & ~(|(read_request & read_beaten_by[c]));

    for (genvar b = 0; b < DL_BANKS; b++) begin : g_bank_reader
      assign bank_reader[b][c] = read_grant[c] & read_bank[c][b];
    end
  end

  // bank input registers
  logic [DL_BANKS-1:0]            bank_ce;
  logic [DL_BANKS-1:0]            bank_we;
  logic [DL_BANKS-1:0][7:0]       bank_addr;
  logic [127:0]                   bank_wdata;
  logic [DL_BANKS-1:0][PORTS-1:0] stage_a_ports;
  logic [DL_BANKS-1:0]            stage_a_first;
  logic [DL_BANKS-1:0]            stage_a_last;
  logic [DL_BANKS-1:0]            stage_a_error;
  logic [DL_BANKS-1:0][3:0]       stage_a_byte;

  logic [DL_BANKS-1:0]            granted;
  logic [DL_BANKS-1:0][7:0]       granted_addr;
  logic [DL_BANKS-1:0][PORTS-1:0] granted_ports;
  logic [DL_BANKS-1:0]            granted_first;
  logic [DL_BANKS-1:0]            granted_last;
  logic [DL_BANKS-1:0]            granted_error;
  logic [DL_BANKS-1:0][3:0]       granted_byte;

  for (genvar b = 0; b < DL_BANKS; b++) begin : g_granted
    logic [7:0]       addr;
    logic [PORTS-1:0] ports;
    logic             first;
    logic             last;
    logic             error;
    logic [3:0]       last_byte;

    always_comb begin
      addr      = '0;
      ports     = '0;
      first     = 1'b0;
      last      = 1'b0;
      error     = 1'b0;
      last_byte = '0;
      for (int c = 0; c < CELLS; c++) begin
        if (bank_reader[b][c]) begin
          addr      = addr | {read_page[c], 2'(read_offset[c] >> 2)};
          ports     = ports | read_ports[c];
          first     = first | read_first[c];
          last      = last | read_last[c];
          error     = error | read_error[c];
          last_byte = last_byte | read_last_byte[c];
        end
      end
    end

    assign granted[b]       = |bank_reader[b];
    assign granted_addr[b]  = addr;
    assign granted_ports[b] = ports;
    assign granted_first[b] = first;
    assign granted_last[b]  = last;
    assign granted_error[b] = error;
    assign granted_byte[b]  = last_byte;
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      bank_ce       <= '0;
      bank_we       <= '0;
      stage_a_ports <= '0;
    end else begin
      bank_ce       <= write_bank | granted;
      bank_we       <= write_bank;
      stage_a_ports <= granted_ports;
    end
  end

  always_ff @(posedge core_clk) begin
    bank_wdata <= in_data;
    for (int b = 0; b < DL_BANKS; b++) begin
      if (write_bank[b]) begin
        bank_addr[b] <= {word_page, in_index[3:2]};
      end else begin
        bank_addr[b] <= granted_addr[b];
      end
      stage_a_first[b] <= granted_first[b];
      stage_a_last[b]  <= granted_last[b];
      stage_a_error[b] <= granted_error[b];
      stage_a_byte[b]  <= granted_byte[b];
    end
  end

  // banks
  logic [DL_BANKS-1:0][127:0] bank_rdata;

  for (genvar b = 0; b < DL_BANKS; b++) begin : g_bank
    sram_256x128 u_sram (
      .clk     (core_clk),
      .ce_in   (bank_ce[b]),
      .we_in   (bank_we[b]),
      .addr_in (bank_addr[b]),
      .wd_in   (bank_wdata),
      .rd_out  (bank_rdata[b])
    );
  end

  // read in flight
  logic [DL_BANKS-1:0][PORTS-1:0] stage_b_ports;
  logic [DL_BANKS-1:0]            stage_b_first;
  logic [DL_BANKS-1:0]            stage_b_last;
  logic [DL_BANKS-1:0]            stage_b_error;
  logic [DL_BANKS-1:0][3:0]       stage_b_byte;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      stage_b_ports <= '0;
      bank_ports    <= '0;
    end else begin
      stage_b_ports <= stage_a_ports;
      bank_ports    <= stage_b_ports;
    end
  end

  always_ff @(posedge core_clk) begin
    stage_b_first <= stage_a_first;
    stage_b_last  <= stage_a_last;
    stage_b_error <= stage_a_error;
    stage_b_byte  <= stage_a_byte;
  end

  // bank output registers beside each bank, loaded only for a word that some port takes
  always_ff @(posedge core_clk) begin
    for (int b = 0; b < DL_BANKS; b++) begin
      if (|stage_b_ports[b]) begin
        bank_data[b] <= bank_rdata[b];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      bank_first <= '0;
      bank_last  <= '0;
      bank_error <= '0;
      bank_keep  <= '0;
    end else begin
      for (int b = 0; b < DL_BANKS; b++) begin
        if (|stage_b_ports[b]) begin
          bank_first[b] <= stage_b_first[b];
          bank_last[b]  <= stage_b_last[b];
          bank_error[b] <= stage_b_error[b];
          bank_keep[b]  <= stage_b_last[b] ? 16'hFFFF >> (4'd15 - stage_b_byte[b]) : 16'hFFFF;
        end
      end
    end
  end

endmodule
