module tx_fifo (
  input  logic        core_clk,
  input  logic        core_rst,

  input  logic        write_valid,
  input  logic        write_sof,
  input  logic        write_eof,
  input  logic [4:0]  write_count,
  input  logic [65:0] write_block0,
  input  logic [65:0] write_block1,

  input  logic        fcs_valid,
  input  logic [31:0] fcs_value,

  output logic        credit,

  input  logic        tx_clk,
  input  logic        tx_rst,
  output logic [65:0] read_block
);

  localparam int DEPTH = 16;
  localparam int ADDR_BITS = 4;
  localparam int POINTER_BITS = ADDR_BITS + 1;

  localparam logic [1:0]  SYNC_CONTROL = 2'b10;
  localparam logic [65:0] IDLE_BLOCK = {56'd0, 8'h1E, SYNC_CONTROL};
  localparam logic [65:0] ERROR_BLOCK = {{8{7'h1E}}, 8'h1E, SYNC_CONTROL};
  localparam logic [65:0] START_BLOCK = {8'hD5, {6{8'h55}}, 8'h78, SYNC_CONTROL};

  function automatic logic [POINTER_BITS-1:0] to_gray(input logic [POINTER_BITS-1:0] binary);
    to_gray = binary ^ (binary >> 1);
  endfunction

  function automatic logic [POINTER_BITS-1:0] from_gray(input logic [POINTER_BITS-1:0] gray);
    from_gray[POINTER_BITS-1] = gray[POINTER_BITS-1];
    for (int i = POINTER_BITS - 2; i >= 0; i--) begin
      from_gray[i] = from_gray[i+1] ^ gray[i];
    end
  endfunction

  function automatic logic [7:0] terminate_type(input logic [2:0] bytes);
    case (bytes)
      3'd0:    terminate_type = 8'h87;
      3'd1:    terminate_type = 8'h99;
      3'd2:    terminate_type = 8'hAA;
      3'd3:    terminate_type = 8'hB4;
      3'd4:    terminate_type = 8'hCC;
      3'd5:    terminate_type = 8'hD2;
      3'd6:    terminate_type = 8'hE1;
      default: terminate_type = 8'hFF;
    endcase
  endfunction

  // one entry per downlink word, so a credit is one entry
  logic                    entry_sof    [DEPTH];
  logic                    entry_eof    [DEPTH];
  logic [4:0]              entry_count  [DEPTH];
  logic [65:0]             entry_block0 [DEPTH];
  logic [65:0]             entry_block1 [DEPTH];
  logic [31:0]             entry_fcs    [DEPTH];

  // write side
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] write_pointer_delay [2];
  logic [POINTER_BITS-1:0] write_gray;
  logic [ADDR_BITS-1:0]    patch_index [3];

  always_ff @(posedge core_clk) begin
    if (write_valid) begin
      entry_sof[write_pointer[ADDR_BITS-1:0]]    <= write_sof;
      entry_eof[write_pointer[ADDR_BITS-1:0]]    <= write_eof;
      entry_count[write_pointer[ADDR_BITS-1:0]]  <= write_count;
      entry_block0[write_pointer[ADDR_BITS-1:0]] <= write_block0;
      entry_block1[write_pointer[ADDR_BITS-1:0]] <= write_block1;
    end
    if (fcs_valid) begin
      entry_fcs[patch_index[2]] <= fcs_value;
    end
  end

  // The fcs of a last word arrives three cycles after its entry is written, so the pointer seen
  // by the read side trails the write pointer by as much. The patch and the publication of the
  // entry fall on the same edge.
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      write_pointer          <= '0;
      write_pointer_delay[0] <= '0;
      write_pointer_delay[1] <= '0;
      write_gray             <= '0;
    end else begin
      if (write_valid) begin
        write_pointer <= write_pointer + 1'b1;
      end
      write_pointer_delay[0] <= write_pointer;
      write_pointer_delay[1] <= write_pointer_delay[0];
      write_gray             <= to_gray(write_pointer_delay[1]);
    end
  end

  always_ff @(posedge core_clk) begin
    patch_index[0] <= write_pointer[ADDR_BITS-1:0];
    patch_index[1] <= patch_index[0];
    patch_index[2] <= patch_index[1];
  end

  // credits, one per entry freed by the read side
  logic [POINTER_BITS-1:0] read_gray;
  logic [POINTER_BITS-1:0] read_gray_core;
  logic [POINTER_BITS-1:0] credit_pointer;
  logic                    credit_due;

  for (genvar i = 0; i < POINTER_BITS; i++) begin : g_read_sync
    sync_bit u_sync (
      .clk (core_clk),
      .d   (read_gray[i]),
      .q   (read_gray_core[i])
    );
  end

  assign credit_due = credit_pointer != from_gray(read_gray_core);

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      credit_pointer <= '0;
      credit         <= 1'b0;
    end else begin
      credit <= credit_due;
      if (credit_due) begin
        credit_pointer <= credit_pointer + 1'b1;
      end
    end
  end

  // read side
  logic [POINTER_BITS-1:0] write_gray_tx;
  logic [POINTER_BITS-1:0] fetch_pointer;
  logic                    empty;

  for (genvar i = 0; i < POINTER_BITS; i++) begin : g_write_sync
    sync_bit u_sync (
      .clk (tx_clk),
      .d   (write_gray[i]),
      .q   (write_gray_tx[i])
    );
  end

  assign empty = read_gray == write_gray_tx;

  // The head entry is copied into transmit-domain registers before any block is formed from it,
  // so the crossing path is the storage read alone. Its slot is free from that copy on.
  logic        head_valid;
  logic        head_sof;
  logic        head_eof;
  logic [4:0]  head_count;
  logic [65:0] head_block0;
  logic [65:0] head_block1;
  logic [31:0] head_fcs;
  logic [5:0]  head_total;
  logic [1:0]  head_blocks;
  logic [1:0]  block_index;
  logic [1:0]  block_slot;
  logic [1:0]  gap_blocks;
  logic        in_frame;
  logic        start_now;
  logic        entry_done;
  logic        fetch;
  logic [65:0] head_block;

  assign head_total = {1'b0, head_count} + 6'd4;

  always_comb begin
    if (!head_eof) begin
      head_blocks = 2'd2;
    end else if (head_total < 6'd8) begin
      head_blocks = 2'd1;
    end else if (head_total < 6'd16) begin
      head_blocks = 2'd2;
    end else begin
      head_blocks = 2'd3;
    end
  end

  assign start_now  = block_index == 2'd0 && head_sof;
  assign block_slot = block_index == 2'd0 ? 2'd1 : block_index;
  assign entry_done = head_valid && gap_blocks == 2'd0 && !start_now && block_slot == head_blocks;
  assign fetch      = !empty && (!head_valid || entry_done);

  // fcs bytes go in the lanes that follow the last frame byte
  always_comb begin
    logic       terminate;
    logic [5:0] position;
    logic [5:0] offset;

    terminate = head_eof && block_slot == head_blocks;
    case (block_slot)
      2'd1:    head_block = head_block0;
      2'd2:    head_block = head_block1;
      default: head_block = {56'd0, terminate_type(head_total[2:0]), SYNC_CONTROL};
    endcase
    for (int lane = 0; lane < 8; lane++) begin
      position = {1'b0, block_slot - 2'd1, 3'(lane)} - 6'(terminate);
      offset   = position - {1'b0, head_count};
      if (head_eof && !(terminate && lane == 0) && position >= {1'b0, head_count} && offset < 6'd4) begin
        head_block[2+8*lane +: 8] = head_block[2+8*lane +: 8] | head_fcs[8*offset[1:0] +: 8];
      end
    end
  end

  always_comb begin
    if (gap_blocks != 2'd0) begin
      read_block = IDLE_BLOCK;
    end else if (!head_valid) begin
      read_block = in_frame ? ERROR_BLOCK : IDLE_BLOCK;
    end else if (start_now) begin
      read_block = START_BLOCK;
    end else begin
      read_block = head_block;
    end
  end

  // After a terminate with k data bytes, 7 - k idle characters follow in the same block. One
  // idle block then makes at least 12 for k up to 3, and two are needed above that.
  always_ff @(posedge tx_clk) begin
    if (tx_rst) begin
      fetch_pointer <= '0;
      read_gray     <= '0;
      head_valid    <= 1'b0;
      block_index   <= '0;
      gap_blocks    <= '0;
      in_frame      <= 1'b0;
    end else begin
      if (fetch) begin
        fetch_pointer <= fetch_pointer + 1'b1;
        read_gray     <= to_gray(fetch_pointer + 1'b1);
        head_valid    <= 1'b1;
      end else if (entry_done) begin
        head_valid <= 1'b0;
      end

      if (gap_blocks != 2'd0) begin
        gap_blocks <= gap_blocks - 2'd1;
      end else if (head_valid && start_now) begin
        block_index <= 2'd1;
        in_frame    <= 1'b1;
      end else if (entry_done) begin
        block_index <= 2'd0;
        if (head_eof) begin
          in_frame   <= 1'b0;
          gap_blocks <= head_total[2:0] <= 3'd3 ? 2'd1 : 2'd2;
        end
      end else if (head_valid) begin
        block_index <= block_slot + 2'd1;
      end
    end
  end

  always_ff @(posedge tx_clk) begin
    if (fetch) begin
      head_sof    <= entry_sof[fetch_pointer[ADDR_BITS-1:0]];
      head_eof    <= entry_eof[fetch_pointer[ADDR_BITS-1:0]];
      head_count  <= entry_count[fetch_pointer[ADDR_BITS-1:0]];
      head_block0 <= entry_block0[fetch_pointer[ADDR_BITS-1:0]];
      head_block1 <= entry_block1[fetch_pointer[ADDR_BITS-1:0]];
      head_fcs    <= entry_fcs[fetch_pointer[ADDR_BITS-1:0]];
    end
  end

endmodule
