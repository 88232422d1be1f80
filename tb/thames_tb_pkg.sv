package thames_tb_pkg;

  // register map
  localparam logic [15:0] REG_ID = 16'h000;
  localparam logic [15:0] REG_CTRL = 16'h004;
  localparam logic [15:0] REG_UL_WINDOW = 16'h008;
  localparam logic [15:0] REG_IRQ_STATUS = 16'h00C;
  localparam logic [15:0] REG_IRQ_ENABLE = 16'h010;
  localparam logic [15:0] REG_UL_DA_LO = 16'h014;
  localparam logic [15:0] REG_UL_DA_HI = 16'h018;
  localparam logic [15:0] REG_UL_SA_LO = 16'h01C;
  localparam logic [15:0] REG_UL_SA_HI = 16'h020;
  localparam logic [15:0] REG_UL_TCI = 16'h024;
  localparam logic [15:0] REG_CELL_MASK = 16'h040;
  localparam logic [15:0] REG_EAXC = 16'h080;
  localparam logic [15:0] REG_PORT = 16'h100;
  localparam logic [15:0] REG_DL_FRAMES = 16'h200;
  localparam logic [15:0] REG_DL_DROP_FORMAT = 16'h204;
  localparam logic [15:0] REG_DL_DROP_UNKNOWN = 16'h208;
  localparam logic [15:0] REG_DL_DROP_FULL = 16'h20C;
  localparam logic [15:0] REG_DL_FLAGGED = 16'h210;
  localparam logic [15:0] REG_UL_MESSAGES = 16'h214;
  localparam logic [15:0] REG_UL_MISSING = 16'h218;
  localparam logic [15:0] REG_UL_LATE = 16'h21C;
  localparam logic [15:0] REG_UL_SECTION_DROP = 16'h220;
  localparam logic [15:0] REG_UL_FCS_DISCARD = 16'h224;
  localparam logic [15:0] REG_PORT_COUNTERS = 16'h300;

  localparam int PORT_CTRL = 'h00;
  localparam int PORT_STATUS = 'h04;
  localparam int PORT_DA_LO = 'h08;
  localparam int PORT_DA_HI = 'h0C;
  localparam int PORT_SA_LO = 'h10;
  localparam int PORT_SA_HI = 'h14;
  localparam int PORT_VLAN = 'h18;
  localparam int PORT_DL_LATENCY = 'h1C;

  localparam int CNT_RX_FRAMES = 0;
  localparam int CNT_RX_FCS_ERRORS = 1;
  localparam int CNT_RX_BLOCK_ERRORS = 2;
  localparam int CNT_RX_FORMAT_DROPS = 3;
  localparam int CNT_TX_FRAMES = 4;
  localparam int CNT_TX_FLAGGED = 5;
  localparam int CNT_LINK_DROPS = 6;

  localparam logic [31:0] ID_VALUE = 32'h54464D01;
  localparam int UL_WINDOW_RESET = 1100;
  localparam int UL_WINDOW_MIN = 1032;
  localparam int UL_WINDOW_LIMIT = 4064;

  function automatic logic [15:0] port_reg(input int port, input int offset);
    return 16'(REG_PORT + 'h20 * port + offset);
  endfunction

  function automatic logic [15:0] port_counter(input int port, input int index);
    return 16'(REG_PORT_COUNTERS + 'h20 * port + 4 * index);
  endfunction

  // ethernet crc, reflected, one byte
  function automatic logic [31:0] crc32_byte(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] value;
    value = crc ^ {24'd0, data};
    for (int i = 0; i < 8; i++)
      value = value[0] ? (value >> 1) ^ 32'hEDB88320 : value >> 1;
    return value;
  endfunction

  // x^58 + x^39 + 1, bit 0 of the payload first; state[0] is the latest scrambled bit
  function automatic logic [63:0] scramble64(inout logic [57:0] state, input logic [63:0] data);
    logic [63:0] result;
    for (int i = 0; i < 64; i++) begin
      result[i] = data[i] ^ state[38] ^ state[57];
      state = {state[56:0], result[i]};
    end
    return result;
  endfunction

  function automatic logic [63:0] descramble64(inout logic [57:0] state, input logic [63:0] data);
    logic [63:0] result;
    for (int i = 0; i < 64; i++) begin
      result[i] = data[i] ^ state[38] ^ state[57];
      state = {state[56:0], data[i]};
    end
    return result;
  endfunction

  // tag order: frame modulo 256, then subframe, slot, symbol, prb
  function automatic bit tag_later(input logic [49:0] later, input logic [49:0] earlier);
    logic [7:0] frame_step;
    frame_step = later[33:26] - earlier[33:26];
    if (later[49:34] != earlier[49:34])
      return 0;
    if (frame_step != 0)
      return frame_step >= 1 && frame_step <= 127;
    return later[25:0] > earlier[25:0];
  endfunction

  // prb as {exponent[3:0], 24 mantissas of 9 bits, first at the top}
  function automatic logic [219:0] bfp_combine(input logic [219:0] prb0, input logic [219:0] prb1,
                                               input logic [219:0] prb2, input logic [219:0] prb3,
                                               input logic [3:0] use_port);
    logic [219:0] prbs [4];
    int sums [24];
    int exponent;
    logic [219:0] result;
    prbs[0] = prb0;
    prbs[1] = prb1;
    prbs[2] = prb2;
    prbs[3] = prb3;

    for (int k = 0; k < 24; k++) begin
      sums[k] = 0;
      for (int p = 0; p < 4; p++) begin
        if (use_port[p]) begin
          logic signed [8:0] mantissa;
          int value;
          mantissa = prbs[p][215 - 9 * k -: 9];
          value = int'(mantissa);
          sums[k] += value <<< prbs[p][219:216];
        end
      end
      if (sums[k] > 32767)
        sums[k] = 32767;
      if (sums[k] < -32768)
        sums[k] = -32768;
    end

    exponent = 7;
    for (int e = 7; e >= 0; e--) begin
      bit fits;
      fits = 1;
      for (int k = 0; k < 24; k++)
        if ((sums[k] >>> e) > 255 || (sums[k] >>> e) < -256)
          fits = 0;
      if (fits)
        exponent = e;
    end

    result = '0;
    result[219:216] = 4'(exponent);
    for (int k = 0; k < 24; k++)
      result[215 - 9 * k -: 9] = 9'(sums[k] >>> exponent);
    return result;
  endfunction

endpackage
