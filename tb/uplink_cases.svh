  // directed uplink cases
  bit uc_on = 0;
  string uc_name = "";
  int uc_frames_sent = 0;

  // copies sent, keyed like the receive streams' prbs
  logic [219:0] uc_copy [longint];
  logic [11:0] uc_copy_section [longint];
  int uc_copy_end [longint];

  // expected prbs, each the sum of the required ports' copies and any of the optional ones
  logic [3:0] uc_required [longint];
  logic [3:0] uc_optional [longint];
  int uc_seen [longint];
  int uc_sets = 16;
  int uc_next_sequence [int];
  int uc_messages = 0;
  int uc_prbs = 0;
  longint uc_message_cycle [$];
  int uc_message_first [$];
  int uc_message_count [$];
  int uc_message_eaxc [$];
  logic [49:0] uc_last_tag [int];

  // expected prbs that may also never leave, and the ports whose sum each prb carried
  bit uc_may_drop [longint];
  logic [3:0] uc_left_ports [longint];

  // idle blocks after a terminate block, or the usual gap when negative
  int uc_gap_blocks = -1;

  // earlier IDs of a renewed entry, keyed by the new ID
  int uc_old_id [int];

  // tags queued before the last core reset, and the cycle in which it ended
  bit uc_before_reset [longint];
  longint uc_reset_end = -1;

  function automatic logic [49:0] uc_tag(input logic [15:0] eaxc, input logic [7:0] frame_id, input logic [3:0] subframe,
                                         input logic [5:0] slot, input logic [5:0] symbol, input int prb);
    return {eaxc, frame_id, subframe, slot, symbol, 10'(prb)};
  endfunction

  function automatic string uc_tag_text(input logic [49:0] tag);
    return $sformatf("eAxC 0x%04h symbol %0d PRB %0d", tag[49:34], tag[15:10], tag[9:0]);
  endfunction

  // lane streams
  function automatic void uc_block(input int port, input logic [63:0] payload, input logic [1:0] header);
    ul_plain[port * UL_DEPTH + n_ul[port]] = {payload, header};
    n_ul[port]++;
  endfunction

  function automatic void uc_pad(input int port, input int blocks);
    for (int i = 0; i < blocks; i++)
      uc_block(port, 64'h1E, 2'b10);
  endfunction

  // every stream padded to one position at least lead blocks ahead of every lane
  function automatic void uc_align(input int lead);
    int level;
    level = 0;
    for (int p = 0; p < 4; p++) begin
      if (n_ul[p] > level)
        level = n_ul[p];
      if (lane_index[p] + lead > level)
        level = lane_index[p] + lead;
    end
    for (int p = 0; p < 4; p++)
      uc_pad(p, level - n_ul[p]);
  endfunction

  task automatic uc_drain();
    uc_flush();
    for (int p = 0; p < 4; p++)
      while (lane_index[p] < n_ul[p])
        #5;
  endtask

  // One frame from lane 0, or from lane 4 behind four idle characters, then 12 idle characters or more. The
  // terminate block's lanes past the frame's end carry the after bytes, or zero.
  function automatic void uc_wire(input int port, input logic [7:0] bytes [$], input bit lane4,
                                  input logic [7:0] after [$]);
    logic [63:0] payload;
    int fill;
    if (lane4) begin
      uc_block(port, {{3{8'h55}}, 32'd0, 8'h33}, 2'b10);
      bytes.push_front(8'hD5);
      for (int i = 0; i < 3; i++)
        bytes.push_front(8'h55);
    end
    else
      uc_block(port, {8'hD5, {6{8'h55}}, 8'h78}, 2'b10);
    while (bytes.size() >= 8) begin
      for (int i = 0; i < 8; i++)
        payload[8 * i +: 8] = bytes.pop_front();
      uc_block(port, payload, 2'b01);
    end
    fill = bytes.size();
    payload = '0;
    case (fill)
      0: payload[7:0] = 8'h87;
      1: payload[7:0] = 8'h99;
      2: payload[7:0] = 8'hAA;
      3: payload[7:0] = 8'hB4;
      4: payload[7:0] = 8'hCC;
      5: payload[7:0] = 8'hD2;
      6: payload[7:0] = 8'hE1;
      default: payload[7:0] = 8'hFF;
    endcase
    for (int i = 0; i < fill; i++)
      payload[8 * (i + 1) +: 8] = bytes[i];
    for (int i = 0; i < after.size() && fill + i < 7; i++)
      payload[8 * (fill + i + 1) +: 8] = after[i];
    uc_block(port, payload, 2'b10);
    uc_pad(port, uc_gap_blocks >= 0 ? uc_gap_blocks : 7 - fill + 8 >= 12 ? 1 : 2);
    uc_frames_sent++;
  endfunction

  function automatic void uc_frame(input int port, input logic [7:0] bytes [$], input bit good, input bit lane4);
    logic [31:0] crc;
    logic [7:0] none [$];
    crc = 32'hFFFF_FFFF;
    foreach (bytes[i])
      crc = crc32_byte(crc, bytes[i]);
    crc = good ? ~crc : crc;
    for (int i = 0; i < 4; i++)
      bytes.push_back(crc[8 * i +: 8]);
    uc_wire(port, bytes, lane4, none);
  endfunction

  // traffic from a generator of its own, so that a netlist run that reseeds $urandom sends the same streams
  logic [31:0] uc_random_state = 32'd1;

  function automatic int uc_random(input int range);
    uc_random_state = uc_random_state * 32'd1664525 + 32'd1013904223;
    return int'(uc_random_state[31:8]) % range;
  endfunction

  // random mantissas and exponent, so that some sums saturate
  function automatic logic [219:0] uc_random_prb();
    logic [219:0] prb;
    prb[219:216] = 4'(uc_random(8));
    for (int k = 0; k < 24; k++)
      prb[215 - 9 * k -: 9] = 9'(uc_random(512));
    return prb;
  endfunction

  // the 36 bytes from the destination MAC to udCompHdr and its reserved byte
  function automatic void uc_header(output logic [7:0] bytes [$], input int port, input logic [15:0] eaxc,
                                    input logic [5:0] symbol, input logic [11:0] section_id, input int start,
                                    input int count, input logic [7:0] frame_id);
    logic [287:0] header;
    logic [15:0] size;
    logic [31:0] section;
    size = 16'(14 + 28 * count);
    section = {section_id, 2'b00, 10'(start), 8'(count)};
    header = {8'h02, 8'h11, 8'h22, 8'h33, 8'h44, 8'h50 + 8'(port), 8'h02, 8'hAA, 8'hBB, 8'hCC, 8'hDD, 8'h00,
             8'h81, 8'h00, 8'h00, 8'h05, 8'hAE, 8'hFE, 8'h10, 8'h00, size[15:8], size[7:0], eaxc[15:8], eaxc[7:0],
             8'(uc_frames_sent), 8'h80, 8'h10, frame_id, 8'h00, {2'b00, symbol}, section[31:24], section[23:16],
             section[15:8], section[7:0], 8'h91, 8'h00};
    bytes.delete();
    for (int i = 35; i >= 0; i--)
      bytes.push_back(header[8 * i +: 8]);
  endfunction

  // one section of count prbs, in a frame of its own, with tail bytes after the last prb
  function automatic void uc_build(input int port, input logic [15:0] eaxc, input logic [5:0] symbol,
                                     input logic [11:0] section_id, input int start, input int count,
                                     input logic [7:0] frame_id, input bit lane4, input int tail);
    logic [7:0] bytes [$];
    uc_header(bytes, port, eaxc, symbol, section_id, start, count, frame_id);
    for (int k = 0; k < count; k++) begin
      logic [219:0] prb;
      logic [49:0] tag;
      longint key;
      prb = uc_random_prb();
      tag = uc_tag(eaxc, frame_id, 4'd0, 6'd0, symbol, start + k);
      key = source_key(port, tag);
      uc_copy[key] = prb;
      uc_copy_section[key] = section_id;
      uc_copy_end[key] = start + count - 1;
      bytes.push_back({4'd0, prb[219:216]});
      for (int i = 0; i < 27; i++)
        bytes.push_back(prb[215 - 8 * i -: 8]);
    end
    for (int i = 0; i < tail; i++)
      bytes.push_back(8'hE0 + 8'(i));
    uc_frame(port, bytes, 1, lane4);
  endfunction

  // A two-prb message cut after byte 33, inside its section header, so that its last four bytes stand as its FCS.
  // The terminate block's lanes past the end carry the message's next bytes, udCompHdr first.
  int uc_cut_bad_fcs = 0;

  function automatic void uc_build_cut(input int port, input logic [15:0] eaxc, input logic [5:0] symbol,
                                       input logic [11:0] section_id, input bit lane4);
    logic [7:0] bytes [$];
    logic [7:0] after [$];
    logic [31:0] crc;
    uc_header(bytes, port, eaxc, symbol, section_id, 0, 2, 8'd3);
    for (int i = 0; i < 56; i++)
      bytes.push_back(8'(uc_random(256)));
    while (bytes.size() > 34)
      after.push_front(bytes.pop_back());
    crc = 32'hFFFF_FFFF;
    for (int i = 0; i < 30; i++)
      crc = crc32_byte(crc, bytes[i]);
    if ({bytes[33], bytes[32], bytes[31], bytes[30]} != ~crc)
      uc_cut_bad_fcs++;
    uc_wire(port, bytes, lane4, after);
  endfunction

  // stream steps are queued and built in one place, since every call of a builder is inlined
  typedef struct {
    int kind;
    int port;
    logic [15:0] eaxc;
    logic [5:0] symbol;
    logic [11:0] section_id;
    int start;
    int count;
    logic [7:0] frame_id;
    bit lane4;
    int tail;
  } uc_step_t;
  uc_step_t uc_steps [$];

  function automatic void uc_section(input int port, input logic [15:0] eaxc, input logic [5:0] symbol,
                                     input logic [11:0] section_id, input int start, input int count,
                                     input logic [7:0] frame_id = 8'd3, input bit lane4 = 0, input int tail = 0);
    uc_steps.push_back('{0, port, eaxc, symbol, section_id, start, count, frame_id, lane4, tail});
  endfunction

  // A section from lane 4 with tail bytes that leave two data bytes in its terminate block, so that with no idle
  // block behind it the next frame follows after 9 idle characters.
  function automatic void uc_tight(input int port, input logic [15:0] eaxc, input logic [5:0] symbol,
                                   input logic [11:0] section_id, input int count, input logic [7:0] frame_id = 8'd3);
    uc_section(port, eaxc, symbol, section_id, 0, count, frame_id, 1, count % 2 == 1 ? 2 : 6);
  endfunction

  function automatic void uc_cut(input int port, input logic [15:0] eaxc, input logic [5:0] symbol,
                                 input logic [11:0] section_id, input bit lane4);
    uc_steps.push_back('{3, port, eaxc, symbol, section_id, 0, 2, 8'd3, lane4, 0});
  endfunction

  function automatic void uc_idle(input int port, input int blocks);
    uc_steps.push_back('{1, port, 16'd0, 6'd0, 12'd0, 0, blocks, 8'd0, 0, 0});
  endfunction

  function automatic void uc_level(input int lead);
    uc_steps.push_back('{2, 0, 16'd0, 6'd0, 12'd0, 0, lead, 8'd0, 0, 0});
  endfunction

  initial begin
    forever begin
      #1;
      if (uc_steps.size() > 0)
        uc_send();
    end
  end

  task automatic uc_flush();
    while (uc_steps.size() > 0)
      #1;
  endtask

  function automatic void uc_send();
    while (uc_steps.size() > 0) begin
      uc_step_t step;
      step = uc_steps.pop_front();
      case (step.kind)
        0: uc_build(step.port, step.eaxc, step.symbol, step.section_id, step.start, step.count, step.frame_id,
                    step.lane4, step.tail);
        1: uc_pad(step.port, step.count);
        3: uc_build_cut(step.port, step.eaxc, step.symbol, step.section_id, step.lane4);
        default: uc_align(step.count);
      endcase
    end
  endfunction

  function automatic void uc_expect(input logic [49:0] tag, input logic [3:0] required, input logic [3:0] optional = 0);
    uc_required[longint'(tag)] = required;
    uc_optional[longint'(tag)] = optional;
  endfunction

  function automatic void uc_expect_range(input logic [15:0] eaxc, input logic [5:0] symbol, input int first, input int last,
                                          input logic [3:0] required, input logic [7:0] frame_id = 8'd3);
    for (int k = first; k <= last; k++)
      uc_expect(uc_tag(eaxc, frame_id, 4'd0, 6'd0, symbol, k), required);
  endfunction

  function automatic logic [219:0] uc_sum(input logic [49:0] tag, input logic [3:0] ports);
    logic [219:0] copies [4];
    for (int p = 0; p < 4; p++)
      copies[p] = ports[p] && uc_copy.exists(source_key(p, tag)) ? uc_copy[source_key(p, tag)] : '0;
    return bfp_combine(copies[0], copies[1], copies[2], copies[3], ports);
  endfunction

  // du_ul monitor
  logic [144:0] uc_beat [64];
  int uc_beats = 0;
  bit uc_in_message = 0;

  function automatic logic [7:0] uc_byte(input int index);
    return uc_beat[index / 16][8 * (index % 16) +: 8];
  endfunction

  always @(posedge core_clk) begin
    if (!uc_on || !core_rst_n) begin
      uc_beats = 0;
      uc_in_message = 0;
    end
    else begin
      if (uc_in_message && !du_ul_tvalid)
        error("du_ul_tvalid fell inside a message");
      if (du_ul_tvalid && du_ul_tready) begin
        if (uc_beats == 0)
          uc_message_cycle.push_back(core_cycle);
        if (uc_beats < 64)
          uc_beat[uc_beats] = {du_ul_tlast, du_ul_tkeep, du_ul_tdata};
        uc_beats++;
        uc_in_message = !du_ul_tlast;
        if (du_ul_tlast) begin
          uc_message();
          uc_beats = 0;
        end
      end
    end
  end

  function automatic logic [219:0] uc_message_prb(input int k);
    logic [219:0] prb;
    prb[219:216] = uc_byte(36 + 28 * k)[3:0];
    for (int i = 0; i < 27; i++)
      prb[215 - 8 * i -: 8] = uc_byte(36 + 28 * k + 1 + i);
    return prb;
  endfunction

  function automatic void uc_message();
    int length;
    int eaxc;
    int count;
    int start;
    logic [31:0] section;
    logic [49:0] tag;
    logic [49:0] first_tag;
    int message;
    message = uc_messages++;
    length = 0;
    for (int b = 0; b < uc_beats && b < 64; b++)
      length += $countones(uc_beat[b][143:128]);
    section = {uc_byte(30), uc_byte(31), uc_byte(32), uc_byte(33)};
    count = int'(section[7:0]);
    start = int'(section[17:8]);
    eaxc = {uc_byte(22), uc_byte(23)};
    uc_message_first.push_back(start);
    uc_message_count.push_back(count);
    uc_message_eaxc.push_back(eaxc);
    if (uc_beats > 64 || count < 1 || count > 8 || length != 36 + 28 * count ||
        {uc_byte(20), uc_byte(21)} != 16'(14 + 28 * count)) begin
      error($sformatf("du_ul message %0d: %0d bytes, numPrbu %0d", message, length, count));
      return;
    end
    if ({uc_byte(16), uc_byte(17), uc_byte(18), uc_byte(19), uc_byte(25), uc_byte(26), uc_byte(34)} !=
        {16'hAEFE, 8'h10, 8'h00, 8'h80, 8'h10, 8'h91})
      error($sformatf("du_ul message %0d: fixed header fields wrong", message));

    // per-eAxC sequence count
    if (!uc_next_sequence.exists(eaxc))
      uc_next_sequence[eaxc] = 0;
    if (uc_byte(24) != 8'(uc_next_sequence[eaxc]))
      error($sformatf("du_ul message %0d: ecpriSeqid %0d for eAxC 0x%04h, expected %0d", message, uc_byte(24), eaxc,
                      uc_next_sequence[eaxc] % 256));
    uc_next_sequence[eaxc] = (uc_next_sequence[eaxc] + 1) % 256;

    tag[49:34] = 16'(eaxc);
    tag[33:26] = uc_byte(27);
    tag[25:22] = uc_byte(28)[7:4];
    tag[21:16] = {uc_byte(28)[3:0], uc_byte(29)[7:6]};
    tag[15:10] = uc_byte(29)[5:0];
    tag[9:0] = 10'(start);
    first_tag = tag;

    // no prb of an entry's earlier ID leaves under a later one
    if (uc_old_id.exists(eaxc)) begin
      for (int k = 0; k < count; k++) begin
        logic [49:0] old_tag;
        logic [3:0] senders;
        bit carried;
        old_tag = {16'(uc_old_id[eaxc]), first_tag[33:10], 10'(start + k)};
        for (int p = 0; p < 4; p++)
          senders[p] = uc_copy.exists(source_key(p, old_tag));
        carried = 0;
        for (int set = 1; set < 16; set++)
          if ((4'(set) & ~senders) == 0 && uc_message_prb(k) == uc_sum(old_tag, 4'(set)))
            carried = 1;
        if (carried) begin
          error($sformatf("du_ul message %0d (%s, %0d PRBs, ecpriSeqid %0d) carries the sums of eAxC 0x%04h, which the entry held before",
                          message, uc_tag_text(first_tag), count, uc_byte(24), uc_old_id[eaxc]));
          break;
        end
      end
    end

    // the messages of one eAxC leave in tag order
    if (uc_last_tag.exists(eaxc) && !tag_later(first_tag, uc_last_tag[eaxc]))
      error($sformatf("du_ul message %0d (%s, %0d PRBs, ecpriSeqid %0d) leaves after a message that ended at PRB %0d of symbol %0d frame %0d",
                      message, uc_tag_text(first_tag), count, uc_byte(24), uc_last_tag[eaxc][9:0],
                      uc_last_tag[eaxc][15:10], uc_last_tag[eaxc][33:26]));
    uc_last_tag[eaxc] = {first_tag[49:10], 10'(start + count - 1)};

    // a message follows the section of the lowest-numbered port that holds its first prb
    if (uc_required.exists(longint'(first_tag))) begin
      logic [3:0] holders;
      int reference;
      longint key;
      holders = uc_required[longint'(first_tag)];
      reference = -1;
      for (int p = 3; p >= 0; p--)
        if (holders[p])
          reference = p;
      if (reference >= 0 && uc_optional[longint'(first_tag)] == 0) begin
        key = source_key(reference, first_tag);
        if (section[31:20] != uc_copy_section[key])
          error($sformatf("du_ul message %0d (%s, %0d PRBs) carries sectionId %0d, expected %0d of port %0d",
                          message, uc_tag_text(first_tag), count, section[31:20], uc_copy_section[key], reference));
        if (start + count - 1 > uc_copy_end[key])
          error($sformatf("du_ul message %0d (%s, %0d PRBs) runs past PRB %0d, the end of section %0d of port %0d",
                          message, uc_tag_text(first_tag), count, uc_copy_end[key], uc_copy_section[key], reference));
      end
    end

    for (int k = 0; k < count; k++) begin
      logic [219:0] prb;
      longint key;
      prb = uc_message_prb(k);
      tag[9:0] = 10'(start + k);
      key = longint'(tag);
      uc_prbs++;
      if (uc_before_reset.exists(key)) begin
        error($sformatf("du_ul message %0d: %s was queued before the core reset that ended in cycle %0d", message,
                        uc_tag_text(tag), uc_reset_end));
        continue;
      end
      if (!uc_required.exists(key)) begin
        error($sformatf("du_ul message %0d: %s was not expected", message, uc_tag_text(tag)));
        continue;
      end
      if (!uc_seen.exists(key))
        uc_seen[key] = 0;
      uc_seen[key]++;
      if (uc_seen[key] > 1)
        error($sformatf("du_ul message %0d: %s sent again", message, uc_tag_text(tag)));
      begin
        bit found;
        logic [3:0] senders;
        logic [3:0] match;
        found = 0;
        match = 0;
        for (int p = 0; p < 4; p++)
          senders[p] = uc_copy.exists(source_key(p, tag));
        for (int set = 1; set < uc_sets; set++) begin
          if ((4'(set) & ~senders) == 0 && prb == uc_sum(tag, 4'(set))) begin
            match = 4'(set);
            if ((4'(set) & ~uc_optional[key]) == uc_required[key]) begin
              found = 1;
              uc_left_ports[key] = 4'(set);
            end
          end
        end
        if (!found && match != 0)
          error($sformatf("du_ul message %0d: %s is the sum of ports %b, expected ports %b", message, uc_tag_text(tag),
                          match, uc_required[key]));
        else if (!found)
          error($sformatf("du_ul message %0d: %s is no sum of the copies sent, expected ports %b", message,
                          uc_tag_text(tag), uc_required[key]));
      end
    end
  endfunction

  // counters read at the end of a case
  logic [15:0] uc_counter_address [$];
  int uc_counter_value [$];
  string uc_counter_what [$];

  function automatic void uc_counter(input logic [15:0] address, input int expected, input string what);
    uc_counter_address.push_back(address);
    uc_counter_value.push_back(expected);
    uc_counter_what.push_back(what);
  endfunction

  task automatic uc_read(input logic [15:0] address, output int value);
    logic [31:0] data;
    bit slverr;
    reg_read(address, data, slverr);
    if (slverr)
      error($sformatf("read of 0x%03h answered pslverr", address));
    value = int'(data);
  endtask

  // every expected prb left du_ul once, and the counters hold their expected values
  task automatic uc_finish();
    int missing;
    uc_drain();
    uc_wait_quiet(1500.0, 8000.0);
    missing = 0;
    foreach (uc_required[key]) begin
      if (!uc_seen.exists(key) && !uc_may_drop.exists(key)) begin
        missing++;
        if (missing <= 5)
          error($sformatf("%s never left du_ul (expected from ports %b)", uc_tag_text(key[49:0]), uc_required[key]));
      end
    end
    $display("%s: %0d frames sent, %0d messages and %0d PRBs on du_ul, %0d expected PRBs missing", uc_name,
             uc_frames_sent, uc_messages, uc_prbs, missing);
    uc_counter(REG_UL_MESSAGES, uc_messages, "UL_MESSAGES against the messages on du_ul");
    for (int i = 0; i < uc_counter_address.size(); i++) begin
      int value;
      uc_read(uc_counter_address[i], value);
      if (value != uc_counter_value[i])
        error($sformatf("%s: 0x%03h reads %0d, expected %0d", uc_counter_what[i], uc_counter_address[i], value,
                        uc_counter_value[i]));
    end
    if (verbose) begin
      for (int p = 0; p < 4; p++) begin
        int values [7];
        for (int k = 0; k < 7; k++)
          uc_read(port_counter(p, k), values[k]);
        $display("port %0d: rx frames %0d, fcs errors %0d, block errors %0d, format drops %0d, link drops %0d", p,
                 values[0], values[1], values[2], values[3], values[6]);
      end
      for (int a = 'h214; a <= 'h224; a += 4) begin
        int value;
        uc_read(16'(a), value);
        $display("0x%03h reads %0d", a, value);
      end
    end
  endtask

  // reset, one uplink cell of all four ports, links up
  task automatic uc_start(input int window, input logic [15:0] eaxcs [4]);
    uc_on = 1;
    uc_random_state = 32'(seed);
    shadow_reset();
    fork
      core_reset_pulse(64 * core_period);
      apb_reset_pulse(3 * apb_period);
    join
    #200;
    uc_configure(window, eaxcs);
  endtask

  // one uplink cell of all four ports, links up
  task automatic uc_configure(input int window, input logic [15:0] eaxcs [4]);
    real up_time;
    reg_write_checked(REG_UL_WINDOW, window);
    for (int i = 0; i < 4; i++)
      if (eaxcs[i] != 0)
        reg_write_checked(16'(REG_EAXC + 4 * i), {16'h8000, eaxcs[i]});
    reg_write_checked(REG_CELL_MASK, 32'h10F);
    for (int p = 0; p < 4; p++)
      reg_write_checked(port_reg(p, PORT_CTRL), 32'h1);
    reg_write_checked(REG_CTRL, 32'h2);
    @(posedge ru_rx_clk[3]);
    for (int p = 0; p < 4; p++)
      lane_run[p] = 1;
    wait_links(4'hF, 20000.0, up_time);
    #300;
  endtask

  task automatic uc_wait_quiet(input real quiet_ns, input real timeout_ns);
    real deadline;
    int last;
    deadline = $realtime + timeout_ns;
    while ($realtime < deadline) begin
      last = uc_messages;
      #(quiet_ns);
      if (uc_messages == last && !du_ul_tvalid)
        break;
    end
  endtask

  // lookup wait
  // every port sends the same sections of 1 to 4 prbs with four eAxCs in an order of its own, so the records meet
  // at the eAxC lookup while the combiner retires other sections. with seed 117 one record waits for the lookup
  // with all four ports asking and a retire in between
  task automatic uc_lookup_wait();
    logic [15:0] eaxcs [4];
    eaxcs = '{16'h0110, 16'h0120, 16'h0130, 16'h0140};
    uc_start(1100, eaxcs);
    #500;
    for (int round = 0; round < 16; round++) begin
      int counts [4];
      int order [4][4];
      for (int e = 0; e < 4; e++)
        counts[e] = 1 + uc_random(4);
      for (int p = 0; p < 4; p++) begin
        for (int e = 0; e < 4; e++)
          order[p][e] = e;
        for (int e = 3; e > 0; e--) begin
          int pick;
          int held;
          pick = uc_random(e + 1);
          held = order[p][e];
          order[p][e] = order[p][pick];
          order[p][pick] = held;
        end
        for (int e = 0; e < 4; e++)
          uc_section(p, eaxcs[order[p][e]], 6'(round), 12'(order[p][e]), 0, counts[order[p][e]]);
      end
      for (int e = 0; e < 4; e++)
        uc_expect_range(eaxcs[e], 6'(round), 0, counts[e] - 1, 4'hF);
    end
    uc_counter(REG_UL_SECTION_DROP, 0, "UL_SECTION_DROP after sections that all fit");
    uc_counter(REG_UL_MISSING, 0, "UL_MISSING with every port sending every tag");
    uc_counter(REG_UL_LATE, 0, "UL_LATE with every tag sent once");
  endtask

  // split sections at expiry
  // port 3 stays silent and port 2 cuts the prbs into two sections, so at expiry its first section has handed
  // out its last prb and has not yet retired. the cut and port 2's lag change from symbol to symbol
  task automatic uc_split_expiry();
    logic [15:0] eaxcs [4];
    int cuts [6];
    int lags [6];
    eaxcs = '{16'h0210, 16'h0000, 16'h0000, 16'h0000};
    cuts = '{3, 3, 3, 3, 2, 4};
    lags = '{0, 2, 5, 9, 0, 0};
    uc_start(1032, eaxcs);
    for (int s = 0; s < 6; s++) begin
      uc_level(4);
      uc_section(0, eaxcs[0], 6'(s), 12'd7, 0, 6);
      uc_section(1, eaxcs[0], 6'(s), 12'd7, 0, 6);
      uc_idle(2, lags[s]);
      uc_section(2, eaxcs[0], 6'(s), 12'd7, 0, cuts[s]);
      uc_section(2, eaxcs[0], 6'(s), 12'd7, cuts[s], 6 - cuts[s]);
      uc_expect_range(eaxcs[0], 6'(s), 0, 5, 4'b0111);
      uc_level(500);
    end
    uc_counter(REG_UL_MISSING, 36, "UL_MISSING with port 3 silent for 36 PRBs");
    uc_counter(REG_UL_LATE, 0, "UL_LATE with no copy arriving after its tag was combined");
  endtask

  // entries written with new eAxC IDs
  task automatic uc_entry_rewrite();
    logic [15:0] eaxcs [4];
    logic [15:0] ids [4];
    logic [7:0] frames [4];
    eaxcs = '{16'h0A00, 16'h0000, 16'h0C00, 16'h0000};
    ids = '{16'h0A00, 16'h0C00, 16'h0B00, 16'h0D00};
    frames = '{8'd3, 8'd40, 8'd3, 8'd40};
    uc_start(1100, eaxcs);

    // 0x0B00 is new since reset with tags not later than 0x0A00's, and 0x0D00's tags are later than 0x0C00's
    for (int phase = 0; phase < 3; phase++) begin
      if (phase == 1)
        reg_write_checked(REG_EAXC, 32'h8000_0B00);
      if (phase == 2)
        reg_write_checked(16'(REG_EAXC + 8), 32'h8000_0D00);
      for (int id = 0; id < 4; id++) begin
        int first;
        int last;
        if (!(phase == 0 && id < 2) && !(phase == 1 && id == 2) && !(phase == 2 && id == 3))
          continue;
        first = id == 3 ? 2 : 0;
        last = id == 0 ? 2 : id == 3 ? 3 : 1;
        for (int s = first; s <= last; s++) begin
          uc_level(4);
          for (int p = 0; p < 4; p++)
            uc_section(p, ids[id], 6'(s), 12'(10 + id), 0, 2, frames[id]);
          uc_expect_range(ids[id], 6'(s), 0, 1, 4'hF, frames[id]);
        end
      end
      uc_drain();
      uc_wait_quiet(500.0, 5000.0);
    end
    uc_counter(REG_UL_LATE, 0, "UL_LATE after entries were written with new IDs");
  endtask

  // sections cut differently by the ports
  task automatic uc_section_cut();
    logic [15:0] eaxcs [4];
    eaxcs = '{16'h0610, 16'h0000, 16'h0000, 16'h0000};
    uc_start(1100, eaxcs);
    uc_level(4);
    uc_section(0, eaxcs[0], 6'd0, 12'd103, 2, 4);
    uc_section(1, eaxcs[0], 6'd0, 12'd100, 0, 3);
    uc_section(1, eaxcs[0], 6'd0, 12'd101, 3, 3);
    uc_section(2, eaxcs[0], 6'd0, 12'd102, 0, 6);
    uc_section(3, eaxcs[0], 6'd0, 12'd102, 0, 6);
    uc_expect_range(eaxcs[0], 6'd0, 0, 1, 4'b1110);
    uc_expect_range(eaxcs[0], 6'd0, 2, 5, 4'b1111);

    // the same with port 0 cutting and port 1 whole
    uc_level(4);
    uc_section(0, eaxcs[0], 6'd1, 12'd200, 0, 2);
    uc_section(0, eaxcs[0], 6'd1, 12'd201, 2, 4);
    uc_section(1, eaxcs[0], 6'd1, 12'd202, 0, 6);
    uc_section(2, eaxcs[0], 6'd1, 12'd203, 1, 5);
    uc_section(3, eaxcs[0], 6'd1, 12'd202, 0, 6);
    uc_expect_range(eaxcs[0], 6'd1, 0, 0, 4'b1011);
    uc_expect_range(eaxcs[0], 6'd1, 1, 5, 4'b1111);
    uc_counter(REG_UL_MISSING, 3, "UL_MISSING for PRBs 0 and 1 without port 0 and PRB 0 without port 2");
  endtask

  // port resets inside a section
  // a restart, a disable or a stopped recovered clock retires the open section without a frame error, and a loss
  // of block lock cuts the frame, which is one
  task automatic uc_reset_discard();
    logic [15:0] eaxcs [4];
    string how [4];
    eaxcs = '{16'h0C10, 16'h0000, 16'h0000, 16'h0000};
    how = '{"a software restart", "disable and enable", "a stopped recovered clock", "a loss of block lock"};
    uc_start(1100, eaxcs);
    for (int trial = 0; trial < 4; trial++) begin
      int port;
      int count_before;
      int count_after;
      bit seen;
      real up_time;
      port = trial;
      uc_read(REG_UL_FCS_DISCARD, count_before);
      uc_level(4);
      for (int p = 0; p < 4; p++)
        uc_section(p, eaxcs[0], 6'(trial), 12'd60, 0, 100);
      for (int k = 0; k < 100; k++)
        uc_expect(uc_tag(eaxcs[0], 8'd3, 4'd0, 6'd0, 6'(trial), k), 4'hF & ~(4'(1) << port), 4'(1) << port);
      uc_flush();
      while (lane_index[port] < n_ul[port] - 200)
        #1;
      case (trial)
        0: reg_write_checked(port_reg(port, PORT_CTRL), 32'h3);
        1: begin
          reg_write_checked(port_reg(port, PORT_CTRL), 32'h0);
          #300;
          reg_write_checked(port_reg(port, PORT_CTRL), 32'h1);
        end
        2: begin
          rx_clock_run[port] = 0;
          #400;
          rx_clock_run[port] = 1;
        end
        default: begin
          lane_corrupt[port] = 1;
          #(80 * rx_period);
          lane_corrupt[port] = 0;
        end
      endcase
      poll_status(port, 32'h1, 32'h1, 10000.0, seen, up_time);
      if (!seen)
        error($sformatf("port %0d did not come back after %s", port, how[trial]));
      uc_drain();
      uc_wait_quiet(1500.0, 6000.0);
      uc_read(REG_UL_FCS_DISCARD, count_after);
      if (count_after - count_before != (trial == 3 ? 1 : 0))
        error($sformatf("UL_FCS_DISCARD rose by %0d over %s of port %0d inside its section, expected %0d",
                        count_after - count_before, how[trial], port, trial == 3 ? 1 : 0));
    end
  endtask

  // combiner rate
  // three ports send twelve 8-prb sections of one eAxC and then the fourth a later section, so all 96 tags are
  // ready at once with the fourth port missing
  task automatic uc_rate();
    logic [15:0] eaxcs [4];
    int cycles;
    int prbs;
    real per_prb;
    eaxcs = '{16'h0F10, 16'h0000, 16'h0000, 16'h0000};
    cycles = (24 + thames_pkg::COMBINER_LANES - 1) / thames_pkg::COMBINER_LANES;
    uc_start(UL_WINDOW_LIMIT, eaxcs);
    uc_level(4);
    for (int s = 0; s < 12; s++)
      for (int p = 0; p < 3; p++)
        uc_section(p, eaxcs[0], 6'd0, 12'(s), 8 * s, 8);
    uc_expect_range(eaxcs[0], 6'd0, 0, 95, 4'b0111);
    uc_level(4);
    uc_section(3, eaxcs[0], 6'd1, 12'd20, 0, 8);
    uc_drain();
    uc_wait_quiet(300.0, 3000.0);
    for (int p = 0; p < 3; p++)
      uc_section(p, eaxcs[0], 6'd1, 12'd20, 0, 8);
    uc_expect_range(eaxcs[0], 6'd1, 0, 7, 4'b1111);
    uc_counter(REG_UL_MISSING, 96, "UL_MISSING for 96 PRBs without port 3");
    uc_finish();

    // burst of symbol 0's twelve messages
    if (uc_message_cycle.size() < 12) begin
      error($sformatf("combiner rate: %0d messages, expected 12 from symbol 0", uc_message_cycle.size()));
      return;
    end
    prbs = 0;
    for (int i = 0; i < 11; i++)
      prbs += uc_message_count[i];
    per_prb = real'(uc_message_cycle[11] - uc_message_cycle[0]) / real'(prbs);
    $display("combiner rate: %0d lanes, %0.2f cycles per PRB over %0d PRBs, limit %0d", thames_pkg::COMBINER_LANES,
             per_prb, prbs, cycles);
    if (per_prb > real'(cycles) + 0.05)
      error($sformatf("combiner rate: %0.2f cycles per PRB with %0d lanes, expected %0d", per_prb,
                      thames_pkg::COMBINER_LANES, cycles));
  endtask

  // frames of port 0 that start in lane 4
  // With 0 to 7 bytes after the last PRB, the terminate block takes every position while the other ports send the
  // same sections from lane 0. Then the other ports send a symbol that port 0 leaves out, and port 0 a later
  // section whose last PRB ends in the word that carries the FCS. Once that section's end is received port 0 is
  // missing for the earlier symbol, so the symbol leaves du_ul well before its window can expire.
  task automatic uc_lane4();
    logic [15:0] eaxcs [4];
    logic [49:0] tags [2];
    real queued;
    real deadline;
    eaxcs = '{16'h0D10, 16'h0000, 16'h0000, 16'h0000};
    uc_start(UL_WINDOW_LIMIT, eaxcs);
    for (int tail = 0; tail < 8; tail++) begin
      uc_level(4);
      uc_section(0, eaxcs[0], 6'(tail), 12'(40 + tail), 0, 2, 8'd3, 1, tail);
      for (int p = 1; p < 4; p++)
        uc_section(p, eaxcs[0], 6'(tail), 12'(40 + tail), 0, 2);
      uc_expect_range(eaxcs[0], 6'(tail), 0, 1, 4'hF);
    end
    uc_drain();
    uc_wait_quiet(500.0, 5000.0);

    // no copy of symbol 10 arrives before this point, so its window cannot expire before the deadline
    queued = $realtime;
    deadline = queued + UL_WINDOW_LIMIT * core_period;
    uc_level(4);
    for (int p = 1; p < 4; p++)
      uc_section(p, eaxcs[0], 6'd10, 12'd50, 0, 2);
    uc_section(0, eaxcs[0], 6'd11, 12'd51, 0, 2, 8'd3, 1, 0);
    uc_expect_range(eaxcs[0], 6'd10, 0, 1, 4'b1110);
    uc_expect_range(eaxcs[0], 6'd11, 0, 1, 4'b0001);
    for (int k = 0; k < 2; k++)
      tags[k] = uc_tag(eaxcs[0], 8'd3, 4'd0, 6'd0, 6'd10, k);
    while ($realtime < deadline && !(uc_seen.exists(longint'(tags[0])) && uc_seen.exists(longint'(tags[1]))))
      #5;
    if (!(uc_seen.exists(longint'(tags[0])) && uc_seen.exists(longint'(tags[1]))))
      error("symbol 10 was not combined within its window after port 0's lane-4 section of symbol 11 ended");
    else
      $display("ul_lane4: symbol 10 combined %0.0f ns after it was queued, window %0.0f ns", $realtime - queued,
               UL_WINDOW_LIMIT * core_period);

    // symbol 12 from every port makes ports 1 to 3 missing for symbol 11
    uc_level(4);
    for (int p = 0; p < 4; p++)
      uc_section(p, eaxcs[0], 6'd12, 12'd52, 0, 2);
    uc_expect_range(eaxcs[0], 6'd12, 0, 1, 4'hF);
    uc_counter(REG_UL_MISSING, 4, "UL_MISSING for symbol 10 without port 0 and symbol 11 with port 0 alone");
    uc_counter(REG_UL_LATE, 0, "UL_LATE after lane-4 frames of port 0");
    uc_counter(port_counter(0, CNT_RX_FCS_ERRORS), 0, "RX_FCS_ERRORS of port 0 after lane-4 frames");
  endtask

  // frames of port 0 that end inside their section header
  // One frame ends in a lane-0 terminate block and one in the byte that a lane-4 terminate block leaves over. Both
  // are format drops and open no section, although the lanes past their end carry a whole header's next bytes.
  task automatic uc_header_cut();
    logic [15:0] eaxcs [4];
    eaxcs = '{16'h0E10, 16'h0000, 16'h0000, 16'h0000};
    uc_cut_bad_fcs = 0;
    uc_start(1100, eaxcs);
    uc_level(4);
    uc_cut(0, eaxcs[0], 6'd0, 12'd60, 0);
    uc_cut(0, eaxcs[0], 6'd1, 12'd61, 1);
    uc_level(4);
    for (int p = 0; p < 4; p++)
      uc_section(p, eaxcs[0], 6'd2, 12'd62, 0, 2);
    uc_expect_range(eaxcs[0], 6'd2, 0, 1, 4'hF);
    uc_flush();
    uc_counter(port_counter(0, CNT_RX_FRAMES), 3, "RX_FRAMES of port 0 after two cut frames and a whole one");
    uc_counter(port_counter(0, CNT_RX_FORMAT_DROPS), 2, "RX_FORMAT_DROPS of port 0 after two frames cut in the header");
    uc_counter(port_counter(0, CNT_RX_FCS_ERRORS), uc_cut_bad_fcs, "RX_FCS_ERRORS of port 0 after two cut frames");
    uc_counter(REG_UL_FCS_DISCARD, 0, "UL_FCS_DISCARD with no section opened by a cut frame");
    uc_counter(REG_UL_SECTION_DROP, 0, "UL_SECTION_DROP with no section opened by a cut frame");
  endtask

  // entry given a new ID while copies of its old ID are held
  // Port 3 sends nothing, so the three copies of 0x0A00 wait for the window when entry 0 takes 0x0B00. They may
  // be discarded or leave as 0x0A00, but none may leave as 0x0B00 or end 0x0B00's tags, whose eight PRBs follow
  // after the window.
  task automatic uc_eaxc_renew();
    logic [15:0] eaxcs [4];
    int renewed;
    int late;
    int missing;
    eaxcs = '{16'h0A00, 16'h0000, 16'h0000, 16'h0000};
    uc_start(2000, eaxcs);
    uc_level(4);
    for (int p = 0; p < 3; p++)
      uc_section(p, 16'h0A00, 6'd5, 12'd30, 0, 4, 8'd0);
    for (int k = 0; k < 4; k++) begin
      uc_expect(uc_tag(16'h0A00, 8'd0, 4'd0, 6'd0, 6'd5, k), 4'b0111);
      uc_may_drop[longint'(uc_tag(16'h0A00, 8'd0, 4'd0, 6'd0, 6'd5, k))] = 1;
    end
    uc_drain();
    #(200 * core_period);
    renewed = uc_messages;
    reg_write_checked(REG_EAXC, 32'h8000_0B00);
    #(2600 * core_period);
    for (int m = renewed; m < uc_messages; m++)
      if (uc_message_eaxc[m] == 'h0B00)
        error($sformatf("du_ul message %0d of eAxC 0x0b00 (PRBs %0d to %0d) left before any copy of 0x0b00 was sent",
                        m, uc_message_first[m], uc_message_first[m] + uc_message_count[m] - 1));

    uc_level(4);
    for (int p = 0; p < 4; p++)
      uc_section(p, 16'h0B00, 6'd5, 12'd31, 0, 8, 8'd0);
    uc_expect_range(16'h0B00, 6'd5, 0, 7, 4'hF, 8'd0);
    uc_drain();
    uc_wait_quiet(500.0, 5000.0);

    // only the old ID's twelve copies may count as late, and its four PRBs as missing port 3
    uc_read(REG_UL_LATE, late);
    if (late > 12)
      error($sformatf("UL_LATE reads %0d after an entry took a new ID, at most 12 for the old ID's copies", late));
    uc_read(REG_UL_MISSING, missing);
    if (missing > 4)
      error($sformatf("UL_MISSING reads %0d after an entry took a new ID, at most 4 for the old ID's PRBs", missing));
  endtask

  // records of eAxCs whose IDs differ in their lowest bits
  // Every port sends sections of 1 and 2 PRBs of four such eAxCs back to back from lane 4, each port in an order
  // of its own, so that the ports' records meet at the lookup and an ID taken from the wrong beat of the input
  // buffer still finds a valid entry, which only the sums and the counters then show.
  task automatic uc_input_buffer();
    logic [15:0] eaxcs [4];
    eaxcs = '{16'h0130, 16'h0131, 16'h0132, 16'h0133};
    uc_start(1100, eaxcs);
    uc_gap_blocks = 0;
    uc_level(4);
    for (int round = 0; round < 16; round++) begin
      int counts [4];
      int order [4][4];
      for (int e = 0; e < 4; e++)
        counts[e] = 1 + uc_random(2);
      for (int p = 0; p < 4; p++) begin
        for (int e = 0; e < 4; e++)
          order[p][e] = e;
        for (int e = 3; e > 0; e--) begin
          int pick;
          int held;
          pick = uc_random(e + 1);
          held = order[p][e];
          order[p][e] = order[p][pick];
          order[p][pick] = held;
        end
        for (int e = 0; e < 4; e++)
          uc_tight(p, eaxcs[order[p][e]], 6'(round), 12'(order[p][e]), counts[order[p][e]]);
      end
      for (int e = 0; e < 4; e++)
        uc_expect_range(eaxcs[e], 6'(round), 0, counts[e] - 1, 4'hF);
    end
    uc_counter(REG_UL_SECTION_DROP, 0, "UL_SECTION_DROP after short sections back to back");
    uc_counter(REG_UL_MISSING, 0, "UL_MISSING with every port sending every tag");
    uc_counter(REG_UL_LATE, 0, "UL_LATE with every tag sent once");
    uc_counter(REG_UL_FCS_DISCARD, 0, "UL_FCS_DISCARD with every FCS good");
  endtask

  // du_ul_tready low for 300 cycles in every 4,200
  bit uc_stalls_on = 0;

  initial begin
    forever begin
      @(negedge core_clk);
      if (uc_stalls_on) begin
        repeat (3900) @(negedge core_clk);
        du_ul_tready = 0;
        repeat (300) @(negedge core_clk);
        du_ul_tready = 1;
      end
    end
  end

  // reset, each uplink cell of the masks given, two eAxCs a cell in entries 2c and 2c + 1, links up
  task automatic uc_start_cells(input int window, input logic [3:0] masks [4], input logic [15:0] eaxcs [8]);
    real up_time;
    uc_on = 1;
    uc_random_state = 32'(seed);
    shadow_reset();
    fork
      core_reset_pulse(64 * core_period);
      apb_reset_pulse(3 * apb_period);
    join
    #200;
    reg_write_checked(REG_UL_WINDOW, window);
    for (int i = 0; i < 8; i++)
      if (masks[i / 2] != 0)
        reg_write_checked(16'(REG_EAXC + 4 * i), {14'h2000, 2'(i / 2), eaxcs[i]});
    for (int c = 0; c < 4; c++)
      if (masks[c] != 0)
        reg_write_checked(16'(REG_CELL_MASK + 4 * c), {23'd0, 1'b1, 4'd0, masks[c]});
    for (int p = 0; p < 4; p++)
      reg_write_checked(port_reg(p, PORT_CTRL), 32'h1);
    reg_write_checked(REG_CTRL, 32'h2);
    @(posedge ru_rx_clk[3]);
    for (int p = 0; p < 4; p++)
      lane_run[p] = 1;
    wait_links(4'hF, 20000.0, up_time);
    #300;
  endtask

  // message order of each eAxC
  // As many uplink cells as the combiner carries, up to three, each with two eAxCs. Their ports send sections of
  // 1 to 40 PRBs from lane 4 with 9 idle characters between frames while du_ul_tready falls for 300 cycles in
  // every 4,200. A combiner that falls behind may drop sections, so a PRB may leave with fewer of its cell's ports
  // or not at all, but the messages of each eAxC must leave in tag order and be counted in that order.
  task automatic uc_eaxc_order();
    logic [3:0] masks [4];
    logic [15:0] eaxcs [8];
    int cells;
    int expected;
    int section_drops;
    int missing;
    int late;
    int partial;
    cells = MAX_UL_CELLS >= 3 ? 3 : MAX_UL_CELLS;
    case (cells)
      3: masks = '{4'b0011, 4'b0100, 4'b1000, 4'b0000};
      2: masks = '{4'b0011, 4'b1100, 4'b0000, 4'b0000};
      default: masks = '{4'b1111, 4'b0000, 4'b0000, 4'b0000};
    endcase
    for (int i = 0; i < 8; i++)
      eaxcs[i] = 16'h0500 + 16'(16 * (i / 2) + i % 2);
    uc_start_cells(UL_WINDOW_LIMIT, masks, eaxcs);
    uc_gap_blocks = 0;
    uc_stalls_on = 1;
    uc_level(4);
    for (int c = 0; c < cells; c++) begin
      for (int round = 0; round < 28; round++) begin
        int first;
        first = uc_random(2);
        for (int k = 0; k < 2; k++) begin
          int e;
          int count;
          e = 2 * c + (first + k) % 2;
          count = 1 + uc_random(40);
          for (int p = 0; p < 4; p++)
            if (masks[c][p])
              uc_tight(p, eaxcs[e], 6'(round % 14), 12'(round), count, 8'(3 + round / 14));
          for (int prb = 0; prb < count; prb++) begin
            logic [49:0] tag;
            tag = uc_tag(eaxcs[e], 8'(3 + round / 14), 4'd0, 6'd0, 6'(round % 14), prb);
            uc_expect(tag, 4'd0, masks[c]);
            uc_may_drop[longint'(tag)] = 1;
          end
        end
      end
    end
    uc_drain();
    uc_wait_quiet(1500.0, 8000.0);
    uc_stalls_on = 0;
    uc_finish();
    expected = uc_required.size();
    uc_read(REG_UL_SECTION_DROP, section_drops);
    uc_read(REG_UL_MISSING, missing);
    uc_read(REG_UL_LATE, late);
    $display("ul_eaxc_order: %0d lanes, %0d cells, %0d of %0d PRBs left in %0d messages; UL_SECTION_DROP %0d, UL_MISSING %0d, UL_LATE %0d",
             thames_pkg::COMBINER_LANES, cells, uc_seen.size(), expected, uc_messages, section_drops, missing, late);
    if (uc_messages == 0)
      error("ul_eaxc_order: no message left du_ul");

    // a prb without some port of its cell counts in UL_MISSING, and only a dropped section loses one
    partial = 0;
    foreach (uc_left_ports[key])
      if (uc_left_ports[key] != uc_optional[key])
        partial++;
    if (partial != missing)
      error($sformatf("ul_eaxc_order: %0d PRBs left without every port of their cell, UL_MISSING reads %0d", partial,
                      missing));
    if (section_drops == 0 && uc_seen.size() != expected)
      error($sformatf("ul_eaxc_order: %0d of %0d PRBs left with UL_SECTION_DROP at 0", uc_seen.size(), expected));
    if (late != 0)
      error($sformatf("ul_eaxc_order: UL_LATE reads %0d with every tag sent once by each port", late));
  endtask

  // core reset in mid-uplink
  // Every port sends a 64-PRB section of eAxC 0x0710 in each trial, and core_rst_n then falls for its minimum
  // length. In trial 0 du_ul_tready is held low, so that one message waits in the send buffer and the next has
  // closed behind it. In trial 1 messages are filling. In the later trials entry 0 takes a new ID while they fill,
  // which closes the open message while its last PRB may still be in the combiner. The write takes effect about 21
  // cycles after apb_psel rises, so the reset falls 20 to 34 cycles after it, two cycles later each trial. Nothing
  // queued before a reset may leave du_ul after it, and the next trial's traffic must leave whole with sequence
  // counts from 0.
  bit uc_quiet = 0;

  always @(posedge core_clk)
    if (uc_quiet && du_ul_tvalid)
      error($sformatf("du_ul_tvalid high in cycle %0d after the core reset that ended in cycle %0d, before any frame was sent",
                      core_cycle, uc_reset_end));

  task automatic uc_core_reset();
    logic [15:0] eaxcs [4];
    int trials;
    eaxcs = '{16'h0710, 16'h0000, 16'h0000, 16'h0000};
    trials = 10;
    uc_start(1100, eaxcs);
    for (int trial = 0; trial <= trials; trial++) begin
      int count;
      count = trial == trials ? 16 : 64;
      uc_level(4);
      for (int p = 0; p < 4; p++)
        uc_section(p, eaxcs[0], 6'(trial), 12'(trial), 0, count);
      for (int k = 0; k < count; k++) begin
        uc_expect(uc_tag(eaxcs[0], 8'd3, 4'd0, 6'd0, 6'(trial), k), 4'hF);
        if (trial < trials)
          uc_may_drop[longint'(uc_tag(eaxcs[0], 8'd3, 4'd0, 6'd0, 6'(trial), k))] = 1;
      end
      uc_flush();
      uc_quiet = 0;
      if (trial == trials)
        break;

      // reset while a message waits for du_ul_tready, or while messages fill
      if (trial == 0) begin
        du_ul_tready = 0;
        while (!du_ul_tvalid)
          @(negedge core_clk);
        repeat (200) @(negedge core_clk);
        core_reset_pulse(64 * core_period);
      end
      else begin
        int messages;
        messages = uc_messages;
        while (uc_messages < messages + 2)
          @(negedge core_clk);
        if (trial == 1) begin
          repeat (40) @(negedge core_clk);
          core_reset_pulse(64 * core_period);
        end
        else begin
          bit slverr;
          fork
            reg_write(REG_EAXC, 32'h8000_0711, slverr);
            begin
              @(posedge apb_psel);
              repeat (2 * trial + 16) @(negedge core_clk);
              core_reset_pulse(64 * core_period);
            end
          join
        end
      end
      uc_reset_end = core_cycle;

      // fresh state from the reset on
      @(negedge core_clk);
      du_ul_tready = 1;
      uc_quiet = 1;
      foreach (uc_required[key])
        if (key[15:10] == 6'(trial))
          uc_before_reset[key] = 1;
      uc_next_sequence.delete();
      uc_last_tag.delete();
      uc_messages = 0;
      uc_message_cycle.delete();
      uc_message_first.delete();
      uc_message_count.delete();
      uc_message_eaxc.delete();
      shadow_reset();
      uc_drain();
      #(200 * core_period);
      uc_configure(1100, eaxcs);
    end
    uc_counter(REG_UL_LATE, 0, "UL_LATE after the last core reset");
    uc_counter(REG_UL_MISSING, 0, "UL_MISSING after the last core reset");
  endtask

  // entry written twice while its first ID's messages wait
  // With du_ul_tready low every port sends symbols 1 to 3 of 0x0A00, two PRBs each. Entry 0 then takes 0x0B00 and
  // soon after 0x0C00, and du_ul_tready rises before the ports send the same symbols of 0x0C00. Symbol 1 of 0x0A00
  // waits in the send buffer by then and leaves as 0x0A00 with count 0. Its other symbols are discarded, so no
  // message of 0x0C00 carries their sums, and 0x0C00's messages count from 0 with each PRB leaving once.
  task automatic uc_eaxc_twice();
    logic [15:0] eaxcs [4];
    eaxcs = '{16'h0A00, 16'h0000, 16'h0000, 16'h0000};
    uc_start(2000, eaxcs);
    @(negedge core_clk);
    du_ul_tready = 0;
    uc_level(4);
    for (int s = 1; s <= 3; s++)
      for (int p = 0; p < 4; p++)
        uc_section(p, 16'h0A00, 6'(s), 12'(20 + s), 0, 2);
    uc_expect_range(16'h0A00, 6'd1, 0, 1, 4'hF);
    uc_drain();
    repeat (300) @(negedge core_clk);

    reg_write_checked(REG_EAXC, 32'h8000_0B00);
    repeat (uc_random(241)) @(negedge core_clk);
    reg_write_checked(REG_EAXC, 32'h8000_0C00);
    uc_old_id['h0B00] = 'h0A00;
    uc_old_id['h0C00] = 'h0A00;

    // the new ID's symbols reach the ports once du_ul_tready has risen
    uc_level(100);
    for (int s = 1; s <= 3; s++) begin
      for (int p = 0; p < 4; p++)
        uc_section(p, 16'h0C00, 6'(s), 12'(30 + s), 0, 2);
      uc_expect_range(16'h0C00, 6'(s), 0, 1, 4'hF);
    end
    repeat (200) @(negedge core_clk);
    du_ul_tready = 1;
    uc_counter(REG_UL_LATE, 0, "UL_LATE after an entry was written twice");
    uc_counter(REG_UL_MISSING, 0, "UL_MISSING with every port sending every tag");
  endtask

  // combiner rate across symbols
  // Every port sends twelve 8-PRB sections of one eAxC, one symbol each, while du_ul_tready is low. It rises 300
  // cycles after the last section is received, so that every tag is held when the combiner starts again. Then three
  // ports send twelve such sections of a second eAxC and the fourth a later section, so that the fourth is missing
  // for all 96 tags at once.
  task automatic uc_rate_symbols();
    logic [15:0] eaxcs [4];
    int limit;
    int second;
    eaxcs = '{16'h0F20, 16'h0F30, 16'h0000, 16'h0000};
    limit = (24 + thames_pkg::COMBINER_LANES - 1) / thames_pkg::COMBINER_LANES;
    uc_start(UL_WINDOW_LIMIT, eaxcs);
    @(negedge core_clk);
    du_ul_tready = 0;
    uc_level(4);
    for (int s = 0; s < 12; s++) begin
      for (int p = 0; p < 4; p++)
        uc_section(p, eaxcs[0], 6'(s), 12'(s), 0, 8);
      uc_expect_range(eaxcs[0], 6'(s), 0, 7, 4'hF);
    end
    uc_drain();
    repeat (300) @(negedge core_clk);
    du_ul_tready = 1;
    uc_wait_quiet(300.0, 3000.0);
    uc_rate_figure("four ports after a du_ul stall", 0, limit);

    second = uc_messages;
    uc_level(4);
    for (int s = 0; s < 12; s++) begin
      for (int p = 0; p < 3; p++)
        uc_section(p, eaxcs[1], 6'(s), 12'(s), 0, 8);
      uc_expect_range(eaxcs[1], 6'(s), 0, 7, 4'b0111);
    end
    uc_level(4);
    uc_section(3, eaxcs[1], 6'd12, 12'd12, 0, 8);
    uc_drain();
    uc_wait_quiet(300.0, 3000.0);
    uc_rate_figure("three ports and a later section", second, limit);
    for (int p = 0; p < 3; p++)
      uc_section(p, eaxcs[1], 6'd12, 12'd12, 0, 8);
    uc_expect_range(eaxcs[1], 6'd12, 0, 7, 4'hF);
    uc_counter(REG_UL_MISSING, 96, "UL_MISSING for 96 PRBs without port 3");
    uc_finish();
  endtask

  // Cycles per PRB over twelve 8-PRB messages from the given one on. Messages that follow each other back to back
  // on du_ul were combined before they could leave, so the figure starts at the first that leaves later than that.
  // After the du_ul stall at 8 lanes only the last few intervals are at the combiner's pace, so two are enough.
  function automatic void uc_rate_figure(input string what, input int first, input int limit);
    int start;
    int prbs;
    real per_prb;
    if (uc_message_cycle.size() < first + 12) begin
      error($sformatf("combiner rate, %s: %0d messages, expected 12", what, uc_message_cycle.size() - first));
      return;
    end
    if (verbose)
      for (int i = first + 1; i < first + 12; i++)
        $display("combiner rate, %s: message %0d of %0d PRBs %0d cycles after the one before", what, i - first,
                 uc_message_count[i], uc_message_cycle[i] - uc_message_cycle[i - 1]);
    start = -1;
    for (int i = first + 1; i < first + 12 && start < 0; i++) begin
      int beats;
      beats = (36 + 28 * uc_message_count[i - 1] + 15) / 16;
      if (uc_message_cycle[i] - uc_message_cycle[i - 1] > longint'(beats + 3))
        start = i;
    end
    prbs = 0;
    if (start >= 0)
      for (int i = start; i < first + 11; i++)
        prbs += uc_message_count[i];
    if (prbs < 16) begin
      error($sformatf("combiner rate, %s: %0d PRBs left at the combiner's pace, too few to measure", what, prbs));
      return;
    end
    per_prb = real'(uc_message_cycle[first + 11] - uc_message_cycle[start]) / real'(prbs);
    $display("combiner rate, %s: %0d lanes, %0.2f cycles per PRB over %0d PRBs, limit %0d", what,
             thames_pkg::COMBINER_LANES, per_prb, prbs, limit);
    if (per_prb > real'(limit) + 0.001)
      error($sformatf("combiner rate, %s: %0.2f cycles per PRB with %0d lanes, limit %0d", what, per_prb,
                      thames_pkg::COMBINER_LANES, limit));
  endfunction

  localparam string UPLINK_CASES [11] = '{"ul_lookup_wait", "ul_split_expiry", "ul_entry_rewrite", "ul_section_cut",
                                          "ul_reset_discard", "ul_lane4", "ul_header_cut", "ul_eaxc_renew",
                                          "ul_input_buffer", "ul_core_reset", "ul_eaxc_twice"};

  task automatic uplink_case(input string name);
    uc_name = name;
    case (name)
      "ul_lookup_wait": uc_lookup_wait();
      "ul_split_expiry": uc_split_expiry();
      "ul_entry_rewrite": uc_entry_rewrite();
      "ul_section_cut": uc_section_cut();
      "ul_reset_discard": uc_reset_discard();
      "ul_lane4": uc_lane4();
      "ul_header_cut": uc_header_cut();
      "ul_eaxc_renew": uc_eaxc_renew();
      "ul_input_buffer": uc_input_buffer();
      "ul_core_reset": uc_core_reset();
      "ul_rate": uc_rate();
      "ul_eaxc_order": uc_eaxc_order();
      "ul_eaxc_twice": uc_eaxc_twice();
      "ul_rate_symbols": uc_rate_symbols();
      default: error({"unknown test ", name});
    endcase
    if (name != "ul_rate" && name != "ul_eaxc_order" && name != "ul_rate_symbols")
      uc_finish();
  endtask

  // case state back to its start values
  task automatic uc_clear();
    uc_on = 0;
    uc_frames_sent = 0;
    uc_copy.delete();
    uc_copy_section.delete();
    uc_copy_end.delete();
    uc_required.delete();
    uc_optional.delete();
    uc_seen.delete();
    uc_next_sequence.delete();
    uc_messages = 0;
    uc_prbs = 0;
    uc_message_cycle.delete();
    uc_message_first.delete();
    uc_message_count.delete();
    uc_message_eaxc.delete();
    uc_last_tag.delete();
    uc_may_drop.delete();
    uc_left_ports.delete();
    uc_gap_blocks = -1;
    uc_stalls_on = 0;
    uc_before_reset.delete();
    uc_reset_end = -1;
    uc_old_id.delete();
    uc_quiet = 0;
    uc_steps.delete();
    uc_counter_address.delete();
    uc_counter_value.delete();
    uc_counter_what.delete();
    for (int p = 0; p < 4; p++) begin
      lane_run[p] = 0;
      n_ul[p] = 0;
      lane_index[p] = 0;
    end
  endtask

  // The cases of the port rules in one run. Each draws its traffic from seed 1, as when run alone, but the lookup
  // wait draws from the seed given, since its arrangement depends on it.
  task automatic uplink_cases(input int lookup_seed);
    foreach (UPLINK_CASES[k]) begin
      $display("case %s", UPLINK_CASES[k]);
      uc_clear();
      seed = 1;
      if (UPLINK_CASES[k] == "ul_lookup_wait") begin
        seed = lookup_seed;
        void'($urandom(seed));
      end
      uplink_case(UPLINK_CASES[k]);
    end
    seed = 1;
  endtask
