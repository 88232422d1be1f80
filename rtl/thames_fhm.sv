module thames_fhm
  import thames_pkg::*;
(
  input  logic         core_clk,
  input  logic         ru_rx_clk0,
  input  logic         ru_rx_clk1,
  input  logic         ru_rx_clk2,
  input  logic         ru_rx_clk3,
  input  logic         ru_tx_clk,
  input  logic         apb_clk,
  input  logic         scan_clk,
  input  logic         core_rst_n,
  input  logic         apb_presetn,

  input  logic [127:0] du_dl_tdata,
  input  logic [15:0]  du_dl_tkeep,
  input  logic         du_dl_tlast,
  input  logic         du_dl_tuser,
  input  logic         du_dl_tvalid,
  output logic         du_dl_tready,

  output logic [127:0] du_ul_tdata,
  output logic [15:0]  du_ul_tkeep,
  output logic         du_ul_tlast,
  output logic         du_ul_tuser,
  output logic         du_ul_tvalid,
  input  logic         du_ul_tready,

  input  logic [65:0]  ru_rx_block0,
  input  logic [65:0]  ru_rx_block1,
  input  logic [65:0]  ru_rx_block2,
  input  logic [65:0]  ru_rx_block3,
  output logic [65:0]  ru_tx_block0,
  output logic [65:0]  ru_tx_block1,
  output logic [65:0]  ru_tx_block2,
  output logic [65:0]  ru_tx_block3,

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [15:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  output logic         apb_irq,

  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // clocks and resets
  logic core_clk_root;
  logic apb_clk_root;
  logic core_rst;
  logic apb_rst;
  logic apb_core_rst;

  clock_mux u_core_clock_mux (
    .func_clk  (core_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (core_clk_root)
  );

  clock_mux u_apb_clock_mux (
    .func_clk  (apb_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (apb_clk_root)
  );

  reset_sync u_core_reset_sync (
    .clk       (core_clk_root),
    .rst_n     (core_rst_n),
    .scan_mode (scan_mode),
    .rst       (core_rst)
  );

  reset_sync u_apb_reset_sync (
    .clk       (apb_clk_root),
    .rst_n     (apb_presetn),
    .scan_mode (scan_mode),
    .rst       (apb_rst)
  );

  reset_sync u_apb_core_reset_sync (
    .clk       (core_clk_root),
    .rst_n     (apb_presetn),
    .scan_mode (scan_mode),
    .rst       (apb_core_rst)
  );

  // the flow inserts and stitches the top's own chains
  assign scan_out[3:0] = 4'd0;

  // registers
  logic                                   dl_enable;
  logic                                   ul_enable;
  logic [15:0]                            ul_window;
  logic [47:0]                            ul_dst_mac;
  logic [47:0]                            ul_src_mac;
  logic [15:0]                            ul_tci;
  logic [CELLS-1:0][PORTS-1:0]            cell_mask;
  logic [CELLS-1:0]                       cell_ul_enable;
  logic [DL_TABLE_ENTRIES-1:0]            eaxc_valid;
  logic [DL_TABLE_ENTRIES-1:0][1:0]       eaxc_cell;
  logic [DL_TABLE_ENTRIES-1:0][15:0]      eaxc_id;
  logic                                   eaxc_renew;
  logic [4:0]                             eaxc_renew_entry;
  logic [PORTS-1:0]                       port_enable;
  logic [PORTS-1:0]                       port_restart;
  logic [PORTS-1:0][47:0]                 port_dst_mac;
  logic [PORTS-1:0][47:0]                 port_src_mac;
  logic [PORTS-1:0][11:0]                 port_vlan_id;

  // port control
  logic [PORTS-1:0]                       port_rst;
  logic [CELLS-1:0][PORTS-1:0]            cell_active;
  logic [PORTS-1:0]                       port_active;
  logic [PORTS-1:0]                       status_link_up;
  logic [PORTS-1:0]                       status_in_reset;
  logic [PORTS-1:0]                       status_rx_alive;
  logic [PORTS-1:0]                       link_change;
  logic [PORTS-1:0]                       link_drop;
  logic [STAMP_WIDTH-1:0]                 cycle_stamp;
  logic [CELLS-1:0]                       latency_start;
  logic [CELLS-1:0][PORTS-1:0]            latency_ports;
  logic [CELLS-1:0][STAMP_WIDTH-1:0]      latency_stamp;
  logic [PORTS-1:0][15:0]                 dl_latency;

  // partition side
  logic [PORTS-1:0][127:0]                dl_data;
  logic [PORTS-1:0][15:0]                 dl_keep;
  logic [PORTS-1:0]                       dl_first;
  logic [PORTS-1:0]                       dl_last;
  logic [PORTS-1:0]                       dl_error;
  logic [PORTS-1:0]                       dl_valid;
  logic [PORTS-1:0]                       dl_credit;
  logic [PORTS-1:0]                       ul_valid;
  logic [PORTS-1:0][1:0]                  ul_kind;
  logic [PORTS-1:0][71:0]                 ul_data;
  logic [PORTS-1:0]                       link_up;
  logic [PORTS-1:0]                       rx_alive;
  logic [PORTS-1:0]                       stat_rx_frame;
  logic [PORTS-1:0]                       stat_rx_fcs_error;
  logic [PORTS-1:0]                       stat_rx_block_error;
  logic [PORTS-1:0]                       stat_rx_format_drop;
  logic [PORTS-1:0]                       stat_tx_frame;
  logic [PORTS-1:0]                       stat_tx_flagged;
  logic [PORTS-1:0]                       stat_tx_sof;

  // downlink
  // First-page stamps keep 9 bits. A stamp is written at most 258 cycles old, because the classifier
  // holds an older one at 256, and the scan reaches each of the 64 entries within 64 cycles. An entry
  // whose old bit is clear is therefore at most 322 cycles old, so its 9-bit age is exact.
  localparam int PAGE_STAMP_WIDTH = 9;

  logic                                   in_valid;
  logic [127:0]                           in_data;
  logic [15:0]                            in_keep;
  logic                                   in_last;
  logic                                   in_user;
  logic                                   in_first;
  logic [DL_INDEX_WIDTH-1:0]              in_index;
  logic [DL_BANKS-1:0]                    in_bank;
  logic [STAMP_WIDTH-1:0]                 in_stamp;
  logic                                   lookup_valid;
  logic                                   lookup_format_ok;
  logic                                   lookup_hit;
  logic [1:0]                             lookup_cell;
  logic [DL_PAGE_WIDTH:0]                 lookup_extra_pages;
  logic [DL_INDEX_WIDTH-1:0]              lookup_last_index;
  logic [3:0]                             lookup_last_byte;
  logic [STAMP_WIDTH-1:0]                 lookup_stamp;
  logic                                   admit_valid;
  logic [1:0]                             admit_cell;
  logic [DL_PAGE_WIDTH-1:0]               admit_page;
  logic [STAMP_WIDTH-1:0]                 admit_stamp;
  logic                                   admit_end_valid;
  logic [3:0]                             admit_end_offset;
  logic [3:0]                             admit_end_byte;
  logic [CELLS-1:0]                       entry_request;
  logic [CELLS-1:0]                       entry_grant;
  logic                                   entry_link_valid;
  logic [DL_PAGE_WIDTH-1:0]               entry_link;
  logic                                   entry_end_valid;
  logic [3:0]                             entry_end_offset;
  logic [3:0]                             entry_end_byte;
  logic                                   entry_end_flagged;
  logic [PAGE_STAMP_WIDTH-1:0]            entry_stamp;
  logic                                   entry_old;
  logic                                   table_link_write;
  logic [DL_PAGE_WIDTH-1:0]               table_link_from;
  logic [DL_PAGE_WIDTH-1:0]               table_link_to;
  logic                                   table_end_write;
  logic [DL_PAGE_WIDTH-1:0]               table_end_page;
  logic [3:0]                             table_end_offset;
  logic [3:0]                             table_end_byte;
  logic                                   table_end_flagged;
  logic [DL_PAGE_WIDTH-1:0]               write_page;
  logic [4:0]                             write_count;
  logic [CELLS-1:0]                       reader_idle;
  logic [CELLS-1:0]                       read_request;
  logic [CELLS-1:0][DL_PAGE_WIDTH-1:0]    read_page;
  logic [CELLS-1:0][3:0]                  read_offset;
  logic [CELLS-1:0][PORTS-1:0]            read_ports;
  logic [CELLS-1:0]                       read_first;
  logic [CELLS-1:0]                       read_last;
  logic [CELLS-1:0]                       read_error;
  logic [CELLS-1:0][3:0]                  read_last_byte;
  logic [CELLS-1:0]                       read_grant;
  logic [CELLS-1:0]                       return_valid;
  logic [CELLS-1:0][DL_PAGE_WIDTH-1:0]    return_page;
  logic [PORTS-1:0]                       credit_ok;
  logic [PORTS-1:0]                       credit_full;
  logic [CELLS-1:0][PORTS-1:0]            port_hold;
  logic [DL_BANKS-1:0][127:0]             bank_data;
  logic [DL_BANKS-1:0][PORTS-1:0]         bank_ports;
  logic [DL_BANKS-1:0][15:0]              bank_keep;
  logic [DL_BANKS-1:0]                    bank_first;
  logic [DL_BANKS-1:0]                    bank_last;
  logic [DL_BANKS-1:0]                    bank_error;
  logic                                   ev_dl_frame;
  logic                                   ev_dl_drop_format;
  logic                                   ev_dl_drop_unknown;
  logic                                   ev_dl_drop_full;
  logic                                   ev_dl_flagged;

  // uplink
  logic [PORTS-1:0][63:0]                 bank_even;
  logic [PORTS-1:0][63:0]                 bank_odd;
  logic                                   issue_valid;
  logic [PORTS-1:0]                       issue_holders;
  logic [1:0]                             issue_reference;
  logic [1:0]                             issue_fill;
  logic [4:0]                             issue_index;
  logic [23:0]                            issue_time;
  logic [9:0]                             issue_prb;
  logic                                   issue_first;
  logic                                   issue_last;
  logic [CELLS-1:0]                       close_request;
  logic [CELLS-1:0][3:0]                  close_count;
  logic [CELLS-1:0]                       fill_free;
  logic                                   prb_valid;
  logic [$clog2(UL_PRB_COMPONENTS)-1:0]   prb_group;
  logic                                   prb_group_last;
  logic [COMBINER_LANES-1:0][8:0]         prb_mantissa;
  logic [3:0]                             prb_exponent;
  logic [11:0]                            prb_section;
  logic [1:0]                             prb_fill;
  logic [4:0]                             prb_index;
  logic                                   prb_stale;
  logic [23:0]                            prb_time;
  logic [9:0]                             prb_number;
  logic                                   prb_first;
  logic                                   prb_last;
  logic                                   ev_ul_message;
  logic                                   ev_ul_missing;
  logic [2:0]                             ev_ul_late;
  logic [2:0]                             ev_ul_section_drop;
  logic [2:0]                             ev_ul_fcs_discard;

  du_ingress u_du_ingress (
    .core_clk     (core_clk_root),
    .core_rst     (core_rst),
    .du_dl_tdata  (du_dl_tdata),
    .du_dl_tkeep  (du_dl_tkeep),
    .du_dl_tlast  (du_dl_tlast),
    .du_dl_tuser  (du_dl_tuser),
    .du_dl_tvalid (du_dl_tvalid),
    .du_dl_tready (du_dl_tready),
    .cycle_stamp  (cycle_stamp),
    .in_valid     (in_valid),
    .in_data      (in_data),
    .in_keep      (in_keep),
    .in_last      (in_last),
    .in_user      (in_user),
    .in_first     (in_first),
    .in_index     (in_index),
    .in_bank      (in_bank),
    .in_stamp     (in_stamp)
  );

  dl_classifier u_dl_classifier (
    .core_clk           (core_clk_root),
    .core_rst           (core_rst),
    .in_valid           (in_valid),
    .in_data            (in_data),
    .in_keep            (in_keep),
    .in_last            (in_last),
    .in_first           (in_first),
    .in_index           (in_index),
    .in_stamp           (in_stamp),
    .cycle_stamp        (cycle_stamp),
    .dl_enable          (dl_enable),
    .eaxc_valid         (eaxc_valid),
    .eaxc_id            (eaxc_id),
    .eaxc_cell          (eaxc_cell),
    .lookup_valid       (lookup_valid),
    .lookup_format_ok   (lookup_format_ok),
    .lookup_hit         (lookup_hit),
    .lookup_cell        (lookup_cell),
    .lookup_extra_pages (lookup_extra_pages),
    .lookup_last_index  (lookup_last_index),
    .lookup_last_byte   (lookup_last_byte),
    .lookup_stamp       (lookup_stamp)
  );

  dl_buffer #(
    .PAGE_STAMP_WIDTH (PAGE_STAMP_WIDTH)
  ) u_dl_buffer (
    .core_clk           (core_clk_root),
    .core_rst           (core_rst),
    .port_rst           (port_rst),
    .in_valid           (in_valid),
    .in_data            (in_data),
    .in_keep            (in_keep),
    .in_last            (in_last),
    .in_user            (in_user),
    .in_first           (in_first),
    .in_index           (in_index),
    .in_bank            (in_bank),
    .lookup_valid       (lookup_valid),
    .lookup_format_ok   (lookup_format_ok),
    .lookup_hit         (lookup_hit),
    .lookup_cell        (lookup_cell),
    .lookup_extra_pages (lookup_extra_pages),
    .lookup_last_index  (lookup_last_index),
    .lookup_last_byte   (lookup_last_byte),
    .lookup_stamp       (lookup_stamp),
    .cycle_stamp        (cycle_stamp),
    .cell_mask          (cell_mask),
    .admit_valid        (admit_valid),
    .admit_cell         (admit_cell),
    .admit_page         (admit_page),
    .admit_stamp        (admit_stamp),
    .admit_end_valid    (admit_end_valid),
    .admit_end_offset   (admit_end_offset),
    .admit_end_byte     (admit_end_byte),
    .write_page         (write_page),
    .write_count        (write_count),
    .reader_idle        (reader_idle),
    .read_request       (read_request),
    .read_page          (read_page),
    .read_offset        (read_offset),
    .read_ports         (read_ports),
    .read_first         (read_first),
    .read_last          (read_last),
    .read_error         (read_error),
    .read_last_byte     (read_last_byte),
    .read_grant         (read_grant),
    .return_valid       (return_valid),
    .return_page        (return_page),
    .entry_request      (entry_request),
    .entry_grant        (entry_grant),
    .entry_link_valid   (entry_link_valid),
    .entry_link         (entry_link),
    .entry_end_valid    (entry_end_valid),
    .entry_end_offset   (entry_end_offset),
    .entry_end_byte     (entry_end_byte),
    .entry_end_flagged  (entry_end_flagged),
    .entry_stamp        (entry_stamp),
    .entry_old          (entry_old),
    .table_link_write   (table_link_write),
    .table_link_from    (table_link_from),
    .table_link_to      (table_link_to),
    .table_end_write    (table_end_write),
    .table_end_page     (table_end_page),
    .table_end_offset   (table_end_offset),
    .table_end_byte     (table_end_byte),
    .table_end_flagged  (table_end_flagged),
    .dl_credit          (dl_credit),
    .credit_ok          (credit_ok),
    .credit_full        (credit_full),
    .bank_data          (bank_data),
    .bank_ports         (bank_ports),
    .bank_keep          (bank_keep),
    .bank_first         (bank_first),
    .bank_last          (bank_last),
    .bank_error         (bank_error),
    .ev_dl_frame        (ev_dl_frame),
    .ev_dl_drop_format  (ev_dl_drop_format),
    .ev_dl_drop_unknown (ev_dl_drop_unknown),
    .ev_dl_drop_full    (ev_dl_drop_full),
    .ev_dl_flagged      (ev_dl_flagged)
  );

  dl_reader #(
    .CELL             (0),
    .PAGE_STAMP_WIDTH (PAGE_STAMP_WIDTH)
  ) u_dl_reader0 (
    .core_clk          (core_clk_root),
    .core_rst          (core_rst),
    .cell_mask         (cell_mask[0]),
    .cell_active       (cell_active[0]),
    .port_active       (port_active),
    .credit_ok         (credit_ok),
    .credit_full       (credit_full),
    .hold_all          (port_hold),
    .hold              (port_hold[0]),
    .admit_valid       (admit_valid),
    .admit_cell        (admit_cell),
    .admit_page        (admit_page),
    .admit_stamp       (admit_stamp),
    .cycle_stamp       (cycle_stamp),
    .admit_end_valid   (admit_end_valid),
    .admit_end_offset  (admit_end_offset),
    .admit_end_byte    (admit_end_byte),
    .write_page        (write_page),
    .write_count       (write_count),
    .entry_request     (entry_request[0]),
    .entry_grant       (entry_grant[0]),
    .entry_link_valid  (entry_link_valid),
    .entry_link        (entry_link),
    .entry_end_valid   (entry_end_valid),
    .entry_end_offset  (entry_end_offset),
    .entry_end_byte    (entry_end_byte),
    .entry_end_flagged (entry_end_flagged),
    .entry_stamp       (entry_stamp),
    .entry_old         (entry_old),
    .table_link_write  (table_link_write),
    .table_link_from   (table_link_from),
    .table_link_to     (table_link_to),
    .table_end_write   (table_end_write),
    .table_end_page    (table_end_page),
    .table_end_offset  (table_end_offset),
    .table_end_byte    (table_end_byte),
    .table_end_flagged (table_end_flagged),
    .reader_idle       (reader_idle[0]),
    .read_request      (read_request[0]),
    .read_page         (read_page[0]),
    .read_offset       (read_offset[0]),
    .read_ports        (read_ports[0]),
    .read_first        (read_first[0]),
    .read_last         (read_last[0]),
    .read_error        (read_error[0]),
    .read_last_byte    (read_last_byte[0]),
    .read_grant        (read_grant[0]),
    .return_valid      (return_valid[0]),
    .return_page       (return_page[0]),
    .latency_start     (latency_start[0]),
    .latency_ports     (latency_ports[0]),
    .latency_stamp     (latency_stamp[0])
  );

  dl_reader #(
    .CELL             (1),
    .PAGE_STAMP_WIDTH (PAGE_STAMP_WIDTH)
  ) u_dl_reader1 (
    .core_clk          (core_clk_root),
    .core_rst          (core_rst),
    .cell_mask         (cell_mask[1]),
    .cell_active       (cell_active[1]),
    .port_active       (port_active),
    .credit_ok         (credit_ok),
    .credit_full       (credit_full),
    .hold_all          (port_hold),
    .hold              (port_hold[1]),
    .admit_valid       (admit_valid),
    .admit_cell        (admit_cell),
    .admit_page        (admit_page),
    .admit_stamp       (admit_stamp),
    .cycle_stamp       (cycle_stamp),
    .admit_end_valid   (admit_end_valid),
    .admit_end_offset  (admit_end_offset),
    .admit_end_byte    (admit_end_byte),
    .write_page        (write_page),
    .write_count       (write_count),
    .entry_request     (entry_request[1]),
    .entry_grant       (entry_grant[1]),
    .entry_link_valid  (entry_link_valid),
    .entry_link        (entry_link),
    .entry_end_valid   (entry_end_valid),
    .entry_end_offset  (entry_end_offset),
    .entry_end_byte    (entry_end_byte),
    .entry_end_flagged (entry_end_flagged),
    .entry_stamp       (entry_stamp),
    .entry_old         (entry_old),
    .table_link_write  (table_link_write),
    .table_link_from   (table_link_from),
    .table_link_to     (table_link_to),
    .table_end_write   (table_end_write),
    .table_end_page    (table_end_page),
    .table_end_offset  (table_end_offset),
    .table_end_byte    (table_end_byte),
    .table_end_flagged (table_end_flagged),
    .reader_idle       (reader_idle[1]),
    .read_request      (read_request[1]),
    .read_page         (read_page[1]),
    .read_offset       (read_offset[1]),
    .read_ports        (read_ports[1]),
    .read_first        (read_first[1]),
    .read_last         (read_last[1]),
    .read_error        (read_error[1]),
    .read_last_byte    (read_last_byte[1]),
    .read_grant        (read_grant[1]),
    .return_valid      (return_valid[1]),
    .return_page       (return_page[1]),
    .latency_start     (latency_start[1]),
    .latency_ports     (latency_ports[1]),
    .latency_stamp     (latency_stamp[1])
  );

  dl_reader #(
    .CELL             (2),
    .PAGE_STAMP_WIDTH (PAGE_STAMP_WIDTH)
  ) u_dl_reader2 (
    .core_clk          (core_clk_root),
    .core_rst          (core_rst),
    .cell_mask         (cell_mask[2]),
    .cell_active       (cell_active[2]),
    .port_active       (port_active),
    .credit_ok         (credit_ok),
    .credit_full       (credit_full),
    .hold_all          (port_hold),
    .hold              (port_hold[2]),
    .admit_valid       (admit_valid),
    .admit_cell        (admit_cell),
    .admit_page        (admit_page),
    .admit_stamp       (admit_stamp),
    .cycle_stamp       (cycle_stamp),
    .admit_end_valid   (admit_end_valid),
    .admit_end_offset  (admit_end_offset),
    .admit_end_byte    (admit_end_byte),
    .write_page        (write_page),
    .write_count       (write_count),
    .entry_request     (entry_request[2]),
    .entry_grant       (entry_grant[2]),
    .entry_link_valid  (entry_link_valid),
    .entry_link        (entry_link),
    .entry_end_valid   (entry_end_valid),
    .entry_end_offset  (entry_end_offset),
    .entry_end_byte    (entry_end_byte),
    .entry_end_flagged (entry_end_flagged),
    .entry_stamp       (entry_stamp),
    .entry_old         (entry_old),
    .table_link_write  (table_link_write),
    .table_link_from   (table_link_from),
    .table_link_to     (table_link_to),
    .table_end_write   (table_end_write),
    .table_end_page    (table_end_page),
    .table_end_offset  (table_end_offset),
    .table_end_byte    (table_end_byte),
    .table_end_flagged (table_end_flagged),
    .reader_idle       (reader_idle[2]),
    .read_request      (read_request[2]),
    .read_page         (read_page[2]),
    .read_offset       (read_offset[2]),
    .read_ports        (read_ports[2]),
    .read_first        (read_first[2]),
    .read_last         (read_last[2]),
    .read_error        (read_error[2]),
    .read_last_byte    (read_last_byte[2]),
    .read_grant        (read_grant[2]),
    .return_valid      (return_valid[2]),
    .return_page       (return_page[2]),
    .latency_start     (latency_start[2]),
    .latency_ports     (latency_ports[2]),
    .latency_stamp     (latency_stamp[2])
  );

  dl_reader #(
    .CELL             (3),
    .PAGE_STAMP_WIDTH (PAGE_STAMP_WIDTH)
  ) u_dl_reader3 (
    .core_clk          (core_clk_root),
    .core_rst          (core_rst),
    .cell_mask         (cell_mask[3]),
    .cell_active       (cell_active[3]),
    .port_active       (port_active),
    .credit_ok         (credit_ok),
    .credit_full       (credit_full),
    .hold_all          (port_hold),
    .hold              (port_hold[3]),
    .admit_valid       (admit_valid),
    .admit_cell        (admit_cell),
    .admit_page        (admit_page),
    .admit_stamp       (admit_stamp),
    .cycle_stamp       (cycle_stamp),
    .admit_end_valid   (admit_end_valid),
    .admit_end_offset  (admit_end_offset),
    .admit_end_byte    (admit_end_byte),
    .write_page        (write_page),
    .write_count       (write_count),
    .entry_request     (entry_request[3]),
    .entry_grant       (entry_grant[3]),
    .entry_link_valid  (entry_link_valid),
    .entry_link        (entry_link),
    .entry_end_valid   (entry_end_valid),
    .entry_end_offset  (entry_end_offset),
    .entry_end_byte    (entry_end_byte),
    .entry_end_flagged (entry_end_flagged),
    .entry_stamp       (entry_stamp),
    .entry_old         (entry_old),
    .table_link_write  (table_link_write),
    .table_link_from   (table_link_from),
    .table_link_to     (table_link_to),
    .table_end_write   (table_end_write),
    .table_end_page    (table_end_page),
    .table_end_offset  (table_end_offset),
    .table_end_byte    (table_end_byte),
    .table_end_flagged (table_end_flagged),
    .reader_idle       (reader_idle[3]),
    .read_request      (read_request[3]),
    .read_page         (read_page[3]),
    .read_offset       (read_offset[3]),
    .read_ports        (read_ports[3]),
    .read_first        (read_first[3]),
    .read_last         (read_last[3]),
    .read_error        (read_error[3]),
    .read_last_byte    (read_last_byte[3]),
    .read_grant        (read_grant[3]),
    .return_valid      (return_valid[3]),
    .return_page       (return_page[3]),
    .latency_start     (latency_start[3]),
    .latency_ports     (latency_ports[3]),
    .latency_stamp     (latency_stamp[3])
  );

  dl_crossbar u_dl_crossbar (
    .bank_data  (bank_data),
    .bank_ports (bank_ports),
    .bank_keep  (bank_keep),
    .bank_first (bank_first),
    .bank_last  (bank_last),
    .bank_error (bank_error),
    .dl_data    (dl_data),
    .dl_keep    (dl_keep),
    .dl_first   (dl_first),
    .dl_last    (dl_last),
    .dl_error   (dl_error),
    .dl_valid   (dl_valid)
  );

  ul_align u_ul_align (
    .clk                (core_clk_root),
    .rst                (core_rst),
    .ul_valid           (ul_valid),
    .ul_kind            (ul_kind),
    .ul_data            (ul_data),
    .port_active        (port_active),
    .port_link          (status_link_up),
    .ul_enable          (ul_enable),
    .ul_window          (ul_window),
    .cell_mask          (cell_mask),
    .cell_ul_enable     (cell_ul_enable),
    .eaxc_valid         (eaxc_valid),
    .eaxc_id            (eaxc_id),
    .eaxc_cell          (eaxc_cell),
    .eaxc_renew         (eaxc_renew),
    .eaxc_renew_entry   (eaxc_renew_entry),
    .bank_even          (bank_even),
    .bank_odd           (bank_odd),
    .issue_valid        (issue_valid),
    .issue_holders      (issue_holders),
    .issue_reference    (issue_reference),
    .issue_fill         (issue_fill),
    .issue_index        (issue_index),
    .issue_time         (issue_time),
    .issue_prb          (issue_prb),
    .issue_first        (issue_first),
    .issue_last         (issue_last),
    .close_request      (close_request),
    .close_count        (close_count),
    .fill_free          (fill_free),
    .ev_ul_missing      (ev_ul_missing),
    .ev_ul_late         (ev_ul_late),
    .ev_ul_section_drop (ev_ul_section_drop),
    .ev_ul_fcs_discard  (ev_ul_fcs_discard)
  );

  ul_combiner u_ul_combiner (
    .clk             (core_clk_root),
    .rst             (core_rst),
    .bank_even       (bank_even),
    .bank_odd        (bank_odd),
    .issue_valid     (issue_valid),
    .issue_holders   (issue_holders),
    .issue_reference (issue_reference),
    .issue_fill      (issue_fill),
    .issue_index     (issue_index),
    .issue_time      (issue_time),
    .issue_prb       (issue_prb),
    .issue_first     (issue_first),
    .issue_last      (issue_last),
    .prb_valid       (prb_valid),
    .prb_group       (prb_group),
    .prb_group_last  (prb_group_last),
    .prb_mantissa    (prb_mantissa),
    .prb_exponent    (prb_exponent),
    .prb_section     (prb_section),
    .prb_fill        (prb_fill),
    .prb_index       (prb_index),
    .prb_stale       (prb_stale),
    .prb_time        (prb_time),
    .prb_number      (prb_number),
    .prb_first       (prb_first),
    .prb_last        (prb_last),
    .eaxc_renew      (eaxc_renew),
    .eaxc_renew_entry (eaxc_renew_entry)
  );

  ul_framer u_ul_framer (
    .clk            (core_clk_root),
    .rst            (core_rst),
    .prb_valid      (prb_valid),
    .prb_group      (prb_group),
    .prb_group_last (prb_group_last),
    .prb_mantissa   (prb_mantissa),
    .prb_exponent   (prb_exponent),
    .prb_section    (prb_section),
    .prb_fill       (prb_fill),
    .prb_index      (prb_index),
    .prb_stale      (prb_stale),
    .prb_time       (prb_time),
    .prb_number     (prb_number),
    .prb_first      (prb_first),
    .prb_last       (prb_last),
    .close_request  (close_request),
    .close_count    (close_count),
    .fill_free      (fill_free),
    .ul_dst_mac     (ul_dst_mac),
    .ul_src_mac     (ul_src_mac),
    .ul_tci         (ul_tci),
    .eaxc_id        (eaxc_id),
    .eaxc_renew     (eaxc_renew),
    .eaxc_renew_entry (eaxc_renew_entry),
    .du_ul_tdata    (du_ul_tdata),
    .du_ul_tkeep    (du_ul_tkeep),
    .du_ul_tlast    (du_ul_tlast),
    .du_ul_tuser    (du_ul_tuser),
    .du_ul_tvalid   (du_ul_tvalid),
    .du_ul_tready   (du_ul_tready),
    .ev_ul_message  (ev_ul_message)
  );


  port_ctrl u_port_ctrl (
    .core_clk        (core_clk_root),
    .core_rst        (core_rst),
    .link_up         (link_up),
    .rx_alive        (rx_alive),
    .stat_tx_sof     (stat_tx_sof),
    .port_rst        (port_rst),
    .port_enable     (port_enable),
    .port_restart    (port_restart),
    .cell_mask       (cell_mask),
    .cell_active     (cell_active),
    .port_active     (port_active),
    .status_link_up  (status_link_up),
    .status_in_reset (status_in_reset),
    .status_rx_alive (status_rx_alive),
    .link_change     (link_change),
    .link_drop       (link_drop),
    .cycle_stamp     (cycle_stamp),
    .latency_start   (latency_start),
    .latency_ports   (latency_ports),
    .latency_stamp   (latency_stamp),
    .dl_latency      (dl_latency)
  );

  apb_regs #(
    .COMBINER_LANES (COMBINER_LANES)
  ) u_apb_regs (
    .apb_clk            (apb_clk_root),
    .apb_rst            (apb_rst),
    .apb_psel           (apb_psel),
    .apb_penable        (apb_penable),
    .apb_pwrite         (apb_pwrite),
    .apb_paddr          (apb_paddr),
    .apb_pwdata         (apb_pwdata),
    .apb_prdata         (apb_prdata),
    .apb_pready         (apb_pready),
    .apb_pslverr        (apb_pslverr),
    .apb_irq            (apb_irq),
    .core_clk           (core_clk_root),
    .core_rst           (core_rst),
    .apb_core_rst       (apb_core_rst),
    .dl_enable          (dl_enable),
    .ul_enable          (ul_enable),
    .ul_window          (ul_window),
    .ul_dst_mac         (ul_dst_mac),
    .ul_src_mac         (ul_src_mac),
    .ul_tci             (ul_tci),
    .cell_mask          (cell_mask),
    .cell_ul_enable     (cell_ul_enable),
    .eaxc_valid         (eaxc_valid),
    .eaxc_cell          (eaxc_cell),
    .eaxc_id            (eaxc_id),
    .eaxc_renew         (eaxc_renew),
    .eaxc_renew_entry   (eaxc_renew_entry),
    .port_enable        (port_enable),
    .port_restart       (port_restart),
    .port_dst_mac       (port_dst_mac),
    .port_src_mac       (port_src_mac),
    .port_vlan_id       (port_vlan_id),
    .port_link_up       (status_link_up),
    .port_in_reset      (status_in_reset),
    .port_rx_alive      (status_rx_alive),
    .port_dl_latency    (dl_latency),
    .port_link_change   (link_change),
    .ev_dl_frame        (ev_dl_frame),
    .ev_dl_drop_format  (ev_dl_drop_format),
    .ev_dl_drop_unknown (ev_dl_drop_unknown),
    .ev_dl_drop_full    (ev_dl_drop_full),
    .ev_dl_flagged      (ev_dl_flagged),
    .ev_ul_message      (ev_ul_message),
    .ev_ul_missing      (ev_ul_missing),
    .ev_ul_late         (ev_ul_late),
    .ev_ul_section_drop (ev_ul_section_drop),
    .ev_ul_fcs_discard  (ev_ul_fcs_discard),
    .ev_rx_frame        (stat_rx_frame),
    .ev_rx_fcs_error    (stat_rx_fcs_error),
    .ev_rx_block_error  (stat_rx_block_error),
    .ev_rx_format_drop  (stat_rx_format_drop),
    .ev_tx_frame        (stat_tx_frame),
    .ev_tx_flagged      (stat_tx_flagged),
    .ev_link_drop       (link_drop)
  );

  // partitions
  ru_port u_port0 (
    .core_clk            (core_clk),
    .scan_clk            (scan_clk),
    .scan_mode           (scan_mode),
    .scan_en             (scan_en),
    .scan_in             (scan_in[6:4]),
    .scan_out            (scan_out[6:4]),
    .port_rst            (port_rst[0]),
    .dl_data             (dl_data[0]),
    .dl_keep             (dl_keep[0]),
    .dl_first            (dl_first[0]),
    .dl_last             (dl_last[0]),
    .dl_error            (dl_error[0]),
    .dl_valid            (dl_valid[0]),
    .dl_credit           (dl_credit[0]),
    .ul_valid            (ul_valid[0]),
    .ul_kind             (ul_kind[0]),
    .ul_data             (ul_data[0]),
    .cfg_dst_mac         (port_dst_mac[0]),
    .cfg_src_mac         (port_src_mac[0]),
    .cfg_vlan_id         (port_vlan_id[0]),
    .link_up             (link_up[0]),
    .rx_alive            (rx_alive[0]),
    .stat_rx_frame       (stat_rx_frame[0]),
    .stat_rx_fcs_error   (stat_rx_fcs_error[0]),
    .stat_rx_block_error (stat_rx_block_error[0]),
    .stat_rx_format_drop (stat_rx_format_drop[0]),
    .stat_tx_frame       (stat_tx_frame[0]),
    .stat_tx_flagged     (stat_tx_flagged[0]),
    .stat_tx_sof         (stat_tx_sof[0]),
    .ru_rx_clk           (ru_rx_clk0),
    .ru_rx_block         (ru_rx_block0),
    .ru_tx_clk           (ru_tx_clk),
    .ru_tx_block         (ru_tx_block0)
  );

  ru_port u_port1 (
    .core_clk            (core_clk),
    .scan_clk            (scan_clk),
    .scan_mode           (scan_mode),
    .scan_en             (scan_en),
    .scan_in             (scan_in[9:7]),
    .scan_out            (scan_out[9:7]),
    .port_rst            (port_rst[1]),
    .dl_data             (dl_data[1]),
    .dl_keep             (dl_keep[1]),
    .dl_first            (dl_first[1]),
    .dl_last             (dl_last[1]),
    .dl_error            (dl_error[1]),
    .dl_valid            (dl_valid[1]),
    .dl_credit           (dl_credit[1]),
    .ul_valid            (ul_valid[1]),
    .ul_kind             (ul_kind[1]),
    .ul_data             (ul_data[1]),
    .cfg_dst_mac         (port_dst_mac[1]),
    .cfg_src_mac         (port_src_mac[1]),
    .cfg_vlan_id         (port_vlan_id[1]),
    .link_up             (link_up[1]),
    .rx_alive            (rx_alive[1]),
    .stat_rx_frame       (stat_rx_frame[1]),
    .stat_rx_fcs_error   (stat_rx_fcs_error[1]),
    .stat_rx_block_error (stat_rx_block_error[1]),
    .stat_rx_format_drop (stat_rx_format_drop[1]),
    .stat_tx_frame       (stat_tx_frame[1]),
    .stat_tx_flagged     (stat_tx_flagged[1]),
    .stat_tx_sof         (stat_tx_sof[1]),
    .ru_rx_clk           (ru_rx_clk1),
    .ru_rx_block         (ru_rx_block1),
    .ru_tx_clk           (ru_tx_clk),
    .ru_tx_block         (ru_tx_block1)
  );

  ru_port u_port2 (
    .core_clk            (core_clk),
    .scan_clk            (scan_clk),
    .scan_mode           (scan_mode),
    .scan_en             (scan_en),
    .scan_in             (scan_in[12:10]),
    .scan_out            (scan_out[12:10]),
    .port_rst            (port_rst[2]),
    .dl_data             (dl_data[2]),
    .dl_keep             (dl_keep[2]),
    .dl_first            (dl_first[2]),
    .dl_last             (dl_last[2]),
    .dl_error            (dl_error[2]),
    .dl_valid            (dl_valid[2]),
    .dl_credit           (dl_credit[2]),
    .ul_valid            (ul_valid[2]),
    .ul_kind             (ul_kind[2]),
    .ul_data             (ul_data[2]),
    .cfg_dst_mac         (port_dst_mac[2]),
    .cfg_src_mac         (port_src_mac[2]),
    .cfg_vlan_id         (port_vlan_id[2]),
    .link_up             (link_up[2]),
    .rx_alive            (rx_alive[2]),
    .stat_rx_frame       (stat_rx_frame[2]),
    .stat_rx_fcs_error   (stat_rx_fcs_error[2]),
    .stat_rx_block_error (stat_rx_block_error[2]),
    .stat_rx_format_drop (stat_rx_format_drop[2]),
    .stat_tx_frame       (stat_tx_frame[2]),
    .stat_tx_flagged     (stat_tx_flagged[2]),
    .stat_tx_sof         (stat_tx_sof[2]),
    .ru_rx_clk           (ru_rx_clk2),
    .ru_rx_block         (ru_rx_block2),
    .ru_tx_clk           (ru_tx_clk),
    .ru_tx_block         (ru_tx_block2)
  );

  ru_port u_port3 (
    .core_clk            (core_clk),
    .scan_clk            (scan_clk),
    .scan_mode           (scan_mode),
    .scan_en             (scan_en),
    .scan_in             (scan_in[15:13]),
    .scan_out            (scan_out[15:13]),
    .port_rst            (port_rst[3]),
    .dl_data             (dl_data[3]),
    .dl_keep             (dl_keep[3]),
    .dl_first            (dl_first[3]),
    .dl_last             (dl_last[3]),
    .dl_error            (dl_error[3]),
    .dl_valid            (dl_valid[3]),
    .dl_credit           (dl_credit[3]),
    .ul_valid            (ul_valid[3]),
    .ul_kind             (ul_kind[3]),
    .ul_data             (ul_data[3]),
    .cfg_dst_mac         (port_dst_mac[3]),
    .cfg_src_mac         (port_src_mac[3]),
    .cfg_vlan_id         (port_vlan_id[3]),
    .link_up             (link_up[3]),
    .rx_alive            (rx_alive[3]),
    .stat_rx_frame       (stat_rx_frame[3]),
    .stat_rx_fcs_error   (stat_rx_fcs_error[3]),
    .stat_rx_block_error (stat_rx_block_error[3]),
    .stat_rx_format_drop (stat_rx_format_drop[3]),
    .stat_tx_frame       (stat_tx_frame[3]),
    .stat_tx_flagged     (stat_tx_flagged[3]),
    .stat_tx_sof         (stat_tx_sof[3]),
    .ru_rx_clk           (ru_rx_clk3),
    .ru_rx_block         (ru_rx_block3),
    .ru_tx_clk           (ru_tx_clk),
    .ru_tx_block         (ru_tx_block3)
  );

endmodule
