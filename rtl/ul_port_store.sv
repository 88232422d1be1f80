module ul_port_store
  import thames_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              active,
  input  logic              link,

  input  logic              ul_valid,
  input  logic [1:0]        ul_kind,
  input  logic [71:0]       ul_data,

  output logic              lookup_request,
  output logic [15:0]       lookup_id,
  input  logic              lookup_done,
  input  logic              lookup_accept,
  input  logic [4:0]        lookup_index,
  input  logic              lookup_stale,

  input  logic [11:0]       now,
  input  logic [11:0]       window,
  input  logic              eaxc_renew,
  input  logic [4:0]        eaxc_renew_entry,

  output logic [15:0]       entry_valid,
  output logic [15:0]       entry_first,
  output logic [15:0]       entry_promoting,
  output logic [15:0]       entry_avail,
  output logic [15:0]       entry_ended,
  output logic [15:0][4:0]  entry_index,
  output logic [15:0]       entry_stale,
  output logic [15:0][23:0] entry_time,
  output logic [15:0][9:0]  entry_head_prb,
  output logic [15:0][9:0]  entry_end_prb,
  output logic [15:0][4:0]  entry_head_page,
  output logic [15:0]       entry_more,
  output logic [15:0]       entry_has_next,
  output logic [15:0][3:0]  entry_next,
  output logic [31:0]       page_expired,

  input  logic              consume_valid,
  input  logic              consume_read,
  input  logic [15:0]       consume_select,
  output logic              discard_now,

  output logic [63:0]       read_even,
  output logic [63:0]       read_odd,

  output logic              ev_section_drop,
  output logic              ev_fcs_discard
);

  localparam int LANES = COMBINER_LANES;
  localparam int GROUPS = (UL_PRB_COMPONENTS + LANES - 1) / LANES;
  localparam int GROUP_WIDTH = GROUPS > 1 ? $clog2(GROUPS) : 1;
  localparam int FIFO_DEPTH = 8;
  localparam int FIFO_WIDTH = $clog2(FIFO_DEPTH);

  localparam logic [1:0] KIND_RECORD = 2'd0;
  localparam logic [1:0] KIND_PRB = 2'd1;
  localparam logic [1:0] KIND_END = 2'd2;
  localparam logic [1:0] KIND_ERROR = 2'd3;

  // read schedule: a group reads each word of its components that the group before did not
  function automatic int word_of(int component);
    return (component / 2) / 3;
  endfunction

  function automatic int parity_word(int group, int parity);
    int low;
    int high;
    int result;
    low = word_of(group * LANES);
    high = word_of((group * LANES + LANES - 1) > 23 ? 23 : (group * LANES + LANES - 1));
    result = -1;
    for (int w = high; w >= low; w--) begin
      if ((w % 2) == parity) begin
        result = w;
      end
    end
    return result;
  endfunction

  function automatic logic [GROUPS-1:0] read_schedule(int parity);
    logic [GROUPS-1:0] result;
    for (int g = 0; g < GROUPS; g++) begin
      result[g] = parity_word(g, parity) >= 0 && (g == 0 || parity_word(g - 1, parity) != parity_word(g, parity));
    end
    return result;
  endfunction

  function automatic logic [GROUPS-1:0] row_schedule(int parity);
    logic [GROUPS-1:0] result;
    for (int g = 0; g < GROUPS; g++) begin
      result[g] = parity_word(g, parity) >= 2;
    end
    return result;
  endfunction

  localparam logic [GROUPS-1:0] READ_EVEN = read_schedule(0);
  localparam logic [GROUPS-1:0] READ_ODD = read_schedule(1);
  localparam logic [GROUPS-1:0] ROW_EVEN = row_schedule(0);
  localparam logic [GROUPS-1:0] ROW_ODD = row_schedule(1);

  // input buffer
  logic [FIFO_DEPTH-1:0][71:0] fifo_data;
  logic [FIFO_WIDTH-1:0]       fifo_read;
  logic [FIFO_WIDTH-1:0]       fifo_write;
  logic [FIFO_WIDTH:0]         fifo_count;
  logic                        fifo_push;
  logic                        fifo_pop;
  logic [71:0]                 push_data;
  logic                        head_valid;
  logic [1:0]                  head_kind;
  logic [69:0]                 head_body;
  logic                        head_cut;

  // The last entry is kept for a section's closing beat. A word that finds the rest full is replaced there by
  // a frame error marked as a cut, and the section's later beats are dropped up to the next record, so the
  // section is discarded whole rather than written on with its words shifted.
  logic room;
  logic room_terminal;
  logic cut_now;
  logic record_lost;
  logic lost;

  assign room          = fifo_count < (FIFO_WIDTH+1)'(FIFO_DEPTH - 1);
  assign room_terminal = fifo_count != (FIFO_WIDTH+1)'(FIFO_DEPTH);
  assign cut_now       = ul_valid && active && ul_kind == KIND_PRB && !lost && !room && room_terminal;
  assign record_lost   = ul_valid && active && ul_kind == KIND_RECORD && !room;
  assign head_valid    = fifo_count != '0;
  assign head_kind     = fifo_data[fifo_read][71:70];
  assign head_body     = fifo_data[fifo_read][69:0];
  assign head_cut      = head_body[69];

  always_comb begin
    if (!ul_valid || !active) begin
      fifo_push = 1'b0;
    end else if (ul_kind == KIND_RECORD) begin
      fifo_push = room;
    end else begin
      fifo_push = !lost && room_terminal;
    end
  end

  always_comb begin
    if (cut_now) begin
      push_data = {KIND_ERROR, 1'b1, 69'd0};
    end else if (ul_kind == KIND_RECORD) begin
      push_data = {ul_kind, ul_data[71:2]};
    end else begin
      push_data = {ul_kind, 10'd0, ul_data[59:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst || !active) begin
      fifo_read  <= '0;
      fifo_write <= '0;
      fifo_count <= '0;
      lost       <= 1'b0;
    end else begin
      if (fifo_push) begin
        fifo_write <= fifo_write + FIFO_WIDTH'(1);
      end
      if (fifo_pop) begin
        fifo_read <= fifo_read + FIFO_WIDTH'(1);
      end
      fifo_count <= fifo_count + (FIFO_WIDTH+1)'(fifo_push) - (FIFO_WIDTH+1)'(fifo_pop);
      if (ul_valid && ul_kind == KIND_RECORD) begin
        lost <= !room;
      end else if (ul_valid && (cut_now || !fifo_push)) begin
        lost <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < FIFO_DEPTH; i++) begin
      if (fifo_push && fifo_write == FIFO_WIDTH'(i)) begin
        fifo_data[i] <= push_data;
      end
    end
  end

  // The lookup's request and ID come from a copy of the head's kind and eAxC ID, so that its port grant starts
  // from flops beside the wire. The copy takes the pushed word when the buffer is empty after the cycle's pop,
  // and the entry behind the head on any other pop.
  logic        drained;
  logic [71:0] follow_data;
  logic        head_record;
  logic [15:0] head_id;

  assign drained     = fifo_count == (FIFO_WIDTH+1)'(fifo_pop);
  assign follow_data = fifo_data[fifo_read + FIFO_WIDTH'(1)];

  always_ff @(posedge clk) begin
    if (rst || !active) begin
      head_record <= 1'b0;
    end else if (drained) begin
      head_record <= fifo_push && push_data[71:70] == KIND_RECORD;
    end else if (fifo_pop) begin
      head_record <= follow_data[71:70] == KIND_RECORD;
    end
    if (drained) begin
      head_id <= push_data[69:54];
    end else if (fifo_pop) begin
      head_id <= follow_data[69:54];
    end
  end

  // record fields
  logic [23:0] record_time;
  logic [11:0] record_section;
  logic [9:0]  record_start;
  logic [7:0]  record_count;

  assign record_time    = head_body[53:30];
  assign record_section = head_body[29:18];
  assign record_start   = head_body[17:8];
  assign record_count   = head_body[7:0];

  // section entries
  logic [15:0]       valid;
  logic [15:0]       dead;
  logic [15:0]       ended;
  logic [15:0]       first;
  logic [15:0]       has_next;
  logic [15:0][3:0]  next_entry;
  logic [15:0][4:0]  index;
  logic [15:0]       stale;
  logic [15:0][23:0] time_tag;
  logic [15:0][9:0]  head_prb;
  logic [15:0][9:0]  end_prb;
  logic [15:0][7:0]  pending;
  logic [15:0]       avail;
  logic [15:0][4:0]  head_page;
  logic [15:0][1:0]  head_offset;
  logic [15:0]       held;

  // pages
  logic [31:0]       used;
  logic [31:0]       open;
  logic [31:0]       expired;
  logic [31:0]       next_valid;
  logic [31:0][4:0]  next_page;
  logic [31:0][11:0] stamp;
  logic              spare_valid;
  logic [4:0]        spare_page;

  // writer
  logic        writing;
  logic        dropping;
  logic        truncated;
  logic [3:0]  write_entry;
  logic [4:0]  tail_page;
  logic [1:0]  tail_offset;
  logic [4:0]  tail_next;
  logic [1:0]  word_index;
  logic [7:0]  prb_written;
  logic [7:0]  prb_total;
  logic [11:0] section_id;

  // record lookup result
  logic       lookup_have;
  logic       lookup_ok;
  logic [4:0] lookup_entry_index;
  logic       lookup_entry_stale;

  assign lookup_request = active && head_record && !lookup_have;
  assign lookup_id      = head_id;

  // read sequencer
  logic                   read_active;
  logic [4:0]             read_page;
  logic [1:0]             read_offset;
  logic [GROUP_WIDTH-1:0] read_group;
  logic                   read_free;
  logic                   read_last;
  logic                   read_even_now;
  logic                   read_odd_now;
  logic                   read_even_high;
  logic                   read_odd_high;

  assign read_last      = read_active && read_group == GROUP_WIDTH'(GROUPS - 1);
  assign read_even_now  = read_active && READ_EVEN[read_group];
  assign read_odd_now   = read_active && READ_ODD[read_group];
  assign read_even_high = ROW_EVEN[read_group];
  assign read_odd_high  = ROW_ODD[read_group];

  // free entry and retire choice
  logic [15:0] retire_candidates;
  logic        retire_found;
  logic        retire_now;
  logic [3:0]  retire_entry;
  logic        free_found;
  logic [3:0]  free_entry;
  assign retire_candidates = active ? (valid & (dead | (ended & ~avail))) : valid;

  always_comb begin
    retire_found = 1'b0;
    retire_entry = '0;
    for (int e = 15; e >= 0; e--) begin
      if (retire_candidates[e]) begin
        retire_found = 1'b1;
        retire_entry = e[3:0];
      end
    end
    free_found = 1'b0;
    free_entry = '0;
    for (int e = 15; e >= 0; e--) begin
      if (!valid[e]) begin
        free_found = 1'b1;
        free_entry = e[3:0];
      end
    end
  end

  // entries promoted in the next cycle, because the first entry before them has handed out its last PRB
  logic [15:0] promoting;

  always_comb begin
    promoting = '0;
    for (int e = 0; e < 16; e++) begin
      if (valid[e] && first[e] && ended[e] && !avail[e] && has_next[e]) begin
        promoting[next_entry[e]] = 1'b1;
      end
    end
  end

  // list tail and predecessor
  logic [15:0] tail_hit;
  logic        tail_found;
  logic [3:0]  tail_entry;
  logic [15:0] before_hit;

  always_comb begin
    tail_found = 1'b0;
    tail_entry = '0;
    for (int e = 0; e < 16; e++) begin
      tail_hit[e]   = valid[e] && !has_next[e] && index[e] == lookup_entry_index;
      before_hit[e] = valid[e] && has_next[e] && next_entry[e] == retire_entry;
      if (tail_hit[e]) begin
        tail_found = 1'b1;
        tail_entry = e[3:0];
      end
    end
  end

  // head of the input buffer
  logic do_allocate;
  logic do_refuse;
  logic do_write;
  logic do_end;
  logic do_error;
  logic write_bank;
  logic bank_busy;
  logic need_page;
  logic record_done;
  logic error_armed;

  assign write_bank = word_index[0];
  assign bank_busy  = write_bank ? read_odd_now : read_even_now;
  assign need_page  = word_index == 2'd0 && tail_offset == 2'd3 && prb_written + 8'd1 < prb_total;

  // A record goes ahead of a retire, which waits one cycle, so that the lookup wait alone sets the depth of the
  // input buffer. It waits for the retire only when that may free the entry or page it needs.
  logic record_wait;

  assign record_wait = retire_found && !(free_found && spare_valid);
  assign retire_now  = retire_found && !do_allocate;

  always_comb begin
    fifo_pop    = 1'b0;
    do_allocate = 1'b0;
    do_refuse   = 1'b0;
    do_write    = 1'b0;
    do_end      = 1'b0;
    do_error    = 1'b0;
    if (active && head_valid) begin
      case (head_kind)
        KIND_RECORD: begin
          if (lookup_have && !record_wait) begin
            fifo_pop = 1'b1;
            if (lookup_ok && free_found && spare_valid) begin
              do_allocate = 1'b1;
            end else begin
              do_refuse = 1'b1;
            end
          end
        end
        KIND_PRB: begin
          if (!writing || dropping) begin
            fifo_pop = 1'b1;
          end else if (!bank_busy) begin
            fifo_pop = 1'b1;
            do_write = 1'b1;
          end
        end
        KIND_END: begin
          fifo_pop = 1'b1;
          do_end   = writing;
        end
        default: begin
          fifo_pop = error_armed || !writing;
          do_error = error_armed && writing;
        end
      endcase
    end
  end

  // a frame error is announced one cycle ahead, so the matcher issues nothing in the cycle it lands
  always_ff @(posedge clk) begin
    if (rst || !active) begin
      error_armed <= 1'b0;
    end else begin
      error_armed <= head_valid && head_kind == KIND_ERROR && writing && !error_armed;
    end
  end

  assign discard_now = error_armed;
  assign record_done = do_allocate || do_refuse;

  // pages in use by the sequencer stay allocated until their read ends
  logic [31:0] keep_mask;
  logic [31:0] bulk_free;
  logic [4:0]  consume_page;
  logic [1:0]  consume_offset;
  logic        consume_last;
  logic        consume_frees;
  logic [9:0]  consume_head;
  logic [9:0]  consume_end;
  logic [7:0]  consume_pending;
  logic        consume_held;

  // the consumed entry's fields, selected one-hot
  always_comb begin
    consume_page    = '0;
    consume_offset  = '0;
    consume_head    = '0;
    consume_end     = '0;
    consume_pending = '0;
    consume_held    = 1'b0;
    for (int e = 0; e < 16; e++) begin
      consume_page    = consume_page | (head_page[e] & {5{consume_select[e]}});
      consume_offset  = consume_offset | (head_offset[e] & {2{consume_select[e]}});
      consume_head    = consume_head | (head_prb[e] & {10{consume_select[e]}});
      consume_end     = consume_end | (end_prb[e] & {10{consume_select[e]}});
      consume_pending = consume_pending | (pending[e] & {8{consume_select[e]}});
      consume_held    = consume_held | (held[e] & consume_select[e]);
    end
  end

  assign consume_last  = consume_head == consume_end;
  assign consume_frees = consume_held && (consume_offset == 2'd3 || consume_last);

  always_comb begin
    keep_mask = '0;
    if (read_active && !read_last) begin
      keep_mask[read_page] = 1'b1;
    end
    if (consume_valid && consume_read) begin
      keep_mask[consume_page] = 1'b1;
    end
    bulk_free = do_error ? (open & ~keep_mask) : '0;
  end

  // per-entry controls, so every field has its own enable and a direct data source
  logic [15:0] add_prb;
  logic [15:0] take_prb;
  logic [15:0] allocate_at;
  logic [15:0] retire_at;
  logic [15:0] link_at;
  logic [15:0] promote_at;
  logic [15:0] relink_at;
  logic [15:0] end_at;
  logic [15:0] error_at;
  logic [7:0]  pending_up;
  logic [7:0]  pending_down;
  logic [9:0]  head_next_prb;
  logic [4:0]  head_next_page;
  logic        held_next;

  always_comb begin
    for (int e = 0; e < 16; e++) begin
      add_prb[e]     = do_write && word_index == 2'd3 && write_entry == e[3:0];
      take_prb[e]    = consume_valid && consume_select[e];
      allocate_at[e] = do_allocate && free_entry == e[3:0];
      retire_at[e]   = retire_now && retire_entry == e[3:0];
      link_at[e]     = do_allocate && tail_found && tail_entry == e[3:0];
      promote_at[e]  = retire_now && active && first[retire_entry] && has_next[retire_entry]
                       && next_entry[retire_entry] == e[3:0];
      relink_at[e]   = retire_now && active && !first[retire_entry] && before_hit[e];
      end_at[e]      = (do_end || (record_done && writing)) && write_entry == e[3:0];
      error_at[e]    = do_error && write_entry == e[3:0];
    end
    pending_up     = pending[write_entry] + 8'd1;
    pending_down   = consume_pending - 8'd1;
    head_next_prb  = consume_head + 10'd1;
    head_next_page = consume_offset == 2'd3 ? next_page[consume_page] : consume_page;
    held_next      = consume_held && !consume_last && (consume_offset != 2'd3 || next_valid[consume_page]);
  end

  // entry table
  always_ff @(posedge clk) begin
    if (rst) begin
      valid    <= '0;
      dead     <= '0;
      ended    <= '0;
      first    <= '0;
      has_next <= '0;
      pending  <= '0;
      avail    <= '0;
    end else begin
      for (int e = 0; e < 16; e++) begin
        if (allocate_at[e]) begin
          valid[e]    <= 1'b1;
          dead[e]     <= 1'b0;
          ended[e]    <= 1'b0;
          first[e]    <= !tail_found;
          has_next[e] <= 1'b0;
          pending[e]  <= '0;
          avail[e]    <= 1'b0;
        end else begin
          if (retire_at[e]) begin
            valid[e] <= 1'b0;
          end
          if (error_at[e]) begin
            dead[e] <= 1'b1;
          end
          if (end_at[e]) begin
            ended[e] <= 1'b1;
          end
          if (promote_at[e]) begin
            first[e] <= 1'b1;
          end
          if (link_at[e]) begin
            has_next[e]   <= 1'b1;
            next_entry[e] <= free_entry;
          end else if (relink_at[e]) begin
            has_next[e]   <= has_next[retire_entry];
            next_entry[e] <= next_entry[retire_entry];
          end
          if (add_prb[e] != take_prb[e]) begin
            pending[e] <= add_prb[e] ? pending_up : pending_down;
            avail[e]   <= add_prb[e] || pending_down != 8'd0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 16; e++) begin
      if (allocate_at[e]) begin
        index[e]       <= lookup_entry_index;
        stale[e]       <= lookup_entry_stale || (eaxc_renew && lookup_entry_index == eaxc_renew_entry);
        time_tag[e]    <= record_time;
        end_prb[e]     <= record_start + {2'd0, record_count} - 10'd1;
        head_prb[e]    <= record_start;
        head_page[e]   <= spare_page;
        head_offset[e] <= '0;
        held[e]        <= 1'b1;
      end else begin
        if (eaxc_renew && index[e] == eaxc_renew_entry) begin
          stale[e] <= 1'b1;
        end
        if (take_prb[e]) begin
          head_prb[e]    <= head_next_prb;
          head_page[e]   <= head_next_page;
          head_offset[e] <= consume_offset + 2'd1;
          held[e]        <= held_next;
        end
        if (error_at[e]) begin
          held[e] <= 1'b0;
        end
      end
    end
  end

  // page table
  logic [31:0] consume_free;
  logic [31:0] read_done_free;
  logic        late_in_read;
  logic        retire_frees;
  logic        retire_in_read;
  logic [4:0]  retire_page;
  logic [31:0] retire_free;
  logic        page_taken;
  logic        page_linked;
  logic        prb_complete;
  logic        open_clear;
  logic [31:0] sweep;
  logic [11:0] sweep_stamp;
  logic [11:0] sweep_age;
  logic        sweep_expired;

  // a section that ends inside a page, or with no PRB, gives its page back when it retires
  assign late_in_read   = consume_valid && !consume_read && consume_frees && keep_mask[consume_page];
  assign retire_page    = head_page[retire_entry];
  assign retire_frees   = active && retire_now && held[retire_entry] && !dead[retire_entry];
  assign retire_in_read = retire_frees && read_active && !read_last && read_page == retire_page;
  assign page_taken     = (do_write && need_page && spare_valid) || do_allocate;
  assign page_linked    = do_write && need_page && spare_valid;
  assign prb_complete   = do_write && word_index == 2'd3;
  assign open_clear     = do_end || do_error || (record_done && writing);
  assign sweep_age      = now - sweep_stamp;
  assign sweep_expired  = (used & sweep) != '0 && sweep_age >= window;

  // one page a cycle is checked against the window
  always_comb begin
    sweep_stamp = '0;
    for (int p = 0; p < 32; p++) begin
      sweep_stamp = sweep_stamp | (stamp[p] & {12{sweep[p]}});
    end
  end

  always_comb begin
    consume_free = '0;
    if (consume_valid && !consume_read && consume_frees && !keep_mask[consume_page]) begin
      consume_free[consume_page] = 1'b1;
    end
    retire_free = '0;
    if (retire_frees && !retire_in_read) begin
      retire_free[retire_page] = 1'b1;
    end
    read_done_free = '0;
    if (read_last && read_free) begin
      read_done_free[read_page] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || !active) begin
      used       <= '0;
      open       <= '0;
      expired    <= '0;
      next_valid <= '0;
      sweep      <= 32'd1;
    end else begin
      sweep <= {sweep[30:0], sweep[31]};
      for (int p = 0; p < 32; p++) begin
        if (page_taken && spare_page == p[4:0]) begin
          used[p]       <= 1'b1;
          open[p]       <= 1'b1;
          expired[p]    <= 1'b0;
          next_valid[p] <= 1'b0;
        end else begin
          if (bulk_free[p] || consume_free[p] || read_done_free[p] || retire_free[p]) begin
            used[p] <= 1'b0;
          end
          if (open_clear) begin
            open[p] <= 1'b0;
          end
          if (prb_complete && tail_page == p[4:0]) begin
            expired[p] <= 1'b0;
          end else if (sweep_expired && sweep[p]) begin
            expired[p] <= 1'b1;
          end
          if (page_linked && tail_page == p[4:0]) begin
            next_valid[p] <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 32; p++) begin
      if ((page_taken && spare_page == p[4:0]) || (prb_complete && tail_page == p[4:0])) begin
        stamp[p] <= now;
      end
      if (page_linked && tail_page == p[4:0]) begin
        next_page[p] <= spare_page;
      end
    end
  end

  // spare page, kept one cycle ahead of use
  logic [31:0] free_pages;
  logic        spare_taken;

  assign spare_taken = (do_write && need_page) || do_allocate;

  always_comb begin
    free_pages = ~used;
    if (spare_taken) begin
      free_pages[spare_page] = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || !active) begin
      spare_valid <= 1'b0;
      spare_page  <= '0;
    end else begin
      spare_valid <= free_pages != '0;
      for (int p = 31; p >= 0; p--) begin
        if (free_pages[p]) begin
          spare_page <= p[4:0];
        end
      end
    end
  end

  // writer
  always_ff @(posedge clk) begin
    if (rst || !active) begin
      writing     <= 1'b0;
      dropping    <= 1'b0;
      truncated   <= 1'b0;
      lookup_have <= 1'b0;
    end else begin
      if (lookup_done && head_valid && head_kind == KIND_RECORD && !lookup_have) begin
        lookup_have        <= 1'b1;
        lookup_ok          <= lookup_accept;
        lookup_entry_index <= lookup_index;
        lookup_entry_stale <= lookup_stale || (eaxc_renew && lookup_index == eaxc_renew_entry);
      end else if (eaxc_renew && lookup_entry_index == eaxc_renew_entry) begin
        lookup_entry_stale <= 1'b1;
      end

      if (do_allocate) begin
        writing     <= 1'b1;
        dropping    <= record_count == 8'd0;
        truncated   <= 1'b0;
        write_entry <= free_entry;
        tail_page   <= spare_page;
        tail_offset <= '0;
        word_index  <= '0;
        prb_written <= '0;
        prb_total   <= record_count;
        section_id  <= record_section;
        lookup_have <= 1'b0;
      end
      if (do_refuse) begin
        writing     <= 1'b0;
        lookup_have <= 1'b0;
      end

      if (do_write) begin
        word_index <= word_index + 2'd1;
        if (need_page) begin
          if (spare_valid) begin
            tail_next <= spare_page;
          end else begin
            truncated <= 1'b1;
          end
        end
        if (word_index == 2'd3) begin
          prb_written <= prb_written + 8'd1;
          if (prb_written + 8'd1 == prb_total || truncated) begin
            dropping <= 1'b1;
          end
          if (tail_offset == 2'd3) begin
            tail_page <= tail_next;
          end
          tail_offset <= tail_offset + 2'd1;
        end
      end

      if (do_end || do_error) begin
        writing <= 1'b0;
      end
    end
  end

  // events
  // A record lost at the input is counted in the next cycle in which the head counts nothing, since both can
  // fall in one cycle and records come tens of cycles apart.
  logic head_drop;
  logic drop_pending;
  logic link_cut;

  // A loss of lock cuts the frame being written, a frame error. The link status falls in the same cycle as
  // the active level when the lock is lost, and cycles later when a port reset takes the port down, which
  // discards its sections without a frame error. Writing is still set in the first inactive cycle only.
  assign link_cut = !active && !link && writing;

  assign head_drop = do_refuse || (do_write && need_page && !spare_valid) || (do_error && head_cut && !truncated);

  always_ff @(posedge clk) begin
    if (rst) begin
      drop_pending    <= 1'b0;
      ev_section_drop <= 1'b0;
      ev_fcs_discard  <= 1'b0;
    end else begin
      drop_pending    <= record_lost || (drop_pending && head_drop);
      ev_section_drop <= head_drop || drop_pending;
      ev_fcs_discard  <= (do_error && !head_cut) || link_cut;
    end
  end

  // read sequencer
  always_ff @(posedge clk) begin
    if (rst) begin
      read_active <= 1'b0;
      read_group  <= '0;
    end else begin
      if (consume_valid && consume_read) begin
        read_active <= 1'b1;
        read_group  <= '0;
        read_page   <= consume_page;
        read_offset <= consume_offset;
        read_free   <= consume_frees || (do_error && open[consume_page]);
      end else if (read_active) begin
        read_group  <= read_group + GROUP_WIDTH'(1);
        read_active <= !read_last;
        if ((do_error && open[read_page]) || late_in_read || retire_in_read) begin
          read_free <= 1'b1;
        end
      end
    end
  end

  // banks
  logic        even_ce;
  logic        even_we;
  logic [7:0]  even_addr;
  logic        odd_ce;
  logic        odd_we;
  logic [7:0]  odd_addr;
  logic [63:0] write_data;
  logic [5:0]  spare_bits;
  logic [63:0] even_rdata;
  logic [63:0] odd_rdata;
  logic        even_pending;
  logic        odd_pending;

  always_comb begin
    case (word_index)
      2'd0:    spare_bits = section_id[11:6];
      2'd1:    spare_bits = section_id[5:0];
      default: spare_bits = '0;
    endcase
  end

  assign write_data = {spare_bits, head_body[57:0]};
  assign even_ce    = read_even_now || (do_write && !write_bank);
  assign even_we    = !read_even_now;
  assign even_addr  = read_even_now ? {read_page, read_offset, read_even_high} : {tail_page, tail_offset, word_index[1]};
  assign odd_ce     = read_odd_now || (do_write && write_bank);
  assign odd_we     = !read_odd_now;
  assign odd_addr   = read_odd_now ? {read_page, read_offset, read_odd_high} : {tail_page, tail_offset, word_index[1]};

  sram_256x64 u_bank_even (
    .clk     (clk),
    .ce_in   (even_ce),
    .we_in   (even_we),
    .addr_in (even_addr),
    .wd_in   (write_data),
    .rd_out  (even_rdata)
  );

  sram_256x64 u_bank_odd (
    .clk     (clk),
    .ce_in   (odd_ce),
    .we_in   (odd_we),
    .addr_in (odd_addr),
    .wd_in   (write_data),
    .rd_out  (odd_rdata)
  );

  // read data registers beside the banks
  always_ff @(posedge clk) begin
    if (rst) begin
      even_pending <= 1'b0;
      odd_pending  <= 1'b0;
    end else begin
      even_pending <= read_even_now;
      odd_pending  <= read_odd_now;
    end
  end

  always_ff @(posedge clk) begin
    if (even_pending) begin
      read_even <= even_rdata;
    end
    if (odd_pending) begin
      read_odd <= odd_rdata;
    end
  end

  // view for the matcher
  assign entry_valid      = valid & ~dead;
  assign entry_first      = first;
  assign entry_promoting  = promoting;
  assign entry_avail      = avail;
  assign entry_ended      = ended;
  assign entry_index      = index;
  assign entry_stale      = stale;
  assign entry_time       = time_tag;
  assign entry_head_prb   = head_prb;
  assign entry_end_prb    = end_prb;
  assign entry_head_page  = head_page;
  assign entry_has_next   = has_next;
  assign entry_next       = next_entry;
  assign page_expired     = expired;

  always_comb begin
    for (int e = 0; e < 16; e++) begin
      entry_more[e] = pending[e] > 8'd1;
    end
  end

endmodule
