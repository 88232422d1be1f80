module ul_align
  import thames_pkg::*;
(
  input  logic              clk,
  input  logic              rst,

  input  logic [3:0]        ul_valid,
  input  logic [3:0][1:0]   ul_kind,
  input  logic [3:0][71:0]  ul_data,
  input  logic [3:0]        port_active,
  input  logic [3:0]        port_link,

  input  logic              ul_enable,
  input  logic [15:0]       ul_window,
  input  logic [3:0][3:0]   cell_mask,
  input  logic [3:0]        cell_ul_enable,
  input  logic [31:0]       eaxc_valid,
  input  logic [31:0][15:0] eaxc_id,
  input  logic [31:0][1:0]  eaxc_cell,
  input  logic              eaxc_renew,
  input  logic [4:0]        eaxc_renew_entry,

  output logic [3:0][63:0]  bank_even,
  output logic [3:0][63:0]  bank_odd,
  output logic              issue_valid,
  output logic [3:0]        issue_holders,
  output logic [1:0]        issue_reference,
  output logic [1:0]        issue_fill,
  output logic [4:0]        issue_index,
  output logic [23:0]       issue_time,
  output logic [9:0]        issue_prb,
  output logic              issue_first,
  output logic              issue_last,

  output logic [3:0]        close_request,
  output logic [3:0][3:0]   close_count,
  input  logic [3:0]        fill_free,

  output logic              ev_ul_missing,
  output logic [2:0]        ev_ul_late,
  output logic [2:0]        ev_ul_section_drop,
  output logic [2:0]        ev_ul_fcs_discard
);

  // page stamps are 12 bits, so the window is held below their wrap
  logic [11:0] now;
  logic [11:0] window;
  logic [3:0]  match_active;

  always_ff @(posedge clk) begin
    if (rst) begin
      now          <= '0;
      window       <= 12'd1100;
      match_active <= '0;
    end else begin
      now          <= now + 12'd1;
      window       <= ul_window > 16'd4064 ? 12'd4064 : ul_window[11:0];
      match_active <= port_active;
    end
  end

  // section record lookup, shared by the ports
  logic [3:0]       lookup_request;
  logic [3:0][15:0] lookup_id;
  logic [3:0]       lookup_done;
  logic             lookup_accept;
  logic [4:0]       lookup_index;
  logic             lookup_stale;

  ul_lookup u_lookup (
    .clk            (clk),
    .rst            (rst),
    .request        (lookup_request),
    .request_id     (lookup_id),
    .done           (lookup_done),
    .accept         (lookup_accept),
    .index          (lookup_index),
    .stale          (lookup_stale),
    .ul_enable      (ul_enable),
    .cell_mask      (cell_mask),
    .cell_ul_enable (cell_ul_enable),
    .eaxc_valid     (eaxc_valid),
    .eaxc_id        (eaxc_id),
    .eaxc_renew     (eaxc_renew),
    .eaxc_renew_entry (eaxc_renew_entry),
    .eaxc_cell      (eaxc_cell)
  );

  // ports
  logic [3:0][15:0]       entry_valid;
  logic [3:0][15:0]       entry_first;
  logic [3:0][15:0]       entry_promoting;
  logic [3:0][15:0]       entry_avail;
  logic [3:0][15:0]       entry_ended;
  logic [3:0][15:0][4:0]  entry_index;
  logic [3:0][15:0]       entry_stale;
  logic [3:0][15:0][23:0] entry_time;
  logic [3:0][15:0][9:0]  entry_head_prb;
  logic [3:0][15:0][9:0]  entry_end_prb;
  logic [3:0][15:0][4:0]  entry_head_page;
  logic [3:0][15:0]       entry_more;
  logic [3:0][15:0]       entry_has_next;
  logic [3:0][15:0][3:0]  entry_next;
  logic [3:0][31:0]       page_expired;
  logic [3:0]             consume_valid;
  logic [3:0]             consume_read;
  logic [3:0][15:0]       consume_select;
  logic [3:0]             discard_now;
  logic [3:0]             section_drop;
  logic [3:0]             fcs_discard;

  for (genvar p = 0; p < 4; p++) begin : g_port
    ul_port_store u_store (
      .clk             (clk),
      .rst             (rst),
      .active          (port_active[p]),
      .link            (port_link[p]),
      .ul_valid        (ul_valid[p]),
      .ul_kind         (ul_kind[p]),
      .ul_data         (ul_data[p]),
      .lookup_request  (lookup_request[p]),
      .lookup_id       (lookup_id[p]),
      .lookup_done     (lookup_done[p]),
      .lookup_accept   (lookup_accept),
      .lookup_index    (lookup_index),
      .lookup_stale    (lookup_stale),
      .now             (now),
      .window          (window),
      .eaxc_renew      (eaxc_renew),
      .eaxc_renew_entry (eaxc_renew_entry),
      .entry_valid     (entry_valid[p]),
      .entry_first     (entry_first[p]),
      .entry_promoting (entry_promoting[p]),
      .entry_avail     (entry_avail[p]),
      .entry_ended     (entry_ended[p]),
      .entry_index     (entry_index[p]),
      .entry_stale     (entry_stale[p]),
      .entry_time      (entry_time[p]),
      .entry_head_prb  (entry_head_prb[p]),
      .entry_end_prb   (entry_end_prb[p]),
      .entry_head_page (entry_head_page[p]),
      .entry_more      (entry_more[p]),
      .entry_has_next  (entry_has_next[p]),
      .entry_next      (entry_next[p]),
      .page_expired    (page_expired[p]),
      .consume_valid   (consume_valid[p]),
      .consume_read    (consume_read[p]),
      .consume_select  (consume_select[p]),
      .discard_now     (discard_now[p]),
      .read_even       (bank_even[p]),
      .read_odd        (bank_odd[p]),
      .ev_section_drop (section_drop[p]),
      .ev_fcs_discard  (fcs_discard[p])
    );
  end

  // candidate evaluation
  logic late;

  ul_match u_match (
    .clk             (clk),
    .rst             (rst),
    .port_active     (match_active),
    .cell_mask       (cell_mask),
    .cell_ul_enable  (cell_ul_enable),
    .eaxc_cell       (eaxc_cell),
    .eaxc_renew      (eaxc_renew),
    .eaxc_renew_entry (eaxc_renew_entry),
    .entry_valid     (entry_valid),
    .entry_first     (entry_first),
    .entry_promoting (entry_promoting),
    .entry_avail     (entry_avail),
    .entry_ended     (entry_ended),
    .entry_index     (entry_index),
    .entry_stale     (entry_stale),
    .entry_time      (entry_time),
    .entry_head_prb  (entry_head_prb),
    .entry_end_prb   (entry_end_prb),
    .entry_head_page (entry_head_page),
    .entry_more      (entry_more),
    .entry_has_next  (entry_has_next),
    .entry_next      (entry_next),
    .page_expired    (page_expired),
    .discard_now     (discard_now),
    .consume_valid   (consume_valid),
    .consume_read    (consume_read),
    .consume_select  (consume_select),
    .issue_valid     (issue_valid),
    .issue_holders   (issue_holders),
    .issue_reference (issue_reference),
    .issue_fill      (issue_fill),
    .issue_index     (issue_index),
    .issue_time      (issue_time),
    .issue_prb       (issue_prb),
    .issue_first     (issue_first),
    .issue_last      (issue_last),
    .close_request   (close_request),
    .close_count     (close_count),
    .fill_free       (fill_free),
    .ev_late         (late),
    .ev_missing      (ev_ul_missing)
  );

  // event counts per cycle
  always_comb begin
    ev_ul_late         = {2'd0, late};
    ev_ul_section_drop = '0;
    ev_ul_fcs_discard  = '0;
    for (int p = 0; p < 4; p++) begin
      ev_ul_section_drop = ev_ul_section_drop + {2'd0, section_drop[p]};
      ev_ul_fcs_discard  = ev_ul_fcs_discard + {2'd0, fcs_discard[p]};
    end
  end

endmodule
