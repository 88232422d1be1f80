module ul_match
  import thames_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic [3:0]             port_active,
  input  logic [3:0][3:0]        cell_mask,
  input  logic [3:0]             cell_ul_enable,
  input  logic [31:0][1:0]       eaxc_cell,
  input  logic                   eaxc_renew,
  input  logic [4:0]             eaxc_renew_entry,

  input  logic [3:0][15:0]       entry_valid,
  input  logic [3:0][15:0]       entry_first,
  input  logic [3:0][15:0]       entry_promoting,
  input  logic [3:0][15:0]       entry_avail,
  input  logic [3:0][15:0]       entry_ended,
  input  logic [3:0][15:0][4:0]  entry_index,
  input  logic [3:0][15:0]       entry_stale,
  input  logic [3:0][15:0][23:0] entry_time,
  input  logic [3:0][15:0][9:0]  entry_head_prb,
  input  logic [3:0][15:0][9:0]  entry_end_prb,
  input  logic [3:0][15:0][4:0]  entry_head_page,
  input  logic [3:0][15:0]       entry_more,
  input  logic [3:0][15:0]       entry_has_next,
  input  logic [3:0][15:0][3:0]  entry_next,
  input  logic [3:0][31:0]       page_expired,
  input  logic [3:0]             discard_now,

  output logic [3:0]             consume_valid,
  output logic [3:0]             consume_read,
  output logic [3:0][15:0]       consume_select,

  output logic                   issue_valid,
  output logic [3:0]             issue_holders,
  output logic [1:0]             issue_reference,
  output logic [1:0]             issue_fill,
  output logic [4:0]             issue_index,
  output logic [23:0]            issue_time,
  output logic [9:0]             issue_prb,
  output logic                   issue_first,
  output logic                   issue_last,

  output logic [3:0]             close_request,
  output logic [3:0][3:0]        close_count,
  input  logic [3:0]             fill_free,

  output logic                   ev_late,
  output logic                   ev_missing
);

  localparam int LANES = COMBINER_LANES;
  localparam int GROUPS = (UL_PRB_COMPONENTS + LANES - 1) / LANES;
  localparam int FILLS = 924 / (100 * GROUPS) > 4 ? 4 : 924 / (100 * GROUPS);
  localparam int WAIT_WIDTH = $clog2(GROUPS);

  // From one issue to the next through select, look, fetch and compare takes four cycles, and more at a section
  // change, which only six cycles a PRB absorb. Below that an issued tag's next PRB goes straight to the look stage.
  localparam bit CHAIN = GROUPS < 6;

  // a PRB that does not continue its cell's open message waits while that message still grows, because
  // every message switch costs a send-buffer round trip. A port adds a PRB every 9.24 cycles.
  localparam logic [6:0] HOLD_CYCLES = 7'd16;

  // tag order: frame modulo 256, then subframe, slot, symbol and PRB
  function automatic logic tag_earlier(input logic [23:0] a_time, input logic [9:0] a_prb,
                                       input logic [23:0] b_time, input logic [9:0] b_prb);
    logic [7:0] frame_step;
    frame_step = b_time[23:16] - a_time[23:16];
    if (frame_step != 8'd0) begin
      return !frame_step[7];
    end
    return {a_time[15:0], a_prb} < {b_time[15:0], b_prb};
  endfunction

  // lowest request of a vector, one-hot
  function automatic logic [15:0] lowest16(input logic [15:0] request);
    logic [15:0] grant;
    for (int i = 0; i < 16; i++) begin
      grant[i] = request[i] && (i == 0 || (request & ((16'd1 << i) - 16'd1)) == 16'd0);
    end
    return grant;
  endfunction

  function automatic logic [3:0] lowest4(input logic [3:0] request);
    logic [3:0] grant;
    for (int i = 0; i < 4; i++) begin
      grant[i] = request[i] && (i == 0 || (request & ((4'd1 << i) - 4'd1)) == 4'd0);
    end
    return grant;
  endfunction

  // positions above a one-hot grant, where the next round starts
  function automatic logic [15:0] above16(input logic [15:0] grant);
    logic [15:0] above;
    for (int i = 0; i < 16; i++) begin
      above[i] = i > 0 && (grant & ((16'd1 << i) - 16'd1)) != 16'd0;
    end
    return above;
  endfunction

  function automatic logic [3:0] above4(input logic [3:0] grant);
    logic [3:0] above;
    for (int i = 0; i < 4; i++) begin
      above[i] = i > 0 && (grant & ((4'd1 << i) - 4'd1)) != 4'd0;
    end
    return above;
  endfunction

  // stage registers: select, look, fetch, compare
  logic       select_valid;
  logic [1:0] select_port;
  logic [4:0] select_index;

  logic            look_valid;
  logic [1:0]      look_port;
  logic [4:0]      look_index;
  logic [1:0]      look_cell;
  logic [3:0]      look_front_valid;
  logic [3:0][3:0] look_front;

  logic             fetch_valid;
  logic [1:0]       fetch_port;
  logic [4:0]       fetch_index;
  logic [1:0]       fetch_cell;
  logic [3:0][3:0]  fetch_front;
  logic [3:0]       fetch_front_valid;
  logic [3:0][23:0] fetch_time;
  logic [3:0][9:0]  fetch_head;
  logic [3:0][9:0]  fetch_end;
  logic [3:0]       fetch_avail;
  logic [3:0]       fetch_ended;
  logic [3:0]       fetch_expired;
  logic [3:0]       fetch_stale;
  logic [23:0]      fetch_tag_time;
  logic [9:0]       fetch_tag_prb;
  logic             fetch_last_valid;
  logic [23:0]      fetch_last_time;
  logic [9:0]       fetch_last_prb;

  logic            compare_valid;
  logic [1:0]      compare_port;
  logic [4:0]      compare_index;
  logic [1:0]      compare_cell;
  logic [3:0][3:0] compare_front;
  logic [3:0]      compare_front_valid;
  logic [3:0]      compare_equal;
  logic [3:0]      compare_earlier;
  logic [3:0]      compare_later;
  logic [3:0][2:0] compare_span;
  logic [3:0]      compare_avail;
  logic [3:0]      compare_ended;
  logic [3:0]      compare_expired;
  logic [3:0]      compare_stale;
  logic            compare_late;
  logic [23:0]     compare_tag_time;
  logic [9:0]      compare_tag_prb;

  // chained candidate, the next PRB of the tag just issued
  logic            look_chain;
  logic            look_chain_head;
  logic [3:0]      look_follow;
  logic [23:0]     look_chain_time;
  logic [9:0]      look_chain_prb;
  logic            fetch_chain;
  logic [23:0]     fetch_chain_time;
  logic [9:0]      fetch_chain_prb;
  logic [3:0]      fetch_behind;
  logic [3:0]      fetch_more;
  logic [3:0]      fetch_has_next;
  logic [3:0][3:0] fetch_next;
  logic [3:0]      compare_has_next;
  logic [3:0][3:0] compare_next;
  logic            chain_go;
  logic            chain_head;
  logic [3:0]      chain_follow;
  logic [3:0]      chain_front_valid;
  logic [3:0][3:0] chain_front;

  // last tag combined per eAxC
  logic [31:0]       last_valid;
  logic [31:0][23:0] last_time;
  logic [31:0][9:0]  last_prb;

  // open message per uplink cell, in a slot by the cell's rank among the uplink cells
  logic [FILLS-1:0]       message_open;
  logic [FILLS-1:0][3:0]  message_count;
  logic [FILLS-1:0][3:0]  message_limit;
  logic [FILLS-1:0][4:0]  message_index;
  logic [FILLS-1:0][23:0] message_time;
  logic [FILLS-1:0][9:0]  message_prb;
  logic [FILLS-1:0][6:0]  message_idle;
  logic [FILLS-1:0][1:0]  message_fill;

  // The framer's fill buffers serve every cell, so that a cell's next message can start in another buffer
  // while its last one still makes the round trip through the combiner and the send buffer.
  logic [FILLS-1:0] fill_credit;
  logic             free_found;
  logic [1:0]       free_fill;

  always_comb begin
    free_found = 1'b0;
    free_fill  = '0;
    for (int f = FILLS - 1; f >= 0; f--) begin
      if (fill_credit[f]) begin
        free_found = 1'b1;
        free_fill  = 2'(f);
      end
    end
  end

  logic [WAIT_WIDTH-1:0] slot_wait;

  // decision signals
  logic       stall;
  logic       act;
  logic       issue;
  logic       discard;
  logic       sticky;
  logic       squash_all;
  logic [3:0] active_last;

  // A renewed entry empties the pipeline, since its candidates were read before their copies were marked stale.
  assign squash_all = discard_now != 4'd0 || port_active != active_last || eaxc_renew;


  always_ff @(posedge clk) begin
    if (rst) begin
      active_last <= '0;
    end else begin
      active_last <= port_active;
    end
  end

  // select and look work from a copy of the entries one cycle old, because the port stores sit across the die.
  // Fetch checks the live entries and drops a candidate whose front has gone since the copy was taken.
  logic [3:0][15:0]      view_offer;
  logic [3:0][15:0]      view_front;
  logic [3:0][15:0]      view_promoting;
  logic [3:0][15:0][4:0] view_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      view_offer     <= '0;
      view_front     <= '0;
      view_promoting <= '0;
    end else begin
      view_offer     <= entry_valid & (entry_first | entry_promoting) & entry_avail;
      view_front     <= entry_valid & entry_first;
      view_promoting <= entry_valid & entry_promoting;
    end
  end

  always_ff @(posedge clk) begin
    view_index <= entry_index;
  end

  // select: round robin over each port's offers, then over the ports. The rounds start above the last grant,
  // kept as masks so that no rotation or sum lies on the path.
  logic [3:0][15:0] candidates;
  logic [3:0][15:0] entry_above;
  logic [3:0]       port_above;
  logic [3:0][15:0] port_grant;
  logic [3:0]       port_found;
  logic [3:0][4:0]  port_index;
  logic [3:0]       pick_grant;
  logic             pick_found;
  logic [1:0]       pick_port;

  // an entry about to become the first of its eAxC is offered a cycle early, so a section that follows a
  // finished one of the same eAxC keeps the issue rate. The look stage checks it again.
  always_comb begin
    for (int q = 0; q < 4; q++) begin
      logic [15:0] after_grant;
      logic [15:0] wrap_grant;
      candidates[q] = view_offer[q] & {16{port_active[q]}};
      after_grant   = lowest16(candidates[q] & entry_above[q]);
      wrap_grant    = lowest16(candidates[q]);
      port_grant[q] = after_grant != 16'd0 ? after_grant : wrap_grant;
      port_found[q] = candidates[q] != 16'd0;
      port_index[q] = '0;
      for (int e = 0; e < 16; e++) begin
        port_index[q] = port_index[q] | (view_index[q][e] & {5{port_grant[q][e]}});
      end
    end
    pick_grant = lowest4(port_found & port_above) != 4'd0 ? lowest4(port_found & port_above) : lowest4(port_found);
    pick_found = port_found != 4'd0;
    pick_port  = {pick_grant[3] | pick_grant[2], pick_grant[3] | pick_grant[1]};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      select_valid <= 1'b0;
      entry_above  <= {4{16'hFFFE}};
      port_above   <= 4'b1110;
    end else if (!stall) begin
      if (sticky) begin
        select_valid <= !squash_all;
        select_port  <= compare_port;
        select_index <= compare_index;
      end else begin
        select_valid <= pick_found && !squash_all;
        select_port  <= pick_port;
        select_index <= port_index[pick_port];
        if (pick_found) begin
          port_above              <= above4(pick_grant);
          entry_above[pick_port]  <= above16(port_grant[pick_port]);
        end
      end
    end
  end

  // look: the oldest open section of the candidate's eAxC on every port
  logic [3:0][15:0] front_index;
  logic [3:0]       front_next;
  logic [3:0][15:0] front_hit;
  logic [3:0]       front_found;
  logic [3:0][3:0]  front_entry;
  logic [3:0][15:0] look_hit;
  logic [31:0]      look_index_hit;

  // a section whose predecessor has handed out its last PRB already counts as the front, and the candidate
  // takes the front of its eAxC on its port, so the copy's extra cycle costs no issue slot at a section change
  always_comb begin
    for (int q = 0; q < 4; q++) begin
      for (int e = 0; e < 16; e++) begin
        front_index[q][e] = view_index[q][e] == select_index;
      end
      front_next[q]  = (view_promoting[q] & front_index[q]) != 16'd0;
      front_found[q] = 1'b0;
      front_entry[q] = '0;
      for (int e = 0; e < 16; e++) begin
        front_hit[q][e] = front_index[q][e] && (front_next[q] ? view_promoting[q][e] : view_front[q][e]);
        if (front_hit[q][e]) begin
          front_found[q] = 1'b1;
          front_entry[q] = e[3:0];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      look_valid <= 1'b0;
      look_chain <= 1'b0;
    end else if (!stall) begin
      look_valid       <= select_valid && !squash_all && !(act && select_index == compare_index);
      look_port        <= select_port;
      look_index       <= select_index;
      look_index_hit   <= 32'(1) << select_index;
      look_cell        <= eaxc_cell[select_index];
      look_front_valid <= front_found;
      look_front       <= front_entry;
      look_hit         <= front_hit;

      // chained candidate in place of the selected one
      look_chain      <= chain_go;
      look_chain_head <= chain_head;
      look_follow     <= '0;
      look_chain_time <= compare_tag_time;
      look_chain_prb  <= compare_tag_prb + 10'd1;
      if (chain_go) begin
        look_valid       <= !squash_all;
        look_port        <= compare_port;
        look_index       <= compare_index;
        look_index_hit   <= 32'(1) << compare_index;
        look_cell        <= compare_cell;
        look_front_valid <= chain_front_valid;
        look_front       <= chain_front;
        look_follow      <= chain_follow;
        for (int q = 0; q < 4; q++) begin
          look_hit[q] <= chain_front_valid[q] ? 16'(1) << chain_front[q] : 16'd0;
        end
      end
    end
  end

  // fetch the heads of those sections, selected one-hot
  logic [3:0]       head_check;
  logic [3:0][4:0]  head_index;
  logic [3:0][23:0] head_time;
  logic [3:0][9:0]  head_prb;
  logic [3:0][9:0]  head_end;
  logic [3:0][4:0]  head_page;
  logic [3:0]       head_valid;
  logic [3:0]       head_avail;
  logic [3:0]       head_ended;
  logic [3:0]       head_stale;
  logic [3:0]       head_more;
  logic [3:0]       head_has_next;
  logic [3:0][3:0]  head_next;
  logic [3:0]       head_follow;
  logic             last_hit_valid;
  logic [23:0]      last_hit_time;
  logic [9:0]       last_hit_prb;

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      head_index[q] = '0;
      head_time[q]  = '0;
      head_prb[q]   = '0;
      head_end[q]   = '0;
      head_page[q]  = '0;
      head_valid[q] = 1'b0;
      head_avail[q] = 1'b0;
      head_ended[q] = 1'b0;
      head_stale[q] = 1'b0;
      for (int e = 0; e < 16; e++) begin
        head_index[q] = head_index[q] | (entry_index[q][e] & {5{look_hit[q][e]}});
        head_time[q]  = head_time[q] | (entry_time[q][e] & {24{look_hit[q][e]}});
        head_prb[q]   = head_prb[q] | (entry_head_prb[q][e] & {10{look_hit[q][e]}});
        head_end[q]   = head_end[q] | (entry_end_prb[q][e] & {10{look_hit[q][e]}});
        head_page[q]  = head_page[q] | (entry_head_page[q][e] & {5{look_hit[q][e]}});
        head_valid[q] = head_valid[q] | (entry_valid[q][e] & entry_first[q][e] & look_hit[q][e]);
        head_avail[q] = head_avail[q] | (entry_avail[q][e] & look_hit[q][e]);
        head_ended[q] = head_ended[q] | (entry_ended[q][e] & look_hit[q][e]);
        head_stale[q] = head_stale[q] | (entry_stale[q][e] & look_hit[q][e]);
      end
      head_check[q] = look_front_valid[q] && (head_valid[q] || head_follow[q]) && head_index[q] == look_index;
    end
    last_hit_valid     = 1'b0;
    last_hit_time      = '0;
    last_hit_prb       = '0;
    for (int i = 0; i < 32; i++) begin
      last_hit_valid = last_hit_valid | (last_valid[i] & look_index_hit[i]);
      last_hit_time  = last_hit_time | (last_time[i] & {24{look_index_hit[i]}});
      last_hit_prb   = last_hit_prb | (last_prb[i] & {10{look_index_hit[i]}});
    end
  end

  // chained reads: a second PRB waiting, the link to the next section, and that section before it is promoted
  always_comb begin
    for (int q = 0; q < 4; q++) begin
      head_more[q]     = 1'b0;
      head_has_next[q] = 1'b0;
      head_next[q]     = '0;
      head_follow[q]   = 1'b0;
      for (int e = 0; e < 16; e++) begin
        head_more[q]     = head_more[q] | (entry_more[q][e] & look_hit[q][e]);
        head_has_next[q] = head_has_next[q] | (entry_has_next[q][e] & look_hit[q][e]);
        head_next[q]     = head_next[q] | (entry_next[q][e] & {4{look_hit[q][e]}});
        head_follow[q]   = head_follow[q] | (CHAIN & entry_valid[q][e] & look_follow[q] & look_hit[q][e]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_valid <= 1'b0;
      fetch_chain <= 1'b0;
    end else if (!stall) begin
      fetch_valid       <= look_valid && head_check[look_port] && (look_front_valid & ~head_check) == 4'd0
                           && !squash_all && !(act && look_index == compare_index);
      fetch_port        <= look_port;
      fetch_index       <= look_index;
      fetch_cell        <= look_cell;
      fetch_front       <= look_front;
      fetch_front_valid <= head_check;
      fetch_time        <= head_time;
      fetch_head        <= head_prb;
      fetch_end         <= head_end;
      fetch_avail       <= head_avail;
      fetch_ended       <= head_ended;
      for (int q = 0; q < 4; q++) begin
        fetch_expired[q] <= page_expired[q][head_page[q]];
      end
      fetch_stale      <= head_stale;
      fetch_tag_time   <= head_time[look_port];
      fetch_tag_prb    <= head_prb[look_port];
      fetch_last_valid <= last_hit_valid;
      fetch_last_time  <= last_hit_time;
      fetch_last_prb   <= last_hit_prb;

      fetch_chain      <= look_chain && !look_chain_head;
      fetch_chain_time <= look_chain_time;
      fetch_chain_prb  <= look_chain_prb;
      fetch_more       <= head_more;
      fetch_has_next   <= head_has_next;
      fetch_next       <= head_next;

      // a head read in the cycle that the store takes its PRB is one PRB behind
      for (int q = 0; q < 4; q++) begin
        fetch_behind[q] <= consume_valid[q] && (consume_select[q] & look_hit[q]) != 16'd0;
      end
    end
  end

  // compare every port's head with the candidate tag
  logic [23:0] candidate_time;
  logic [9:0]  candidate_prb;
  logic [3:0]  candidate_behind;

  assign candidate_time   = CHAIN && fetch_chain ? fetch_chain_time : fetch_tag_time;
  assign candidate_prb    = CHAIN && fetch_chain ? fetch_chain_prb : fetch_tag_prb;
  assign candidate_behind = CHAIN ? fetch_behind : 4'd0;

  // A head one PRB behind holds the chained tag by construction. Its expiry is left out, because the next PRB may
  // lie in the next page, so a tag that needs the window waits for the copy that comes through select.
  always_ff @(posedge clk) begin
    if (rst) begin
      compare_valid <= 1'b0;
    end else if (!stall) begin
      compare_valid       <= fetch_valid && !squash_all && !(act && fetch_index == compare_index);
      compare_port        <= fetch_port;
      compare_index       <= fetch_index;
      compare_cell        <= fetch_cell;
      compare_front       <= fetch_front;
      compare_front_valid <= fetch_front_valid;
      compare_avail       <= (fetch_avail & ~candidate_behind) | (fetch_more & candidate_behind);
      compare_ended       <= fetch_ended;
      compare_expired     <= fetch_expired & ~candidate_behind;
      compare_stale       <= fetch_stale;
      compare_tag_time    <= candidate_time;
      compare_tag_prb     <= candidate_prb;
      for (int q = 0; q < 4; q++) begin
        logic [9:0] span;
        span               = fetch_end[q] - fetch_head[q] - 10'(candidate_behind[q]);
        compare_equal[q]   <= candidate_behind[q]
                              || (fetch_time[q] == candidate_time && fetch_head[q] == candidate_prb);
        compare_earlier[q] <= !candidate_behind[q]
                              && tag_earlier(fetch_time[q], fetch_head[q], candidate_time, candidate_prb);
        compare_later[q]   <= !candidate_behind[q]
                              && tag_earlier(candidate_time, candidate_prb, fetch_time[q], fetch_head[q]);
        compare_span[q]    <= span[9:3] != 7'd0 ? 3'd7 : span[2:0];
      end
      compare_late <= fetch_last_valid
                      && !tag_earlier(fetch_last_time, fetch_last_prb, candidate_time, candidate_prb);
      compare_has_next <= fetch_has_next;
      compare_next     <= fetch_next;
    end
  end

  // decide
  logic [3:0] cell_active;
  logic [3:0] current;
  logic [3:0] stale;
  logic [3:0] stale_held;
  logic [3:0] holders;
  logic [3:0] missing_ok;
  logic [3:0] between;
  logic [3:0] needed;
  logic       blocked;
  logic       expired_tag;
  logic       ready;
  logic       late_now;
  logic       stale_now;
  logic [1:0] slot;
  logic       fill_ok;
  logic       continues;
  logic       can_take;
  logic       go;
  logic       close_now;
  logic [1:0] reference;
  logic [3:0] limit_next;
  logic [3:0] count_next;
  logic       message_last;
  logic [2:0] fill_rank;
  logic [1:0] message_slot;

  always_comb begin
    fill_rank = '0;
    for (int c = 0; c < 4; c++) begin
      if (c < int'(compare_cell) && cell_ul_enable[c]) begin
        fill_rank = fill_rank + 3'd1;
      end
    end
    slot    = fill_rank[1:0];
    fill_ok = cell_ul_enable[compare_cell] && int'(fill_rank) < FILLS;

    // a cell beyond the last slot is discarded, so its state reads are kept in range
    message_slot = int'(fill_rank) < FILLS ? slot : 2'd0;

    // fronts of the entry's present ID, and those left from before it was renewed
    current     = compare_front_valid & ~compare_stale;
    stale       = compare_front_valid & compare_stale;

    cell_active = cell_mask[compare_cell] & port_active;
    holders     = current & compare_equal & compare_avail & port_active;
    stale_held  = stale & compare_avail & port_active;
    blocked     = (current & compare_earlier & compare_avail & port_active) != 4'd0;
    missing_ok  = current & compare_later & compare_ended;
    needed      = cell_active & ~holders;
    expired_tag = (holders & compare_expired) != 4'd0;

    // A front that has handed out its last PRB and not yet retired hides the port's next section, which may hold
    // the tag, and so does a stale front until it has been discarded. The tag waits for either, expired or not,
    // so the port is never passed over as missing.
    between     = compare_front_valid & compare_ended & ~compare_avail;
    ready       = compare_valid && holders[compare_port] && !compare_late && !blocked
                  && (needed & (between | stale)) == 4'd0
                  && ((needed & ~missing_ok) == 4'd0 || expired_tag);
    late_now    = compare_valid && holders[compare_port] && compare_late;
    stale_now   = compare_valid && stale_held[compare_port];

    reference = '0;
    for (int q = 3; q >= 0; q--) begin
      if (holders[q]) begin
        reference = 2'(q);
      end
    end

    continues = message_open[message_slot] && message_count[message_slot] != 4'd8
           && message_idle[message_slot] < 7'd64 && message_index[message_slot] == compare_index
           && message_time[message_slot] == compare_tag_time && message_prb[message_slot] + 10'd1 == compare_tag_prb;
    can_take     = continues || (!message_open[message_slot] && free_found);
    go           = ready && fill_ok && !squash_all;
    issue        = go && can_take && slot_wait == '0;
    stall        = go && can_take && slot_wait != '0;
    close_now    = go && !can_take && message_open[message_slot] && message_idle[message_slot] >= HOLD_CYCLES;
    discard      = (late_now || stale_now || (ready && !fill_ok)) && !squash_all;
    act          = issue || discard;
    sticky       = ready || late_now || stale_now;
    count_next   = continues ? message_count[message_slot] + 4'd1 : 4'd1;

    // A message keeps the section of its first PRB's reference port. It ends at that section's last PRB or at
    // 8 PRBs, whichever comes first, so every PRB that continues it lies inside that section.
    limit_next   = continues ? message_limit[message_slot] : {1'b0, compare_span[reference]} + 4'd1;
    message_last = count_next == limit_next;
  end

  // chain
  // A holder whose section ends with this PRB goes on in the section linked after it. Every active port of the
  // cell must keep a front, since a port without one is looked up again only through select.
  // When every holder's section ends here, the next tag need not be this one's PRB plus one, since the next
  // sections may start another symbol. The candidate is then the head of the candidate port's next section, read
  // like a selected one, and no holder's head is one PRB behind.
  always_comb begin
    for (int q = 0; q < 4; q++) begin
      chain_follow[q]      = holders[q] && compare_span[q] == 3'd0;
      chain_front[q]       = chain_follow[q] ? compare_next[q] : compare_front[q];
      chain_front_valid[q] = compare_front_valid[q] && (!chain_follow[q] || compare_has_next[q]);
    end
    chain_go   = CHAIN && issue && chain_front_valid[compare_port] && (cell_active & ~chain_front_valid) == 4'd0;
    chain_head = (holders & ~chain_follow) == 4'd0;
  end

  // act
  always_ff @(posedge clk) begin
    if (rst) begin
      consume_valid <= '0;
      issue_valid   <= 1'b0;
      close_request <= '0;
      ev_late       <= 1'b0;
      ev_missing    <= 1'b0;
      slot_wait     <= '0;
      last_valid    <= '0;
      fill_credit   <= '1;
      message_open  <= '0;
      message_idle  <= '0;
    end else begin
      consume_valid <= issue ? holders : (discard ? 4'(1) << compare_port : 4'd0);
      consume_read  <= {4{issue}};
      for (int q = 0; q < 4; q++) begin
        consume_select[q] <= 16'(1) << compare_front[q];
      end
      issue_valid   <= issue;
      ev_late       <= discard && late_now;
      ev_missing    <= issue && needed != 4'd0;

      // After a renewal the next issue also keeps a PRB's spacing from the last, so that with one fill buffer the
      // closed message of the old ID has a cycle to close before the next message lands on it.
      if (issue || eaxc_renew) begin
        slot_wait <= WAIT_WIDTH'(GROUPS - 1);
      end else if (slot_wait != '0) begin
        slot_wait <= slot_wait - WAIT_WIDTH'(1);
      end

      issue_holders   <= holders;
      issue_reference <= reference;
      issue_fill      <= continues ? message_fill[message_slot] : free_fill;
      issue_index     <= compare_index;
      issue_time      <= compare_tag_time;
      issue_prb       <= compare_tag_prb;
      issue_first     <= !continues;
      issue_last      <= message_last;

      for (int i = 0; i < 32; i++) begin
        if (issue && compare_index == 5'(i)) begin
          last_valid[i] <= 1'b1;
          last_time[i]  <= compare_tag_time;
          last_prb[i]   <= compare_tag_prb;
        end
        if (eaxc_renew && eaxc_renew_entry == 5'(i)) begin
          last_valid[i] <= 1'b0;
        end
      end

      for (int f = 0; f < FILLS; f++) begin
        close_request[f] <= 1'b0;
        if (fill_free[f]) begin
          fill_credit[f] <= 1'b1;
        end
        if (issue && !continues && free_fill == 2'(f)) begin
          fill_credit[f] <= 1'b0;
        end
      end

      for (int s = 0; s < FILLS; s++) begin
        if (message_idle[s] != 7'd64) begin
          message_idle[s] <= message_idle[s] + 7'd1;
        end
        if ((close_now && slot == 2'(s)) || (message_open[s] && message_idle[s] == 7'd64)
            || (message_open[s] && eaxc_renew && message_index[s] == eaxc_renew_entry)) begin
          message_open[s]                <= 1'b0;
          close_request[message_fill[s]] <= 1'b1;
          close_count[message_fill[s]]   <= message_count[s];
        end
        if (issue && slot == 2'(s)) begin
          message_idle[s]  <= '0;
          message_open[s]  <= !message_last;
          message_count[s] <= count_next;
          message_limit[s] <= limit_next;
          message_index[s] <= compare_index;
          message_time[s]  <= compare_tag_time;
          message_prb[s]   <= compare_tag_prb;
          if (!continues) begin
            message_fill[s] <= free_fill;
          end
        end
      end
      for (int f = FILLS; f < 4; f++) begin
        close_request[f] <= 1'b0;
        close_count[f]   <= '0;
      end
    end
  end

endmodule
