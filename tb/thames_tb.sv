module thames_tb;
  import thames_tb_pkg::*;

  localparam int DL_DEPTH = 131072;
  localparam int DLX_DEPTH = 524288;
  localparam int UL_DEPTH = 131072;
  localparam int ULX_DEPTH = 65536;
  localparam int APB_DEPTH = 1024;
  localparam int CNT_DEPTH = 512;
  // a DU frame that fills the whole pool, and its FCS
  localparam int MAX_FRAME = 16388;
  localparam int DU_MAX = 65536;
  localparam int EXP_MAX = 65536;
  localparam int EXPB_MAX = 4 * DLX_DEPTH;
  localparam int ULF_MAX = 65536;
  localparam int MAX_UL_CELLS = 924 / (100 * ((24 + thames_pkg::COMBINER_LANES - 1) / thames_pkg::COMBINER_LANES));
  // start block after the latency register's edge (one core cycle after the FIFO write): over 2 core and 3 tx
  // cycles, at most 2 core and 5 tx cycles with a late synchronizer and an idle block still going out
  localparam int TX_CROSSING_MIN = 3;
  localparam int TX_CROSSING_MAX = 5;

  // clocks and resets
  real core_period = 0.9697;
  real rx_period = 2.5597;
  real tx_period = 2.56;
  real apb_period = 10.0;
  real scan_period = 10.0;
  real rx_phase [4] = '{0.37, 1.13, 1.71, 2.29};

  logic core_clk = 0;
  logic apb_clk = 0;
  logic scan_clk = 0;
  logic ru_tx_clk = 0;
  logic ru_rx_clk [4] = '{0, 0, 0, 0};
  bit rx_clock_run [4] = '{1, 1, 1, 1};
  logic core_rst_n = 0;
  logic apb_presetn = 0;

  // dut ports
  logic [127:0] du_dl_tdata = '0;
  logic [15:0] du_dl_tkeep = '0;
  logic du_dl_tlast = 0;
  logic du_dl_tuser = 0;
  logic du_dl_tvalid = 0;
  wire du_dl_tready;
  wire [127:0] du_ul_tdata;
  wire [15:0] du_ul_tkeep;
  wire du_ul_tlast;
  wire du_ul_tuser;
  wire du_ul_tvalid;
  logic du_ul_tready = 1;
  logic [65:0] ru_rx_block [4];
  wire [65:0] ru_tx_block [4];
  logic apb_psel = 0;
  logic apb_penable = 0;
  logic apb_pwrite = 0;
  logic [15:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire apb_irq;
  logic scan_mode = 0;
  logic scan_en = 0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  thames_fhm dut (
    .core_clk(core_clk),
    .ru_rx_clk0(ru_rx_clk[0]),
    .ru_rx_clk1(ru_rx_clk[1]),
    .ru_rx_clk2(ru_rx_clk[2]),
    .ru_rx_clk3(ru_rx_clk[3]),
    .ru_tx_clk(ru_tx_clk),
    .apb_clk(apb_clk),
    .scan_clk(scan_clk),
    .core_rst_n(core_rst_n),
    .apb_presetn(apb_presetn),
    .du_dl_tdata(du_dl_tdata),
    .du_dl_tkeep(du_dl_tkeep),
    .du_dl_tlast(du_dl_tlast),
    .du_dl_tuser(du_dl_tuser),
    .du_dl_tvalid(du_dl_tvalid),
    .du_dl_tready(du_dl_tready),
    .du_ul_tdata(du_ul_tdata),
    .du_ul_tkeep(du_ul_tkeep),
    .du_ul_tlast(du_ul_tlast),
    .du_ul_tuser(du_ul_tuser),
    .du_ul_tvalid(du_ul_tvalid),
    .du_ul_tready(du_ul_tready),
    .ru_rx_block0(ru_rx_block[0]),
    .ru_rx_block1(ru_rx_block[1]),
    .ru_rx_block2(ru_rx_block[2]),
    .ru_rx_block3(ru_rx_block[3]),
    .ru_tx_block0(ru_tx_block[0]),
    .ru_tx_block1(ru_tx_block[1]),
    .ru_tx_block2(ru_tx_block[2]),
    .ru_tx_block3(ru_tx_block[3]),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .apb_irq(apb_irq),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  initial begin
    real period;
    if ($value$plusargs("period_ns=%f", period))
      core_period = period;
    #0.21;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #0.05;
    forever #(tx_period / 2.0) ru_tx_clk = ~ru_tx_clk;
  end

  initial begin
    #1.7;
    forever #(apb_period / 2.0) apb_clk = ~apb_clk;
  end

  initial begin
    #3.3;
    forever #(scan_period / 2.0) scan_clk = ~scan_clk;
  end

  // a stopped recovered clock finishes its high phase and stays low
  for (genvar n = 0; n < 4; n++) begin : g_rx_clock
    initial begin
      #(rx_phase[n]);
      forever begin
        #(rx_period / 2.0);
        if (rx_clock_run[n] || ru_rx_clk[n])
          ru_rx_clk[n] = ~ru_rx_clk[n];
      end
    end
  end

  // run state
  string test_name;
  string scenario;
  string case_path;
  int seed = 1;
  int error_count = 0;
  int errors_printed = 0;
  longint core_cycle = 0;
  int core_rst_high = 0;
  int core_rst_low = 0;
  bit power_on_done = 0;

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
    if (core_rst_n) begin
      core_rst_high <= core_rst_high + 1;
      core_rst_low <= 0;
    end
    else begin
      core_rst_low <= core_rst_low + 1;
      core_rst_high <= 0;
    end
  end

  int error_kinds [string];

  // at most three errors of one kind are printed, told apart by their first words
  function automatic void error(input string message);
    string kind;
    error_count++;
    kind = message.substr(0, (message.len() < 32 ? message.len() : 32) - 1);
    for (int i = 0; i < kind.len(); i++)
      if (kind[i] >= "0" && kind[i] <= "9")
        kind[i] = "#";
    if (!error_kinds.exists(kind))
      error_kinds[kind] = 0;
    error_kinds[kind]++;
    if (errors_printed < 60 && error_kinds[kind] <= 3) begin
      $display("ERROR %0.3f ns: %s", $realtime, message);
      errors_printed++;
    end
  endfunction

  function automatic void note(input string message);
    $display("NOTE %0.3f ns: %s", $realtime, message);
  endfunction

  // case files
  logic [31:0] counts [12];
  logic [47:0] apb_mem [APB_DEPTH];
  logic [161:0] dl_mem [DL_DEPTH];
  logic [11:0] dlx_mem [4 * DLX_DEPTH];
  logic [65:0] ul_mem [4 * UL_DEPTH];
  logic [65:0] ul_plain [4 * UL_DEPTH];
  real ul_drive_time [4 * UL_DEPTH];
  logic [144:0] ulx_mem [ULX_DEPTH];
  logic [47:0] cnt_mem [CNT_DEPTH];
  int n_apb;
  int n_dl;
  int n_dlx [4];
  int n_ul [4];
  int n_ulx;
  int n_cnt;

  function automatic bit file_exists(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0)
      return 0;
    $fclose(fd);
    return 1;
  endfunction

  task automatic load_case(input string name);
    string names [12];
    names = '{"apb", "dl_in", "dl_exp_p0", "dl_exp_p1", "dl_exp_p2", "dl_exp_p3", "ul_in_p0", "ul_in_p1",
              "ul_in_p2", "ul_in_p3", "ul_exp", "cnt_exp"};
    case_path = {"tests/cases/", name, "/"};
    for (int i = 0; i < 12; i++) begin
      if (!file_exists({case_path, names[i], ".hex"})) begin
        error({"missing case file ", case_path, names[i], ".hex"});
        finish_run();
      end
    end
    if (!file_exists({case_path, "count.hex"})) begin
      error({"missing case file ", case_path, "count.hex"});
      finish_run();
    end
    $readmemh({case_path, "count.hex"}, counts);
    n_apb = counts[0];
    n_dl = counts[1];
    for (int p = 0; p < 4; p++) begin
      n_dlx[p] = counts[2 + p];
      n_ul[p] = counts[6 + p];
    end
    n_ulx = counts[10];
    n_cnt = counts[11];
    if (n_apb > APB_DEPTH || n_dl > DL_DEPTH - 4096 || n_ulx > ULX_DEPTH || n_cnt > CNT_DEPTH) begin
      error("case files exceed the bench's memories");
      finish_run();
    end
    for (int p = 0; p < 4; p++) begin
      if (n_dlx[p] > DLX_DEPTH || n_ul[p] > UL_DEPTH) begin
        error("case files exceed the bench's memories");
        finish_run();
      end
    end
    if (n_apb > 0)
      $readmemh({case_path, "apb.hex"}, apb_mem);
    if (n_dl > 0)
      $readmemh({case_path, "dl_in.hex"}, dl_mem);
    for (int p = 0; p < 4; p++) begin
      if (n_dlx[p] > 0)
        $readmemh({case_path, $sformatf("dl_exp_p%0d.hex", p)}, dlx_mem, p * DLX_DEPTH);
      if (n_ul[p] > 0)
        $readmemh({case_path, $sformatf("ul_in_p%0d.hex", p)}, ul_mem, p * UL_DEPTH);
    end
    if (n_ulx > 0)
      $readmemh({case_path, "ul_exp.hex"}, ulx_mem);
    if (n_cnt > 0)
      $readmemh({case_path, "cnt_exp.hex"}, cnt_mem);
    $display("case %s: apb %0d, dl_in %0d, dl_exp %0d %0d %0d %0d, ul_in %0d %0d %0d %0d, ul_exp %0d, cnt_exp %0d",
             name, n_apb, n_dl, n_dlx[0], n_dlx[1], n_dlx[2], n_dlx[3], n_ul[0], n_ul[1], n_ul[2], n_ul[3],
             n_ulx, n_cnt);
  endtask

  // register shadow
  logic [31:0] shadow [256];
  logic [31:0] plan [256];

  function automatic bit reg_mapped(input logic [15:0] address);
    int offset;
    if (address[1:0] != 0)
      return 0;
    if (address <= 16'h024)
      return 1;
    if (address >= 16'h040 && address <= 16'h04C)
      return 1;
    if (address >= 16'h080 && address <= 16'h0FC)
      return 1;
    if (address >= 16'h100 && address <= 16'h17C)
      return 1;
    if (address >= 16'h200 && address <= 16'h224)
      return 1;
    if (address >= 16'h300 && address <= 16'h37C) begin
      offset = int'(address - 16'h300) % 32;
      return offset <= 24;
    end
    return 0;
  endfunction

  function automatic bit reg_writable(input logic [15:0] address);
    if (!reg_mapped(address))
      return 0;
    if (address == REG_ID || address >= 16'h200)
      return 0;
    if (address >= 16'h100 && address <= 16'h17C)
      return !((int'(address) % 32) == PORT_STATUS || (int'(address) % 32) == PORT_DL_LATENCY);
    return 1;
  endfunction

  function automatic logic [31:0] reg_write_mask(input logic [15:0] address);
    int offset;
    case (address)
      REG_CTRL: return 32'h3;
      REG_UL_WINDOW: return 32'hFFFF;
      REG_IRQ_STATUS, REG_IRQ_ENABLE: return 32'h1F;
      REG_UL_DA_HI, REG_UL_SA_HI, REG_UL_TCI: return 32'hFFFF;
      REG_UL_DA_LO, REG_UL_SA_LO: return 32'hFFFF_FFFF;
      default: ;
    endcase
    if (address >= REG_CELL_MASK && address <= 16'h04C)
      return 32'h10F;
    if (address >= REG_EAXC && address <= 16'h0FC)
      return 32'h8003_FFFF;
    offset = int'(address) % 32;
    case (offset)
      PORT_CTRL: return 32'h1;
      PORT_DA_LO, PORT_SA_LO: return 32'hFFFF_FFFF;
      PORT_DA_HI, PORT_SA_HI: return 32'hFFFF;
      PORT_VLAN: return 32'hFFF;
      default: return 32'h0;
    endcase
  endfunction

  function automatic logic [31:0] reg_reset_value(input logic [15:0] address);
    if (address == REG_UL_WINDOW)
      return UL_WINDOW_RESET;
    return 0;
  endfunction

  // refusal rules of the register file, applied to a given image
  function automatic logic [31:0] image(input int index, input bit use_plan);
    return use_plan ? plan[index] : shadow[index];
  endfunction

  function automatic bit write_refused(input logic [15:0] address, input logic [31:0] data, input bit use_plan);
    int cell_id;
    int uplink_cells;
    if (!reg_mapped(address))
      return 1;
    if (address == REG_UL_WINDOW && data[15:0] < UL_WINDOW_MIN)
      return 1;
    if (address >= REG_CELL_MASK && address <= 16'h04C) begin
      cell_id = int'(address - REG_CELL_MASK) / 4;
      uplink_cells = data[8];
      for (int c = 0; c < 4; c++) begin
        if (c != cell_id) begin
          logic [31:0] mask;
          mask = image((REG_CELL_MASK >> 2) + c, use_plan);
          if ((mask[3:0] & data[3:0]) != 0)
            return 1;
          uplink_cells += mask[8];
        end
      end
      if (uplink_cells > MAX_UL_CELLS)
        return 1;
    end
    if (address >= REG_EAXC && address <= 16'h0FC && data[31]) begin
      for (int i = 0; i < 32; i++) begin
        logic [31:0] entry;
        entry = image((REG_EAXC >> 2) + i, use_plan);
        if (REG_EAXC + 4 * i != address && entry[31] && entry[15:0] == data[15:0])
          return 1;
      end
    end
    return 0;
  endfunction

  function automatic void shadow_reset();
    for (int i = 0; i < 256; i++)
      shadow[i] = reg_reset_value(16'(4 * i));
  endfunction

  function automatic void shadow_write(input logic [15:0] address, input logic [31:0] data);
    if (address == REG_IRQ_STATUS)
      return;
    if (reg_writable(address))
      shadow[address >> 2] = data & reg_write_mask(address);
  endfunction

  function automatic int eaxc_cell(input logic [15:0] eaxc, input bit use_plan);
    for (int i = 0; i < 32; i++) begin
      logic [31:0] entry;
      entry = use_plan ? plan[(REG_EAXC >> 2) + i] : shadow[(REG_EAXC >> 2) + i];
      if (entry[31] && entry[15:0] == eaxc)
        return int'(entry[17:16]);
    end
    return -1;
  endfunction

  function automatic logic [3:0] cell_ports(input int cell_id, input bit use_plan);
    if (cell_id < 0)
      return 0;
    return use_plan ? plan[(REG_CELL_MASK >> 2) + cell_id][3:0] : shadow[(REG_CELL_MASK >> 2) + cell_id][3:0];
  endfunction

  function automatic logic [47:0] port_mac(input int port, input bit source, input bit use_plan);
    logic [31:0] low;
    logic [31:0] high;
    int base;
    base = (REG_PORT >> 2) + 8 * port + (source ? PORT_SA_LO / 4 : PORT_DA_LO / 4);
    low = use_plan ? plan[base] : shadow[base];
    high = use_plan ? plan[base + 1] : shadow[base + 1];
    return {high[15:0], low};
  endfunction

  // apb master
  bit apb_lock = 0;

  bit apb_request = 0;
  bit apb_request_write;
  logic [15:0] apb_request_address;
  logic [31:0] apb_request_data;
  bit apb_request_aligned;
  logic [31:0] apb_result_data;
  bit apb_result_slverr;
  bit apb_result_completed;

  // one process drives every access; callers hand it a request. An unaligned request starts at once and must
  // come away from a rising edge.
  initial begin
    forever begin
      int wait_cycles;
      wait (apb_request);
      if (apb_request_aligned)
        @(negedge apb_clk);
      apb_psel = 1;
      apb_penable = 0;
      apb_pwrite = apb_request_write;
      apb_paddr = apb_request_address;
      apb_pwdata = apb_request_data;
      apb_result_completed = 0;
      apb_result_slverr = 0;
      apb_result_data = '0;
      @(posedge apb_clk);
      @(negedge apb_clk);
      if (apb_presetn) begin
        apb_penable = 1;
        wait_cycles = 0;
        forever begin
          @(posedge apb_clk);
          if (!apb_presetn)
            break;
          if (apb_pready) begin
            apb_result_completed = 1;
            apb_result_data = apb_prdata;
            apb_result_slverr = apb_pslverr;
            break;
          end
          wait_cycles++;
          if (wait_cycles > 400) begin
            error($sformatf("APB access to 0x%03h never completed", apb_request_address));
            break;
          end
        end
        @(negedge apb_clk);
      end
      apb_psel = 0;
      apb_penable = 0;
      apb_request = 0;
    end
  end

  task automatic apb_access(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit slverr, output bit completed,
                            input bit aligned = 1);
    while (apb_lock || !apb_presetn)
      @(posedge apb_clk);
    apb_lock = 1;
    apb_request_write = write;
    apb_request_address = address;
    apb_request_data = wdata;
    apb_request_aligned = aligned;
    apb_request = 1;
    wait (!apb_request);
    rdata = apb_result_data;
    slverr = apb_result_slverr;
    completed = apb_result_completed;
    apb_lock = 0;
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data, output bit slverr);
    logic [31:0] rdata;
    bit completed;
    apb_access(1, address, data, rdata, slverr, completed);
    if (completed && !slverr)
      shadow_write(address, data);
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data, output bit slverr);
    bit completed;
    apb_access(0, address, '0, data, slverr, completed);
  endtask

  // checked accesses: the expected pslverr follows the refusal rules
  task automatic reg_write_checked(input logic [15:0] address, input logic [31:0] data);
    bit slverr;
    bit refused;
    refused = write_refused(address, data, 0);
    reg_write(address, data, slverr);
    if (slverr != refused)
      error($sformatf("write 0x%08h to 0x%03h: pslverr %0d, expected %0d", data, address, slverr, refused));
  endtask

  task automatic reg_expect(input logic [15:0] address, input logic [31:0] expected, input logic [31:0] mask,
                            input string what);
    logic [31:0] data;
    bit slverr;
    reg_read(address, data, slverr);
    if (slverr)
      error($sformatf("%s: read of 0x%03h answered pslverr", what, address));
    else if ((data & mask) != (expected & mask))
      error($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h", what, address, data & mask, expected & mask));
  endtask

  function automatic logic [31:0] read_mask(input logic [15:0] address);
    if (address == REG_IRQ_STATUS)
      return 32'h1F;
    return reg_write_mask(address);
  endfunction

  // du downlink driver
  int du_count = 0;
  int du_start [DU_MAX];
  int du_beats [DU_MAX];
  int du_length [DU_MAX];
  bit du_tuser [DU_MAX];
  int du_class [DU_MAX];
  logic [3:0] du_ports [DU_MAX];
  bit du_flagged [DU_MAX];
  real du_accept_time [DU_MAX];
  bit du_accepted [DU_MAX];
  int du_entries [DU_MAX];
  int du_entries_done [DU_MAX];
  real du_lane_end [DU_MAX];
  bit du_bench [DU_MAX];
  int du_file_frames = 0;
  int dl_file_beats = 0;
  int dl_bench_beats = 0;
  int du_queue [$];
  bit du_busy = 0;
  bit du_abort = 0;
  bit du_start_now = 0;
  int du_accepted_count = 0;
  int ul_messages_at_release = 0;
  longint beat_accept_cycle [DL_DEPTH];

  localparam int CLASS_FORWARD = 0;
  localparam int CLASS_FORMAT = 1;
  localparam int CLASS_UNKNOWN = 2;

  function automatic logic [7:0] du_byte(input int frame, input int index);
    logic [161:0] beat;
    beat = dl_mem[du_start[frame] + index / 16];
    return beat[8 * (index % 16) +: 8];
  endfunction

  // inputs change on the falling edge, away from the edge that samples them
  real du_end_time = -1.0;

  task automatic du_send(input int frame);
    du_busy = 1;
    if ($realtime != du_end_time && !du_start_now)
      @(negedge core_clk);
    du_start_now = 0;
    for (int b = 0; b < du_beats[frame]; b++) begin
      logic [161:0] beat;
      int idle;
      beat = dl_mem[du_start[frame] + b];
      idle = int'(beat[161:146]);
      if (idle > 0) begin
        du_dl_tvalid = 0;
        repeat (idle) @(negedge core_clk);
      end
      du_dl_tvalid = 1;
      du_dl_tuser = beat[145];
      du_dl_tlast = beat[144];
      du_dl_tkeep = beat[143:128];
      du_dl_tdata = beat[127:0];
      do
        @(posedge core_clk);
      while (!du_dl_tready && !du_abort);
      if (du_abort)
        break;
      beat_accept_cycle[du_start[frame] + b] = core_cycle;
      if (b == 0) begin
        du_accept_time[frame] = $realtime;
        du_accepted[frame] = 1;
        du_accepted_count++;
      end
      @(negedge core_clk);
    end
    du_dl_tvalid = 0;
    du_end_time = $realtime;
    du_busy = 0;
  endtask

  bit du_driver_on = 1;
  initial begin
    forever begin
      wait (du_queue.size() > 0 && du_driver_on);
      du_send(du_queue.pop_front());
    end
  end

  // tready is 1 whenever core reset is inactive
  always @(posedge core_clk) begin
    if (power_on_done && core_rst_low >= 2 && du_dl_tready)
      error("du_dl_tready high during core reset");
    if (power_on_done && core_rst_n && core_rst_high >= 8 && !du_dl_tready)
      error("du_dl_tready low outside core reset");
  end

  // model of the downlink classifier and port rewrite
  logic [7:0] model_buf [MAX_FRAME];
  int model_length;
  bit model_inverted;

  function automatic void du_classify(input int frame, input bit use_plan);
    int length;
    int payload;
    int expected;
    int cell_id;
    length = du_length[frame];
    du_ports[frame] = 0;
    du_flagged[frame] = 0;
    if (length < 24 || {du_byte(frame, 12), du_byte(frame, 13)} != 16'h8100 ||
        {du_byte(frame, 16), du_byte(frame, 17)} != 16'hAEFE || du_byte(frame, 18) >> 4 != 1 ||
        du_byte(frame, 19) != 0) begin
      du_class[frame] = CLASS_FORMAT;
      return;
    end
    cell_id = eaxc_cell({du_byte(frame, 22), du_byte(frame, 23)}, use_plan);
    if (cell_id < 0 || cell_ports(cell_id, use_plan) == 0) begin
      du_class[frame] = CLASS_UNKNOWN;
      return;
    end
    du_class[frame] = CLASS_FORWARD;
    du_ports[frame] = cell_ports(cell_id, use_plan);
    payload = {du_byte(frame, 20), du_byte(frame, 21)};
    expected = 22 + payload < 60 ? 60 : 22 + payload;
    du_flagged[frame] = length != expected || du_tuser[frame];
  endfunction

  function automatic void model_frame(input int frame, input int port, input bit use_plan);
    int payload;
    int expected;
    logic [47:0] destination;
    logic [47:0] source;
    logic [11:0] vlan;
    logic [31:0] crc;
    destination = port_mac(port, 0, use_plan);
    source = port_mac(port, 1, use_plan);
    vlan = use_plan ? plan[(REG_PORT >> 2) + 8 * port + PORT_VLAN / 4][11:0]
                    : shadow[(REG_PORT >> 2) + 8 * port + PORT_VLAN / 4][11:0];
    payload = {du_byte(frame, 20), du_byte(frame, 21)};
    expected = 22 + payload < 60 ? 60 : 22 + payload;
    model_length = du_length[frame] < expected ? du_length[frame] : expected;
    for (int i = 0; i < model_length; i++)
      model_buf[i] = du_byte(frame, i);
    for (int i = 0; i < 6; i++) begin
      model_buf[i] = destination[47 - 8 * i -: 8];
      model_buf[6 + i] = source[47 - 8 * i -: 8];
    end
    model_buf[14] = {model_buf[14][7:4], vlan[11:8]};
    model_buf[15] = vlan[7:0];
    crc = 32'hFFFF_FFFF;
    for (int i = 0; i < model_length; i++)
      crc = crc32_byte(crc, model_buf[i]);
    crc = ~crc;
    model_inverted = du_flagged[frame];
    if (model_inverted)
      crc = ~crc;
    for (int i = 0; i < 4; i++)
      model_buf[model_length + i] = crc[8 * i +: 8];
    model_length += 4;
  endfunction

  // expected downlink frames, per port in order
  int exp_count = 0;
  int exp_bytes_used = 0;
  int exp_offset [EXP_MAX];
  int exp_length [EXP_MAX];
  bit exp_inverted [EXP_MAX];
  int exp_frame [EXP_MAX];
  bit exp_may [EXP_MAX];
  bit exp_done [EXP_MAX];
  real exp_start_time [EXP_MAX];
  logic [7:0] exp_bytes [EXPB_MAX];
  int exp_list [4][$];
  int exp_next [4] = '{0, 0, 0, 0};

  function automatic int exp_add(input int port, input int frame, input bit front);
    int id;
    id = exp_count++;
    exp_offset[id] = exp_bytes_used;
    exp_length[id] = model_length;
    exp_inverted[id] = model_inverted;
    exp_frame[id] = frame;
    exp_may[id] = 0;
    exp_done[id] = 0;
    for (int i = 0; i < model_length; i++)
      exp_bytes[exp_bytes_used + i] = model_buf[i];
    exp_bytes_used += model_length;
    if (front)
      exp_list[port].push_front(id);
    else
      exp_list[port].push_back(id);
    if (frame >= 0)
      du_entries[frame]++;
    return id;
  endfunction

  // the model's frames against the reference files; frames missing from a file were dropped for lack of pages
  int model_full_drops = 0;
  int model_format_drops = 0;
  int model_unknown_drops = 0;
  int model_flagged = 0;

  task automatic build_downlink();
    int file_frames [4];
    bit skipped [DU_MAX];
    for (int f = 0; f < du_file_frames; f++) begin
      du_classify(f, 1);
      skipped[f] = 0;
      if (du_class[f] == CLASS_FORMAT)
        model_format_drops++;
      if (du_class[f] == CLASS_UNKNOWN)
        model_unknown_drops++;
    end

    for (int p = 0; p < 4; p++) begin
      int f;
      int position;
      int resume;
      bit port_skipped [DU_MAX];
      f = 0;
      position = 0;
      file_frames[p] = 0;
      while (position < n_dlx[p]) begin
        int length;
        bit inverted;
        bit matched;
        length = 0;
        while (position + length < n_dlx[p] && !dlx_mem[p * DLX_DEPTH + position + length][11])
          length++;
        length++;
        inverted = dlx_mem[p * DLX_DEPTH + position][10];
        matched = 0;
        resume = f;
        while (f < du_file_frames && !matched) begin
          if (du_class[f] == CLASS_FORWARD && du_ports[f][p]) begin
            model_frame(f, p, 1);
            if (model_length == length && model_inverted == inverted) begin
              matched = 1;
              for (int i = 0; i < length; i++)
                if (model_buf[i] != dlx_mem[p * DLX_DEPTH + position + i][7:0])
                  matched = 0;
            end
            if (matched)
              void'(exp_add(p, f, 0));
            else
              port_skipped[f] = 1;
          end
          f++;
        end
        if (!matched) begin
          error($sformatf("reference frame %0d of port %0d matches no downlink frame of the bench's model",
                          file_frames[p], p));
          for (int i = 0; i < length; i++)
            model_buf[i] = dlx_mem[p * DLX_DEPTH + position + i][7:0];
          model_length = length;
          model_inverted = inverted;
          void'(exp_add(p, -1, 0));
          for (int g = resume; g < du_file_frames; g++)
            port_skipped[g] = 0;
          f = resume;
        end
        file_frames[p]++;
        position += length;
      end
      for (; f < du_file_frames; f++)
        if (du_class[f] == CLASS_FORWARD && du_ports[f][p])
          port_skipped[f] = 1;
      for (int g = 0; g < du_file_frames; g++)
        if (port_skipped[g])
          skipped[g] = 1;
    end

    for (int f = 0; f < du_file_frames; f++) begin
      if (skipped[f]) begin
        model_full_drops++;
        if (du_entries[f] != 0)
          error($sformatf("downlink frame %0d is expected on some ports of its cell and not on others", f));
      end
      else if (du_class[f] == CLASS_FORWARD && du_flagged[f])
        model_flagged++;
    end
    $display("downlink model: %0d frames, %0d format drops, %0d unknown, %0d dropped for pages, %0d flagged",
             du_file_frames, model_format_drops, model_unknown_drops, model_full_drops, model_flagged);
  endtask

  function automatic void index_dl_in();
    int f;
    int b;
    f = 0;
    b = 0;
    while (b < n_dl) begin
      du_start[f] = b;
      du_beats[f] = 0;
      du_length[f] = 0;
      du_bench[f] = 0;
      du_entries[f] = 0;
      du_entries_done[f] = 0;
      du_lane_end[f] = 0.0;
      du_accepted[f] = 0;
      forever begin
        logic [161:0] beat;
        beat = dl_mem[b];
        du_beats[f]++;
        du_length[f] += $countones(beat[143:128]);
        b++;
        if (beat[144] || b >= n_dl) begin
          du_tuser[f] = beat[145];
          break;
        end
      end
      f++;
    end
    du_file_frames = f;
    du_count = f;
    dl_file_beats = n_dl;
  endfunction

  // bench frames are appended behind the file's beats
  logic [7:0] bench_frame_bytes [2048];

  function automatic int add_bench_frame(input int length, input int idle);
    int f;
    int beats;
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
      beat[161:146] = b == 0 ? 16'(idle) : 16'd0;
      beat[144] = b == beats - 1;
      for (int i = 0; i < 16; i++) begin
        if (16 * b + i < length) begin
          beat[128 + i] = 1;
          beat[8 * i +: 8] = bench_frame_bytes[16 * b + i];
        end
      end
      dl_mem[du_start[f] + b] = beat;
    end
    dl_bench_beats += beats;
    return f;
  endfunction

  function automatic void make_dl_message(input logic [15:0] eaxc, input int length, input logic [7:0] sequence_id);
    int payload;
    payload = length - 22;
    for (int i = 0; i < length; i++)
      bench_frame_bytes[i] = 8'($urandom);
    bench_frame_bytes[12] = 8'h81;
    bench_frame_bytes[13] = 8'h00;
    bench_frame_bytes[14] = 8'h60;
    bench_frame_bytes[16] = 8'hAE;
    bench_frame_bytes[17] = 8'hFE;
    bench_frame_bytes[18] = 8'h10;
    bench_frame_bytes[19] = 8'h00;
    bench_frame_bytes[20] = 8'(payload >> 8);
    bench_frame_bytes[21] = 8'(payload);
    bench_frame_bytes[22] = eaxc[15:8];
    bench_frame_bytes[23] = eaxc[7:0];
    bench_frame_bytes[24] = sequence_id;
    bench_frame_bytes[25] = 8'h80;
    bench_frame_bytes[26] = 8'h90;
  endfunction

  // lane decoders: 0 to 3 transmit lanes of the dut, 4 to 7 receive streams of the case files
  logic [57:0] monitor_scrambler [4];
  bit dec_in_frame [8];
  int dec_preamble [8];
  int dec_length [8];
  logic [7:0] dec_buffer [8][MAX_FRAME];
  int dec_byte_block [4][MAX_FRAME];
  int dec_idle [8];
  bit dec_had_frame [8];
  int dec_start_block [8];
  real dec_start_time [8];
  int dec_block_index [8];

  function automatic void dec_push(input int lane, input logic [7:0] data);
    if (dec_preamble[lane] > 0) begin
      if (data != (dec_preamble[lane] == 1 ? 8'hD5 : 8'h55))
        lane_fault(lane, 1, "bad preamble or SFD");
      dec_preamble[lane]--;
      return;
    end
    if (dec_length[lane] < MAX_FRAME) begin
      dec_buffer[lane][dec_length[lane]] = data;
      if (lane >= 4)
        dec_byte_block[lane - 4][dec_length[lane]] = dec_block_index[lane];
    end
    dec_length[lane]++;
  endfunction

  function automatic void dec_start(input int lane, input real block_time);
    if (dec_had_frame[lane] && dec_idle[lane] < 12)
      lane_fault(lane, 1, $sformatf("interframe gap of %0d idle characters", dec_idle[lane]));
    dec_in_frame[lane] = 1;
    dec_preamble[lane] = 7;
    dec_length[lane] = 0;
    dec_start_block[lane] = dec_block_index[lane];
    dec_start_time[lane] = block_time;
  endfunction

  function automatic void dec_cut(input int lane, input string why);
    if (dec_in_frame[lane]) begin
      dec_in_frame[lane] = 0;
      frame_cut(lane, why);
    end
  endfunction

  function automatic void dec_block(input int lane, input logic [1:0] header, input logic [63:0] payload,
                                    input real block_time);
    logic [7:0] block_type;
    int data_bytes;
    int first_byte;
    int last_byte;
    bit ends;
    dec_block_index[lane]++;
    first_byte = 0;
    last_byte = -1;
    ends = 0;
    if (header == 2'b01) begin
      if (!dec_in_frame[lane]) begin
        lane_fault(lane, 1, "data block outside a frame");
        return;
      end
      last_byte = 7;
    end
    else if (header != 2'b10) begin
      lane_fault(lane, 0, $sformatf("invalid sync header %b", header));
      dec_cut(lane, "invalid sync header");
      return;
    end
    else begin
      block_type = payload[7:0];
      data_bytes = -1;
      case (block_type)
        8'h1E: begin
          dec_cut(lane, "idle block inside a frame");
          if (payload[63:8] != 0)
            lane_fault(lane, 1, "control block 0x1E with codes other than idle");
          dec_idle[lane] += 8;
        end
        8'h78: begin
          dec_cut(lane, "start block inside a frame");
          dec_start(lane, block_time);
          first_byte = 1;
          last_byte = 7;
        end
        8'h33: begin
          dec_cut(lane, "start block inside a frame");
          if (lane < 4)
            lane_fault(lane, 1, "transmit frame started in lane 4");
          dec_idle[lane] += 4;
          dec_start(lane, block_time);
          first_byte = 5;
          last_byte = 7;
        end
        8'h87: data_bytes = 0;
        8'h99: data_bytes = 1;
        8'hAA: data_bytes = 2;
        8'hB4: data_bytes = 3;
        8'hCC: data_bytes = 4;
        8'hD2: data_bytes = 5;
        8'hE1: data_bytes = 6;
        8'hFF: data_bytes = 7;
        default: begin
          lane_fault(lane, 1, $sformatf("control block type 0x%02h", block_type));
          dec_cut(lane, "unknown control block inside a frame");
        end
      endcase
      if (data_bytes >= 0) begin
        if (!dec_in_frame[lane]) begin
          lane_fault(lane, 1, "terminate block outside a frame");
          return;
        end
        first_byte = 1;
        last_byte = data_bytes;
        ends = 1;
      end
    end

    for (int i = first_byte; i <= last_byte; i++)
      dec_push(lane, payload[8 * i +: 8]);

    if (ends) begin
      dec_in_frame[lane] = 0;
      dec_had_frame[lane] = 1;
      dec_idle[lane] = 7 - data_bytes;
      if (dec_preamble[lane] > 0 || dec_length[lane] > MAX_FRAME || dec_length[lane] < 4)
        frame_cut(lane, "frame too short or too long");
      else if (lane < 4) begin
        if (header_check_on)
          downlink_frame(lane);
      end
      else
        uplink_source_frame(lane - 4);
    end
  endfunction

  function automatic void dec_reset(input int lane);
    dec_in_frame[lane] = 0;
    dec_preamble[lane] = 0;
    dec_length[lane] = 0;
    dec_idle[lane] = 0;
    dec_had_frame[lane] = 0;
    dec_block_index[lane] = -1;
  endfunction

  // transmit lanes
  bit lane_tolerant [4] = '{1, 1, 1, 1};
  int lane_frames [4] = '{0, 0, 0, 0};
  int lane_cut_frames [4] = '{0, 0, 0, 0};
  int lane_tolerated [4] = '{0, 0, 0, 0};
  bit block_faulty [4] = '{0, 0, 0, 0};
  int faulty_run [4] = '{0, 0, 0, 0};
  real lane_previous_end [4] = '{0.0, 0.0, 0.0, 0.0};
  bit header_check_on = 0;
  int latency_candidate [4] = '{-1, -1, -1, -1};

  function automatic void lane_fault(input int lane, input bit tolerable, input string message);
    if (lane >= 4) begin
      if (!tolerable || uplink_source_notes < 10)
        note($sformatf("receive stream of port %0d in the case files: %s", lane - 4, message));
      uplink_source_notes++;
      return;
    end
    if (!header_check_on)
      return;
    if (tolerable && lane_tolerant[lane]) begin
      lane_tolerated[lane]++;
      block_faulty[lane] = 1;
      return;
    end
    error($sformatf("lane %0d: %s", lane, message));
  endfunction

  function automatic void frame_cut(input int lane, input string why);
    if (lane >= 4) begin
      uplink_source_cut[lane - 4]++;
      return;
    end
    lane_cut_frames[lane]++;
    if (!lane_tolerant[lane] && header_check_on)
      error($sformatf("lane %0d: frame cut (%s)", lane, why));
  endfunction

  bit lane_dry [4] = '{0, 0, 0, 0};
  bit dry_open [4] = '{0, 0, 0, 0};
  int dry_error_blocks [4] = '{0, 0, 0, 0};

  always @(posedge ru_tx_clk) begin
    for (int p = 0; p < 4; p++) begin
      logic [57:0] state;
      logic [63:0] payload;
      logic [65:0] block;
      block = ru_tx_block[p];
      state = monitor_scrambler[p];
      payload = descramble64(state, block[65:2]);
      monitor_scrambler[p] = state;
      block_faulty[p] = 0;
      dec_block(p, block[1:0], payload, $realtime - tx_period);

      // a transmit FIFO that runs dry inside a frame sends error blocks, and the frame still ends in a terminate
      if (lane_dry[p] && block[1:0] == 2'b10) begin
        if (payload[7:0] == 8'h1E && payload[63:8] != 0) begin
          dry_error_blocks[p]++;
          dry_open[p] = 1;
        end
        else if (dry_open[p] && payload[7:0] inside {8'h87, 8'h99, 8'hAA, 8'hB4, 8'hCC, 8'hD2, 8'hE1, 8'hFF})
          dry_open[p] = 0;
        else if (dry_open[p]) begin
          error($sformatf("lane %0d: block type 0x%02h before the terminate of a frame whose FIFO ran dry", p,
                          payload[7:0]));
          dry_open[p] = 0;
        end
      end

      // a port in reset sends idle blocks. A scrambler restarted inside it garbles the first 58 bits after the
      // restart at the receiver, which is one block, so two faulty blocks in a row are an error
      faulty_run[p] = block_faulty[p] && !lane_dry[p] ? faulty_run[p] + 1 : 0;
      if (faulty_run[p] == 2)
        error($sformatf("lane %0d: two blocks other than idle or frame in a row while its port restarts (last 0x%017h)",
                        p, block));
    end
  end

  function automatic bit exp_matches(input int lane, input int id);
    if (exp_length[id] != dec_length[lane])
      return 0;
    for (int i = 0; i < exp_length[id]; i++)
      if (exp_bytes[exp_offset[id] + i] != dec_buffer[lane][i])
        return 0;
    return 1;
  endfunction

  function automatic string frame_difference(input int lane, input int id);
    int length;
    length = exp_length[id] < dec_length[lane] ? exp_length[id] : dec_length[lane];
    for (int i = 0; i < length; i++)
      if (exp_bytes[exp_offset[id] + i] != dec_buffer[lane][i])
        return $sformatf("byte %0d is 0x%02h, expected 0x%02h (lengths %0d and %0d)", i, dec_buffer[lane][i],
                         exp_bytes[exp_offset[id] + i], dec_length[lane], exp_length[id]);
    return $sformatf("length %0d, expected %0d", dec_length[lane], exp_length[id]);
  endfunction

  function automatic int fcs_state(input int lane);
    logic [31:0] crc;
    logic [31:0] received;
    int length;
    length = dec_length[lane];
    crc = 32'hFFFF_FFFF;
    for (int i = 0; i < length - 4; i++)
      crc = crc32_byte(crc, dec_buffer[lane][i]);
    received = {dec_buffer[lane][length - 1], dec_buffer[lane][length - 2], dec_buffer[lane][length - 3],
                dec_buffer[lane][length - 4]};
    if (received == ~crc)
      return 0;
    if (received == crc)
      return 1;
    return 2;
  endfunction

  function automatic void downlink_frame(input int port);
    int found;
    int fcs;
    fcs = fcs_state(port);
    lane_frames[port]++;
    found = -1;
    for (int k = exp_next[port]; k < exp_list[port].size(); k++) begin
      if (exp_matches(port, exp_list[port][k])) begin
        found = k;
        break;
      end
    end
    if (found < 0) begin
      if (lane_tolerant[port] && fcs != 0) begin
        lane_cut_frames[port]++;
        return;
      end
      if (exp_next[port] < exp_list[port].size())
        error($sformatf("port %0d frame %0d (FCS %s) matches no expected frame; against the next: %s", port,
                        lane_frames[port] - 1, fcs == 0 ? "good" : fcs == 1 ? "inverted" : "bad",
                        frame_difference(port, exp_list[port][exp_next[port]])));
      else
        error($sformatf("port %0d frame %0d of %0d bytes arrived after every expected frame", port,
                        lane_frames[port] - 1, dec_length[port]));
      return;
    end
    for (int k = exp_next[port]; k < found; k++) begin
      int id;
      id = exp_list[port][k];
      if (!exp_may[id])
        error($sformatf("port %0d: expected frame %0d (downlink frame %0d) did not arrive, frame %0d came instead",
                        port, k, exp_frame[id], found));
    end
    begin
      int id;
      id = exp_list[port][found];
      exp_done[id] = 1;
      exp_start_time[id] = dec_start_time[port];
      if (exp_frame[id] >= 0) begin
        du_entries_done[exp_frame[id]]++;
        du_lane_end[exp_frame[id]] = $realtime;
      end
      if (found == exp_next[port] && exp_frame[id] >= 0 && du_accepted[exp_frame[id]] &&
          du_accept_time[exp_frame[id]] > lane_previous_end[port] + 50.0)
        latency_candidate[port] = id;
      lane_previous_end[port] = $realtime;
    end
    exp_next[port] = found + 1;
  endfunction

  // receive streams: the case files are descrambled once and scrambled again on the fly, so the lanes carry
  // idle blocks before the file starts without a break in the scrambler
  logic [57:0] source_scrambler [4];
  bit lane_run [4] = '{0, 0, 0, 0};
  bit lane_corrupt [4] = '{0, 0, 0, 0};
  int lane_index [4] = '{0, 0, 0, 0};
  int uplink_source_notes = 0;
  int uplink_source_cut [4] = '{0, 0, 0, 0};

  for (genvar p = 0; p < 4; p++) begin : g_rx_source
    always @(posedge ru_rx_clk[p]) begin
      logic [65:0] plain;
      logic [57:0] state;
      logic [63:0] payload;
      logic [1:0] header;
      plain = {64'h1E, 2'b10};
      if (lane_run[p] && lane_index[p] < n_ul[p]) begin
        plain = ul_plain[p * UL_DEPTH + lane_index[p]];
        ul_drive_time[p * UL_DEPTH + lane_index[p]] = $realtime;
        lane_index[p] <= lane_index[p] + 1;
      end
      state = source_scrambler[p];
      payload = scramble64(state, plain[65:2]);
      source_scrambler[p] = state;
      header = lane_corrupt[p] ? 2'b11 : plain[1:0];
      ru_rx_block[p] <= {payload, header};
    end
  end

  function automatic void descramble_sources();
    for (int p = 0; p < 4; p++) begin
      logic [57:0] state;
      state = '0;
      for (int i = 0; i < n_ul[p]; i++) begin
        logic [65:0] block;
        logic [63:0] payload;
        block = ul_mem[p * UL_DEPTH + i];
        payload = descramble64(state, block[65:2]);
        ul_plain[p * UL_DEPTH + i] = i == 0 ? {64'h1E, 2'b10} : {payload, block[1:0]};
        ul_drive_time[p * UL_DEPTH + i] = 0.0;
      end
      for (int i = 1; i < 100 && i < n_ul[p]; i++)
        if (ul_plain[p * UL_DEPTH + i] != {64'h1E, 2'b10}) begin
          note($sformatf("receive stream of port %0d has block %0d other than idle in its first 100", p, i));
          break;
        end
    end
  endfunction

  // uplink sources: every prb of every received frame, keyed by port and tag
  logic [219:0] source_prb [longint];
  int source_prb_frame [longint];
  int source_prb_block [longint];
  int ulf_count = 0;
  int ulf_port [ULF_MAX];
  int ulf_first_block [ULF_MAX];
  int ulf_last_block [ULF_MAX];
  bit ulf_fcs_good [ULF_MAX];
  logic [11:0] ulf_section [ULF_MAX];
  bit ul_port_eaxc [int];
  int uplink_source_frames [4] = '{0, 0, 0, 0};
  int uplink_source_format [4] = '{0, 0, 0, 0};
  int uplink_source_fcs [4] = '{0, 0, 0, 0};

  function automatic longint source_key(input int port, input logic [49:0] tag);
    return {12'd0, port[1:0], tag};
  endfunction

  function automatic void uplink_source_frame(input int port);
    int lane;
    int length;
    int payload;
    int prbs;
    int start;
    int frame_id;
    logic [31:0] section;
    logic [49:0] tag;
    lane = port + 4;
    length = dec_length[lane];
    uplink_source_frames[port]++;
    if (fcs_state(lane) != 0)
      uplink_source_fcs[port]++;
    // the drop rules read bytes 0 to 34, so a shorter frame lacks a field and a longer one opens its section
    if (length < 35 + 4 || {dec_buffer[lane][12], dec_buffer[lane][13]} != 16'h8100 ||
        {dec_buffer[lane][16], dec_buffer[lane][17]} != 16'hAEFE || dec_buffer[lane][18][7:4] != 1 ||
        dec_buffer[lane][19] != 0 || dec_buffer[lane][26][7] != 0 || dec_buffer[lane][34] != 8'h91) begin
      uplink_source_format[port]++;
      return;
    end
    payload = {dec_buffer[lane][20], dec_buffer[lane][21]};
    section = {dec_buffer[lane][30], dec_buffer[lane][31], dec_buffer[lane][32], dec_buffer[lane][33]};
    prbs = int'(section[7:0]);
    start = int'(section[17:8]);
    if (prbs == 0 || payload != 14 + 28 * prbs) begin
      uplink_source_format[port]++;
      return;
    end

    // fewer prbs than numPrbu ends the section with a frame error, not as a format drop
    if (length < 36 + 28 * prbs + 4)
      return;
    frame_id = ulf_count++;
    ulf_port[frame_id] = port;
    ulf_first_block[frame_id] = dec_start_block[lane];
    ulf_last_block[frame_id] = dec_block_index[lane];
    ulf_fcs_good[frame_id] = fcs_state(lane) == 0;
    ulf_section[frame_id] = section[31:20];
    tag[49:34] = {dec_buffer[lane][22], dec_buffer[lane][23]};
    ul_port_eaxc[port * 65536 + int'(tag[49:34])] = 1;
    tag[33:26] = dec_buffer[lane][27];
    tag[25:22] = dec_buffer[lane][28][7:4];
    tag[21:16] = {dec_buffer[lane][28][3:0], dec_buffer[lane][29][7:6]};
    tag[15:10] = dec_buffer[lane][29][5:0];
    for (int k = 0; k < prbs; k++) begin
      logic [219:0] prb;
      int base;
      longint key;
      base = 36 + 28 * k;
      prb[219:216] = dec_buffer[lane][base][3:0];
      for (int i = 0; i < 27; i++)
        prb[215 - 8 * i -: 8] = dec_buffer[lane][base + 1 + i];
      tag[9:0] = 10'(start + k);
      key = source_key(port, tag);
      if (source_prb.exists(key) && ulf_fcs_good[source_prb_frame[key]] && ulf_fcs_good[frame_id])
        note($sformatf("port %0d sends tag 0x%013h twice", port, tag));
      if (!source_prb.exists(key) || ulf_fcs_good[frame_id]) begin
        source_prb[key] = prb;
        source_prb_frame[key] = frame_id;
        source_prb_block[key] = dec_byte_block[port][base + 27];
      end
    end
  endfunction

  function automatic void parse_sources();
    for (int p = 0; p < 4; p++) begin
      dec_reset(4 + p);
      for (int i = 0; i < n_ul[p]; i++) begin
        logic [65:0] block;
        block = ul_plain[p * UL_DEPTH + i];
        dec_block(4 + p, block[1:0], block[65:2], 0.0);
      end
    end
    $display("uplink sources: frames %0d %0d %0d %0d, bad FCS %0d %0d %0d %0d, not combinable %0d %0d %0d %0d, cut %0d %0d %0d %0d",
             uplink_source_frames[0], uplink_source_frames[1], uplink_source_frames[2], uplink_source_frames[3],
             uplink_source_fcs[0], uplink_source_fcs[1], uplink_source_fcs[2], uplink_source_fcs[3],
             uplink_source_format[0], uplink_source_format[1], uplink_source_format[2], uplink_source_format[3],
             uplink_source_cut[0], uplink_source_cut[1], uplink_source_cut[2], uplink_source_cut[3]);
  endfunction

  // combination of the ports that hold a tag; returns the set that reproduces the prb, or 0
  function automatic logic [3:0] combination_of(input logic [49:0] tag, input logic [219:0] prb,
                                                input logic [3:0] ports, output logic [3:0] holders);
    logic [219:0] copies [4];
    logic [3:0] best;
    holders = 0;
    for (int p = 0; p < 4; p++) begin
      copies[p] = '0;
      if (ports[p] && source_prb.exists(source_key(p, tag))) begin
        holders[p] = 1;
        copies[p] = source_prb[source_key(p, tag)];
      end
    end
    best = 0;
    for (int set = 15; set > 0; set--) begin
      if ((4'(set) & ~holders) == 0 && $countones(4'(set)) > $countones(best)) begin
        if (bfp_combine(copies[0], copies[1], copies[2], copies[3], 4'(set)) == prb)
          best = 4'(set);
      end
    end
    return best;
  endfunction

  // uplink expectations
  int ulx_messages = 0;
  int ulx_first [ULX_DEPTH];
  int ulx_beats [ULX_DEPTH];
  int ulx_next [ULX_DEPTH];
  bit ulx_done [ULX_DEPTH];
  int ulx_head [int];
  int ulx_tail [int];
  logic [49:0] ulp_tag [$];
  logic [219:0] ulp_data [$];
  logic [11:0] ulp_section [$];
  int ulp_next [$];
  int ulp_head [int];
  int ulp_tail [int];

  function automatic logic [7:0] ulx_byte(input int message, input int index);
    logic [144:0] beat;
    beat = ulx_mem[ulx_first[message] + index / 16];
    return beat[8 * (index % 16) +: 8];
  endfunction

  function automatic void index_ul_exp();
    int b;
    b = 0;
    while (b < n_ulx) begin
      int m;
      int eaxc;
      int prbs;
      int start;
      logic [49:0] tag;
      m = ulx_messages++;
      ulx_first[m] = b;
      ulx_beats[m] = 0;
      ulx_next[m] = -1;
      ulx_done[m] = 0;
      forever begin
        logic [144:0] beat;
        beat = ulx_mem[b];
        ulx_beats[m]++;
        b++;
        if (beat[144] || b >= n_ulx)
          break;
      end
      eaxc = {ulx_byte(m, 22), ulx_byte(m, 23)};
      if (ulx_tail.exists(eaxc))
        ulx_next[ulx_tail[eaxc]] = m;
      else
        ulx_head[eaxc] = m;
      ulx_tail[eaxc] = m;

      prbs = ulx_byte(m, 33);
      start = {ulx_byte(m, 31)[1:0], ulx_byte(m, 32)};
      tag[49:34] = 16'(eaxc);
      tag[33:26] = ulx_byte(m, 27);
      tag[25:22] = ulx_byte(m, 28)[7:4];
      tag[21:16] = {ulx_byte(m, 28)[3:0], ulx_byte(m, 29)[7:6]};
      tag[15:10] = ulx_byte(m, 29)[5:0];
      for (int k = 0; k < prbs; k++) begin
        logic [219:0] prb;
        int base;
        int position;
        base = 36 + 28 * k;
        prb[219:216] = ulx_byte(m, base)[3:0];
        for (int i = 0; i < 27; i++)
          prb[215 - 8 * i -: 8] = ulx_byte(m, base + 1 + i);
        tag[9:0] = 10'(start + k);
        position = ulp_tag.size();
        ulp_tag.push_back(tag);
        ulp_data.push_back(prb);
        ulp_section.push_back({ulx_byte(m, 30), ulx_byte(m, 31)[7:4]});
        ulp_next.push_back(-1);
        if (ulp_tail.exists(eaxc))
          ulp_next[ulp_tail[eaxc]] = position;
        else
          ulp_head[eaxc] = position;
        ulp_tail[eaxc] = position;
      end
    end
  endfunction

  // the reference model's prbs must be combinations of what the bench read from the receive streams
  function automatic void check_ul_reference();
    int mismatches;
    mismatches = 0;
    for (int i = 0; i < ulp_tag.size(); i++) begin
      logic [3:0] holders;
      logic [3:0] set;
      int cell_id;
      cell_id = eaxc_cell(ulp_tag[i][49:34], 1);
      set = combination_of(ulp_tag[i], ulp_data[i], cell_ports(cell_id, 1), holders);
      if (set == 0) begin
        mismatches++;
        if (mismatches <= 5)
          error($sformatf("reference uplink prb with tag 0x%013h is no combination of the receive streams (holders %b)",
                          ulp_tag[i], holders));
      end
    end
    $display("uplink model: %0d messages, %0d prbs, %0d not reproduced by the bench", ulx_messages, ulp_tag.size(),
             mismatches);
  endfunction

  // du uplink monitor
  typedef enum int {UL_EXACT, UL_PRBS, UL_FREE} ul_mode_t;
  ul_mode_t ul_mode = UL_EXACT;
  bit ul_free_eaxc [int];
  logic [144:0] ul_beat_buffer [64];
  int ul_beat_count = 0;
  bit ul_in_message = 0;
  bit ul_stalled = 0;
  logic [144:0] ul_stalled_beat;
  int ul_messages = 0;
  int ul_prbs_out = 0;
  int ul_full_prbs = 0;
  int ul_partial_prbs = 0;
  logic [49:0] ul_last_tag [int];
  int ul_next_sequence [int];
  longint ul_message_cycle [$];
  int ul_message_prbs [$];
  bit ul_tag_seen [longint];
  real ul_window_max = 0.0;
  int ul_window_tags = 0;
  real port_outage_start [4][$];
  real port_outage_end [4][$];

  function automatic logic [7:0] ul_byte(input int index);
    logic [144:0] beat;
    beat = ul_beat_buffer[index / 16];
    return beat[8 * (index % 16) +: 8];
  endfunction

  always @(posedge core_clk) begin
    if (power_on_done && core_rst_low >= 2 && du_ul_tvalid)
      error("du_ul_tvalid high during core reset");
    if (!core_rst_n) begin
      ul_in_message = 0;
      ul_beat_count = 0;
      ul_stalled = 0;
    end
    else if (power_on_done) begin
      if (ul_stalled && (!du_ul_tvalid || {du_ul_tlast, du_ul_tkeep, du_ul_tdata} != ul_stalled_beat))
        error("du_ul beat changed while du_ul_tready was low");
      if (ul_in_message && !du_ul_tvalid)
        error("du_ul_tvalid fell inside a message");
      ul_stalled = du_ul_tvalid && !du_ul_tready;
      ul_stalled_beat = {du_ul_tlast, du_ul_tkeep, du_ul_tdata};
      if (du_ul_tvalid && du_ul_tready) begin
        if (du_ul_tuser)
          error("du_ul_tuser high");
        if (ul_beat_count == 0)
          ul_message_cycle.push_back(core_cycle);
        if (ul_beat_count < 64)
          ul_beat_buffer[ul_beat_count] = {du_ul_tlast, du_ul_tkeep, du_ul_tdata};
        ul_beat_count = ul_beat_count + 1;
        ul_in_message = !du_ul_tlast;
        if (du_ul_tlast) begin
          uplink_message();
          ul_beat_count = 0;
        end
      end
    end
  end

  function automatic bit frame_clean(input int frame_id);
    int port;
    real first;
    real last;
    port = ulf_port[frame_id];
    if (!ulf_fcs_good[frame_id])
      return 0;
    first = ul_drive_time[port * UL_DEPTH + ulf_first_block[frame_id]];
    last = ul_drive_time[port * UL_DEPTH + ulf_last_block[frame_id]];
    if (first <= 0.0 || last <= 0.0)
      return 0;
    for (int i = 0; i < port_outage_start[port].size(); i++)
      if (last > port_outage_start[port][i] - 200.0 && first < port_outage_end[port][i] + 1000.0)
        return 0;
    return 1;
  endfunction

  function automatic void uplink_message();
    int length;
    int eaxc;
    int cell_id;
    int prbs;
    int start;
    logic [31:0] section;
    logic [49:0] tag;
    logic [47:0] destination;
    logic [47:0] source;
    bit exact_ok;
    bit exact_applies;
    ul_messages++;
    length = 0;
    for (int b = 0; b < ul_beat_count && b < 64; b++) begin
      logic [144:0] beat;
      beat = ul_beat_buffer[b];
      if (b < ul_beat_count - 1 && beat[143:128] != 16'hFFFF)
        error("du_ul tkeep not all ones before the last beat");
      if (b == ul_beat_count - 1 && (beat[143:128] == 0 || ((beat[143:128] + 1) & beat[143:128]) != 0))
        error($sformatf("du_ul last tkeep 0x%04h not contiguous from bit 0", beat[143:128]));
      length += $countones(beat[143:128]);
    end
    if (length < 36 + 28) begin
      error($sformatf("du_ul message of %0d bytes", length));
      return;
    end
    eaxc = {ul_byte(22), ul_byte(23)};
    cell_id = eaxc_cell(16'(eaxc), 0);
    section = {ul_byte(30), ul_byte(31), ul_byte(32), ul_byte(33)};
    prbs = int'(section[7:0]);
    start = int'(section[17:8]);
    ul_message_prbs.push_back(prbs);

    // header
    destination = {shadow[REG_UL_DA_HI >> 2][15:0], shadow[REG_UL_DA_LO >> 2]};
    source = {shadow[REG_UL_SA_HI >> 2][15:0], shadow[REG_UL_SA_LO >> 2]};
    for (int i = 0; i < 6; i++) begin
      if (ul_byte(i) != destination[47 - 8 * i -: 8] || ul_byte(6 + i) != source[47 - 8 * i -: 8]) begin
        error($sformatf("du_ul message %0d: MAC addresses differ from UL_DA and UL_SA", ul_messages - 1));
        break;
      end
    end
    if ({ul_byte(12), ul_byte(13), ul_byte(14), ul_byte(15), ul_byte(16), ul_byte(17), ul_byte(18), ul_byte(19)} !=
        {16'h8100, shadow[REG_UL_TCI >> 2][15:0], 16'hAEFE, 8'h10, 8'h00})
      error($sformatf("du_ul message %0d: VLAN tag or eCPRI header wrong", ul_messages - 1));
    if (prbs < 1 || prbs > 8 || length != 36 + 28 * prbs || {ul_byte(20), ul_byte(21)} != 14 + 28 * prbs)
      error($sformatf("du_ul message %0d: %0d bytes, numPrbu %0d, payload size %0d", ul_messages - 1, length, prbs,
                      {ul_byte(20), ul_byte(21)}));
    if (cell_id < 0 || !shadow[(REG_CELL_MASK >> 2) + cell_id][8])
      error($sformatf("du_ul message %0d: eAxC 0x%04h is not in an uplink cell", ul_messages - 1, eaxc));
    if (ul_byte(25) != 8'h80 || ul_byte(26) != 8'h10 || section[19:18] != 0 || ul_byte(34) != 8'h91 ||
        ul_byte(35) != 8'h00)
      error($sformatf("du_ul message %0d: fixed header fields wrong", ul_messages - 1));
    if (!ul_next_sequence.exists(eaxc))
      ul_next_sequence[eaxc] = 0;
    if (ul_byte(24) != 8'(ul_next_sequence[eaxc]))
      error($sformatf("du_ul message %0d: ecpriSeqid %0d for eAxC 0x%04h, expected %0d", ul_messages - 1,
                      ul_byte(24), eaxc, ul_next_sequence[eaxc] % 256));
    ul_next_sequence[eaxc] = (ul_next_sequence[eaxc] + 1) % 256;
    if (prbs < 1 || prbs > 8 || length != 36 + 28 * prbs)
      return;

    // exact comparison with the reference messages of this eAxC
    exact_ok = 1;
    exact_applies = ul_mode == UL_EXACT && !ul_free_eaxc.exists(eaxc);
    if (exact_applies) begin
      if (!ulx_head.exists(eaxc) || ulx_head[eaxc] < 0) begin
        error($sformatf("du_ul message %0d for eAxC 0x%04h was not expected", ul_messages - 1, eaxc));
        exact_ok = 0;
      end
      else begin
        int m;
        m = ulx_head[eaxc];
        if (ulx_beats[m] != ul_beat_count) begin
          error($sformatf("du_ul message %0d for eAxC 0x%04h: %0d beats, expected %0d (reference message %0d)",
                          ul_messages - 1, eaxc, ul_beat_count, ulx_beats[m], m));
          exact_ok = 0;
        end
        else begin
          for (int i = 0; i < length; i++) begin
            if (ul_byte(i) != ulx_byte(m, i)) begin
              error($sformatf("du_ul message %0d for eAxC 0x%04h: byte %0d is 0x%02h, expected 0x%02h (reference message %0d)",
                              ul_messages - 1, eaxc, i, ul_byte(i), ulx_byte(m, i), m));
              exact_ok = 0;
              break;
            end
          end
        end
        ulx_done[m] = 1;
        ulx_head[eaxc] = ulx_next[m];
      end
    end

    // each prb against the receive streams
    tag[49:34] = 16'(eaxc);
    tag[33:26] = ul_byte(27);
    tag[25:22] = ul_byte(28)[7:4];
    tag[21:16] = {ul_byte(28)[3:0], ul_byte(29)[7:6]};
    tag[15:10] = ul_byte(29)[5:0];
    for (int k = 0; k < prbs; k++) begin
      logic [219:0] prb;
      logic [3:0] holders;
      logic [3:0] set;
      logic [3:0] ports;
      int base;
      bit all_clean;
      base = 36 + 28 * k;
      prb[219:216] = ul_byte(base)[3:0];
      if (ul_byte(base)[7:4] != 0)
        error($sformatf("du_ul message %0d: udCompParam 0x%02h has reserved bits set", ul_messages - 1, ul_byte(base)));
      for (int i = 0; i < 27; i++)
        prb[215 - 8 * i -: 8] = ul_byte(base + 1 + i);
      tag[9:0] = 10'(start + k);
      ul_prbs_out++;
      if (ul_last_tag.exists(eaxc) && !tag_later(tag, ul_last_tag[eaxc]))
        error($sformatf("du_ul tag 0x%013h does not follow 0x%013h", tag, ul_last_tag[eaxc]));
      ul_last_tag[eaxc] = tag;
      ul_tag_seen[longint'(tag)] = 1;

      if (ul_mode == UL_PRBS) begin
        if (!ulp_head.exists(eaxc) || ulp_head[eaxc] < 0)
          error($sformatf("du_ul prb with tag 0x%013h was not expected", tag));
        else begin
          int position;
          position = ulp_head[eaxc];
          if (ulp_tag[position] != tag || ulp_data[position] != prb || ulp_section[position] != section[31:20])
            error($sformatf("du_ul prb with tag 0x%013h differs from the reference prb with tag 0x%013h", tag,
                            ulp_tag[position]));
          ulp_head[eaxc] = ulp_next[position];
        end
      end

      ports = cell_ports(cell_id, 0);
      set = combination_of(tag, prb, ports, holders);
      if (set == 0) begin
        error($sformatf("du_ul prb with tag 0x%013h is no combination of the ports that sent it (holders %b)", tag,
                        holders));
        continue;
      end
      for (int p = 0; p < 4; p++) begin
        if (holders[p] && ulf_section[source_prb_frame[source_key(p, tag)]] != section[31:20]) begin
          error($sformatf("du_ul prb with tag 0x%013h carries sectionId 0x%03h, port %0d sent 0x%03h", tag,
                          section[31:20], p, ulf_section[source_prb_frame[source_key(p, tag)]]));
          break;
        end
      end
      if (set == ports) begin
        real first;
        real last;
        ul_full_prbs++;
        first = 1.0e30;
        last = 0.0;
        for (int p = 0; p < 4; p++) begin
          if (ports[p]) begin
            real arrival;
            arrival = ul_drive_time[p * UL_DEPTH + source_prb_block[source_key(p, tag)]];
            if (arrival < first)
              first = arrival;
            if (arrival > last)
              last = arrival;
          end
        end
        if (last - first > ul_window_max)
          ul_window_max = last - first;
        ul_window_tags++;
      end
      else begin
        ul_partial_prbs++;
        all_clean = holders == ports;
        for (int p = 0; p < 4; p++)
          if (ports[p] && holders[p] && !frame_clean(source_prb_frame[source_key(p, tag)]))
            all_clean = 0;
        if (!exact_applies && all_clean)
          error($sformatf("du_ul prb with tag 0x%013h combined from ports %b only, though ports %b sent it cleanly",
                          tag, set, ports));
        if (!disturbed && test_name != "reset_sweep")
          check_expiry(tag, set, ports & ~set);
      end
    end
  endfunction

  // resets
  // asserted at any time, released on a falling edge after the given length
  task automatic core_reset_pulse(input real length_ns);
    core_rst_n = 0;
    #(length_ns);
    @(negedge core_clk);
    core_rst_n = 1;
  endtask

  task automatic apb_reset_pulse(input real length_ns);
    apb_presetn = 0;
    apb_psel = 0;
    apb_penable = 0;
    #(length_ns);
    @(negedge apb_clk);
    apb_presetn = 1;
  endtask

  task automatic power_on_reset();
    shadow_reset();
    fork
      core_reset_pulse(64 * core_period);
      apb_reset_pulse(3 * apb_period);
    join
    power_on_done = 1;
    #200;
    header_check_on = 1;
  endtask

  // configuration from the case file, checked against the refusal rules
  task automatic plan_configuration();
    for (int i = 0; i < 256; i++)
      plan[i] = reg_reset_value(16'(4 * i));
    for (int i = 0; i < n_apb; i++) begin
      logic [15:0] address;
      logic [31:0] data;
      {address, data} = apb_mem[i];
      if (!write_refused(address, data, 1) && reg_writable(address) && address != REG_IRQ_STATUS)
        plan[address >> 2] = data & reg_write_mask(address);
    end
  endtask

  task automatic configure();
    logic [31:0] data;
    bit slverr;
    reg_read(REG_ID, data, slverr);
    if (slverr || data != ID_VALUE)
      error($sformatf("ID reads 0x%08h (pslverr %0d)", data, slverr));
    for (int i = 0; i < n_apb; i++) begin
      logic [15:0] address;
      logic [31:0] value;
      {address, value} = apb_mem[i];
      reg_write_checked(address, value);
    end
    for (int i = 0; i < 256; i++)
      if (shadow[i] != plan[i])
        error($sformatf("register 0x%03h holds 0x%08h after configuration, planned 0x%08h", 4 * i, shadow[i], plan[i]));
  endtask

  function automatic logic [3:0] enabled_ports();
    logic [3:0] ports;
    for (int p = 0; p < 4; p++)
      ports[p] = shadow[(REG_PORT >> 2) + 8 * p][0];
    return ports;
  endfunction

  task automatic wait_links(input logic [3:0] ports, input real timeout_ns, output real up_time);
    real deadline;
    logic [3:0] up;
    deadline = $realtime + timeout_ns;
    up = 0;
    while ((up & ports) != ports && $realtime < deadline) begin
      for (int p = 0; p < 4; p++) begin
        if (ports[p] && !up[p]) begin
          logic [31:0] data;
          bit slverr;
          reg_read(port_reg(p, PORT_STATUS), data, slverr);
          if (!slverr && data[0])
            up[p] = 1;
        end
      end
    end
    up_time = $realtime;
    if ((up & ports) != ports)
      error($sformatf("links of ports %b did not come up in %0.0f ns", ports & ~up, timeout_ns));
  endtask

  task automatic start_lanes();
    for (int p = 0; p < 4; p++)
      lane_run[p] = 1;
  endtask

  task automatic settle_lanes(input logic [3:0] ports);
    #500;
    for (int p = 0; p < 4; p++)
      if (ports[p])
        lane_tolerant[p] = 0;
  endtask

  // counters
  int counter_adjust [int];
  int counter_slack [int];
  bit counter_skip [int];

  task automatic check_counters();
    int checked;
    checked = 0;
    for (int i = 0; i < n_cnt; i++) begin
      logic [15:0] address;
      logic [31:0] expected;
      logic [31:0] data;
      bit slverr;
      {address, expected} = cnt_mem[i];
      if (counter_skip.exists(int'(address)))
        continue;
      if (counter_adjust.exists(int'(address)))
        expected += counter_adjust[int'(address)];
      reg_read(address, data, slverr);
      checked++;
      if (counter_slack.exists(int'(address)) && data > expected && data <= expected + counter_slack[int'(address)])
        continue;
      if (slverr || data != expected)
        error($sformatf("counter 0x%03h reads %0d (pslverr %0d), expected %0d", address, data, slverr, expected));
    end
    $display("counters: %0d checked against the reference", checked);
  endtask

  task automatic check_model_counters();
    for (int i = 0; i < n_cnt; i++) begin
      logic [15:0] address;
      logic [31:0] expected;
      {address, expected} = cnt_mem[i];
      case (address)
        REG_DL_DROP_FORMAT: if (expected != model_format_drops)
          error($sformatf("reference DL_DROP_FORMAT %0d, bench model %0d", expected, model_format_drops));
        REG_DL_DROP_UNKNOWN: if (expected != model_unknown_drops)
          error($sformatf("reference DL_DROP_UNKNOWN %0d, bench model %0d", expected, model_unknown_drops));
        REG_DL_DROP_FULL: if (expected != model_full_drops)
          error($sformatf("reference DL_DROP_FULL %0d, bench model %0d", expected, model_full_drops));
        REG_DL_FLAGGED: if (expected != model_flagged)
          error($sformatf("reference DL_FLAGGED %0d, bench model %0d", expected, model_flagged));
        default: ;
      endcase

      // receive counters against the bench's own reading of the lanes
      for (int p = 0; p < 4; p++) begin
        if (address == port_counter(p, CNT_RX_FRAMES) && expected != uplink_source_frames[p] + uplink_source_cut[p])
          error($sformatf("reference RX_FRAMES %0d of port %0d, bench reads %0d frames and %0d cut", expected, p,
                          uplink_source_frames[p], uplink_source_cut[p]));
        if (address == port_counter(p, CNT_RX_FCS_ERRORS) && expected != uplink_source_fcs[p] + uplink_source_cut[p])
          error($sformatf("reference RX_FCS_ERRORS %0d of port %0d, bench reads %0d bad and %0d cut", expected, p,
                          uplink_source_fcs[p], uplink_source_cut[p]));
        if (address == port_counter(p, CNT_RX_FORMAT_DROPS) && expected != uplink_source_format[p])
          error($sformatf("reference RX_FORMAT_DROPS %0d of port %0d, bench reads %0d", expected, p,
                          uplink_source_format[p]));
      end
    end
  endtask

  // latency: every probe's register value against the lane, and an uncontended message's against the limit
  localparam int LATENCY_LIMIT = 12;
  int latency_checked = 0;
  int latency_max = -1;
  int latency_contended = 0;
  int latency_contended_max = -1;

  // word 0 of a message is in bank 0, written at the third edge and read at the sixth. Its path is contended
  // when an earlier message still holds a reader (its own cell's, or another cell's taking turns on the banks)
  // or the port's credits, or when the writer takes bank 0 for another message's word as word 0 is read. An
  // earlier message counts as gone once it has left every lane of its cell 50 ns before word 0 was accepted,
  // which also leaves time for the last credits to return.
  function automatic string latency_contention(input int frame);
    longint first;
    first = beat_accept_cycle[du_start[frame]];
    for (int g = 0; g < du_count; g++) begin
      longint other;
      if (g == frame || !du_accepted[g])
        continue;
      other = beat_accept_cycle[du_start[g]];
      if (other > first && other <= first + 4)
        return $sformatf("writer on the banks with frame %0d, accepted %0d cycles after word 0", g, other - first);
      if (other < first && du_entries[g] > 0 &&
          (du_entries_done[g] < du_entries[g] || du_lane_end[g] > du_accept_time[frame] - 50.0))
        return $sformatf("frame %0d still on its lanes", g);
    end
    return "";
  endfunction

  task automatic latency_probe(input int port);
    int id;
    int frame;
    logic [31:0] data;
    bit slverr;
    int frames_before;
    int gap;
    string contention;
    real lane_time;
    real sof_time;
    real crossing;
    id = latency_candidate[port];
    latency_candidate[port] = -1;
    frame = exp_frame[id];
    frames_before = lane_frames[port];
    reg_read(port_reg(port, PORT_DL_LATENCY), data, slverr);
    if (slverr) begin
      error($sformatf("DL_LATENCY %0d read answered pslverr", port));
      return;
    end
    if (lane_frames[port] != frames_before || dec_in_frame[port])
      return;
    lane_time = exp_start_time[id];
    sof_time = du_accept_time[frame] + real'(data[7:0]) * core_period;
    crossing = lane_time - sof_time;
    if (crossing <= 2.0 * core_period + TX_CROSSING_MIN * tx_period - 0.001 ||
        crossing > 2.0 * core_period + TX_CROSSING_MAX * tx_period + 0.001)
      error($sformatf("port %0d: DL_LATENCY %0d cycles, but the start block left %0.3f ns after that (allowed %0.2f to %0.2f)",
                      port, data[7:0], crossing, 2.0 * core_period + TX_CROSSING_MIN * tx_period,
                      2.0 * core_period + TX_CROSSING_MAX * tx_period));
    if (data[15:8] < data[7:0])
      error($sformatf("port %0d: DL_LATENCY largest %0d below last %0d", port, data[15:8], data[7:0]));

    // the lookup needs word 1, so a du_dl_tvalid gap before it adds to the latency and stays out of the figure
    gap = int'(beat_accept_cycle[du_start[frame] + 1] - beat_accept_cycle[du_start[frame]]) - 1;
    contention = latency_contention(frame);
    if (verbose)
      $display("port %0d: DL_LATENCY %0d cycles for frame %0d, word 1 gap %0d, start block %0.3f ns after that%s",
               port, data[7:0], frame, gap, crossing, contention == "" ? "" : {", contended: ", contention});
    if (contention != "") begin
      latency_contended++;
      if (int'(data[7:0]) > latency_contended_max)
        latency_contended_max = int'(data[7:0]);
      return;
    end
    latency_checked++;
    if (int'(data[7:0]) > LATENCY_LIMIT + gap)
      error($sformatf("port %0d: DL_LATENCY %0d cycles for uncontended frame %0d, limit %0d with a word 1 gap of %0d",
                      port, data[7:0], frame, LATENCY_LIMIT + gap, gap));
    if (gap == 0 && int'(data[7:0]) > latency_max)
      latency_max = int'(data[7:0]);
  endtask

  bit latency_reads_on = 0;
  initial begin
    forever begin
      @(posedge apb_clk);
      if (latency_reads_on) begin
        for (int p = 0; p < 4; p++)
          if (latency_candidate[p] >= 0)
            latency_probe(p);
      end
    end
  end

  // probes: isolated messages for each cell before the case's traffic
  int probes_to_port [4] = '{0, 0, 0, 0};

  task automatic send_probes();
    int sent;
    sent = 0;
    for (int c = 0; c < 4; c++) begin
      int eaxc;
      eaxc = -1;
      for (int i = 0; i < 32 && eaxc < 0; i++)
        if (plan[(REG_EAXC >> 2) + i][31] && plan[(REG_EAXC >> 2) + i][17:16] == c)
          eaxc = int'(plan[(REG_EAXC >> 2) + i][15:0]);
      if (eaxc < 0 || cell_ports(c, 1) == 0)
        continue;
      for (int n = 0; n < 2; n++) begin
        int f;
        make_dl_message(16'(eaxc), 200 + 56 * n, 8'(n));
        f = add_bench_frame(200 + 56 * n, 0);
        du_classify(f, 1);
        for (int p = 0; p < 4; p++) begin
          if (du_ports[f][p]) begin
            int id;
            model_frame(f, p, 1);
            id = exp_add(p, f, 0);
            exp_list[p].pop_back();
            exp_list[p].insert(probes_to_port[p], id);
            probes_to_port[p]++;
            counter_adjust[int'(port_counter(p, CNT_TX_FRAMES))] =
              (counter_adjust.exists(int'(port_counter(p, CNT_TX_FRAMES))) ?
               counter_adjust[int'(port_counter(p, CNT_TX_FRAMES))] : 0) + 1;
          end
        end
        counter_adjust[int'(REG_DL_FRAMES)] =
          (counter_adjust.exists(int'(REG_DL_FRAMES)) ? counter_adjust[int'(REG_DL_FRAMES)] : 0) + 1;
        du_queue.push_back(f);
        wait (!du_busy && du_queue.size() == 0);
        wait_frame_delivered(f, 5000.0);
        #300;
        sent++;
      end
    end
    $display("latency probe messages: %0d sent", sent);
  endtask

  task automatic wait_frame_delivered(input int frame, input real timeout_ns);
    real deadline;
    deadline = $realtime + timeout_ns;
    while ($realtime < deadline && du_entries_done[frame] < du_entries[frame])
      #20;
    if (du_entries_done[frame] < du_entries[frame])
      error($sformatf("bench frame %0d did not reach all its ports", frame));
  endtask

  // end of traffic
  function automatic bit downlink_complete();
    for (int p = 0; p < 4; p++)
      for (int k = exp_next[p]; k < exp_list[p].size(); k++)
        if (!exp_may[exp_list[p][k]])
          return 0;
    return 1;
  endfunction

  function automatic bit uplink_exact_complete();
    if (ul_mode == UL_EXACT) begin
      foreach (ulx_head[eaxc])
        if (ulx_head[eaxc] >= 0 && !ul_free_eaxc.exists(eaxc))
          return 0;
    end
    if (ul_mode == UL_PRBS) begin
      foreach (ulp_head[eaxc])
        if (ulp_head[eaxc] >= 0)
          return 0;
    end
    return 1;
  endfunction

  function automatic bit lanes_complete();
    for (int p = 0; p < 4; p++)
      if (lane_index[p] < n_ul[p])
        return 0;
    return 1;
  endfunction

  // once the stimulus is out, the outputs get timeout_ns to drain
  task automatic wait_traffic_done(input real timeout_ns);
    real deadline;
    while (du_queue.size() > 0 || du_busy || !lanes_complete())
      #100;
    deadline = $realtime + timeout_ns;
    while ($realtime < deadline && (!downlink_complete() || !uplink_exact_complete()))
      #100;
    #3000;
  endtask

  task automatic final_checks();
    int missing;
    for (int p = 0; p < 4; p++) begin
      missing = 0;
      for (int k = exp_next[p]; k < exp_list[p].size(); k++)
        if (!exp_may[exp_list[p][k]])
          missing++;
      if (missing > 0)
        error($sformatf("port %0d: %0d expected frames never arrived (first is expected frame %0d)", p,
                        missing, exp_next[p]));
      $display("port %0d: %0d frames on the lane, %0d of %0d expected matched, %0d cut, %0d tolerated faults", p,
               lane_frames[p], exp_next[p], exp_list[p].size(), lane_cut_frames[p], lane_tolerated[p]);
    end
    if (ul_mode == UL_EXACT) begin
      missing = 0;
      foreach (ulx_head[eaxc])
        if (!ul_free_eaxc.exists(eaxc))
          for (int m = ulx_head[eaxc]; m >= 0; m = ulx_next[m])
            missing++;
      if (missing > 0)
        error($sformatf("%0d expected uplink messages never arrived", missing));
    end
    if (ul_mode == UL_PRBS) begin
      missing = 0;
      foreach (ulp_head[eaxc]) begin
        for (int i = ulp_head[eaxc]; i >= 0; i = ulp_next[i])
          missing++;
        if (verbose)
          $display("eAxC 0x%04h: %0d prbs missing so far", eaxc, missing);
      end
      if (missing > 0)
        error($sformatf("%0d expected uplink prbs never arrived", missing));
    end
    $display("du_ul: %0d messages, %0d prbs, %0d from every port of the cell, %0d from fewer", ul_messages,
             ul_prbs_out, ul_full_prbs, ul_partial_prbs);
  endtask

  // figures
  task automatic figure_words_per_cycle();
    int best_first;
    int best_beats;
    int first;
    int beats;
    longint cycles;
    int forwarded;
    best_first = 0;
    best_beats = 0;
    first = 0;
    beats = 0;
    for (int b = 0; b < dl_file_beats; b++) begin
      logic [161:0] beat;
      beat = dl_mem[b];
      if (b == 0 || beat[161:146] != 0) begin
        first = b;
        beats = 0;
      end
      beats++;
      if (beats > best_beats) begin
        best_beats = beats;
        best_first = first;
      end
    end
    if (best_beats < 64) begin
      error($sformatf("no sustained downlink burst in the case (longest %0d beats)", best_beats));
      return;
    end
    cycles = beat_accept_cycle[best_first + best_beats - 1] - beat_accept_cycle[best_first] + 1;
    forwarded = 0;
    for (int f = 0; f < du_file_frames; f++) begin
      if (du_class[f] == CLASS_FORWARD && du_entries[f] > 0 && du_entries_done[f] == du_entries[f]) begin
        for (int b = du_start[f]; b < du_start[f] + du_beats[f]; b++)
          if (b >= best_first && b < best_first + best_beats)
            forwarded++;
      end
    end
    $display("FIGURE dl_words_per_cycle %0.3f", real'(forwarded) / real'(cycles));
    $display("downlink burst: %0d beats presented, %0d forwarded, over %0d cycles", best_beats, forwarded, cycles);
  endtask

  // combined prbs per cycle on du_ul while the backlog of a du_ul stall drains; the burst ends when messages
  // come no faster than the ports deliver prbs
  task automatic figure_prb_cycles(input longint after_cycle);
    int first;
    int last;
    int prbs;
    int uplink_cells;
    uplink_cells = 0;
    for (int c = 0; c < 4; c++)
      uplink_cells += shadow[(REG_CELL_MASK >> 2) + c][8];
    first = -1;
    last = -1;
    prbs = 0;
    for (int i = 0; i < ul_message_cycle.size(); i++) begin
      if (verbose)
        $display("du_ul message at cycle %0d, %0d prbs", ul_message_cycle[i] - after_cycle, ul_message_prbs[i]);
      if (ul_message_cycle[i] < after_cycle)
        continue;
      if (first < 0) begin
        first = i;
        last = i;
      end
      else if (last == i - 1 && real'(ul_message_cycle[i] - ul_message_cycle[i - 1]) <
               0.9 * 9.24 * real'(ul_message_prbs[i - 1]) / real'(uplink_cells > 0 ? uplink_cells : 1)) begin
        prbs += ul_message_prbs[i - 1];
        last = i;
      end
    end
    if (first < 0 || prbs < 32)
      error($sformatf("no burst of combined prbs on du_ul to measure (%0d prbs)", prbs));
    else begin
      $display("FIGURE ul_prb_cycles %0.2f", real'(ul_message_cycle[last] - ul_message_cycle[first]) / real'(prbs));
      $display("uplink burst: %0d prbs over %0d cycles", prbs, ul_message_cycle[last] - ul_message_cycle[first]);
    end
  endtask

  // finish
  bit finished = 0;
  bit verbose = 0;

  task automatic finish_run();
    if (!finished) begin
      finished = 1;
      $display("errors: %0d", error_count);
      if (error_count == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL");
      $finish;
    end
    wait (0);
  endtask

  // watchdog
  real watchdog_ns = 100000.0;
  initial begin
    #1;
    #(watchdog_ns);
    error($sformatf("watchdog: run not finished after %0.0f ns", watchdog_ns));
    finish_run();
  end

  // common start of a case
  task automatic case_start(input string name, input bit check_model, input bit start_file = 1);
    real up_time;
    load_case(name);
    index_dl_in();
    descramble_sources();
    parse_sources();
    plan_configuration();
    build_downlink();
    index_ul_exp();
    if (check_model) begin
      check_model_counters();
      check_ul_reference();
    end
    power_on_reset();
    configure();
    if (start_file)
      start_lanes();
    wait_links(enabled_ports(), 20000.0, up_time);
    settle_lanes(enabled_ports());
  endtask

  task automatic send_case_traffic();
    for (int f = 0; f < du_file_frames; f++)
      du_queue.push_back(f);
  endtask

  // disturbances: frames in flight may be lost, frames sent after the port is back must arrive
  int may_from [4] = '{0, 0, 0, 0};

  task automatic disturb(input logic [3:0] ports);
    for (int p = 0; p < 4; p++) begin
      if (ports[p]) begin
        lane_tolerant[p] = 1;
        may_from[p] = exp_next[p];
        port_outage_start[p].push_back($realtime);
        port_outage_end[p].push_back(1.0e30);
      end
    end
    for (int i = 0; i < 32; i++) begin
      logic [31:0] entry;
      entry = plan[(REG_EAXC >> 2) + i];
      if (entry[31] && (plan[(REG_CELL_MASK >> 2) + entry[17:16]][3:0] & ports) != 0)
        ul_free_eaxc[int'(entry[15:0])] = 1;
    end
  endtask

  task automatic recovered(input logic [3:0] ports, input real up_time);
    for (int p = 0; p < 4; p++) begin
      if (ports[p]) begin
        port_outage_end[p][port_outage_end[p].size() - 1] = up_time;
        for (int k = may_from[p]; k < exp_list[p].size(); k++) begin
          int frame;
          frame = exp_frame[exp_list[p][k]];
          if (frame < 0 || (du_accepted[frame] && du_accept_time[frame] < up_time))
            exp_may[exp_list[p][k]] = 1;
        end
      end
    end
    fork
      begin
        #500;
        for (int p = 0; p < 4; p++)
          if (ports[p])
            lane_tolerant[p] = 0;
      end
    join_none
  endtask

  // every tag that all ports of its cell sent cleanly must leave du_ul
  task automatic check_clean_tags();
    int missing;
    int checked;
    missing = 0;
    checked = 0;
    foreach (source_prb[key]) begin
      int port;
      logic [49:0] tag;
      int cell_id;
      logic [3:0] ports;
      bit clean;
      port = int'(key[51:50]);
      tag = key[49:0];
      if (!ul_free_eaxc.exists(int'(tag[49:34])))
        continue;
      cell_id = eaxc_cell(tag[49:34], 1);
      ports = cell_ports(cell_id, 1);
      if (cell_id < 0 || !plan[(REG_CELL_MASK >> 2) + cell_id][8] || ports == 0)
        continue;
      if (port != $clog2(ports & -ports))
        continue;
      clean = 1;
      for (int p = 0; p < 4; p++)
        if (ports[p] && (!source_prb.exists(source_key(p, tag)) || !frame_clean(source_prb_frame[source_key(p, tag)])))
          clean = 0;
      if (!clean)
        continue;
      checked++;
      if (!ul_tag_seen.exists(longint'(tag))) begin
        missing++;
        if (missing <= 5)
          error($sformatf("tag 0x%013h was sent cleanly by every port of its cell and never left du_ul", tag));
      end
    end
    $display("uplink after disturbances: %0d cleanly sent tags checked, %0d missing", checked, missing);
  endtask

  function automatic bit source_in_frame(input int port);
    for (int i = 0; i < ulf_count; i++)
      if (ulf_port[i] == port && lane_index[port] > ulf_first_block[i] + 4 && lane_index[port] < ulf_last_block[i] - 4)
        return 1;
    return 0;
  endfunction

  task automatic wait_accepted(input int frames);
    while (du_accepted_count < frames)
      #50;
  endtask

  function automatic int next_unsent();
    for (int f = 0; f < du_file_frames; f++)
      if (!du_accepted[f])
        return f;
    return du_file_frames;
  endfunction

  task automatic add_counter(input logic [15:0] address, input int amount);
    counter_adjust[int'(address)] = (counter_adjust.exists(int'(address)) ? counter_adjust[int'(address)] : 0) + amount;
  endtask

  task automatic skip_port_counters(input int port);
    for (int k = 0; k < 7; k++)
      counter_skip[int'(port_counter(port, k))] = 1;
  endtask

  task automatic skip_uplink_counters();
    counter_skip[int'(REG_UL_MESSAGES)] = 1;
    counter_skip[int'(REG_UL_MISSING)] = 1;
    counter_skip[int'(REG_UL_LATE)] = 1;
    counter_skip[int'(REG_UL_SECTION_DROP)] = 1;
    counter_skip[int'(REG_UL_FCS_DISCARD)] = 1;
  endtask

  function automatic int reference_counter(input logic [15:0] address);
    for (int i = 0; i < n_cnt; i++)
      if (cnt_mem[i][47:32] == address)
        return int'(cnt_mem[i][31:0]);
    return 0;
  endfunction

  task automatic poll_status(input int port, input logic [31:0] mask, input logic [31:0] value, input real timeout_ns,
                             output bit seen, output real seen_time);
    real deadline;
    deadline = $realtime + timeout_ns;
    seen = 0;
    seen_time = 0.0;
    while (!seen && $realtime < deadline) begin
      logic [31:0] data;
      bit slverr;
      reg_read(port_reg(port, PORT_STATUS), data, slverr);
      if (!slverr && (data & mask) == value) begin
        seen = 1;
        seen_time = $realtime;
      end
    end
  endtask

  // transmitted frames of a disturbed port lie between the complete and the started frames
  task automatic check_tx_frames(input int port, input int complete_before);
    logic [31:0] data;
    bit slverr;
    reg_read(port_counter(port, CNT_TX_FRAMES), data, slverr);
    if (slverr || int'(data) < lane_frames[port] - complete_before ||
        int'(data) > lane_frames[port] + lane_cut_frames[port] - complete_before)
      error($sformatf("TX_FRAMES %0d reads %0d, lane shows %0d complete and %0d cut frames", port, data,
                      lane_frames[port] - complete_before, lane_cut_frames[port]));
  endtask

  // core reset in mid-traffic, with an access and a transfer in the first cycle after it
  task automatic core_reset_event(input bit write, input logic [15:0] write_address, input logic [31:0] write_data,
                                  input real offset_ns, input bit with_apb, output int first_frame);
    bit write_done;
    bit write_slverr;
    bit read_done;
    bit read_slverr;
    logic [31:0] read_data;
    real release_time;
    write_done = 0;
    write_slverr = 0;
    read_done = 0;
    if (write) begin
      fork
        begin
          logic [31:0] unused;
          bit completed;
          apb_access(1, write_address, write_data, unused, write_slverr, completed);
          write_done = completed;
        end
      join_none
      wait (apb_psel);
    end
    #(offset_ns);
    du_driver_on = 0;
    du_abort = 1;
    disturb(4'hF);
    for (int i = 0; i < 32; i++) begin
      logic [31:0] entry;
      entry = plan[(REG_EAXC >> 2) + i];
      if (entry[31])
        ul_free_eaxc[int'(entry[15:0])] = 1;
    end
    core_rst_n = 0;
    if (with_apb) begin
      #(($urandom % 40) * 0.25);
      apb_reset_pulse(3 * apb_period);
      #(64 * core_period - 3 * apb_period - ($urandom % 40) * 0.25);
    end
    else
      #(64 * core_period);
    if (write && !with_apb && !write_done)
      error("APB access in flight was not completed during core reset");
    wait (!du_busy);
    du_abort = 0;
    du_queue.delete();
    ul_next_sequence.delete();
    shadow_reset();

    // first cycle after release: a du frame and an apb read
    make_dl_message(16'h0100, 64, 8'hA5);
    first_frame = add_bench_frame(64, 0);
    @(negedge core_clk);
    core_rst_n = 1;
    release_time = $realtime;
    ul_messages_at_release = ul_messages;
    du_start_now = 1;
    du_queue.push_back(first_frame);
    du_driver_on = 1;
    begin
      bit completed;
      apb_access(0, REG_ID, '0, read_data, read_slverr, completed, 0);
      read_done = completed;
    end
    wait (du_accepted[first_frame]);
    if (!read_done)
      error("APB read in the first cycle after core reset did not complete");
    else if (!read_slverr && read_data != ID_VALUE)
      error($sformatf("APB read in the first cycle after core reset gave 0x%08h", read_data));
    note($sformatf("core reset: write in flight pslverr %0d, first read pslverr %0d, first frame accepted %0.1f ns after release",
                   write_slverr, read_slverr, du_accept_time[first_frame] - release_time));
  endtask

  // register state after core reset
  task automatic check_reset_registers(input int unknown_drops);
    reg_expect(REG_CTRL, 0, 32'h3, "after core reset");
    reg_expect(REG_UL_WINDOW, UL_WINDOW_RESET, 32'hFFFF, "after core reset");
    reg_expect(REG_IRQ_ENABLE, 0, 32'h1F, "after core reset");
    reg_expect(REG_CELL_MASK, 0, 32'h10F, "after core reset");
    reg_expect(REG_EAXC, 0, 32'h8000_0000, "after core reset");
    for (int p = 0; p < 4; p++) begin
      reg_expect(port_reg(p, PORT_CTRL), 0, 32'h3, "after core reset");
      reg_expect(port_reg(p, PORT_STATUS), 32'h2, 32'h3, "after core reset");
    end
    reg_expect(port_reg(0, PORT_DL_LATENCY), 0, 32'hFFFF, "after core reset");
    reg_expect(port_counter(0, CNT_RX_FRAMES), 0, 32'hFFFF_FFFF, "after core reset");
    reg_expect(port_counter(1, CNT_TX_FRAMES), 0, 32'hFFFF_FFFF, "after core reset");
    reg_expect(port_counter(2, CNT_LINK_DROPS), 0, 32'hFFFF_FFFF, "after core reset");
    reg_expect(REG_DL_FRAMES, 0, 32'hFFFF_FFFF, "after core reset");
    reg_expect(REG_DL_DROP_FORMAT, 0, 32'hFFFF_FFFF, "after core reset");
    reg_expect(REG_DL_DROP_UNKNOWN, unknown_drops, 32'hFFFF_FFFF, "after core reset");
    reg_expect(REG_UL_MESSAGES, 0, 32'hFFFF_FFFF, "after core reset");
  endtask

  task automatic random_activity();
    for (int n = 0; n < 3; n++) begin
      int f;
      int length;
      length = 64 + $urandom % 400;
      make_dl_message($urandom % 2 ? 16'h0100 : 16'h0200, length, 8'($urandom));
      f = add_bench_frame(length, $urandom % 8);
      du_classify(f, 0);
      for (int p = 0; p < 4; p++) begin
        if (du_ports[f][p]) begin
          int id;
          model_frame(f, p, 0);
          id = exp_add(p, f, 0);
          exp_may[id] = 1;
        end
      end
      du_queue.push_back(f);
    end
  endtask

  // runs: the case's traffic, each with its own disturbance in the middle
  task automatic case_middle();
    latency_reads_on = 1;
    if (scenario == "workload")
      send_probes();
    send_case_traffic();
    if (test_name == "dl_basic")
      dry_fifo_check();
  endtask

  // a du_dl_tvalid gap far longer than the frame's words in flight runs the transmit FIFO dry: the frame must not
  // arrive good, and the frame after it must arrive intact
  int dry_gap_cycles = 600;

  task automatic dry_fifo_check();
    int dry;
    int next;
    int port;
    int dry_id;
    int error_blocks;
    make_dl_message(16'h0100, 1500, 8'hD0);
    dry = add_bench_frame(1500, 40);
    dl_mem[du_start[dry] + 8][161:146] = 16'(dry_gap_cycles);
    make_dl_message(16'h0100, 300, 8'hD1);
    next = add_bench_frame(300, 40);
    du_classify(dry, 0);
    du_classify(next, 0);
    port = $clog2(du_ports[dry]);
    if (du_class[dry] != CLASS_FORWARD || du_ports[dry] != 4'(1) << port || du_flagged[dry]) begin
      error("the frame for the dry transmit FIFO is not forwarded to one port");
      return;
    end
    model_frame(dry, port, 0);
    dry_id = exp_add(port, dry, 0);
    exp_may[dry_id] = 1;
    model_frame(next, port, 0);
    void'(exp_add(port, next, 0));
    add_counter(REG_DL_FRAMES, 2);
    add_counter(port_counter(port, CNT_TX_FRAMES), 1);
    counter_slack[int'(port_counter(port, CNT_TX_FRAMES))] = 1;

    wait (du_queue.size() == 0 && !du_busy);
    for (int wait_ns = 0; wait_ns < 30000 && exp_next[port] < exp_list[port].size() - 2; wait_ns += 50)
      #50;
    lane_tolerant[port] = 1;
    lane_dry[port] = 1;
    error_blocks = dry_error_blocks[port];
    du_queue.push_back(dry);
    du_queue.push_back(next);
    wait_frame_delivered(next, 20000.0);
    #200;
    lane_dry[port] = 0;
    lane_tolerant[port] = 0;
    if (dry_error_blocks[port] == error_blocks)
      error($sformatf("lane %0d: no error block while its FIFO ran dry for %0d cycles inside a frame", port,
                      dry_gap_cycles));
    if (exp_done[dry_id])
      error($sformatf("lane %0d: frame arrived good although its FIFO ran dry", port));
    $display("dry transmit FIFO: %0d error blocks on lane %0d", dry_error_blocks[port] - error_blocks, port);
  endtask

  longint burst_release_cycle = 0;
  int stall_cycles = 600;

  task automatic ul_burst_middle();
    counter_skip[int'(REG_UL_MESSAGES)] = 1;
    send_case_traffic();
    wait (lane_index[0] > ulf_first_block[0] + 60);
    @(negedge core_clk);
    du_ul_tready = 0;
    repeat (stall_cycles) @(negedge core_clk);
    du_ul_tready = 1;
    burst_release_cycle = core_cycle + 100;
  endtask

  int core_resume = 0;

  task automatic core_reset_middle();
    int first_frame;
    real up_time;
    send_case_traffic();
    wait_accepted(du_file_frames * 2 / 5);
    core_reset_event(1, REG_UL_WINDOW, 2000, apb_period * 1.5 + ($urandom % 100) * 0.01, 0, first_frame);
    core_resume = next_unsent();
    #200;
    check_reset_registers(1);

    configure();
    wait_links(enabled_ports(), 20000.0, up_time);
    recovered(4'hF, up_time);
    for (int f = core_resume; f < du_file_frames; f++)
      du_queue.push_back(f);
  endtask

  // counters restart at core reset: only frames sent after it count
  task automatic core_reset_counters();
    int frames;
    int format;
    int unknown;
    int flagged;
    frames = 0;
    format = 0;
    unknown = 1;
    flagged = 0;
    for (int f = core_resume; f < du_file_frames; f++) begin
      if (du_class[f] == CLASS_FORMAT)
        format++;
      else if (du_class[f] == CLASS_UNKNOWN)
        unknown++;
      else if (du_entries[f] > 0) begin
        frames++;
        flagged += du_flagged[f];
      end
    end
    reg_expect(REG_DL_FRAMES, frames, 32'hFFFF_FFFF, "after traffic");
    reg_expect(REG_DL_DROP_FORMAT, format, 32'hFFFF_FFFF, "after traffic");
    reg_expect(REG_DL_DROP_UNKNOWN, unknown, 32'hFFFF_FFFF, "after traffic");
    reg_expect(REG_DL_FLAGGED, flagged, 32'hFFFF_FFFF, "after traffic");
    reg_expect(REG_UL_MESSAGES, ul_messages - ul_messages_at_release, 32'hFFFF_FFFF, "after traffic");
    for (int p = 0; p < 4; p++) begin
      int sent;
      int inverted;
      sent = 0;
      inverted = 0;
      for (int k = 0; k < exp_list[p].size(); k++) begin
        int frame;
        frame = exp_frame[exp_list[p][k]];
        if (frame >= core_resume && exp_done[exp_list[p][k]]) begin
          sent++;
          inverted += exp_inverted[exp_list[p][k]];
        end
      end
      reg_expect(port_counter(p, CNT_TX_FRAMES), sent, 32'hFFFF_FFFF, "after traffic");
      reg_expect(port_counter(p, CNT_TX_FLAGGED), inverted, 32'hFFFF_FFFF, "after traffic");
    end
  endtask

  // apb reset alone in mid-traffic, its start swept across the cycles of an access
  task automatic apb_reset_middle();
    logic [31:0] scratch [32];
    for (int i = 0; i < 32; i++)
      scratch[i] = shadow[(REG_EAXC >> 2) + i];
    send_case_traffic();
    wait_accepted(du_file_frames / 5);

    for (int k = 0; k < 24; k++) begin
      int index;
      logic [31:0] value;
      logic [31:0] data;
      bit slverr;
      bit write;
      bit completed;
      bit in_flight_done;
      bit in_flight_slverr;
      index = 31 - (k % 12);
      value = {14'd0, 18'($urandom)};
      write = k % 4 != 3;
      in_flight_done = 0;
      fork
        begin
          logic [31:0] unused;
          bit done;
          apb_access(write, 16'(REG_EAXC + 4 * index), value, unused, in_flight_slverr, done);
          in_flight_done = done;
        end
      join_none
      wait (apb_psel);
      #((k % 12) * apb_period / 2.0 + ($urandom % 100) * 0.01);
      apb_reset_pulse(3 * apb_period);
      wait (!apb_lock);
      if (in_flight_done && !in_flight_slverr && write)
        scratch[index] = value;

      // access in the first cycle after release
      apb_access(0, 16'(REG_EAXC + 4 * index), '0, data, slverr, completed, 0);
      if (!completed)
        error($sformatf("APB read in the first cycle after APB reset %0d did not complete", k));
      else if (!slverr && data != scratch[index] && !(write && data == value))
        error($sformatf("EAXC %0d reads 0x%08h after APB reset %0d, expected 0x%08h or 0x%08h", index, data, k,
                        scratch[index], value));
      if (completed && !slverr)
        scratch[index] = data;
      #(40 * apb_period);
      reg_read(16'(REG_EAXC + 4 * index), data, slverr);
      if (slverr)
        error($sformatf("EAXC %0d read answered pslverr after APB reset %0d", index, k));
      else if (data != scratch[index] && !(write && data == value))
        error($sformatf("EAXC %0d reads 0x%08h after APB reset %0d, expected 0x%08h", index, data, k, scratch[index]));
      else
        scratch[index] = data;
      shadow[(REG_EAXC >> 2) + index] = scratch[index];
    end

    // a repeated W1C would clear the drop flag again
    begin
      int f;
      logic [31:0] data;
      bit slverr;
      bit completed;
      reg_write(REG_IRQ_STATUS, 32'h10, slverr);
      make_dl_message(16'h7FFF, 80, 8'h00);
      f = add_bench_frame(80, 4);
      du_queue.push_back(f);
      add_counter(REG_DL_DROP_UNKNOWN, 1);
      wait (du_accepted[f]);
      #300;
      @(posedge apb_clk);
      apb_reset_pulse(3 * apb_period);
      apb_access(0, REG_IRQ_STATUS, '0, data, slverr, completed, 0);
      if (completed && !slverr && !data[4])
        error("IRQ_STATUS drop flag cleared across an APB reset (write repeated)");
      #(20 * apb_period);
      reg_read(REG_IRQ_STATUS, data, slverr);
      if (slverr || !data[4])
        error($sformatf("IRQ_STATUS reads 0x%08h after APB reset, drop flag expected", data));
    end

    refusal_checks();

    // configuration intact
    for (int i = 0; i < 256; i++) begin
      logic [15:0] address;
      address = 16'(4 * i);
      if (reg_writable(address) && address != REG_IRQ_STATUS)
        reg_expect(address, shadow[i], read_mask(address), "after APB resets");
    end
  endtask

  // writes that the register file must refuse, each leaving its register unchanged
  task automatic refusal_checks();
    int uplink_cells;
    int tried;
    logic [31:0] data;
    bit slverr;
    tried = 0;
    uplink_cells = 0;
    for (int c = 0; c < 4; c++)
      uplink_cells += shadow[(REG_CELL_MASK >> 2) + c][8];
    for (int c = 0; c < 4; c++) begin
      logic [31:0] mask;
      mask = shadow[(REG_CELL_MASK >> 2) + c];
      if (mask[3:0] != 0 && !mask[8] && uplink_cells >= MAX_UL_CELLS) begin
        reg_write_checked(16'(REG_CELL_MASK + 4 * c), mask | 32'h100);
        tried++;
      end
      if (mask[3:0] != 0) begin
        for (int d = 0; d < 4; d++)
          if (d != c) begin
            reg_write_checked(16'(REG_CELL_MASK + 4 * d), shadow[(REG_CELL_MASK >> 2) + d] | {28'd0, mask[3:0]});
            tried++;
            break;
          end
      end
    end
    for (int i = 0; i < 32; i++) begin
      if (shadow[(REG_EAXC >> 2) + i][31]) begin
        reg_write_checked(16'(REG_EAXC + 4 * ((i + 16) % 32)), shadow[(REG_EAXC >> 2) + i]);
        tried++;
        break;
      end
    end
    reg_write_checked(REG_UL_WINDOW, UL_WINDOW_MIN - 1);
    reg_write_checked(REG_UL_WINDOW, UL_WINDOW_MIN);
    reg_write_checked(REG_UL_WINDOW, UL_WINDOW_RESET);
    reg_read(16'h028, data, slverr);
    if (!slverr || data != 0)
      error($sformatf("read of unmapped 0x028 gave 0x%08h with pslverr %0d", data, slverr));
    reg_read(16'h3FC, data, slverr);
    if (!slverr || data != 0)
      error($sformatf("read of unmapped 0x3FC gave 0x%08h with pslverr %0d", data, slverr));
    $display("register refusals: %0d cell and eAxC writes tried", tried);
  endtask

  // a port that never sent the eAxC is missing only through expiry, and a window above the limit acts as the limit
  int ul_expiry_checked = 0;

  function automatic void check_expiry(input logic [49:0] tag, input logic [3:0] set, input logic [3:0] missing);
    int window;
    real first;
    real last;
    for (int p = 0; p < 4; p++)
      if (missing[p] && ul_port_eaxc.exists(p * 65536 + int'(tag[49:34])))
        return;
    window = int'(shadow[REG_UL_WINDOW >> 2][15:0]);
    if (window > UL_WINDOW_LIMIT)
      window = UL_WINDOW_LIMIT;
    first = 1.0e30;
    last = 0.0;
    for (int p = 0; p < 4; p++) begin
      if (set[p]) begin
        real arrival;
        arrival = ul_drive_time[p * UL_DEPTH + source_prb_block[source_key(p, tag)]];
        if (arrival < first)
          first = arrival;
        if (arrival > last)
          last = arrival;
      end
    end
    if ($realtime - first < window * core_period)
      error($sformatf("du_ul prb with tag 0x%013h left %0.1f ns after arrival with ports %b missing, early for %0d cycles",
                      tag, $realtime - first, missing, window));
    else if ($realtime - last > (window + 500) * core_period)
      error($sformatf("du_ul prb with tag 0x%013h left %0.1f ns after arrival with ports %b missing, late for %0d cycles",
                      tag, $realtime - last, missing, window));
    ul_expiry_checked++;
  endfunction

  // software restarts of ports 0 and 1, link drops of port 3 inside frames, and ru_rx_clk2 stopped
  task automatic port_resets_middle();
    real up_time;
    real stop_time;
    bit seen;
    skip_uplink_counters();
    skip_port_counters(0);
    skip_port_counters(1);
    skip_port_counters(2);
    skip_port_counters(3);
    send_case_traffic();
    wait_accepted(du_file_frames / 5);

    du_driver_on = 0;
    disturb(4'b0010);
    reg_write_checked(port_reg(1, PORT_CTRL), 32'h3);
    poll_status(1, 32'h1, 32'h1, 10000.0, seen, up_time);
    if (!seen)
      error("port 1 did not come back after a software restart");
    recovered(4'b0010, up_time);
    du_driver_on = 1;
    reg_expect(port_reg(1, PORT_CTRL), 32'h1, 32'h3, "after restart");

    // port 0 must drop its link on a restart and come back
    wait_accepted(du_file_frames / 4);
    du_driver_on = 0;
    disturb(4'b0001);
    reg_write_checked(port_reg(0, PORT_CTRL), 32'h3);
    poll_status(0, 32'h1, 32'h0, 500.0, seen, stop_time);
    if (!seen)
      error("port 0 kept link_up after a software restart");
    poll_status(0, 32'h1, 32'h1, 10000.0, seen, up_time);
    if (!seen)
      error("port 0 did not come back after a software restart");
    recovered(4'b0001, up_time);
    du_driver_on = 1;
    reg_expect(port_reg(0, PORT_CTRL), 32'h1, 32'h3, "after restart");

    wait_accepted(du_file_frames * 3 / 10);
    du_driver_on = 0;
    disturb(4'b0100);
    rx_clock_run[2] = 0;
    stop_time = $realtime;
    poll_status(2, 32'h7, 32'h2, 3000.0, seen, up_time);
    if (!seen)
      error("PORT_STATUS 2 did not show the port in reset with its clock dead and link down");
    #(3000.0 - ($realtime - stop_time));
    reg_expect(port_reg(2, PORT_STATUS), 32'h2, 32'h7, "with ru_rx_clk2 stopped");

    // a clock back for fewer than 8 rx_alive changes leaves the port in reset, with no second link drop
    rx_clock_run[2] = 1;
    #(14 * rx_period);
    rx_clock_run[2] = 0;
    #300;
    reg_expect(port_reg(2, PORT_STATUS), 32'h2, 32'h3, "after ru_rx_clk2 ran for 14 cycles");
    rx_clock_run[2] = 1;
    poll_status(2, 32'h5, 32'h5, 10000.0, seen, up_time);
    if (!seen)
      error("port 2 did not come back after its clock restarted");
    recovered(4'b0100, up_time);
    du_driver_on = 1;

    wait_accepted(du_file_frames / 2);
    for (int n = 0; n < 4; n++) begin
      real drop_time;
      while (!source_in_frame(3) && lane_index[3] < n_ul[3])
        #10;
      du_driver_on = 0;
      disturb(4'b1000);
      lane_corrupt[3] = 1;
      poll_status(3, 32'h1, 32'h0, 2000.0, seen, drop_time);
      if (!seen)
        error($sformatf("port 3 link_up stayed 1 through corrupted sync headers (drop %0d)", n));
      #(80 * rx_period);
      lane_corrupt[3] = 0;
      poll_status(3, 32'h1, 32'h1, 10000.0, seen, up_time);
      if (!seen)
        error($sformatf("port 3 did not come back after link drop %0d", n));
      recovered(4'b1000, up_time);
      du_driver_on = 1;
      #(400 + ($urandom % 400));
    end

    for (int p = 0; p < 4; p++)
      if (p != 2)
        short_clock_return(p);
  endtask

  // a recovered clock that stops and returns for fewer than 8 rx_alive changes keeps its port in reset, so the
  // whole outage is one link drop
  task automatic short_clock_return(input int port);
    logic [31:0] drops_before;
    logic [31:0] drops_after;
    bit slverr;
    bit seen;
    real up_time;
    reg_read(port_counter(port, CNT_LINK_DROPS), drops_before, slverr);
    du_driver_on = 0;
    disturb(4'(1) << port);
    rx_clock_run[port] = 0;
    poll_status(port, 32'h7, 32'h2, 3000.0, seen, up_time);
    if (!seen)
      error($sformatf("PORT_STATUS %0d did not show the port in reset with its clock dead", port));
    rx_clock_run[port] = 1;
    #(14 * rx_period);
    rx_clock_run[port] = 0;
    #300;
    reg_expect(port_reg(port, PORT_STATUS), 32'h2, 32'h3, $sformatf("after ru_rx_clk%0d ran for 14 cycles", port));
    rx_clock_run[port] = 1;
    poll_status(port, 32'h5, 32'h5, 10000.0, seen, up_time);
    if (!seen)
      error($sformatf("port %0d did not come back after its clock returned", port));
    recovered(4'(1) << port, up_time);
    du_driver_on = 1;
    reg_read(port_counter(port, CNT_LINK_DROPS), drops_after, slverr);
    if (slverr || drops_after != drops_before + 1)
      error($sformatf("LINK_DROPS %0d rose from %0d to %0d over one clock outage", port, drops_before, drops_after));
  endtask

  task automatic port_resets_counters();
    reg_expect(port_counter(3, CNT_LINK_DROPS), reference_counter(port_counter(3, CNT_LINK_DROPS)) + 5, 32'hFFFF_FFFF,
               "after link drops");
    reg_expect(port_counter(2, CNT_LINK_DROPS), reference_counter(port_counter(2, CNT_LINK_DROPS)) + 1, 32'hFFFF_FFFF,
               "after the clock stop");
    reg_expect(REG_IRQ_STATUS, 32'hC, 32'hC, "after link drops");

    // interrupt follows status and enable
    reg_write_checked(REG_IRQ_ENABLE, 32'h8);
    #(10 * apb_period);
    if (!apb_irq)
      error("apb_irq low with IRQ_STATUS bit 3 set and enabled");
    reg_write_checked(REG_IRQ_STATUS, 32'h8);
    #(10 * apb_period);
    reg_expect(REG_IRQ_STATUS, 32'h0, 32'h8, "after clearing");
    if (apb_irq)
      error("apb_irq high after its status bit was cleared");
    reg_write_checked(REG_IRQ_ENABLE, 32'h0);
    for (int p = 0; p < 4; p++)
      check_tx_frames(p, 0);
  endtask

  // minimum-length resets from random states: core alone, apb alone, both; each swept across an apb access
  task automatic reset_sweep_middle();
    real up_time;
    int first_frame;
    int file_list [4][$];
    for (int p = 0; p < 4; p++) begin
      lane_tolerant[p] = 1;
      file_list[p] = exp_list[p];
      exp_list[p].delete();
    end

    for (int k = 0; k < 18; k++) begin
      int kind;
      real offset;
      logic [31:0] value;
      kind = k % 3;
      offset = (k / 3) * apb_period + ($urandom % 1000) * 0.01;
      value = UL_WINDOW_MIN + $urandom % 30000;
      random_activity();
      #($urandom % 200);

      if (kind == 1) begin
        bit slverr;
        bit completed;
        logic [31:0] old_window;
        logic [31:0] data;
        reg_read(REG_UL_WINDOW, old_window, slverr);
        fork
          begin
            logic [31:0] unused;
            bit unused_slverr;
            bit done;
            apb_access(1, REG_UL_WINDOW, value, unused, unused_slverr, done);
          end
        join_none
        wait (apb_psel);
        #(offset);
        apb_reset_pulse(3 * apb_period);
        wait (!apb_lock);
        apb_access(0, REG_UL_WINDOW, '0, data, slverr, completed, 0);
        if (!completed)
          error("APB read in the first cycle after APB reset did not complete");
        else if (!slverr && data[15:0] != old_window[15:0] && data[15:0] != value[15:0])
          error($sformatf("UL_WINDOW reads %0d after APB reset, expected %0d or %0d", data[15:0], old_window[15:0],
                          value[15:0]));
        if (completed && !slverr)
          shadow[REG_UL_WINDOW >> 2] = data;
      end
      else begin
        core_reset_event(1, REG_UL_WINDOW, value, offset, kind == 2, first_frame);
        #200;
        check_reset_registers(1);
        configure();
        wait_links(enabled_ports(), 20000.0, up_time);
      end
    end

    // the case's traffic after the last reset must match as from power-on
    wait (du_queue.size() == 0 && !du_busy);
    #5000;
    for (int p = 0; p < 4; p++) begin
      for (int k = exp_next[p]; k < exp_list[p].size(); k++)
        if (!exp_may[exp_list[p][k]])
          error($sformatf("port %0d: bench frame %0d never arrived", p, exp_frame[exp_list[p][k]]));
      exp_list[p] = file_list[p];
      exp_next[p] = 0;
      lane_tolerant[p] = 0;
    end
    add_counter(REG_DL_DROP_UNKNOWN, 1);
    send_case_traffic();
    start_lanes();
  endtask

  `include "uplink_cases.svh"

  bit counters_from_reference = 1;
  bit disturbed = 0;

`include "downlink_cases.svh"

  // the host run's receive streams and stream checks stop, as before a run's first reset
  task automatic host_stand_down();
    power_on_done = 0;
    for (int p = 0; p < 4; p++) begin
      lane_run[p] = 0;
      n_ul[p] = 0;
      lane_index[p] = 0;
    end
  endtask

  initial begin : main
    bit check_model;
    bit start_file;
    int lookup_seed;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    verbose = $test$plusargs("verbose");
    void'($value$plusargs("stall=%d", stall_cycles));
    void'($value$plusargs("dry_gap=%d", dry_gap_cycles));
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    for (int p = 0; p < 4; p++) begin
      monitor_scrambler[p] = '0;
      source_scrambler[p] = 58'h2AB_CDEF_0123_4567 ^ 58'(p);
      dec_reset(p);
      ru_rx_block[p] = '0;
    end
    $display("test %s, seed %0d, core_clk %0.4f ns", test_name, seed, core_period);

    scenario = test_name;
    check_model = 1;
    start_file = 1;
    watchdog_ns = test_name == "reset_sweep" ? 250000.0 : 150000.0;
    if ($test$plusargs("dl_cases") || $test$plusargs("ul_cases"))
      watchdog_ns += 200000.0;
    case (test_name)
      "workload", "dl_basic", "dl_pool", "ul_skew", "ul_skew_1050", "ul_order", "ul_two_cells": ;
      "ul_lookup_wait", "ul_split_expiry", "ul_entry_rewrite", "ul_section_cut", "ul_reset_discard", "ul_lane4",
      "ul_header_cut", "ul_eaxc_renew", "ul_input_buffer", "ul_core_reset", "ul_rate", "ul_eaxc_order", "ul_eaxc_twice",
      "ul_rate_symbols": begin
        uplink_case(test_name);
        finish_run();
      end
      "ul_burst": begin
        scenario = "ul_two_cells";
        check_model = 0;
        ul_mode = UL_PRBS;
      end
      "core_reset": begin
        scenario = "traffic";
        counters_from_reference = 0;
        disturbed = 1;
      end
      "apb_reset": begin
        scenario = "traffic";
        check_model = 0;
      end
      "port_resets": begin
        scenario = "traffic";
        check_model = 0;
        disturbed = 1;
      end
      "reset_sweep": begin
        scenario = "traffic";
        check_model = 0;
        start_file = 0;
      end
      "dl_cases", "dl_mask_move", "dl_join", "dl_reset_ready", "rx_start_cut", "dl_latency_wrap", "dl_latency_queue",
      "dl_mask_leave":
      begin
        downlink_case(test_name);
        finish_run();
      end
      default: begin
        error({"unknown test ", test_name});
        finish_run();
      end
    endcase

    // Directed uplink cases, each from its own resets, ahead of the run's own traffic. They run first because
    // the lookup-wait arrangement depends on the clock phases at its start as well as on its seed.
    if ($value$plusargs("ul_cases=%d", lookup_seed)) begin
      uplink_cases(lookup_seed);
      uc_clear();
    end

    case_start(scenario, check_model, start_file);
    case (test_name)
      "ul_burst": ul_burst_middle();
      "core_reset": core_reset_middle();
      "apb_reset": apb_reset_middle();
      "port_resets": port_resets_middle();
      "reset_sweep": reset_sweep_middle();
      default: case_middle();
    endcase
    wait_traffic_done(15000.0);
    latency_reads_on = 0;

    final_checks();
    if (disturbed)
      check_clean_tags();
    if (counters_from_reference)
      check_counters();
    case (test_name)
      "ul_burst": begin
        reg_expect(REG_UL_MESSAGES, ul_messages, 32'hFFFF_FFFF, "UL_MESSAGES");
        figure_prb_cycles(burst_release_cycle);
      end
      "core_reset": core_reset_counters();
      "port_resets": port_resets_counters();
      default: ;
    endcase

    // figures
    if (latency_checked + latency_contended > 0)
      $display("latency probes: %0d uncontended checked against %0d cycles, largest %0d without a word 1 gap; %0d contended left out, largest %0d",
               latency_checked, LATENCY_LIMIT, latency_max, latency_contended, latency_contended_max);
    if (latency_max >= 0)
      $display("FIGURE dl_latency_cycles %0d", latency_max);
    else if (test_name == "workload" || test_name == "dl_basic")
      error("no uncontended downlink frame without a word 1 gap was measured for latency");
    if (test_name == "workload")
      figure_words_per_cycle();
    $display("uplink expiry: %0d prbs combined with a silent port checked against the window", ul_expiry_checked);
    if (test_name == "dl_pool" && ul_expiry_checked == 0)
      error("no uplink prb was combined through window expiry");
    if (test_name == "ul_skew" || (test_name == "ul_skew_1050" && error_count == 0)) begin
      if (ul_window_tags == 0)
        error("no prb was combined from every port");
      else
        $display("FIGURE ul_window_ns %0d", int'(ul_window_max - 0.5));
    end

    // directed downlink cases, each from its own resets, after the run's own checks
    if ($test$plusargs("dl_cases")) begin
      host_stand_down();
      downlink_case("dl_cases");
    end
    finish_run();
  end

endmodule
