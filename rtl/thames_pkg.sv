package thames_pkg;

  // sizing
  localparam int COMBINER_LANES = 4;
  localparam int PORTS = 4;
  localparam int CELLS = 4;

  // downlink buffer
  localparam int DL_BANKS = 4;
  localparam int DL_BANK_WORDS = 256;
  localparam int DL_PAGES = 64;
  localparam int DL_PAGE_WORDS = 16;
  localparam int DL_PAGE_WIDTH = 6;
  localparam int DL_INDEX_WIDTH = 10;
  localparam int DL_TABLE_ENTRIES = 32;
  localparam int TX_CREDITS = 16;
  localparam int STAMP_WIDTH = 12;

  // uplink alignment
  localparam int UL_BANKS_PER_PORT = 2;
  localparam int UL_BANK_WORDS = 256;
  localparam int UL_SECTIONS = 16;
  localparam int UL_PAGES = 32;
  localparam int UL_PRB_WORDS = 4;
  localparam int UL_PRB_COMPONENTS = 24;
  localparam int UL_MESSAGE_PRBS = 8;

  // frame fields
  localparam logic [15:0] VLAN_TPID = 16'h8100;
  localparam logic [15:0] ECPRI_ETHERTYPE = 16'hAEFE;
  localparam logic [3:0]  ECPRI_REVISION = 4'd1;
  localparam logic [7:0]  ECPRI_IQ_DATA = 8'd0;
  localparam int ECPRI_PAYLOAD_OFFSET = 22;
  localparam int ETH_MIN_BYTES = 60;

  // register offsets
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
  localparam logic [15:0] REG_DL_COUNTERS = 16'h200;
  localparam logic [15:0] REG_UL_COUNTERS = 16'h214;
  localparam logic [15:0] REG_PORT_COUNTERS = 16'h300;

endpackage
