  // directed downlink and receive-lane cases
  localparam logic [15:0] CASE_EAXC_A = 16'h0100;
  localparam logic [15:0] CASE_EAXC_B = 16'h0200;
  localparam int JOIN_FRAMES = 3;
  localparam int WRAP_LOW = 4096;
  localparam int WRAP_HIGH = 4351;

  // error blocks on every transmit lane, counted whatever the bench's decoders tolerate. A watched lane reports
  // its first error block under the case's own description, half a cycle ahead of the decoders.
  logic [57:0] case_scrambler [4] = '{default: '0};
  int case_error_blocks [4] = '{0, 0, 0, 0};
  string lane_watch [4] = '{"", "", "", ""};
  bit lane_watch_told [4] = '{0, 0, 0, 0};

  always @(negedge ru_tx_clk) begin
    for (int p = 0; p < 4; p++) begin
      logic [57:0] state;
      logic [63:0] payload;
      state = case_scrambler[p];
      payload = descramble64(state, ru_tx_block[p][65:2]);
      case_scrambler[p] = state;
      if (ru_tx_block[p][1:0] == 2'b10 && payload[7:0] == 8'h1E && payload[63:8] != 0) begin
        case_error_blocks[p]++;
        if (lane_watch[p] != "" && !lane_watch_told[p]) begin
          error($sformatf("%s: error block on lane %0d", lane_watch[p], p));
          lane_watch_told[p] = 1;
        end
      end
    end
  end

  // setup
  task automatic case_power_on(input logic [3:0] ports, input logic [31:0] control);
    real up_time;
    wait (du_queue.size() == 0 && !du_busy);
    for (int p = 0; p < 4; p++) begin
      lane_watch[p] = "";
      lane_tolerant[p] = 1;
      exp_list[p].delete();
      exp_next[p] = 0;
    end
    power_on_reset();
    reg_write_checked(REG_CTRL, control);
    for (int p = 0; p < 4; p++)
      if (ports[p])
        reg_write_checked(port_reg(p, PORT_CTRL), 32'h1);
    wait_links(ports, 20000.0, up_time);
    settle_lanes(ports);
  endtask

  task automatic case_cells(input logic [31:0] mask0, input logic [31:0] mask1);
    reg_write_checked(REG_CELL_MASK, mask0);
    reg_write_checked(16'(REG_CELL_MASK + 4), mask1);
    reg_write_checked(REG_EAXC, 32'h8000_0000 | 32'(CASE_EAXC_A));
    reg_write_checked(16'(REG_EAXC + 4), 32'h8001_0000 | 32'(CASE_EAXC_B));
  endtask

  // downlink frames of any length behind the bench's own
  function automatic int case_dl_frame(input logic [15:0] eaxc, input int length, input logic [7:0] sequence_id);
    logic [7:0] data [];
    int f;
    int beats;
    data = new[length];
    foreach (data[i])
      data[i] = 8'($urandom);
    data[12] = 8'h81;
    data[13] = 8'h00;
    data[14] = 8'h60;
    data[16] = 8'hAE;
    data[17] = 8'hFE;
    data[18] = 8'h10;
    data[19] = 8'h00;
    data[20] = 8'((length - 22) >> 8);
    data[21] = 8'(length - 22);
    data[22] = eaxc[15:8];
    data[23] = eaxc[7:0];
    data[24] = sequence_id;
    data[25] = 8'h80;
    data[26] = 8'h90;

    f = du_count++;
    beats = (length + 15) / 16;
    du_start[f] = n_dl + dl_bench_beats;
    du_beats[f] = beats;
    du_length[f] = length;
    du_tuser[f] = 0;
    du_bench[f] = 1;
    du_entries[f] = 0;
    du_entries_done[f] = 0;
    du_lane_end[f] = 0.0;
    du_accepted[f] = 0;
    for (int b = 0; b < beats; b++) begin
      logic [161:0] beat;
      beat = '0;
      beat[144] = b == beats - 1;
      for (int i = 0; i < 16 && 16 * b + i < length; i++) begin
        beat[128 + i] = 1;
        beat[8 * i +: 8] = data[16 * b + i];
      end
      dl_mem[du_start[f] + b] = beat;
    end
    dl_bench_beats += beats;
    du_classify(f, 0);
    return f;
  endfunction

  function automatic int case_expect(input int frame, input int port, input bit required);
    int id;
    model_frame(frame, port, 0);
    id = exp_add(port, frame, 0);
    exp_may[id] = !required;
    return id;
  endfunction

  task automatic case_wait_done(input int ids [$], input real timeout_ns);
    real deadline;
    bit done;
    deadline = $realtime + timeout_ns;
    do begin
      done = 1;
      foreach (ids[k])
        if (!exp_done[ids[k]])
          done = 0;
      if (!done)
        #20;
    end while (!done && $realtime < deadline);
  endtask

  task automatic watch_lane(input int port, input string what);
    lane_watch[port] = what;
    lane_watch_told[port] = 0;
  endtask

  task automatic wait_lane_start(input int port, input real timeout_ns, output bit seen);
    real deadline;
    deadline = $realtime + timeout_ns;
    while (!dec_in_frame[port] && $realtime < deadline)
      @(posedge ru_tx_clk);
    seen = dec_in_frame[port];
  endtask

  // a mask write inside a message leaves the message whole on the port, and a moved port then takes the new
  // cell's frame
  task automatic mask_write_case(input bit move);
    int first;
    int second;
    int first_ids [$];
    int second_ids [$];
    int errors_before;
    bit seen;
    string what;
    what = move ? "port 1 moved from cell 0 to cell 1" : "port 1 taken out of cell 0";
    case_power_on(move ? 4'b0111 : 4'b0011, 32'h1);
    case_cells(32'h3, move ? 32'h4 : 32'h0);
    first = case_dl_frame(CASE_EAXC_A, 1500, 8'h40);
    first_ids.push_back(case_expect(first, 0, 1));
    first_ids.push_back(case_expect(first, 1, 1));
    errors_before = case_error_blocks[1];
    watch_lane(1, {what, " inside its message"});
    du_queue.push_back(first);

    // the write executes about 20 to 200 ns after the start block leaves on lane 1
    wait_lane_start(1, 3000.0, seen);
    if (!seen)
      error("no start block on lane 1 for the frame of cell 0");
    #(5.0 + ($urandom % 120));
    reg_write_checked(REG_CELL_MASK, 32'h1);
    if (move) begin
      reg_write_checked(16'(REG_CELL_MASK + 4), 32'h6);
      second = case_dl_frame(CASE_EAXC_B, 800, 8'h41);
      second_ids.push_back(case_expect(second, 1, 1));
      second_ids.push_back(case_expect(second, 2, 1));
      du_queue.push_back(second);
    end
    case_wait_done(first_ids, 2500.0);
    if (!exp_done[first_ids[1]])
      error($sformatf("%s inside its message: the message did not arrive whole on port 1 (%0d error blocks on lane 1)",
                      what, case_error_blocks[1] - errors_before));

    if (move) begin
      case_wait_done(second_ids, 2500.0);
      if (!exp_done[second_ids[0]])
        error("port 1 moved to cell 1: the frame of cell 1 did not arrive whole on port 1 after the frame of cell 0");
    end
    else begin
      reg_write_checked(REG_CELL_MASK, 32'h3);
      second = case_dl_frame(CASE_EAXC_A, 700, 8'h41);
      second_ids.push_back(case_expect(second, 0, 1));
      second_ids.push_back(case_expect(second, 1, 1));
      du_queue.push_back(second);
      case_wait_done(second_ids, 2500.0);
      if (!exp_done[second_ids[1]])
        error("port 1 added back to cell 0: the next frame of cell 0 did not arrive whole on port 1");
    end
    watch_lane(1, "");
    $display("%s inside a message: %0d error blocks on lane 1", what, case_error_blocks[1] - errors_before);
  endtask

  // a port joins cell 0 while port 0's lane never idles and du_dl has no gap inside a frame
  typedef enum int {JOIN_OUT, JOIN_MAY, JOIN_IN} join_state_t;
  join_state_t join_state = JOIN_OUT;
  bit feeder_on = 0;
  int feeder_open [$];
  int join_required [$];
  int feeder_sequence = 0;

  task automatic join_feeder();
    while (feeder_on) begin
      while (feeder_open.size() > 0 && exp_done[feeder_open[0]])
        void'(feeder_open.pop_front());
      if (feeder_open.size() < 3) begin
        int f;
        int id;
        f = case_dl_frame(CASE_EAXC_A, 200 + $urandom % 1301, 8'(feeder_sequence++));
        feeder_open.push_back(case_expect(f, 0, 1));
        if (join_state != JOIN_OUT) begin
          id = case_expect(f, 1, join_state == JOIN_IN);
          if (join_state == JOIN_IN)
            join_required.push_back(id);
        end
        du_queue.push_back(f);
      end
      else
        #20;
    end
  endtask

  task automatic join_feeder_start();
    feeder_on = 1;
    fork
      join_feeder();
    join_none
  endtask

  task automatic join_feeder_drain(input real timeout_ns);
    real deadline;
    feeder_on = 0;
    deadline = $realtime + timeout_ns;
    while ($realtime < deadline && (du_queue.size() > 0 || du_busy || feeder_open.size() > 0)) begin
      while (feeder_open.size() > 0 && exp_done[feeder_open[0]])
        void'(feeder_open.pop_front());
      #20;
    end
    if (feeder_open.size() > 0)
      error($sformatf("%0d frames of cell 0 never arrived on port 0", feeder_open.size()));
    #200;
  endtask

  task automatic join_try(input int kind);
    int base;
    int done;
    real up_time;
    real deadline;
    bit seen;
    string how;
    how = kind == 0 ? "a CELL_MASK write" : kind == 1 ? "a PORT_CTRL restart" : "PORT_CTRL disable and enable";
    base = case_error_blocks[1];
    watch_lane(1, {"port 1 joined busy cell 0 by ", how, ", with no gap on du_dl"});
    join_state = JOIN_MAY;
    if (kind == 0) begin
      foreach (feeder_open[k])
        void'(case_expect(exp_frame[feeder_open[k]], 1, 0));
      reg_write_checked(REG_CELL_MASK, 32'h3);
    end
    else begin
      for (int k = exp_next[1]; k < exp_list[1].size(); k++)
        exp_may[exp_list[1][k]] = 1;
      lane_tolerant[1] = 1;
      if (kind == 1)
        reg_write_checked(port_reg(1, PORT_CTRL), 32'h3);
      else begin
        reg_write_checked(port_reg(1, PORT_CTRL), 32'h0);
        poll_status(1, 32'h3, 32'h2, 2000.0, seen, up_time);
        if (!seen)
          error("port 1 not in reset with PORT_CTRL.enable 0");
        #200;
        reg_write_checked(port_reg(1, PORT_CTRL), 32'h1);
      end
      poll_status(1, 32'h3, 32'h1, 10000.0, seen, up_time);
      if (!seen)
        error($sformatf("port 1 did not come back after %s", how));
      lane_tolerant[1] = 0;
    end
    join_required.delete();
    join_state = JOIN_IN;

    // the frames queued ahead of the first required one reach port 1 as well once it has joined
    deadline = $realtime + 8000.0;
    done = 0;
    while ($realtime < deadline && done < JOIN_FRAMES) begin
      #20;
      done = 0;
      foreach (join_required[k])
        if (k < JOIN_FRAMES && exp_done[join_required[k]])
          done++;
    end
    watch_lane(1, "");
    if (done < JOIN_FRAMES)
      error($sformatf("port 1 joined busy cell 0 by %s: %0d of the first %0d frames sent after it joined arrived whole",
                      how, done, JOIN_FRAMES));
    $display("port 1 joined busy cell 0 by %s: %0d error blocks on lane 1, %0d of %0d frames whole", how,
             case_error_blocks[1] - base, done, JOIN_FRAMES);
  endtask

  task automatic join_case();
    int port0_errors;
    case_power_on(4'b0011, 32'h1);
    case_cells(32'h1, 32'h0);
    port0_errors = case_error_blocks[0];
    join_state = JOIN_OUT;
    join_feeder_start();
    #1000;
    for (int round = 0; round < 2; round++) begin
      if (round > 0) begin
        join_feeder_drain(10000.0);
        reg_write_checked(REG_CELL_MASK, 32'h1);
        join_state = JOIN_OUT;
        join_feeder_start();
        #1000;
      end
      for (int kind = 0; kind < 3; kind++)
        join_try(kind);
    end
    join_feeder_drain(10000.0);
    if (case_error_blocks[0] != port0_errors)
      error($sformatf("lane 0: %0d error blocks, with no gap on du_dl", case_error_blocks[0] - port0_errors));
  endtask

  // du_dl_tready falls with core_rst_n, and the beat held over the reset is not taken
  bit ready_watch = 0;
  int ready_try = 0;
  int ready_edges = 0;
  int ready_taken [8];

  always @(posedge core_clk) begin
    if (ready_watch && !core_rst_n) begin
      ready_edges++;
      if (du_dl_tready && du_dl_tvalid) begin
        ready_taken[ready_try]++;
        error($sformatf("du_dl_tready 1 at core_clk edge %0d after core_rst_n fell (try %0d): the held beat was taken in reset",
                        ready_edges, ready_try));
      end
    end
  end

  task automatic reset_ready_case();
    int tries_taken;
    int frame;
    int ids [$];
    case_power_on(4'b0000, 32'h0);
    for (int k = 0; k < 8; k++) begin
      real fall_delay;
      ready_try = k;
      ready_edges = 0;
      ready_taken[k] = 0;
      du_dl_tkeep = '1;
      du_dl_tlast = 0;
      du_dl_tuser = 0;
      repeat (6 + k) begin
        @(negedge core_clk);
        du_dl_tdata = {$urandom, $urandom, $urandom, $urandom};
        du_dl_tvalid = 1;
        @(posedge core_clk);
      end

      // the reset falls at a fraction k/8 of the cycle, and the DU keeps the beat it offers then
      fall_delay = core_period * (real'(k) + 0.5) / 8.0;
      ready_watch = 1;
      fork
        begin
          #(fall_delay);
          core_rst_n = 0;
          #0.01;
          if (du_dl_tready)
            error($sformatf("du_dl_tready 1 after core_rst_n fell (try %0d)", k));
        end
        begin
          @(negedge core_clk);
          du_dl_tdata = {$urandom, $urandom, $urandom, $urandom};
        end
      join
      repeat (64) @(posedge core_clk);
      @(negedge core_clk);
      du_dl_tvalid = 0;
      core_rst_n = 1;
      ready_watch = 0;
      shadow_reset();
      repeat (40) @(posedge core_clk);
    end
    tries_taken = 0;
    foreach (ready_taken[k])
      if (ready_taken[k] > 0)
        tries_taken++;
    $display("core reset inside a du_dl frame: a beat taken in reset in %0d of 8 tries", tries_taken);

    // the downlink still forwards after the resets
    #200;
    reg_write_checked(REG_CTRL, 32'h1);
    reg_write_checked(port_reg(0, PORT_CTRL), 32'h1);
    case_cells(32'h1, 32'h0);
    begin
      real up_time;
      wait_links(4'b0001, 20000.0, up_time);
    end
    settle_lanes(4'b0001);
    frame = case_dl_frame(CASE_EAXC_A, 300, 8'h60);
    ids.push_back(case_expect(frame, 0, 1));
    du_queue.push_back(frame);
    case_wait_done(ids, 3000.0);
  endtask

  // plain receive blocks, scrambled on the lane by the bench's source
  logic [7:0] rx_case_bytes [1024];

  function automatic void rx_case_block(input int port, input logic [63:0] payload, input logic [1:0] header);
    ul_plain[port * UL_DEPTH + n_ul[port]] = {payload, header};
    n_ul[port]++;
  endfunction

  function automatic int rx_case_message(input logic [15:0] eaxc, input int prbs, input logic [11:0] section_id,
                                         input logic [7:0] sequence_id);
    int length;
    logic [31:0] crc;
    length = 36 + 28 * prbs;
    for (int i = 0; i < length; i++)
      rx_case_bytes[i] = 8'($urandom);
    rx_case_bytes[12] = 8'h81;
    rx_case_bytes[13] = 8'h00;
    rx_case_bytes[14] = 8'h00;
    rx_case_bytes[15] = 8'h10;
    rx_case_bytes[16] = 8'hAE;
    rx_case_bytes[17] = 8'hFE;
    rx_case_bytes[18] = 8'h10;
    rx_case_bytes[19] = 8'h00;
    rx_case_bytes[20] = 8'((14 + 28 * prbs) >> 8);
    rx_case_bytes[21] = 8'(14 + 28 * prbs);
    rx_case_bytes[22] = eaxc[15:8];
    rx_case_bytes[23] = eaxc[7:0];
    rx_case_bytes[24] = sequence_id;
    rx_case_bytes[25] = 8'h80;
    rx_case_bytes[26] = 8'h10;
    rx_case_bytes[27] = 8'h05;
    rx_case_bytes[28] = 8'h00;
    rx_case_bytes[29] = 8'h02;
    rx_case_bytes[30] = section_id[11:4];
    rx_case_bytes[31] = {section_id[3:0], 4'h0};
    rx_case_bytes[32] = 8'h00;
    rx_case_bytes[33] = 8'(prbs);
    rx_case_bytes[34] = 8'h91;
    rx_case_bytes[35] = 8'h00;
    for (int k = 0; k < prbs; k++)
      rx_case_bytes[36 + 28 * k] = 8'($urandom % 4);
    crc = 32'hFFFF_FFFF;
    for (int i = 0; i < length; i++)
      crc = crc32_byte(crc, rx_case_bytes[i]);
    crc = ~crc;
    for (int i = 0; i < 4; i++)
      rx_case_bytes[length + i] = crc[8 * i +: 8];
    return length + 4;
  endfunction

  // a frame cut after data_blocks data blocks has no terminate
  function automatic void rx_case_frame(input int port, input int length, input int data_blocks);
    logic [7:0] terminate_type [8];
    logic [63:0] payload;
    int position;
    terminate_type = '{8'h87, 8'h99, 8'hAA, 8'hB4, 8'hCC, 8'hD2, 8'hE1, 8'hFF};
    rx_case_block(port, 64'hD555_5555_5555_5578, 2'b10);
    position = 0;
    while (length - position >= 8) begin
      if (data_blocks >= 0 && position / 8 == data_blocks)
        return;
      for (int i = 0; i < 8; i++)
        payload[8 * i +: 8] = rx_case_bytes[position + i];
      rx_case_block(port, payload, 2'b01);
      position += 8;
    end
    payload = '0;
    payload[7:0] = terminate_type[length - position];
    for (int i = 0; i < length - position; i++)
      payload[8 * (i + 1) +: 8] = rx_case_bytes[position + i];
    rx_case_block(port, payload, 2'b10);
  endfunction

  task automatic case_read(input logic [15:0] address, output logic [31:0] value);
    bit slverr;
    reg_read(address, value, slverr);
    if (slverr)
      error($sformatf("read of 0x%03h answered pslverr", address));
  endtask

  task automatic rx_start_cut_case();
    int length;
    logic [31:0] frames_before;
    logic [31:0] fcs_before;
    logic [31:0] discard_before;
    logic [31:0] value;
    case_power_on(4'b0011, 32'h3);
    case_cells(32'h103, 32'h0);

    // port 1 sends nothing, so the cut section waits for it and is discarded before its window expires
    n_ul[0] = 0;
    for (int i = 0; i < 16; i++)
      rx_case_block(0, 64'h1E, 2'b10);
    length = rx_case_message(CASE_EAXC_A, 10, 12'h011, 8'h00);
    rx_case_frame(0, length, 20);
    length = rx_case_message(CASE_EAXC_A, 3, 12'h012, 8'h01);
    rx_case_frame(0, length, -1);
    for (int i = 0; i < 16; i++)
      rx_case_block(0, 64'h1E, 2'b10);

    case_read(port_counter(0, CNT_RX_FRAMES), frames_before);
    case_read(port_counter(0, CNT_RX_FCS_ERRORS), fcs_before);
    case_read(REG_UL_FCS_DISCARD, discard_before);
    lane_run[0] = 1;
    wait (lane_index[0] >= n_ul[0]);
    #800;

    case_read(port_counter(0, CNT_RX_FRAMES), value);
    if (value - frames_before != 2)
      error($sformatf("RX_FRAMES 0 rose by %0d over a frame cut by a start block and the frame it began, expected 2",
                      value - frames_before));
    case_read(port_counter(0, CNT_RX_FCS_ERRORS), value);
    if (value - fcs_before != 1)
      error($sformatf("RX_FCS_ERRORS 0 rose by %0d over a frame cut by a start block and the frame it began, expected 1",
                      value - fcs_before));
    case_read(REG_UL_FCS_DISCARD, value);
    if (value - discard_before != 1)
      error($sformatf("UL_FCS_DISCARD rose by %0d over a section cut by a start block, expected 1",
                      value - discard_before));
    #1500;
    reg_expect(REG_UL_MESSAGES, 0, 32'hFFFF_FFFF, "after a cut frame and the frame it began");
  endtask

  // DL_LATENCY after a latency above 4,095 cycles, on the one port of a cell
  task automatic latency_wrap_case(input int cell_index);
    int lengths [3];
    int frames [3];
    int ids [3];
    int wait_ids [$];
    logic [31:0] value;
    bit seen;
    real elapsed;
    int low;
    int high;
    lengths = '{7600, 8060, 100};
    case_power_on(4'(1) << cell_index, 32'h1);
    reg_write_checked(16'(REG_CELL_MASK + 4 * cell_index), 32'(1) << cell_index);
    reg_write_checked(REG_EAXC, 32'h8000_0000 | (32'(cell_index) << 16) | 32'(CASE_EAXC_A));
    for (int k = 0; k < 3; k++) begin
      frames[k] = case_dl_frame(CASE_EAXC_A, lengths[k], 8'(k));
      ids[k] = case_expect(frames[k], cell_index, 1);
      du_queue.push_back(frames[k]);
    end

    // values read while the first frame is on the lane and once the last frame has started
    wait_lane_start(cell_index, 8000.0, seen);
    #50;
    case_read(port_reg(cell_index, PORT_DL_LATENCY), value);
    if (value[7:0] > LATENCY_LIMIT || value[15:8] != value[7:0])
      error($sformatf("DL_LATENCY %0d reads 0x%04h after an uncontended frame", cell_index, value[15:0]));
    wait_ids.push_back(ids[1]);
    case_wait_done(wait_ids, 8000.0);
    wait_lane_start(cell_index, 8000.0, seen);
    #50;
    case_read(port_reg(cell_index, PORT_DL_LATENCY), value);
    if (value[15:0] != 16'hFFFF)
      error($sformatf("DL_LATENCY %0d reads 0x%04h after a latency above 4,095 cycles in cell %0d, expected 0xffff",
                      cell_index, value[15:0], cell_index));
    wait_ids.delete();
    wait_ids.push_back(ids[2]);
    case_wait_done(wait_ids, 8000.0);

    // the case needs the last frame's latency, measured on the lane, between 4,096 and 4,351 cycles
    elapsed = exp_start_time[ids[2]] - du_accept_time[frames[2]] - 2.0 * core_period;
    low = int'((elapsed - TX_CROSSING_MAX * tx_period) / core_period - 0.5);
    high = int'((elapsed - TX_CROSSING_MIN * tx_period) / core_period + 0.5);
    if (!exp_done[ids[2]] || low < WRAP_LOW || high > WRAP_HIGH)
      error($sformatf("the last frame's latency in cell %0d is %0d to %0d cycles, outside %0d to %0d, %s",
                      cell_index, low, high, WRAP_LOW, WRAP_HIGH, "so the case is not reached"));
    $display("DL_LATENCY %0d reads 0x%04h after a latency of %0d to %0d cycles in cell %0d", cell_index, value[15:0],
             low, high, cell_index);
  endtask

  // DL_LATENCY while later frames of the cell wait
  // Port 0 alone in cell 0 takes 1,500-byte frames back to back, so from the second frame on each waits for the
  // lane well over 255 cycles. The register is read once each frame's start block is on the lane, while the next
  // frame is still queued, and compared with the latencies that the lane shows.
  task automatic latency_queue_case();
    int frames [6];
    int ids [$];
    int low [6];
    int high [6];
    logic [31:0] values [6];
    int largest_low;
    int largest_high;
    case_power_on(4'b0001, 32'h1);
    reg_write_checked(REG_CELL_MASK, 32'h1);
    reg_write_checked(REG_EAXC, 32'h8000_0000 | 32'(CASE_EAXC_A));
    for (int k = 0; k < 6; k++) begin
      frames[k] = case_dl_frame(CASE_EAXC_A, 1500, 8'(k));
      ids.push_back(case_expect(frames[k], 0, 1));
      du_queue.push_back(frames[k]);
    end

    // one read inside each of the first five frames
    for (int k = 0; k < 5; k++) begin
      bit seen;
      wait_lane_start(0, 8000.0, seen);
      if (!seen) begin
        error($sformatf("latency under a queue: frame %0d never started on lane 0", k));
        return;
      end
      #50;
      case_read(port_reg(0, PORT_DL_LATENCY), values[k]);
      if (!dec_in_frame[0] || exp_done[ids[k]])
        error($sformatf("latency under a queue: frame %0d ended on lane 0 before DL_LATENCY was read", k));
      while (dec_in_frame[0])
        @(posedge ru_tx_clk);
    end
    case_wait_done(ids, 8000.0);

    // each frame's latency from its start block on the lane, and the register against it
    largest_low = 0;
    largest_high = 0;
    for (int k = 0; k < 5; k++) begin
      real elapsed;
      int last_low;
      int last_high;
      if (!exp_done[ids[k]]) begin
        error($sformatf("latency under a queue: frame %0d did not arrive whole on port 0", k));
        return;
      end
      elapsed = exp_start_time[ids[k]] - du_accept_time[frames[k]] - 2.0 * core_period;
      low[k] = int'((elapsed - TX_CROSSING_MAX * tx_period) / core_period - 0.5);
      high[k] = int'((elapsed - TX_CROSSING_MIN * tx_period) / core_period + 0.5);
      last_low = low[k] > 255 ? 255 : low[k];
      last_high = high[k] > 255 ? 255 : high[k];
      largest_low = last_low > largest_low ? last_low : largest_low;
      largest_high = last_high > largest_high ? last_high : largest_high;
      $display("latency under a queue: frame %0d took %0d to %0d cycles, DL_LATENCY 0 reads 0x%04h", k, low[k],
               high[k], values[k][15:0]);
      if (int'(values[k][7:0]) < last_low || int'(values[k][7:0]) > last_high)
        error($sformatf("DL_LATENCY 0 bits 7:0 read %0d inside frame %0d, whose latency is %0d to %0d cycles (saturating at 255)",
                        values[k][7:0], k, low[k], high[k]));
      if (int'(values[k][15:8]) < largest_low || int'(values[k][15:8]) > largest_high)
        error($sformatf("DL_LATENCY 0 bits 15:8 read %0d inside frame %0d, the largest latency so far being %0d to %0d cycles",
                        values[k][15:8], k, largest_low, largest_high));
    end
    if (low[1] <= 255)
      error($sformatf("latency under a queue: the second frame waited only %0d to %0d cycles, so the case is not reached",
                      low[1], high[1]));
  endtask

  // a port taken back out of a cell before it joined
  // Port 1 moves from cell 0 to cell 1 while cell 0's frame to it goes on, so cell 1's next message waits for port
  // 1, which then leaves cell 1 again before that frame has ended. Port 1 may or may not receive the message that it
  // left, since it never joined it. Cell 1's frames must reach port 2, every port must go on taking frames, and a
  // frame that needs the whole pool must then find every page free.
  localparam int LEAVE_BOUND_NS = 5000;
  localparam int POOL_FRAME = 16384;

  task automatic mask_leave_case();
    int first;
    int frames [2];
    int first_ids [$];
    int cell1_ids [$];
    int later_ids [$];
    int pool_ids [$];
    int pool_frame;
    int arrived;
    logic [31:0] drops_before;
    logic [31:0] drops_after;
    bit seen;
    case_power_on(4'hF, 32'h1);
    case_cells(32'h3, 32'h4);
    watch_lane(1, "port 1 moved out of busy cell 0 and back out of cell 1");
    watch_lane(2, "port 1 moved out of busy cell 0 and back out of cell 1");
    first = case_dl_frame(CASE_EAXC_A, 1500, 8'h50);
    first_ids.push_back(case_expect(first, 0, 1));
    first_ids.push_back(case_expect(first, 1, 1));
    du_queue.push_back(first);

    // port 1 into cell 1 inside cell 0's frame, and cell 1's message then waits for it
    wait_lane_start(1, 3000.0, seen);
    if (!seen)
      error("no start block on lane 1 for the frame of cell 0");
    #($urandom % 30);
    reg_write_checked(REG_CELL_MASK, 32'h1);
    reg_write_checked(16'(REG_CELL_MASK + 4), 32'h6);
    frames[0] = case_dl_frame(CASE_EAXC_B, 100 + $urandom % 301, 8'h51);
    // port 1 never joined that message, so it must receive none of it (Concurrent requests, cell mask row)
    cell1_ids.push_back(case_expect(frames[0], 2, 1));
    du_queue.push_back(frames[0]);
    wait (du_queue.size() == 0 && !du_busy);

    // port 1 out of cell 1 again while cell 0's frame to it goes on
    repeat (10 + $urandom % 31) @(posedge core_clk);
    reg_write_checked(16'(REG_CELL_MASK + 4), 32'h4);
    if (exp_done[first_ids[1]] || !dec_in_frame[1])
      error("port 1 had left cell 0's frame when it was taken out of cell 1, so the case is not reached");
    frames[1] = case_dl_frame(CASE_EAXC_B, 100 + $urandom % 301, 8'h52);
    cell1_ids.push_back(case_expect(frames[1], 2, 1));
    du_queue.push_back(frames[1]);
    case_wait_done(cell1_ids, LEAVE_BOUND_NS);
    arrived = 0;
    foreach (cell1_ids[k])
      arrived += exp_done[cell1_ids[k]];
    if (arrived < 2)
      error($sformatf("port 1 taken back out of cell 1 before it joined: %0d of cell 1's 2 frames reached port 2 within %0d ns",
                      arrived, LEAVE_BOUND_NS));
    case_wait_done(first_ids, 3000.0);
    if (!exp_done[first_ids[1]])
      error("port 1 taken out of cell 0 inside its message: the message did not arrive whole on port 1");

    // every port takes frames again, two cells of two ports
    reg_write_checked(16'(REG_CELL_MASK + 4), 32'hC);
    reg_write_checked(REG_CELL_MASK, 32'h3);
    for (int c = 0; c < 2; c++) begin
      int f;
      f = case_dl_frame(c == 0 ? CASE_EAXC_A : CASE_EAXC_B, 300, 8'(8'h53 + c));
      for (int p = 2 * c; p < 2 * c + 2; p++)
        later_ids.push_back(case_expect(f, p, 1));
      du_queue.push_back(f);
    end
    case_wait_done(later_ids, 3000.0);
    foreach (later_ids[k])
      if (!exp_done[later_ids[k]])
        error($sformatf("after port 1 was taken back out of cell 1: port %0d stalled, its frame of cell %0d did not arrive within 3000 ns",
                        k, k / 2));

    // the whole pool for one frame of cell 0
    case_read(REG_DL_DROP_FULL, drops_before);
    pool_frame = case_dl_frame(CASE_EAXC_A, POOL_FRAME, 8'h55);
    pool_ids.push_back(case_expect(pool_frame, 0, 1));
    pool_ids.push_back(case_expect(pool_frame, 1, 1));
    du_queue.push_back(pool_frame);
    wait (du_queue.size() == 0 && !du_busy);
    #50;
    case_read(REG_DL_DROP_FULL, drops_after);
    if (drops_after != drops_before) begin
      error($sformatf("a %0d-byte frame, which needs all 64 pages, was dropped for lack of pages (DL_DROP_FULL rose by %0d), so pages of earlier frames never came back",
                      POOL_FRAME, drops_after - drops_before));
      for (int k = 0; k < 2; k++)
        exp_may[pool_ids[k]] = 1;
    end
    else
      case_wait_done(pool_ids, 8000.0);
    watch_lane(1, "");
    watch_lane(2, "");
    $display("port 1 taken back out of cell 1: %0d of 2 frames of cell 1 on port 2", arrived);
  endtask

  task automatic downlink_case(input string name);
    string names [$];
    if (name == "dl_cases")
      names = '{"dl_mask_move", "dl_join", "dl_reset_ready", "rx_start_cut", "dl_latency_wrap", "dl_latency_queue",
               "dl_mask_leave"};
    else
      names.push_back(name);
    foreach (names[k]) begin
      $display("case %s", names[k]);
      case (names[k])
        "dl_mask_move": begin
          mask_write_case(0);
          mask_write_case(1);
        end
        "dl_join": join_case();
        "dl_reset_ready": reset_ready_case();
        "rx_start_cut": rx_start_cut_case();
        "dl_latency_queue": latency_queue_case();
        "dl_mask_leave": mask_leave_case();
        "dl_latency_wrap": begin
          // every cell has its own reader and stamp
          for (int c = 0; c < 4; c++)
            latency_wrap_case(c);
        end
        default: error({"unknown downlink case ", names[k]});
      endcase
      #1000;
      final_checks();
    end
  endtask
