module apb_regs #(
  parameter int COMBINER_LANES = 6
) (
  input  logic              apb_clk,
  input  logic              apb_rst,
  input  logic              apb_psel,
  input  logic              apb_penable,
  input  logic              apb_pwrite,
  input  logic [15:0]       apb_paddr,
  input  logic [31:0]       apb_pwdata,
  output logic [31:0]       apb_prdata,
  output logic              apb_pready,
  output logic              apb_pslverr,
  output logic              apb_irq,

  input  logic              core_clk,
  input  logic              core_rst,
  input  logic              apb_core_rst,

  output logic              dl_enable,
  output logic              ul_enable,
  output logic [15:0]       ul_window,
  output logic [47:0]       ul_dst_mac,
  output logic [47:0]       ul_src_mac,
  output logic [15:0]       ul_tci,
  output logic [3:0][3:0]   cell_mask,
  output logic [3:0]        cell_ul_enable,
  output logic [31:0]       eaxc_valid,
  output logic [31:0][1:0]  eaxc_cell,
  output logic [31:0][15:0] eaxc_id,
  output logic              eaxc_renew,
  output logic [4:0]        eaxc_renew_entry,
  output logic [3:0]        port_enable,
  output logic [3:0]        port_restart,
  output logic [3:0][47:0]  port_dst_mac,
  output logic [3:0][47:0]  port_src_mac,
  output logic [3:0][11:0]  port_vlan_id,

  input  logic [3:0]        port_link_up,
  input  logic [3:0]        port_in_reset,
  input  logic [3:0]        port_rx_alive,
  input  logic [3:0][15:0]  port_dl_latency,
  input  logic [3:0]        port_link_change,

  input  logic              ev_dl_frame,
  input  logic              ev_dl_drop_format,
  input  logic              ev_dl_drop_unknown,
  input  logic              ev_dl_drop_full,
  input  logic              ev_dl_flagged,
  input  logic              ev_ul_message,
  input  logic              ev_ul_missing,
  input  logic [2:0]        ev_ul_late,
  input  logic [2:0]        ev_ul_section_drop,
  input  logic [2:0]        ev_ul_fcs_discard,
  input  logic [3:0]        ev_rx_frame,
  input  logic [3:0]        ev_rx_fcs_error,
  input  logic [3:0]        ev_rx_block_error,
  input  logic [3:0]        ev_rx_format_drop,
  input  logic [3:0]        ev_tx_frame,
  input  logic [3:0]        ev_tx_flagged,
  input  logic [3:0]        ev_link_drop
);

  localparam logic [31:0] ID_VALUE = 32'h5446_4D01;
  localparam logic [15:0] UL_WINDOW_RESET = 16'd1100;
  localparam logic [15:0] UL_WINDOW_MIN = 16'd1032;
  localparam int CYCLES_PER_PRB = (24 + COMBINER_LANES - 1) / COMBINER_LANES;
  localparam int UL_CELLS_MAX = 924 / (100 * CYCLES_PER_PRB);

  localparam logic [1:0] APB_IDLE = 2'd0;
  localparam logic [1:0] APB_WAIT = 2'd1;
  localparam logic [1:0] APB_RESP = 2'd2;

  // apb side
  logic [1:0]  apb_state;
  logic        request_toggle;
  logic [15:0] hold_addr;
  logic [31:0] hold_wdata;
  logic        hold_write;
  logic        ack_sync;
  logic        ready_sync;
  logic        apb_access;

  // core side of the handshake
  logic        request_sync;
  logic        ack_toggle;
  logic        core_ready;
  logic        busy;
  logic        capture_valid;
  logic        decode_valid;
  logic        response_error;
  logic [31:0] response_data;
  logic        irq_level;
  logic        refused;
  logic        execute;
  logic        execute_error;
  logic [31:0] execute_data;

  sync_bit u_ack_sync (
    .clk (apb_clk),
    .d   (ack_toggle),
    .q   (ack_sync)
  );

  sync_bit u_ready_sync (
    .clk (apb_clk),
    .d   (core_ready),
    .q   (ready_sync)
  );

  sync_bit u_irq_sync (
    .clk (apb_clk),
    .d   (irq_level),
    .q   (apb_irq)
  );

  sync_bit u_request_sync (
    .clk (core_clk),
    .d   (request_toggle),
    .q   (request_sync)
  );

  assign apb_access = apb_psel & apb_penable;

  always_ff @(posedge apb_clk) begin
    if (apb_rst) begin
      apb_state      <= APB_IDLE;
      request_toggle <= 1'b0;
      apb_pready     <= 1'b0;
      apb_pslverr    <= 1'b0;
      apb_prdata     <= '0;
    end else begin
      apb_pready <= 1'b0;
      case (apb_state)
        APB_IDLE: begin
          if (apb_access) begin
            if (ready_sync) begin
              request_toggle <= ~request_toggle;
              apb_state      <= APB_WAIT;
            end else begin
              apb_state   <= APB_RESP;
              apb_pready  <= 1'b1;
              apb_pslverr <= 1'b1;
              apb_prdata  <= '0;
            end
          end
        end
        APB_WAIT: begin
          if (ack_sync == request_toggle) begin
            apb_state   <= APB_RESP;
            apb_pready  <= 1'b1;
            apb_pslverr <= response_error;
            apb_prdata  <= response_data;
          end
        end
        default: begin
          apb_state <= APB_IDLE;
        end
      endcase
    end
  end

  // held request has no reset, so an apb reset cannot change it under a core-side capture
  always_ff @(posedge apb_clk) begin
    if (apb_state == APB_IDLE && apb_access && ready_sync) begin
      hold_addr  <= apb_paddr;
      hold_wdata <= apb_pwdata;
      hold_write <= apb_pwrite;
    end
  end

  // core side: capture, decode, execute
  logic [15:0] capture_addr;
  logic [31:0] capture_wdata;
  logic        capture_write;

  // An access still pending when the core enters reset is answered with an error, and the acknowledge
  // follows the request phase for as long as reset lasts, so no access is repeated after it.
  always_ff @(posedge core_clk) begin
    if (apb_core_rst) begin
      ack_toggle     <= 1'b0;
      core_ready     <= 1'b0;
      busy           <= 1'b0;
      capture_valid  <= 1'b0;
      decode_valid   <= 1'b0;
      response_error <= 1'b0;
      response_data  <= '0;
    end else if (core_rst) begin
      core_ready    <= 1'b0;
      busy          <= 1'b0;
      capture_valid <= 1'b0;
      decode_valid  <= 1'b0;
      if (request_sync != ack_toggle) begin
        ack_toggle     <= request_sync;
        response_error <= 1'b1;
        response_data  <= '0;
      end
    end else begin
      core_ready    <= 1'b1;
      capture_valid <= 1'b0;
      if (capture_valid) begin
        decode_valid <= 1'b1;
      end
      if (!busy && core_ready && request_sync != ack_toggle) begin
        busy          <= 1'b1;
        capture_valid <= 1'b1;
      end
      if (execute) begin
        decode_valid   <= 1'b0;
        busy           <= 1'b0;
        ack_toggle     <= ~ack_toggle;
        response_error <= execute_error;
        response_data  <= execute_data;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!busy && request_sync != ack_toggle) begin
      capture_addr  <= hold_addr;
      capture_wdata <= hold_wdata;
      capture_write <= hold_write;
    end
  end

  // address decode
  logic [3:0] area;
  logic       area_clean;
  logic       misc_hit;
  logic       cell_hit;
  logic       eaxc_hit;
  logic       port_hit;
  logic       count_hit;
  logic       port_count_hit;
  logic       capture_mapped;
  logic       capture_read_only;

  assign area       = capture_addr[11:8];
  assign area_clean = capture_addr[15:12] == 4'd0 && capture_addr[1:0] == 2'd0;

  assign misc_hit       = area_clean && area == 4'h0 && capture_addr[7:6] == 2'b00 && capture_addr[5:2] <= 4'd9;
  assign cell_hit       = area_clean && area == 4'h0 && capture_addr[7:4] == 4'h4;
  assign eaxc_hit       = area_clean && area == 4'h0 && capture_addr[7];
  assign port_hit       = area_clean && area == 4'h1 && !capture_addr[7];
  assign count_hit      = area_clean && area == 4'h2 && capture_addr[7:6] == 2'b00 && capture_addr[5:2] <= 4'd9;
  assign port_count_hit = area_clean && area == 4'h3 && !capture_addr[7] && capture_addr[4:2] != 3'd7;

  assign capture_mapped = misc_hit | cell_hit | eaxc_hit | port_hit | count_hit | port_count_hit;
  assign capture_read_only = count_hit | port_count_hit
                           | (misc_hit && capture_addr[5:2] == 4'd0)
                           | (port_hit && (capture_addr[4:2] == 3'd1 || capture_addr[4:2] == 3'd7));

  // register state
  localparam int COUNTERS = 38;

  logic [COUNTERS-1:0][7:0]  count_low;
  logic [COUNTERS-1:0]       carry_pending;
  logic [COUNTERS-1:0]       low_overflow;
  logic [COUNTERS-1:0][7:0]  low_next;
  logic [COUNTERS-1:0][23:0] count_ring;
  logic [5:0]                counter_at_head;
  logic [23:0]               head_high;
  logic [4:0]                irq_status;
  logic [4:0]                irq_enable;

  // read values per area
  logic [31:0]      misc_value;
  logic [31:0]      cell_value;
  logic [31:0]      eaxc_value;
  logic [31:0]      port_value;
  logic [47:0]      read_dst_mac;
  logic [47:0]      read_src_mac;
  logic [5:0]       capture_counter;
  logic [31:0]      read_value;
  logic [31:0]      decode_read_value;
  logic [1:0]       capture_port;
  logic [2:0]       capture_port_reg;
  logic [1:0]       capture_cell;
  logic [4:0]       capture_entry;

  assign capture_port     = capture_addr[6:5];
  assign capture_port_reg = capture_addr[4:2];
  assign capture_cell     = capture_addr[3:2];
  assign capture_entry    = capture_addr[6:2];

  always_comb begin
    case (capture_addr[5:2])
      4'd0:    misc_value = ID_VALUE;
      4'd1:    misc_value = {30'd0, ul_enable, dl_enable};
      4'd2:    misc_value = {16'd0, ul_window};
      4'd3:    misc_value = {27'd0, irq_status};
      4'd4:    misc_value = {27'd0, irq_enable};
      4'd5:    misc_value = ul_dst_mac[31:0];
      4'd6:    misc_value = {16'd0, ul_dst_mac[47:32]};
      4'd7:    misc_value = ul_src_mac[31:0];
      4'd8:    misc_value = {16'd0, ul_src_mac[47:32]};
      4'd9:    misc_value = {16'd0, ul_tci};
      default: misc_value = '0;
    endcase
  end

  assign cell_value = {23'd0, cell_ul_enable[capture_cell], 4'd0, cell_mask[capture_cell]};
  assign eaxc_value = {eaxc_valid[capture_entry], 13'd0, eaxc_cell[capture_entry], eaxc_id[capture_entry]};

  assign read_dst_mac = port_dst_mac[capture_port];
  assign read_src_mac = port_src_mac[capture_port];

  always_comb begin
    case (capture_port_reg)
      3'd0:    port_value = {31'd0, port_enable[capture_port]};
      3'd1:    port_value = {29'd0, port_rx_alive[capture_port], port_in_reset[capture_port], port_link_up[capture_port]};
      3'd2:    port_value = read_dst_mac[31:0];
      3'd3:    port_value = {16'd0, read_dst_mac[47:32]};
      3'd4:    port_value = read_src_mac[31:0];
      3'd5:    port_value = {16'd0, read_src_mac[47:32]};
      3'd6:    port_value = {20'd0, port_vlan_id[capture_port]};
      default: port_value = {16'd0, port_dl_latency[capture_port]};
    endcase
  end

  // counters 0 to 9 are the global ones, then seven for each port
  assign capture_counter = count_hit ? {2'd0, capture_addr[5:2]}
                                     : 6'd10 + {1'b0, capture_port, 3'd0} - {4'd0, capture_port} + {3'd0, capture_port_reg};

  always_comb begin
    if (capture_write || !capture_mapped) begin
      read_value = '0;
    end else if (cell_hit) begin
      read_value = cell_value;
    end else if (eaxc_hit) begin
      read_value = eaxc_value;
    end else if (port_hit) begin
      read_value = port_value;
    end else begin
      read_value = misc_value;
    end
  end

  // refusal checks
  logic [3:0]  other_masks;
  logic [3:0]  uplink_cells;
  logic [2:0]  uplink_count;
  logic [31:0] id_equal;
  logic [31:0] id_match;
  logic        write_allowed;

  always_comb begin
    other_masks  = '0;
    uplink_cells = cell_ul_enable;
    for (int c = 0; c < 4; c++) begin
      if (capture_cell != c[1:0]) begin
        other_masks = other_masks | cell_mask[c];
      end
    end
    uplink_cells[capture_cell] = capture_wdata[8];
    uplink_count = {2'd0, uplink_cells[0]} + {2'd0, uplink_cells[1]} + {2'd0, uplink_cells[2]} + {2'd0, uplink_cells[3]};
    for (int i = 0; i < 32; i++) begin
      id_equal[i] = eaxc_id[i] == capture_wdata[15:0];
      id_match[i] = eaxc_valid[i] && id_equal[i] && capture_entry != i[4:0];
    end
  end

  always_comb begin
    if (cell_hit) begin
      refused = (capture_wdata[3:0] & other_masks) != 4'd0 || uplink_count > UL_CELLS_MAX[2:0];
    end else if (eaxc_hit) begin
      refused = capture_wdata[31] && id_match != 32'd0;
    end else if (misc_hit) begin
      refused = capture_addr[5:2] == 4'd2 && capture_wdata[15:0] < UL_WINDOW_MIN;
    end else begin
      refused = 1'b0;
    end
    write_allowed = capture_write && capture_mapped && !capture_read_only && !refused;
  end

  // decode stage registers
  logic        decode_error;
  logic [31:0] decode_wdata;
  logic [1:0]  decode_port;
  logic [2:0]  decode_port_reg;
  logic [1:0]  decode_cell;
  logic [4:0]  decode_entry;
  logic [3:0]  decode_misc;
  logic        decode_misc_write;
  logic        decode_cell_write;
  logic        decode_eaxc_write;
  logic        decode_eaxc_renew;
  logic        decode_port_write;
  logic        decode_count_read;
  logic [5:0]  decode_counter;

  always_ff @(posedge core_clk) begin
    if (capture_valid) begin
      decode_error            <= !capture_mapped || (capture_write && (capture_read_only || refused));
      decode_wdata            <= capture_wdata;
      decode_port             <= capture_port;
      decode_port_reg         <= capture_port_reg;
      decode_cell             <= capture_cell;
      decode_entry            <= capture_entry;
      decode_misc             <= capture_addr[5:2];
      decode_read_value       <= read_value;
      decode_misc_write       <= write_allowed && !cell_hit && !eaxc_hit && !port_hit;
      decode_cell_write       <= write_allowed && cell_hit;
      decode_eaxc_write       <= write_allowed && eaxc_hit;
      decode_eaxc_renew       <= !id_equal[capture_entry];
      decode_port_write       <= write_allowed && port_hit;
      decode_count_read       <= (count_hit || port_count_hit) && !capture_write;
      decode_counter          <= capture_counter;
    end
  end

  // execute stage
  always_comb begin
    execute       = decode_valid && (!decode_count_read || counter_at_head == decode_counter);
    execute_error = decode_error;
    execute_data  = decode_count_read ? {head_high, count_low[decode_counter]} : decode_read_value;
  end

  // register writes
  // Reset and write share one enable per register, so every register sits behind a clock gate and
  // its data input only needs the reset mask.
  logic        misc_write;
  logic        cell_write;
  logic        eaxc_write;
  logic        port_write;
  logic [31:0] write_data;

  // Refusals are settled in the decode stage and a write never waits for the counter ring, so each
  // write enable is one gate from the decode registers.
  assign misc_write = decode_valid && decode_misc_write;
  assign cell_write = decode_valid && decode_cell_write;
  assign eaxc_write = decode_valid && decode_eaxc_write;
  assign port_write = decode_valid && decode_port_write;
  assign write_data = core_rst ? 32'd0 : decode_wdata;

  always_ff @(posedge core_clk) begin
    if (core_rst || (misc_write && decode_misc == 4'd1)) begin
      dl_enable <= write_data[0];
      ul_enable <= write_data[1];
    end
    if (core_rst || (misc_write && decode_misc == 4'd2)) begin
      ul_window <= core_rst ? UL_WINDOW_RESET : decode_wdata[15:0];
    end
    if (core_rst || (misc_write && decode_misc == 4'd4)) begin
      irq_enable <= write_data[4:0];
    end
    if (core_rst || (misc_write && decode_misc == 4'd5)) begin
      ul_dst_mac[31:0] <= write_data;
    end
    if (core_rst || (misc_write && decode_misc == 4'd6)) begin
      ul_dst_mac[47:32] <= write_data[15:0];
    end
    if (core_rst || (misc_write && decode_misc == 4'd7)) begin
      ul_src_mac[31:0] <= write_data;
    end
    if (core_rst || (misc_write && decode_misc == 4'd8)) begin
      ul_src_mac[47:32] <= write_data[15:0];
    end
    if (core_rst || (misc_write && decode_misc == 4'd9)) begin
      ul_tci <= write_data[15:0];
    end
  end

  for (genvar c = 0; c < 4; c++) begin : g_cell
    always_ff @(posedge core_clk) begin
      if (core_rst || (cell_write && decode_cell == c)) begin
        cell_mask[c]      <= write_data[3:0];
        cell_ul_enable[c] <= write_data[8];
      end
    end
  end

  // An entry written with an ID that it did not hold starts the uplink state kept for it anew. The renewal pulse is
  // high in the first cycle in which the table holds the new ID, when every register still holds only what was
  // taken from the old table. Each holder of the entry's lookups, copies, PRBs or messages marks them stale in that
  // cycle and keeps the mark, because a generation count would wrap while du_ul_tready holds them back.
  for (genvar i = 0; i < 32; i++) begin : g_eaxc
    always_ff @(posedge core_clk) begin
      if (core_rst || (eaxc_write && decode_entry == i)) begin
        eaxc_valid[i] <= write_data[31];
        eaxc_cell[i]  <= write_data[17:16];
        eaxc_id[i]    <= write_data[15:0];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      eaxc_renew <= 1'b0;
    end else begin
      eaxc_renew <= eaxc_write && decode_eaxc_renew;
    end
    eaxc_renew_entry <= decode_entry;
  end

  for (genvar p = 0; p < 4; p++) begin : g_port
    logic this_port;

    assign this_port = port_write && decode_port == p;

    always_ff @(posedge core_clk) begin
      if (core_rst || (this_port && decode_port_reg == 3'd0)) begin
        port_enable[p] <= write_data[0];
      end
      if (core_rst || (this_port && decode_port_reg == 3'd2)) begin
        port_dst_mac[p][31:0] <= write_data;
      end
      if (core_rst || (this_port && decode_port_reg == 3'd3)) begin
        port_dst_mac[p][47:32] <= write_data[15:0];
      end
      if (core_rst || (this_port && decode_port_reg == 3'd4)) begin
        port_src_mac[p][31:0] <= write_data;
      end
      if (core_rst || (this_port && decode_port_reg == 3'd5)) begin
        port_src_mac[p][47:32] <= write_data[15:0];
      end
      if (core_rst || (this_port && decode_port_reg == 3'd6)) begin
        port_vlan_id[p] <= write_data[11:0];
      end
      port_restart[p] <= this_port && decode_port_reg == 3'd0 && write_data[1];
    end
  end

  // event inputs, registered once since they come from across the die
  logic [COUNTERS-1:0][2:0] increment;
  logic [3:0]               link_change;
  logic                     drop_seen;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      increment   <= '0;
      link_change <= '0;
    end else begin
      increment[0] <= {2'd0, ev_dl_frame};
      increment[1] <= {2'd0, ev_dl_drop_format};
      increment[2] <= {2'd0, ev_dl_drop_unknown};
      increment[3] <= {2'd0, ev_dl_drop_full};
      increment[4] <= {2'd0, ev_dl_flagged};
      increment[5] <= {2'd0, ev_ul_message};
      increment[6] <= {2'd0, ev_ul_missing};
      increment[7] <= ev_ul_late;
      increment[8] <= ev_ul_section_drop;
      increment[9] <= ev_ul_fcs_discard;
      for (int p = 0; p < 4; p++) begin
        increment[10 + 7 * p] <= {2'd0, ev_rx_frame[p]};
        increment[11 + 7 * p] <= {2'd0, ev_rx_fcs_error[p]};
        increment[12 + 7 * p] <= {2'd0, ev_rx_block_error[p]};
        increment[13 + 7 * p] <= {2'd0, ev_rx_format_drop[p]};
        increment[14 + 7 * p] <= {2'd0, ev_tx_frame[p]};
        increment[15 + 7 * p] <= {2'd0, ev_tx_flagged[p]};
        increment[16 + 7 * p] <= {2'd0, ev_link_drop[p]};
      end
      link_change <= port_link_change;
    end
  end

  // Each counter keeps its low byte beside it. The upper 24 bits of all counters circulate in a ring
  // and pass one shared incrementer, which adds the pending carry of the counter at the head. A low
  // byte overflows at most once in 64 cycles and the ring turns in 38, so one pending carry suffices.
  // A counter read waits for its counter to reach the head.
  always_comb begin
    for (int i = 0; i < COUNTERS; i++) begin
      {low_overflow[i], low_next[i]} = {1'b0, count_low[i]} + {6'd0, increment[i]};
    end
  end

  assign head_high = count_ring[0] + {23'd0, carry_pending[counter_at_head]};

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      count_low       <= '0;
      carry_pending   <= '0;
      count_ring      <= '0;
      counter_at_head <= '0;
    end else begin
      count_low <= low_next;
      for (int i = 0; i < COUNTERS; i++) begin
        if (counter_at_head == i[5:0]) begin
          carry_pending[i] <= low_overflow[i];
        end else begin
          carry_pending[i] <= carry_pending[i] | low_overflow[i];
        end
      end
      count_ring <= {head_high, count_ring[COUNTERS-1:1]};
      if (counter_at_head == 6'(COUNTERS - 1)) begin
        counter_at_head <= '0;
      end else begin
        counter_at_head <= counter_at_head + 6'd1;
      end
    end
  end

  // interrupts
  assign drop_seen = increment[1] != 3'd0 || increment[2] != 3'd0 || increment[3] != 3'd0 || increment[8] != 3'd0
                  || increment[13] != 3'd0 || increment[16] != 3'd0 || increment[20] != 3'd0 || increment[23] != 3'd0
                  || increment[27] != 3'd0 || increment[30] != 3'd0 || increment[34] != 3'd0 || increment[37] != 3'd0;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      irq_status <= '0;
      irq_level  <= 1'b0;
    end else begin
      if (misc_write && decode_misc == 4'd3) begin
        irq_status <= (irq_status & ~decode_wdata[4:0]) | {drop_seen, link_change};
      end else begin
        irq_status <= irq_status | {drop_seen, link_change};
      end
      irq_level <= (irq_status & irq_enable) != 5'd0;
    end
  end

endmodule
