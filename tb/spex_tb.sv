// spex top-level testbench
module spex_tb;

  // Sizes at the largest antenna count
  localparam int MAX_ANTENNAS = 6;
  localparam int MAX_STATUS_BITS = 1 + MAX_ANTENNAS + 7 + 16;
  localparam int FRAME = 1536;
  localparam int SLOT_SAMPLES = 61440;
  localparam int SYMBOL_RES = 3276;
  localparam int MAX_PACKET_BEATS = 1024;
  localparam int STORE_BEATS = 65536;
  localparam int VECTOR_BEATS = 65536;
  localparam int VECTOR_PACKETS = 1024;
  localparam int VECTOR_SAMPLES = 16384;
  localparam int SETUP_WORDS = 1024;

  // Packet kinds
  localparam int PRACH = 1;
  localparam int SRS = 2;
  localparam int PUSCH = 3;

  // Registers
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_NCO_FREQ = 12'h004;
  localparam logic [11:0] REG_PRACH_OFFSET = 12'h008;
  localparam logic [11:0] REG_PRACH_WINDOW = 12'h00C;
  localparam logic [11:0] REG_SRS_WINDOW = 12'h010;
  localparam logic [11:0] REG_PRACH_FLOW = 12'h020;
  localparam logic [11:0] REG_SRS_FLOW = 12'h040;
  localparam logic [11:0] REG_PUSCH_MAP = 12'h060;
  localparam logic [11:0] REG_PUSCH_WINDOW = 12'h0A0;
  localparam logic [11:0] REG_DESC_REJECT = 12'h100;
  localparam logic [11:0] REG_DESC_EXPIRED = 12'h104;
  localparam logic [11:0] REG_SRS_DROP = 12'h108;
  localparam logic [11:0] REG_PUSCH_OVERSIZE = 12'h10C;
  localparam logic [11:0] REG_PUSCH_UNMAPPED = 12'h110;
  localparam logic [11:0] REG_PUSCH_DROP = 12'h114;
  localparam logic [11:0] REG_EG_DISCARD_PRACH = 12'h118;
  localparam logic [11:0] REG_EG_DISCARD_SRS = 12'h11C;
  localparam logic [11:0] REG_EG_DISCARD_PUSCH = 12'h120;
  localparam logic [11:0] REG_RING_PARITY = 12'h124;
  localparam logic [11:0] REG_RING_OVERRUN = 12'h128;
  localparam logic [11:0] REG_PACKETS_SENT = 12'h12C;
  localparam logic [11:0] REG_STATUS = 12'h130;
  localparam int COUNTERS = 13;
  typedef int counters_t [COUNTERS];

  // TAP instructions
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_BIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_BIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam logic [31:0] IDCODE_VALUE = 32'h15E0_1001;

  // A reset pin passes capture, synchronizer and registers before the ports
  // close: 6 core or 5 reg_clk edges. The queue write of a packet is not
  // visible at the ports, so a packet counts as complete a fixed time after
  // its last input was taken.
  localparam int CORE_RESET_ENTRY = 6;
  localparam int REG_RESET_ENTRY = 5;
  localparam int PUSCH_SETTLE = 32;
  localparam int SRS_SETTLE = 64;

  // Clocks, resets and test
  logic        core_clk = 1'b0;
  logic        reg_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        reg_rst_n = 1'b0;
  logic        tck = 1'b0;
  logic        trst_n = 1'b0;
  logic        tms = 1'b1;
  logic        tdi = 1'b0;
  logic        tdo;
  logic        test_clk = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  // Time-domain IQ
  logic        td_valid = 1'b0;
  logic [31:0] td_data = '0;
  logic [2:0]  td_ant = '0;
  logic        td_slot_start = 1'b0;
  logic [7:0]  td_frame = '0;
  logic [3:0]  td_subframe = '0;
  logic        td_slot = 1'b0;

  // Uplink FFT
  logic        uf_valid = 1'b0;
  logic [31:0] uf_data = '0;
  logic [2:0]  uf_ant = '0;
  logic        uf_sym_start = 1'b0;
  logic [3:0]  uf_symbol = '0;
  logic [7:0]  uf_frame = '0;
  logic [3:0]  uf_subframe = '0;
  logic        uf_slot = 1'b0;

  // FFT engine
  logic        fe_tx_valid;
  logic        fe_tx_ready;
  logic [37:0] fe_tx_data;
  logic        fe_tx_last;
  logic        fe_rx_valid;
  logic        fe_rx_ready;
  logic [37:0] fe_rx_data;
  logic        fe_rx_last;

  // C-plane descriptors
  logic        cp_valid = 1'b0;
  logic        cp_ready;
  logic [63:0] cp_data = '0;

  // PUSCH
  logic        pu_tvalid = 1'b0;
  logic        pu_tready;
  logic [63:0] pu_tdata = '0;
  logic [7:0]  pu_tkeep = '0;
  logic        pu_tlast = 1'b0;

  // MAC egress
  logic        eg_tvalid;
  logic        eg_tready;
  logic [63:0] eg_tdata;
  logic [7:0]  eg_tkeep;
  logic        eg_tlast;
  logic [7:0]  eg_tuser;

  // AXI4-Lite register port
  logic        csr_awvalid = 1'b0;
  logic        csr_awready;
  logic [11:0] csr_awaddr = '0;
  logic        csr_wvalid = 1'b0;
  logic        csr_wready;
  logic [31:0] csr_wdata = '0;
  logic [3:0]  csr_wstrb = '0;
  logic        csr_bvalid;
  logic        csr_bready = 1'b0;
  logic [1:0]  csr_bresp;
  logic        csr_arvalid = 1'b0;
  logic        csr_arready;
  logic [11:0] csr_araddr = '0;
  logic        csr_rvalid;
  logic        csr_rready = 1'b0;
  logic [31:0] csr_rdata;
  logic [1:0]  csr_rresp;

  // Inputs reach the block at the falling edge, half a cycle after they are
  // driven, so that no simulator lets the block take a value driven at the
  // same rising edge through its clock muxes and gates. Passing them there
  // rather than just after the rising edge saves a time step in every cycle.
  logic late_core_rst_n = '0;
  logic late_reg_rst_n = '0;
  logic late_td_valid = '0;
  logic [31:0] late_td_data = '0;
  logic [2:0] late_td_ant = '0;
  logic late_td_slot_start = '0;
  logic [7:0] late_td_frame = '0;
  logic [3:0] late_td_subframe = '0;
  logic late_td_slot = '0;
  logic late_uf_valid = '0;
  logic [31:0] late_uf_data = '0;
  logic [2:0] late_uf_ant = '0;
  logic late_uf_sym_start = '0;
  logic [3:0] late_uf_symbol = '0;
  logic [7:0] late_uf_frame = '0;
  logic [3:0] late_uf_subframe = '0;
  logic late_uf_slot = '0;
  logic late_fe_tx_ready = '0;
  logic late_fe_rx_valid = '0;
  logic [37:0] late_fe_rx_data = '0;
  logic late_fe_rx_last = '0;
  logic late_cp_valid = '0;
  logic [63:0] late_cp_data = '0;
  logic late_pu_tvalid = '0;
  logic [63:0] late_pu_tdata = '0;
  logic [7:0] late_pu_tkeep = '0;
  logic late_pu_tlast = '0;
  logic late_eg_tready = '0;
  logic late_csr_awvalid = '0;
  logic [11:0] late_csr_awaddr = '0;
  logic late_csr_wvalid = '0;
  logic [31:0] late_csr_wdata = '0;
  logic [3:0] late_csr_wstrb = '0;
  logic late_csr_bready = '0;
  logic late_csr_arvalid = '0;
  logic [11:0] late_csr_araddr = '0;
  logic late_csr_rready = '0;

  function automatic void pass_inputs();
    late_core_rst_n = core_rst_n;
    late_reg_rst_n = reg_rst_n;
    late_td_valid = td_valid;
    late_td_data = td_data;
    late_td_ant = td_ant;
    late_td_slot_start = td_slot_start;
    late_td_frame = td_frame;
    late_td_subframe = td_subframe;
    late_td_slot = td_slot;
    late_uf_valid = uf_valid;
    late_uf_data = uf_data;
    late_uf_ant = uf_ant;
    late_uf_sym_start = uf_sym_start;
    late_uf_symbol = uf_symbol;
    late_uf_frame = uf_frame;
    late_uf_subframe = uf_subframe;
    late_uf_slot = uf_slot;
    late_fe_tx_ready = fe_tx_ready;
    late_fe_rx_valid = fe_rx_valid;
    late_fe_rx_data = fe_rx_data;
    late_fe_rx_last = fe_rx_last;
    late_cp_valid = cp_valid;
    late_cp_data = cp_data;
    late_pu_tvalid = pu_tvalid;
    late_pu_tdata = pu_tdata;
    late_pu_tkeep = pu_tkeep;
    late_pu_tlast = pu_tlast;
    late_eg_tready = eg_tready;
    late_csr_awvalid = csr_awvalid;
    late_csr_awaddr = csr_awaddr;
    late_csr_wvalid = csr_wvalid;
    late_csr_wdata = csr_wdata;
    late_csr_wstrb = csr_wstrb;
    late_csr_bready = csr_bready;
    late_csr_arvalid = csr_arvalid;
    late_csr_araddr = csr_araddr;
    late_csr_rready = csr_rready;
  endfunction

  spex dut (
    .core_clk(core_clk),
    .reg_clk(reg_clk),
    .core_rst_n(late_core_rst_n),
    .reg_rst_n(late_reg_rst_n),
    .tck(tck),
    .trst_n(trst_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .test_clk(test_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .td_valid(late_td_valid),
    .td_data(late_td_data),
    .td_ant(late_td_ant),
    .td_slot_start(late_td_slot_start),
    .td_frame(late_td_frame),
    .td_subframe(late_td_subframe),
    .td_slot(late_td_slot),
    .uf_valid(late_uf_valid),
    .uf_data(late_uf_data),
    .uf_ant(late_uf_ant),
    .uf_sym_start(late_uf_sym_start),
    .uf_symbol(late_uf_symbol),
    .uf_frame(late_uf_frame),
    .uf_subframe(late_uf_subframe),
    .uf_slot(late_uf_slot),
    .fe_tx_valid(fe_tx_valid),
    .fe_tx_ready(late_fe_tx_ready),
    .fe_tx_data(fe_tx_data),
    .fe_tx_last(fe_tx_last),
    .fe_rx_valid(late_fe_rx_valid),
    .fe_rx_ready(fe_rx_ready),
    .fe_rx_data(late_fe_rx_data),
    .fe_rx_last(late_fe_rx_last),
    .cp_valid(late_cp_valid),
    .cp_ready(cp_ready),
    .cp_data(late_cp_data),
    .pu_tvalid(late_pu_tvalid),
    .pu_tready(pu_tready),
    .pu_tdata(late_pu_tdata),
    .pu_tkeep(late_pu_tkeep),
    .pu_tlast(late_pu_tlast),
    .eg_tvalid(eg_tvalid),
    .eg_tready(late_eg_tready),
    .eg_tdata(eg_tdata),
    .eg_tkeep(eg_tkeep),
    .eg_tlast(eg_tlast),
    .eg_tuser(eg_tuser),
    .csr_awvalid(late_csr_awvalid),
    .csr_awready(csr_awready),
    .csr_awaddr(late_csr_awaddr),
    .csr_wvalid(late_csr_wvalid),
    .csr_wready(csr_wready),
    .csr_wdata(late_csr_wdata),
    .csr_wstrb(late_csr_wstrb),
    .csr_bvalid(csr_bvalid),
    .csr_bready(late_csr_bready),
    .csr_bresp(csr_bresp),
    .csr_arvalid(late_csr_arvalid),
    .csr_arready(csr_arready),
    .csr_araddr(late_csr_araddr),
    .csr_rvalid(csr_rvalid),
    .csr_rready(late_csr_rready),
    .csr_rdata(csr_rdata),
    .csr_rresp(csr_rresp)
  );

  // FFT engine and MAC
  logic engine_follows_reset = 1'b1;
  logic engine_streaming = 1'b0;
  logic engine_inject = 1'b0;
  int   engine_hold_after = 0;
  logic engine_hold = 1'b0;
  int   engine_frames_in;
  int   engine_frames_out;
  logic [1:0] mac_ready_mode = 2'd0;
  logic [6:0] mac_ready_percent = 7'd100;
  logic mac_check_enable = 1'b0;
  int   mac_errors;

  fft_engine_model engine (
    .clk(core_clk),
    .rst_n(core_rst_n || !engine_follows_reset),
    .streaming(engine_streaming),
    .inject(engine_inject),
    .hold_after(engine_hold_after),
    .hold(engine_hold),
    .fe_tx_valid(fe_tx_valid),
    .fe_tx_ready(fe_tx_ready),
    .fe_tx_data(fe_tx_data),
    .fe_tx_last(fe_tx_last),
    .fe_rx_valid(fe_rx_valid),
    .fe_rx_ready(fe_rx_ready),
    .fe_rx_data(fe_rx_data),
    .fe_rx_last(fe_rx_last),
    .frames_in(engine_frames_in),
    .frames_out(engine_frames_out)
  );

  mac_model mac (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .eg_tvalid(eg_tvalid),
    .eg_tready(eg_tready),
    .eg_tdata(eg_tdata),
    .eg_tkeep(eg_tkeep),
    .eg_tlast(eg_tlast),
    .eg_tuser(eg_tuser),
    .ready_mode(mac_ready_mode),
    .ready_percent(mac_ready_percent),
    .check_enable(mac_check_enable),
    .error_count(mac_errors)
  );

  //--------------------------------------------------------------------------
  // Run options, clocks and verdict
  //--------------------------------------------------------------------------

  string  test_name;
  int     seed;
  real    period_ns;
  longint cycle = 0;
  longint watchdog_limit = 100000;
  string  waiting_for = "the run to start";
  int     errors = 0;
  int     checks = 0;

  // Antenna count from the ID register, and the sizes that follow from it
  int     num_antennas = 0;
  int     num_macros = 0;
  int     status_bits = 0;
  string  case_folder = "";

  initial begin
    period_ns = 0.888889;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      cycle++;
      core_clk = 1'b1;
      reg_clk = !reg_clk;
      #(period_ns / 2.0);
      core_clk = 1'b0;
      pass_inputs();
    end
  end

  // Run the JTAG clock out of step with the core clock
  real tck_half_ns = 10.0;

  initial begin
    #7.3;
    forever begin
      tck = 1'b1;
      #(tck_half_ns);
      tck = 1'b0;
      #(tck_half_ns);
    end
  end

  function automatic void fail(string text);
    errors++;
    if (errors <= 80) begin
      $display("ERROR %0.3f ns cycle %0d: %s", $realtime, cycle, text);
    end
  endfunction

  function automatic void expect_equal(string what, longint got, longint want);
    checks++;
    if (got != want) begin
      fail($sformatf("%s is %0d (0x%0h), expected %0d (0x%0h)", what, got, got, want, want));
    end
  endfunction

  task automatic finish_run();
    int total;
    total = errors + mac_errors;
    $display("%s: %0d checks, %0d errors (%0d from the MAC model), at %0d cycles",
             test_name, checks, total, mac_errors, cycle);
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Wake after an edge once every process of that edge has acted and its
  // inputs have passed to the block
  task automatic core_edge();
    @(posedge core_clk);
    @(negedge core_clk);
  endtask

  task automatic core_wait(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_until_cycle(longint target);
    while (cycle < target) begin
      @(posedge core_clk);
    end
  endtask

  //--------------------------------------------------------------------------
  // Stimulus arithmetic, shared with the case generator
  //--------------------------------------------------------------------------

  function automatic int unsigned mix32(int unsigned value);
    int unsigned x;
    x = value;
    x = x ^ (x >> 16);
    x = x * 32'h7FEB352D;
    x = x ^ (x >> 15);
    x = x * 32'h846CA68B;
    x = x ^ (x >> 16);
    return x;
  endfunction

  function automatic int triangle(int unsigned phase);
    return (phase < 32768) ? int'(phase) - 16384 : 49151 - int'(phase);
  endfunction

  function automatic logic [31:0] td_sample(int antenna, int unsigned index, int unsigned base);
    int unsigned step;
    int unsigned phase;
    int unsigned noise;
    int          shift;
    int          i_value;
    int          q_value;
    step = (base + 37 * (antenna + 1)) & 32'hFFFF;
    phase = (index * step) & 32'hFFFF;
    shift = (index >> 12) & 7;
    noise = mix32(antenna * 32'h9E3779B9 + index);
    i_value = (triangle(phase) >>> shift) + int'(noise & 32'hFFF) - 2048;
    q_value = (triangle((phase + 49152) & 32'hFFFF) >>> shift) + int'((noise >> 12) & 32'hFFF) - 2048;
    return {q_value[15:0], i_value[15:0]};
  endfunction

  function automatic logic [31:0] uf_value(int unsigned seed_value, int re);
    int          prb;
    int unsigned hash;
    int          shift;
    logic signed [15:0] i_half;
    logic signed [15:0] q_half;
    int          i_value;
    int          q_value;
    prb = re / 12;
    hash = mix32(seed_value * 32'h9E3779B9 + re * 32'h85EBCA6B);
    if (prb % 50 == 7) begin
      i_value = -32768;
      q_value = 32767;
    end else if (prb % 50 == 13) begin
      i_value = 0;
      q_value = 0;
    end else begin
      shift = (prb + seed_value) % 9;
      i_half = hash[15:0];
      q_half = hash[31:16];
      i_value = int'(i_half) >>> shift;
      q_value = int'(q_half) >>> shift;
    end
    return {q_value[15:0], i_value[15:0]};
  endfunction

  // Slots count 0 to 5119 over frame, subframe and slot
  function automatic int slot_index(int frame, int subframe, int slot);
    return frame * 20 + subframe * 2 + slot;
  endfunction

  function automatic logic [63:0] descriptor(bit srs, int slot_number, int symbol, int section,
                                             int antenna, int start_prb, int num_prb, int re_mask);
    logic [63:0] word;
    int          wrapped;
    wrapped = ((slot_number % 5120) + 5120) % 5120;
    word = '0;
    word[63] = srs;
    word[62:55] = 8'(wrapped / 20);
    word[54:51] = 4'((wrapped % 20) / 2);
    word[50] = 1'(wrapped % 2);
    word[49:46] = 4'(symbol);
    word[45:34] = 12'(section);
    word[33:31] = 3'(antenna);
    word[30:22] = 9'(start_prb);
    word[21:13] = 9'(num_prb);
    word[12:1] = 12'(re_mask);
    return word;
  endfunction

  // An uplink FFT symbol as the case files give it, played with no wait
  function automatic logic [63:0] symbol_word(int slot_number, int symbol, int antenna, int seed_value);
    logic [63:0] word;
    word = '0;
    word[59:52] = 8'(slot_number / 20);
    word[51:48] = 4'((slot_number % 20) / 2);
    word[47] = 1'(slot_number % 2);
    word[46:43] = 4'(symbol);
    word[42:40] = 3'(antenna);
    word[31:0] = 32'(seed_value);
    return word;
  endfunction

  //--------------------------------------------------------------------------
  // AXI4-Lite master on reg_clk
  //--------------------------------------------------------------------------

  bit     csr_ok;
  longint csr_address_cycle = 0;

  // The master is reset with the port, so a reset drops what is in flight
  task automatic csr_drop();
    csr_awvalid <= 1'b0;
    csr_wvalid <= 1'b0;
    csr_bready <= 1'b0;
    csr_arvalid <= 1'b0;
    csr_rready <= 1'b0;
  endtask

  // Sample the port between edges: what is seen there holds at the next
  // rising edge, whichever order a simulator runs the processes of an edge in
  task automatic reg_sample();
    @(negedge reg_clk);
    @(negedge core_clk);
  endtask

  task automatic csr_write(input logic [11:0] address, input logic [31:0] data,
                           input logic [3:0] strobe = 4'hF, input int order = 0);
    bit address_done;
    bit data_done;
    bit address_taken;
    bit data_taken;
    bit answered;
    int waited;
    csr_ok = 1'b0;
    @(posedge reg_clk);
    if (order != 2) begin
      csr_awvalid <= 1'b1;
      csr_awaddr <= address;
    end
    if (order != 1) begin
      csr_wvalid <= 1'b1;
      csr_wdata <= data;
      csr_wstrb <= strobe;
    end
    address_done = 1'b0;
    data_done = 1'b0;
    waited = 0;
    while (!(address_done && data_done)) begin
      reg_sample();
      if (!reg_rst_n) begin
        csr_drop();
        return;
      end
      if (csr_bvalid) begin
        fail($sformatf("csr_bvalid before the write to %h was taken", address));
      end
      address_taken = csr_awvalid && csr_awready;
      data_taken = csr_wvalid && csr_wready;
      @(posedge reg_clk);
      if (address_taken) begin
        csr_address_cycle = cycle;
        address_done = 1'b1;
        csr_awvalid <= 1'b0;
        if (order == 1) begin
          csr_wvalid <= 1'b1;
          csr_wdata <= data;
          csr_wstrb <= strobe;
        end
      end
      if (data_taken) begin
        data_done = 1'b1;
        csr_wvalid <= 1'b0;
        if (order == 2) begin
          csr_awvalid <= 1'b1;
          csr_awaddr <= address;
        end
      end
      waited++;
      if (waited > 64) begin
        fail($sformatf("write to %h not taken in 64 reg_clk cycles", address));
        csr_drop();
        return;
      end
    end
    csr_bready <= 1'b1;
    waited = 0;
    do begin
      reg_sample();
      if (!reg_rst_n) begin
        csr_drop();
        return;
      end
      answered = csr_bvalid;
      if (answered && csr_bresp != 2'b00) begin
        fail($sformatf("write to %h answered %b, not OKAY", address, csr_bresp));
      end
      @(posedge reg_clk);
      waited++;
      if (waited > 64) begin
        fail($sformatf("no write response for %h in 64 reg_clk cycles", address));
        csr_drop();
        return;
      end
    end while (!answered);
    csr_bready <= 1'b0;
    csr_ok = 1'b1;
  endtask

  task automatic csr_read(input logic [11:0] address, output logic [31:0] data);
    bit taken;
    bit answered;
    int waited;
    csr_ok = 1'b0;
    data = '0;
    @(posedge reg_clk);
    csr_arvalid <= 1'b1;
    csr_araddr <= address;
    waited = 0;
    do begin
      reg_sample();
      if (!reg_rst_n) begin
        csr_drop();
        return;
      end
      if (csr_rvalid) begin
        fail($sformatf("csr_rvalid before the read of %h was taken", address));
      end
      taken = csr_arready;
      @(posedge reg_clk);
      waited++;
      if (waited > 64) begin
        fail($sformatf("read of %h not taken in 64 reg_clk cycles", address));
        csr_drop();
        return;
      end
    end while (!taken);
    csr_arvalid <= 1'b0;
    csr_rready <= 1'b1;
    waited = 0;
    do begin
      reg_sample();
      if (!reg_rst_n) begin
        csr_drop();
        return;
      end
      answered = csr_rvalid;
      if (answered) begin
        data = csr_rdata;
        if (csr_rresp != 2'b00) begin
          fail($sformatf("read of %h answered %b, not OKAY", address, csr_rresp));
        end
      end
      @(posedge reg_clk);
      waited++;
      if (waited > 64) begin
        fail($sformatf("no read data for %h in 64 reg_clk cycles", address));
        csr_drop();
        return;
      end
    end while (!answered);
    csr_rready <= 1'b0;
    csr_ok = 1'b1;
  endtask

  //--------------------------------------------------------------------------
  // Register shadows: what the documents say the block holds
  //--------------------------------------------------------------------------

  logic [31:0] shadow_prach_flow [MAX_ANTENNAS];
  logic [31:0] shadow_srs_flow [MAX_ANTENNAS];
  logic [31:0] shadow_pusch_map [16];
  logic [31:0] shadow_pusch_window [14];
  logic [31:0] shadow_prach_window;
  logic [31:0] shadow_srs_window;
  int          kind_of_eaxc [int];

  function automatic void shadow_defaults();
    for (int a = 0; a < MAX_ANTENNAS; a++) begin
      shadow_prach_flow[a] = '0;
      shadow_srs_flow[a] = '0;
    end
    for (int i = 0; i < 16; i++) begin
      shadow_pusch_map[i] = '0;
    end
    for (int s = 0; s < 14; s++) begin
      shadow_pusch_window[s] = 32'h7FFF_0000;
    end
    shadow_prach_window = 32'h7FFF_0000;
    shadow_srs_window = 32'h7FFF_0000;
  endfunction

  function automatic void shadow_write(logic [11:0] address, logic [31:0] data);
    int index;
    if (address >= REG_PRACH_FLOW && address < REG_PRACH_FLOW + 4 * num_antennas) begin
      index = (address - REG_PRACH_FLOW) / 4;
      shadow_prach_flow[index] = data;
      kind_of_eaxc[int'(data[15:0])] = PRACH;
    end else if (address >= REG_SRS_FLOW && address < REG_SRS_FLOW + 4 * num_antennas) begin
      index = (address - REG_SRS_FLOW) / 4;
      shadow_srs_flow[index] = data;
      kind_of_eaxc[int'(data[15:0])] = SRS;
    end else if (address >= REG_PUSCH_MAP && address < REG_PUSCH_MAP + 64) begin
      index = (address - REG_PUSCH_MAP) / 4;
      shadow_pusch_map[index] = data;
      if (data[31]) begin
        kind_of_eaxc[int'(data[15:0])] = PUSCH;
      end
    end else if (address >= REG_PUSCH_WINDOW && address < REG_PUSCH_WINDOW + 56) begin
      shadow_pusch_window[(address - REG_PUSCH_WINDOW) / 4] = data;
    end else if (address == REG_PRACH_WINDOW) begin
      shadow_prach_window = data;
    end else if (address == REG_SRS_WINDOW) begin
      shadow_srs_window = data;
    end
  endfunction

  task automatic reg_write(logic [11:0] address, logic [31:0] data);
    csr_write(address, data);
    if (!csr_ok) begin
      fail($sformatf("register write to %h failed", address));
    end
    shadow_write(address, data);
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] data);
    csr_read(address, data);
    if (!csr_ok) begin
      fail($sformatf("register read of %h failed", address));
    end
  endtask

  task automatic reg_expect(logic [11:0] address, logic [31:0] want, string name);
    logic [31:0] data;
    reg_read(address, data);
    checks++;
    if (data !== want) begin
      fail($sformatf("%s (0x%03h) reads 0x%08h, expected 0x%08h", name, address, data, want));
    end
  endtask

  // Flow of a PUSCH packet: the lowest valid map entry with its eAxC
  function automatic int pusch_flow(int eaxc, int symbol);
    if (symbol > 13) begin
      return -1;
    end
    for (int i = 0; i < 16; i++) begin
      if (shadow_pusch_map[i][31] && shadow_pusch_map[i][15:0] == 16'(eaxc)) begin
        return int'(shadow_pusch_map[i][23:16]);
      end
    end
    return -1;
  endfunction

  string counter_names [COUNTERS] = '{"DESC_REJECT", "DESC_EXPIRED", "SRS_DROP", "PUSCH_OVERSIZE",
                                      "PUSCH_UNMAPPED", "PUSCH_DROP", "EG_DISCARD_PRACH",
                                      "EG_DISCARD_SRS", "EG_DISCARD_PUSCH", "RING_PARITY",
                                      "RING_OVERRUN", "PACKETS_SENT", "STATUS"};

  // Read every counter and STATUS; want of -1 leaves one unchecked
  task automatic expect_counters(counters_t want);
    logic [31:0] data;
    for (int k = 0; k < COUNTERS; k++) begin
      reg_read(REG_DESC_REJECT + 12'(4 * k), data);
      $display("  %s %0d", counter_names[k], data);
      if (want[k] >= 0) begin
        expect_equal(counter_names[k], data, want[k]);
      end
    end
  endtask

  //--------------------------------------------------------------------------
  // JTAG master on tck
  //--------------------------------------------------------------------------

  longint tap_capture_cycle;
  longint tap_update_cycle;
  bit     tap_release = 1'b0;
  bit     tap_done = 1'b0;

  task automatic tap_cycle(input logic tms_value, input logic tdi_value, output logic tdo_value);
    @(negedge tck);
    tms <= tms_value;
    tdi <= tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic tap_idle(int count);
    logic unused;
    repeat (count) tap_cycle(1'b0, 1'b0, unused);
  endtask

  task automatic tap_reset_by_tms();
    logic unused;
    repeat (5) tap_cycle(1'b1, 1'b0, unused);
    tap_cycle(1'b0, 1'b0, unused);
  endtask

  // From Run-Test/Idle through Shift-IR and back
  task automatic tap_shift_ir(input logic [3:0] code, output logic [3:0] captured);
    logic unused;
    tap_cycle(1'b1, 1'b0, unused);
    tap_cycle(1'b1, 1'b0, unused);
    tap_cycle(1'b0, 1'b0, unused);
    tap_cycle(1'b0, 1'b0, unused);
    for (int k = 0; k < 4; k++) begin
      tap_cycle(k == 3, code[k], captured[k]);
    end
    tap_cycle(1'b1, 1'b0, unused);
    tap_cycle(1'b0, 1'b0, unused);
  endtask

  task automatic tap_instruction(logic [3:0] code);
    logic [3:0] captured;
    tap_shift_ir(code, captured);
    checks++;
    if (captured !== 4'b0001) begin
      fail($sformatf("Capture-IR gave %b, expected 0001", captured));
    end
  endtask

  // From Run-Test/Idle through Shift-DR and back; with pause set, wait in
  // Pause-DR until tap_release before Update-DR
  task automatic tap_shift_dr(input logic [63:0] data_in, input int length, output logic [63:0] data_out,
                              input bit pause = 1'b0);
    logic unused;
    data_out = '0;
    tap_cycle(1'b1, 1'b0, unused);
    tap_cycle(1'b0, 1'b0, unused);
    tap_capture_cycle = cycle;
    tap_cycle(1'b0, 1'b0, unused);
    for (int k = 0; k < length; k++) begin
      tap_cycle(k == length - 1, data_in[k], data_out[k]);
    end
    if (pause) begin
      tap_cycle(1'b0, 1'b0, unused);
      while (!tap_release) begin
        tap_cycle(1'b0, 1'b0, unused);
      end
      tap_cycle(1'b1, 1'b0, unused);
    end
    tap_cycle(1'b1, 1'b0, unused);
    tap_update_cycle = cycle;
    tap_cycle(1'b0, 1'b0, unused);
  endtask

  // Select IDCODE and read it through the pause states, each register shifted
  // in two parts, leaving Capture for Exit1 with no shift
  task automatic tap_paused_idcode();
    logic [3:0]  captured;
    logic [31:0] data;
    logic        unused;
    tap_cycle(1'b1, 1'b0, unused);
    tap_cycle(1'b1, 1'b0, unused);
    tap_cycle(1'b0, 1'b0, unused);
    tap_cycle(1'b1, 1'b0, unused);
    for (int part = 0; part < 2; part++) begin
      tap_cycle(1'b0, 1'b0, unused);
      tap_cycle(1'b0, 1'b0, unused);
      tap_cycle(1'b1, 1'b0, unused);
      tap_cycle(1'b0, 1'b0, unused);
      for (int k = 2 * part; k < 2 * part + 2; k++) begin
        tap_cycle(k % 2 == 1, IR_IDCODE[k], captured[k]);
      end
    end

    // Update-IR from Exit2-IR
    tap_cycle(1'b0, 1'b0, unused);
    tap_cycle(1'b1, 1'b0, unused);
    tap_cycle(1'b1, 1'b0, unused);
    tap_cycle(1'b0, 1'b0, unused);
    expect_equal("Capture-IR shifted out through Pause-IR", captured, 4'b0001);

    // The data register the same way, Update-DR from Exit1-DR
    tap_cycle(1'b1, 1'b0, unused);
    tap_cycle(1'b0, 1'b0, unused);
    tap_cycle(1'b1, 1'b0, unused);
    for (int part = 0; part < 2; part++) begin
      tap_cycle(1'b0, 1'b0, unused);
      tap_cycle(1'b1, 1'b0, unused);
      tap_cycle(1'b0, 1'b0, unused);
      for (int k = 16 * part; k < 16 * part + 16; k++) begin
        tap_cycle(k % 16 == 15, 1'b0, data[k]);
      end
    end
    tap_cycle(1'b1, 1'b0, unused);
    tap_cycle(1'b0, 1'b0, unused);
    expect_equal("IDCODE shifted out through Pause-DR", data, IDCODE_VALUE);
  endtask

  task automatic tap_expect_idcode(string when);
    logic [63:0] data;
    tap_shift_dr(64'h0, 32, data);
    checks++;
    if (data[31:0] !== IDCODE_VALUE) begin
      fail($sformatf("IDCODE %s reads %h, expected %h", when, data[31:0], IDCODE_VALUE));
    end
  endtask

  task automatic bist_control(logic start, logic clear, bit pause = 1'b0);
    logic [63:0] unused;
    tap_instruction(IR_BIST_CTRL);
    tap_shift_dr({62'b0, clear, start}, 2, unused, pause);
  endtask

  typedef logic [MAX_STATUS_BITS-1:0] status_t;

  task automatic bist_status(output status_t status);
    logic [63:0] data;
    tap_shift_dr(64'h0, status_bits, data);
    status = data[MAX_STATUS_BITS-1:0];
  endtask

  function automatic int status_fail(status_t status);
    return int'((status >> 1) & ((MAX_STATUS_BITS'(1) << num_macros) - 1));
  endfunction

  function automatic int status_count(status_t status);
    return int'((status >> (num_macros + 1)) & 16'hFFFF);
  endfunction

  function automatic string status_text(status_t status);
    string fail_bits;
    fail_bits = "";
    for (int k = num_macros; k >= 1; k--) begin
      fail_bits = {fail_bits, status[k] ? "1" : "0"};
    end
    return $sformatf("done %b fail %s count %0d", status[0], fail_bits, status_count(status));
  endfunction

  //--------------------------------------------------------------------------
  // Expected data
  //--------------------------------------------------------------------------

  logic [79:0] setup_words [SETUP_WORDS];
  logic [63:0] vector_beats [VECTOR_BEATS];
  logic [63:0] vector_index [VECTOR_PACKETS];
  logic [37:0] vector_fe_tx [VECTOR_SAMPLES];
  logic [63:0] pusch_store [STORE_BEATS];
  int          pusch_store_next = 0;

  int          setup_registers [$];
  logic [63:0] setup_descriptors [$];
  logic [63:0] setup_symbols [$];
  logic [63:0] setup_timed [$];
  int          parity_zero_words = 0;
  int          setup_counters [$];
  int          td_pre_samples = 0;
  int          td_first_slot = 0;
  int unsigned td_tone_base = 0;
  int          fe_tx_frames_expected = 0;
  int          vector_packets = 0;
  int          srs_packets_of_symbol [256];

  typedef struct {
    int kind;
    int from_store;
    int offset;
    int bytes;
    int flow;
    int tag;
  } expect_t;

  // One queue for every kind: arrays of queues lose entries in Verilator
  expect_t expect_list [$];
  bit      allow_skip [1:3];
  int      skipped [1:3];
  int      received [1:3];
  int      packets_counted = 0;

  function automatic bit file_exists(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      return 1'b0;
    end
    $fclose(handle);
    return 1'b1;
  endfunction

  // Read one case: setup words, then the expected frames and packets
  task automatic load_case(string name);
    string  path;
    logic [7:0] tag;
    path = {case_folder, name, "_setup.hex"};
    if (!file_exists(path)) begin
      fail({"missing case file ", path});
      finish_run();
    end
    for (int k = 0; k < SETUP_WORDS; k++) begin
      setup_words[k] = '1;
    end
    $readmemh(path, setup_words);
    for (int k = 0; k < SETUP_WORDS; k++) begin
      tag = setup_words[k][79:72];
      if (tag == 8'hFF) begin
        break;
      end
      case (tag)
        8'h01: begin
          setup_registers.push_back(int'(setup_words[k][43:32]));
          setup_registers.push_back(int'(setup_words[k][31:0]));
        end
        8'h02: setup_descriptors.push_back(setup_words[k][63:0]);
        8'h03: begin
          td_pre_samples = int'(setup_words[k][63:48]);
          td_first_slot = slot_index(int'(setup_words[k][47:40]), int'(setup_words[k][39:36]),
                                     int'(setup_words[k][35]));
          td_tone_base = int'(setup_words[k][31:16]);
        end
        8'h04: setup_symbols.push_back(setup_words[k][63:0]);
        8'h05: fe_tx_frames_expected = int'(setup_words[k][31:0]);
        8'h06: vector_packets = int'(setup_words[k][31:0]);
        8'h07: begin
          setup_counters.push_back(int'(setup_words[k][43:32]));
          setup_counters.push_back(int'(setup_words[k][31:0]));
        end
        8'h08: setup_timed.push_back(setup_words[k][63:0]);
        8'h09: parity_zero_words = int'(setup_words[k][31:0]);
        default: fail($sformatf("case %s: unknown setup word %h", name, setup_words[k]));
      endcase
    end
    if (fe_tx_frames_expected > 0) begin
      path = {case_folder, name, "_fe_tx.hex"};
      if (!file_exists(path)) begin
        fail({"missing case file ", path});
        finish_run();
      end
      for (int k = 0; k < VECTOR_SAMPLES; k++) begin
        vector_fe_tx[k] = '1;
      end
      $readmemh(path, vector_fe_tx);
    end
    if (vector_packets > 0) begin
      path = {case_folder, name, "_index.hex"};
      if (!file_exists(path)) begin
        fail({"missing case file ", path});
        finish_run();
      end
      for (int k = 0; k < VECTOR_PACKETS; k++) begin
        vector_index[k] = '1;
      end
      $readmemh(path, vector_index);
      path = {case_folder, name, "_beats.hex"};
      if (!file_exists(path)) begin
        fail({"missing case file ", path});
        finish_run();
      end
      $readmemh(path, vector_beats);
      for (int k = 0; k < 256; k++) begin
        srs_packets_of_symbol[k] = 0;
      end
      for (int k = 0; k < vector_packets; k++) begin
        if (vector_index[k][63:60] == 4'(SRS)) begin
          srs_packets_of_symbol[vector_index[k][51:40]]++;
        end
      end
    end
    $display("case %s: %0d register writes, %0d descriptors, %0d symbols, %0d frames, %0d packets",
             name, setup_registers.size() / 2, setup_descriptors.size(), setup_symbols.size(),
             fe_tx_frames_expected, vector_packets);
  endtask

  // Queue the case's packets of one kind (or all kinds with kind 0)
  function automatic void expect_vectors(int kind, int first = 0, int count = -1);
    expect_t entry;
    int      packet_kind;
    int      taken;
    taken = 0;
    for (int k = first; k < vector_packets; k++) begin
      packet_kind = int'(vector_index[k][63:60]);
      if (kind != 0 && packet_kind != kind) begin
        continue;
      end
      if (count >= 0 && taken >= count) begin
        break;
      end
      entry.from_store = 0;
      entry.offset = int'(vector_index[k][27:0]);
      entry.bytes = int'(vector_index[k][39:28]);
      entry.flow = int'(vector_index[k][59:52]);
      entry.tag = k;
      entry.kind = packet_kind;
      expect_list.push_back(entry);
      taken++;
    end
  endfunction

  function automatic void expect_flush();
    expect_list.delete();
  endfunction

  function automatic int expect_count(int kind);
    int count;
    count = 0;
    foreach (expect_list[k]) begin
      if (expect_list[k].kind == kind) begin
        count++;
      end
    end
    return count;
  endfunction

  // Position in the list of a kind's entry, counted within that kind
  function automatic int expect_position(int kind, int nth);
    int seen;
    seen = 0;
    foreach (expect_list[k]) begin
      if (expect_list[k].kind == kind) begin
        if (seen == nth) begin
          return k;
        end
        seen++;
      end
    end
    return -1;
  endfunction

  function automatic expect_t expect_head(int kind);
    return expect_list[expect_position(kind, 0)];
  endfunction

  // A read bit stuck in the queue macros reaches every beat that leaves a
  // queue, because each macro holds one beat of a row
  bit   queue_stuck = 1'b0;
  int   queue_stuck_bit = 0;
  logic queue_stuck_value = 1'b0;

  function automatic void read_queue_fault();
    string macro_name;
    int    value;
    if ($value$plusargs("stuck_macro=%s", macro_name) && macro_name == "fakeram_256x64") begin
      queue_stuck = 1'b1;
      void'($value$plusargs("stuck_bit=%d", queue_stuck_bit));
      value = 0;
      void'($value$plusargs("stuck_value=%d", value));
      queue_stuck_value = value[0];
      $display("queue macros: read bit %0d stuck at %0d in every beat", queue_stuck_bit, queue_stuck_value);
    end
  endfunction

  // Slots by which the loaded case is moved, with its expected headers
  int case_slot_shift = 0;

  function automatic logic [12:0] moved_key(logic [12:0] key);
    int number;
    number = slot_index(int'(key[12:5]), int'(key[4:1]), int'(key[0]));
    number = ((number + case_slot_shift) % 5120 + 5120) % 5120;
    return {8'(number / 20), 4'((number % 20) / 2), 1'(number % 2)};
  endfunction

  // Move every slot of the loaded case by the same amount, so that its
  // first slot on td_* becomes a given one
  function automatic void move_case_slots(int first_slot);
    logic [63:0] word;
    case_slot_shift = first_slot - td_first_slot;
    td_first_slot = first_slot;
    foreach (setup_descriptors[k]) begin
      word = setup_descriptors[k];
      word[62:50] = moved_key(word[62:50]);
      setup_descriptors[k] = word;
    end
    foreach (setup_timed[k]) begin
      word = setup_timed[k];
      word[62:50] = moved_key(word[62:50]);
      setup_timed[k] = word;
    end
    foreach (setup_symbols[k]) begin
      word = setup_symbols[k];
      word[59:47] = moved_key(word[59:47]);
      setup_symbols[k] = word;
    end
    $display("case moved by %0d slots to start in frame %0d, subframe %0d, slot %0d", case_slot_shift,
             first_slot / 20, (first_slot % 20) / 2, first_slot % 2);
  endfunction

  function automatic logic [63:0] expected_beat(expect_t entry, int beat);
    logic [63:0] word;
    logic [12:0] key;
    if (entry.from_store != 0) begin
      word = pusch_store[(entry.offset + beat) % STORE_BEATS];
    end else begin
      word = vector_beats[entry.offset + beat];
    end

    // Bytes 9 to 11 hold the frame, subframe and slot
    if (entry.from_store == 0 && beat == 1 && case_slot_shift != 0) begin
      key = moved_key({word[15:8], word[23:20], word[30]});
      word[15:8] = key[12:5];
      word[23:20] = key[4:1];
      word[30] = key[0];
    end
    if (queue_stuck) begin
      word[queue_stuck_bit] = queue_stuck_value;
    end
    return word;
  endfunction

  //--------------------------------------------------------------------------
  // Time-domain source: every antenna in turn, one sample a cycle
  //--------------------------------------------------------------------------

  bit td_run = 1'b0;
  int td_count [MAX_ANTENNAS];
  int td_slots [MAX_ANTENNAS];
  int td_next = 0;
  int td_ignored_period = 0;

  // Samples by which antenna a trails antenna 0, a times this
  int td_lag = 0;

  // Samples that one antenna sends before every other sample of a run,
  // ahead of its first slot start
  int td_lead = 0;
  int td_lead_antenna = 0;

  // Samples that one antenna sends next, alone, on from its own count
  int td_solo = 0;
  int td_solo_antenna = 0;

  // Samples after which an antenna leaves its turns to the others
  int td_share [MAX_ANTENNAS] = '{default: 32'h7FFF_FFFF};

  // Samples by which antenna a's slots start later in its own stream
  int td_delay [MAX_ANTENNAS] = '{default: 0};

  // Send zero samples, which give zero ring words and zero bins
  bit td_zero = 1'b0;

  // Cycle on td_* of the last sample of antenna 0's first group in a slot
  int     td_group_ends = 0;
  longint td_group_end_cycle = 0;

  function automatic void td_restart();
    for (int a = 0; a < MAX_ANTENNAS; a++) begin
      td_count[a] = 0;
      td_slots[a] = 0;
      td_share[a] = 32'h7FFF_FFFF;
    end
    td_next = 0;
  endfunction

  // Count of the antenna furthest behind among those still sending
  function automatic int td_trailing();
    int least;
    least = td_count[0];
    for (int a = 1; a < num_antennas; a++) begin
      if (td_count[a] < td_share[a] && td_count[a] < least) begin
        least = td_count[a];
      end
    end
    return least;
  endfunction

  always @(posedge core_clk) begin
    int          antenna;
    int          index;
    int          first;
    bit          start;
    int          slot_number;
    int unsigned noise;
    if (td_run && td_ignored_period > 0 && cycle % td_ignored_period == 0) begin
      // Antennas at or above NUM_ANTENNAS must be ignored, slot marks included
      noise = mix32(32'(cycle));
      td_valid <= 1'b1;
      td_ant <= 3'(num_antennas + int'(noise[31:24]) % (8 - num_antennas));
      td_data <= noise;
      td_slot_start <= noise[0];
      td_frame <= noise[15:8];
      td_subframe <= 4'(noise[7:4] % 10);
      td_slot <= noise[1];
    end else if (td_run && td_lead > 0) begin
      slot_number = (td_first_slot + 5119) % 5120;
      td_valid <= 1'b1;
      td_ant <= 3'(td_lead_antenna);
      td_data <= td_sample(td_lead_antenna, SLOT_SAMPLES - td_lead, td_tone_base);
      td_slot_start <= 1'b0;
      td_frame <= 8'(slot_number / 20);
      td_subframe <= 4'((slot_number % 20) / 2);
      td_slot <= 1'(slot_number % 2);
      td_lead--;
    end else if (td_run) begin
      if (td_solo > 0) begin
        antenna = td_solo_antenna;
        td_solo--;
      end else begin
        // Pass over antennas that have sent their share
        for (int k = 0; k < num_antennas && td_count[td_next] >= td_share[td_next]; k++) begin
          td_next = (td_next + 1) % num_antennas;
        end
        antenna = td_next;
        td_next = (td_next + 1) % num_antennas;

        // Give the turn of an antenna that trails too little to antenna 0
        if (td_count[antenna] + td_lag * antenna > td_count[0]) begin
          antenna = 0;
        end
      end
      index = td_count[antenna];
      first = td_pre_samples + td_delay[antenna];
      start = index >= first && (index - first) % SLOT_SAMPLES == 0;
      slot_number = td_first_slot - 1;
      if (index >= first) begin
        slot_number = td_first_slot + (index - first) / SLOT_SAMPLES;
      end
      slot_number = (slot_number + 5120) % 5120;
      td_valid <= 1'b1;
      td_ant <= 3'(antenna);
      td_data <= td_zero ? '0 : td_sample(antenna, index, td_tone_base);
      td_slot_start <= start;
      td_frame <= 8'(slot_number / 20);
      td_subframe <= 4'((slot_number % 20) / 2);
      td_slot <= 1'(slot_number % 2);
      if (start) begin
        td_slots[antenna]++;
      end
      if (antenna == 0 && index >= td_pre_samples && (index - td_pre_samples) % SLOT_SAMPLES == 63) begin
        td_group_ends++;
        td_group_end_cycle = cycle + 1;
      end
      td_count[antenna] = index + 1;
    end else begin
      td_valid <= 1'b0;
      td_slot_start <= 1'b0;
    end
  end

  //--------------------------------------------------------------------------
  // Uplink FFT source: the case's symbols, one RE a cycle
  //--------------------------------------------------------------------------

  int          uf_allowed = 0;
  int          uf_done = 0;
  bit          uf_active = 1'b0;
  int          uf_re = 0;
  int          uf_run_length = 0;
  logic [63:0] uf_entry = '0;
  longint      uf_start_cycle [64];
  longint      uf_end_cycle [64];

  // Packets become known complete a settling time after their inputs
  longint known_at [1:3][4096];
  int     known_count [1:3];
  int     started [1:3];

  function automatic void known_complete(int kind, longint at);
    if (known_count[kind] < 4096) begin
      known_at[kind][known_count[kind]] = at;
    end
    known_count[kind]++;
  endfunction

  always @(posedge core_clk) begin
    int gap;
    // A symbol may also wait for a number of slot starts on every antenna
    if (!uf_active && uf_done < uf_allowed && uf_done < setup_symbols.size()
        && td_slots[num_antennas-1] >= int'(setup_symbols[uf_done][63:60])) begin
      uf_entry = setup_symbols[uf_done];
      uf_active = 1'b1;
      uf_re = 0;
      uf_run_length = 0;
      uf_start_cycle[uf_done % 64] = cycle + 1;
    end
    if (uf_active) begin
      gap = int'(uf_entry[39:32]);
      if (gap != 0 && uf_run_length == gap) begin
        uf_valid <= 1'b0;
        uf_sym_start <= 1'b0;
        uf_run_length = 0;
      end else begin
        uf_valid <= 1'b1;
        uf_data <= uf_value(uf_entry[31:0], uf_re);
        uf_sym_start <= (uf_re == 0);
        uf_ant <= uf_entry[42:40];
        uf_symbol <= uf_entry[46:43];
        uf_frame <= uf_entry[59:52];
        uf_subframe <= uf_entry[51:48];
        uf_slot <= uf_entry[47];
        uf_re++;
        uf_run_length++;
        if (uf_re == SYMBOL_RES) begin
          uf_active = 1'b0;
          uf_end_cycle[uf_done % 64] = cycle + 1;
          for (int k = 0; k < srs_packets_of_symbol[uf_done % 256]; k++) begin
            known_complete(SRS, cycle + 1 + SRS_SETTLE);
          end
          uf_done++;
        end
      end
    end else begin
      uf_valid <= 1'b0;
      uf_sym_start <= 1'b0;
    end
  end

  //--------------------------------------------------------------------------
  // Descriptor source
  //--------------------------------------------------------------------------

  // Cycles in which cp_ready falls for a lookup, when no descriptor is offered.
  // A lookup lowers it twice, so a fall within 8 cycles of the last is the same.
  bit     lookup_watch = 1'b0;
  bit     cp_ready_before = 1'b0;
  longint cp_ready_fell = 0;
  longint lookup_falls [$];

  always @(posedge core_clk) begin
    if (lookup_watch && core_rst_n && cp_ready_before && !cp_ready) begin
      if (cycle > cp_ready_fell + 8) begin
        lookup_falls.push_back(cycle);
      end
      cp_ready_fell = cycle;
    end
    cp_ready_before = cp_ready;
  end

  logic [63:0] cp_queue [$];
  int          cp_taken = 0;
  longint      cp_taken_cycle = 0;
  longint      cp_first_taken = 0;

  always @(posedge core_clk) begin
    if (cp_valid && cp_ready) begin
      void'(cp_queue.pop_front());
      cp_taken++;
      cp_taken_cycle = cycle;
      if (cp_first_taken == 0) begin
        cp_first_taken = cycle;
      end
    end
    if (cp_valid && !cp_ready) begin
      cp_valid <= 1'b1;
    end else if (cp_queue.size() > 0) begin
      cp_valid <= 1'b1;
      cp_data <= cp_queue[0];
    end else begin
      cp_valid <= 1'b0;
    end
  end

  task automatic send_descriptor(logic [63:0] word);
    int target;
    target = cp_taken + cp_queue.size() + 1;
    cp_queue.push_back(word);
    while (cp_taken < target) begin
      @(posedge core_clk);
    end
  endtask

  //--------------------------------------------------------------------------
  // PUSCH source, reset with core_rst_n
  //--------------------------------------------------------------------------

  typedef struct {
    int offset;
    int beats;
    int bytes;
    int gap;
    int tag;
    int flow;
  } pusch_packet_t;

  pusch_packet_t pusch_queue [$];
  pusch_packet_t pusch_current;
  bit            pusch_active = 1'b0;
  int            pusch_beat = 0;
  int            pusch_idle = 0;
  int            pusch_aborted = 0;
  int            pusch_tag_next = 1;
  longint        pusch_last_cycle = 0;
  int            pusch_most_packets = 0;
  int            pusch_most_rows = 0;

  function automatic logic [7:0] pusch_byte(int tag, int eaxc, int symbol, int bytes, int position);
    int unsigned hash;
    hash = mix32(tag * 32'h9E3779B9 + position);
    case (position)
      0: return 8'h10;
      1: return 8'h00;
      2: return 8'((bytes - 4) >> 8);
      3: return 8'(bytes - 4);
      4: return 8'(eaxc >> 8);
      5: return 8'(eaxc);
      6: return 8'(tag);
      7: return 8'h80;
      8: return 8'h10;
      9: return 8'(tag >> 8);
      10: return {4'(tag % 10), 4'b0};
      11: return {2'(tag % 2), 6'(symbol)};
      16: return 8'h91;
      17: return 8'h00;
      default: return hash[7:0];
    endcase
  endfunction

  function automatic pusch_packet_t pusch_build(int eaxc, int symbol, int bytes, int gap = 0);
    pusch_packet_t packet;
    logic [63:0]   word;
    int            position;
    packet.tag = pusch_tag_next;
    pusch_tag_next++;
    packet.offset = pusch_store_next;
    packet.bytes = bytes;
    packet.beats = (bytes + 7) / 8;
    packet.gap = gap;
    packet.flow = (bytes > 2048) ? -1 : pusch_flow(eaxc, symbol);
    for (int b = 0; b < packet.beats; b++) begin
      word = '0;
      for (int j = 0; j < 8; j++) begin
        position = 8 * b + j;
        if (position < bytes) begin
          word[8*j +: 8] = pusch_byte(packet.tag, eaxc, symbol, bytes, position);
        end
      end
      pusch_store[(packet.offset + b) % STORE_BEATS] = word;
    end
    pusch_store_next = (pusch_store_next + packet.beats) % STORE_BEATS;
    return packet;
  endfunction

  function automatic logic [7:0] keep_of(int bytes);
    int rest;
    rest = bytes % 8;
    return (rest == 0) ? 8'hFF : 8'((1 << rest) - 1);
  endfunction

  always @(posedge core_clk) begin
    expect_t entry;
    if (!core_rst_n) begin
      if (pusch_active) begin
        pusch_aborted++;
      end
      pusch_active = 1'b0;
      pu_tvalid <= 1'b0;
      pu_tlast <= 1'b0;
    end else begin
      if (pu_tvalid && pu_tready) begin
        if (pu_tlast) begin
          pusch_active = 1'b0;
          pusch_last_cycle = cycle;
          if (pusch_current.flow >= 0) begin
            known_complete(PUSCH, cycle + PUSCH_SETTLE);
          end
        end else begin
          pusch_beat++;
          pusch_idle = pusch_current.gap;
        end
      end
      if (!pusch_active && pusch_queue.size() > 0) begin
        pusch_current = pusch_queue.pop_front();
        pusch_active = 1'b1;
        pusch_beat = 0;
        pusch_idle = 0;
        if (pusch_current.flow >= 0) begin
          if (expect_count(PUSCH) + 1 > pusch_most_packets) begin
            pusch_most_packets = expect_count(PUSCH) + 1;
          end
          if (expected_rows(PUSCH) + (pusch_current.bytes + 15) / 16 > pusch_most_rows) begin
            pusch_most_rows = expected_rows(PUSCH) + (pusch_current.bytes + 15) / 16;
          end
          entry.from_store = 1;
          entry.offset = pusch_current.offset;
          entry.bytes = pusch_current.bytes;
          entry.flow = pusch_current.flow;
          entry.tag = pusch_current.tag;
          entry.kind = PUSCH;
          expect_list.push_back(entry);
        end
      end
      if (pusch_active && pusch_idle == 0) begin
        pu_tvalid <= 1'b1;
        pu_tdata <= pusch_store[(pusch_current.offset + pusch_beat) % STORE_BEATS];
        pu_tkeep <= (pusch_beat == pusch_current.beats - 1) ? keep_of(pusch_current.bytes) : 8'hFF;
        pu_tlast <= (pusch_beat == pusch_current.beats - 1);
      end else begin
        pu_tvalid <= 1'b0;
        pu_tlast <= 1'b0;
        if (pusch_idle > 0) begin
          pusch_idle--;
        end
      end
    end
  end

  task automatic send_pusch(int eaxc, int symbol, int bytes, int gap = 0);
    pusch_queue.push_back(pusch_build(eaxc, symbol, bytes, gap));
  endtask

  task automatic wait_pusch_sent();
    while (pusch_queue.size() > 0 || pusch_active) begin
      @(posedge core_clk);
    end
  endtask

  // Queue rows of 16 bytes that the expected packets of a kind may hold
  function automatic int expected_rows(int kind);
    int total;
    total = 0;
    foreach (expect_list[k]) begin
      if (expect_list[k].kind == kind) begin
        total += (expect_list[k].bytes + 15) / 16;
      end
    end
    return total;
  endfunction

  // Keep egress busy with PUSCH packets, never more than a limit in the queue
  bit pusch_busy = 1'b0;
  int pusch_busy_limit = 3000;
  int pusch_busy_entries = 16;
  int pusch_busy_gap = 0;
  int pusch_busy_prbs = 35;
  int pusch_busy_packets = 64;

  int pusch_busy_next = 0;

  always @(posedge core_clk) begin
    int entry_number;
    int eaxc;
    if (pusch_busy_next == 0) begin
      pusch_busy_next = 18 + 28 * (1 + $urandom_range(pusch_busy_prbs - 1));
    end
    if (pusch_busy && core_rst_n && pusch_queue.size() == 0 && expect_count(PUSCH) < pusch_busy_packets
        && 16 * (expected_rows(PUSCH) + (pusch_busy_next + 15) / 16) <= pusch_busy_limit) begin
      entry_number = $urandom_range(pusch_busy_entries - 1);
      eaxc = int'(shadow_pusch_map[entry_number][15:0]);
      send_pusch(eaxc, $urandom_range(13), pusch_busy_next, pusch_busy_gap);
      pusch_busy_next = 0;
    end
  end

  //--------------------------------------------------------------------------
  // Egress packets against the expected ones
  //--------------------------------------------------------------------------

  logic [63:0] rx_beats [MAX_PACKET_BEATS];
  int          rx_count = 0;
  logic [7:0]  rx_keep = '0;
  logic [7:0]  rx_user = '0;
  bit          eg_busy = 1'b0;
  int          eg_kind = 0;
  int          eg_starts = 0;
  int          eg_start_kinds [$];
  longint      eg_start_cycle = 0;
  longint      eg_end_cycle = 0;
  longint      kind_start_cycle [1:3];
  bit          idle_check = 1'b0;
  int          idle_errors = 0;
  longint      prach_end_cycles [$];
  longint      prach_start_cycles [$];

  function automatic string kind_name(int kind);
    case (kind)
      PRACH: return "PRACH";
      SRS: return "SRS";
      PUSCH: return "PUSCH";
      default: return "unknown";
    endcase
  endfunction

  function automatic int kind_of_beat(logic [63:0] beat);
    int eaxc;
    eaxc = int'({beat[39:32], beat[47:40]});
    return kind_of_eaxc.exists(eaxc) ? kind_of_eaxc[eaxc] : 0;
  endfunction

  function automatic logic [7:0] rx_byte(int position);
    return rx_beats[position / 8][8 * (position % 8) +: 8];
  endfunction

  function automatic logic [7:0] expected_byte(expect_t entry, int position);
    logic [63:0] beat;
    beat = expected_beat(entry, position / 8);
    return beat[8 * (position % 8) +: 8];
  endfunction

  function automatic bit packet_matches(expect_t entry, int bytes);
    logic [63:0] mask;
    int          beats;
    if (entry.bytes != bytes) begin
      return 1'b0;
    end
    beats = (bytes + 7) / 8;
    for (int b = 0; b < beats; b++) begin
      mask = '1;
      if (b == beats - 1 && bytes % 8 != 0) begin
        mask = (64'd1 << (8 * (bytes % 8))) - 64'd1;
      end
      if ((rx_beats[b] & mask) !== (expected_beat(entry, b) & mask)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic string packet_difference(expect_t entry, int bytes);
    int shorter;
    shorter = (bytes < entry.bytes) ? bytes : entry.bytes;
    for (int j = 0; j < shorter; j++) begin
      if (rx_byte(j) !== expected_byte(entry, j)) begin
        return $sformatf("%0d bytes (expected %0d), byte %0d is %h, expected %h",
                         bytes, entry.bytes, j, rx_byte(j), expected_byte(entry, j));
      end
    end
    return $sformatf("%0d bytes, expected %0d", bytes, entry.bytes);
  endfunction

  function automatic void check_packet();
    int      eaxc;
    int      kind;
    int      bytes;
    int      found;
    expect_t entry;
    checks++;
    if (rx_count > MAX_PACKET_BEATS) begin
      fail($sformatf("packet of %0d beats, longer than any packet the block may send", rx_count));
      return;
    end
    bytes = 8 * (rx_count - 1) + $countones(rx_keep);
    eaxc = int'({rx_beats[0][39:32], rx_beats[0][47:40]});
    if (!kind_of_eaxc.exists(eaxc)) begin
      fail($sformatf("packet with eAxC %h that no flow has, %0d bytes", eaxc, bytes));
      return;
    end
    kind = kind_of_eaxc[eaxc];
    // Match against the whole list, so that one lost packet is reported once
    found = -1;
    for (int k = 0; k < expect_count(kind); k++) begin
      if (packet_matches(expect_list[expect_position(kind, k)], bytes)) begin
        found = k;
        break;
      end
    end
    if (found < 0) begin
      if (expect_count(kind) == 0) begin
        fail($sformatf("unexpected %s packet: eAxC %h, sequence ID %0d, %0d bytes",
                       kind_name(kind), eaxc, rx_beats[0][55:48], bytes));
      end else begin
        fail($sformatf("%s packet %0d (eAxC %h) differs from the expected packet %0d: %s",
                       kind_name(kind), received[kind], eaxc, expect_head(kind).tag,
                       packet_difference(expect_head(kind), bytes)));
      end
      received[kind]++;
      return;
    end
    if (found > 0) begin
      if (allow_skip[kind]) begin
        $display("note %0d: %0d %s packets missing before packet %0d", cycle, found, kind_name(kind),
                 expect_list[expect_position(kind, found)].tag);
      end else begin
        fail($sformatf("%0d %s packets missing on eg_* before packet %0d, the first is packet %0d", found,
                       kind_name(kind), expect_list[expect_position(kind, found)].tag, expect_head(kind).tag));
      end
      skipped[kind] += found;
      started[kind] += found;
    end
    entry = expect_list[expect_position(kind, found)];
    for (int k = 0; k <= found; k++) begin
      expect_list.delete(expect_position(kind, 0));
    end
    if (int'(rx_user) != entry.flow) begin
      fail($sformatf("%s packet %0d (eAxC %h) has flow ID %0d on eg_tuser, expected %0d",
                     kind_name(kind), entry.tag, eaxc, rx_user, entry.flow));
    end
    received[kind]++;
    if (kind == PRACH) begin
      prach_end_cycles.push_back(cycle);
    end
  endfunction

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      // Packets in the block are lost with it
      rx_count = 0;
      eg_busy = 1'b0;
      packets_counted = 0;
      expect_flush();
    end else begin
      if (eg_tvalid && !eg_busy) begin
        eg_busy = 1'b1;
        eg_kind = kind_of_beat(eg_tdata);
        eg_starts++;
        eg_start_cycle = cycle;
        eg_start_kinds.push_back(eg_kind);
        if (eg_kind > 0) begin
          started[eg_kind]++;
          kind_start_cycle[eg_kind] = cycle;
        end
        if (eg_kind == PRACH) begin
          prach_start_cycles.push_back(cycle);
        end
      end

      // Egress may idle only in the first three cycles after a packet is eligible
      if (idle_check && eg_tready && !eg_tvalid && !eg_busy) begin
        for (int kind = PRACH; kind <= PUSCH; kind++) begin
          if (started[kind] < known_count[kind] && started[kind] < 4096
              && cycle > known_at[kind][started[kind]] + 3) begin
            idle_errors++;
            if (idle_errors <= 5) begin
              fail($sformatf("egress idle with eg_tready high while a complete %s packet waits since cycle %0d",
                             kind_name(kind), known_at[kind][started[kind]]));
            end
          end
        end
      end

      if (eg_tvalid && eg_tready) begin
        if (rx_count < MAX_PACKET_BEATS) begin
          rx_beats[rx_count] = eg_tdata;
        end
        rx_count++;
        if (eg_tlast) begin
          rx_keep = eg_tkeep;
          rx_user = eg_tuser;
          check_packet();
          packets_counted++;
          rx_count = 0;
          eg_busy = 1'b0;
          eg_end_cycle = cycle;
        end
      end
    end
  end

  //--------------------------------------------------------------------------
  // FFT engine ports
  //--------------------------------------------------------------------------

  int          fe_tx_frame = 0;
  int          fe_tx_sample = 0;
  int          fe_tx_errors = 0;
  int          fe_tx_frames_started = 0;
  bit          fe_tx_held = 1'b0;
  logic [38:0] fe_tx_previous = '0;

  always @(posedge core_clk) begin
    int index;
    if (!core_rst_n) begin
      fe_tx_held = 1'b0;
      fe_tx_sample = 0;
    end else begin
      if (fe_tx_held && (!fe_tx_valid || {fe_tx_last, fe_tx_data} !== fe_tx_previous)) begin
        fail("fe_tx_* changed while fe_tx_ready was low");
      end
      if (fe_tx_valid && fe_tx_ready) begin
        if (fe_tx_sample == 0) begin
          fe_tx_frames_started++;
        end
        index = fe_tx_frame * FRAME + fe_tx_sample;
        if (fe_tx_frame >= fe_tx_frames_expected) begin
          if (fe_tx_sample == 0) begin
            fail($sformatf("fe_tx frame %0d starts, but only %0d were expected", fe_tx_frame,
                           fe_tx_frames_expected));
          end
        end else if (fe_tx_data !== vector_fe_tx[index]) begin
          fe_tx_errors++;
          if (fe_tx_errors <= 10) begin
            fail($sformatf("fe_tx frame %0d sample %0d is I %0d Q %0d, expected I %0d Q %0d",
                           fe_tx_frame, fe_tx_sample, $signed(fe_tx_data[18:0]), $signed(fe_tx_data[37:19]),
                           $signed(vector_fe_tx[index][18:0]), $signed(vector_fe_tx[index][37:19])));
          end
        end
        if (fe_tx_last != (fe_tx_sample == FRAME - 1)) begin
          fail($sformatf("fe_tx_last is %b on sample %0d of frame %0d", fe_tx_last, fe_tx_sample, fe_tx_frame));
        end
        if (fe_tx_last || fe_tx_sample == FRAME - 1) begin
          fe_tx_frame++;
          fe_tx_sample = 0;
        end else begin
          fe_tx_sample++;
        end
      end
      fe_tx_held = fe_tx_valid && !fe_tx_ready;
      fe_tx_previous = {fe_tx_last, fe_tx_data};
    end
  end

  int     fe_rx_frame = 0;
  int     fe_rx_bin = 0;
  int     fe_rx_stalls = 0;
  int     prach_frames_expected = 0;
  longint band_last_cycle [16];
  longint frame_end_cycle [16];

  // Power window: one frame's in-band bins, with every other stream busy
  int     power_frame = -1;
  bit     power_open = 1'b0;
  int     power_cycles = 0;
  int     power_td = 0;
  int     power_uf = 0;
  int     power_eg = 0;
  int     power_rx = 0;
  real    power_start_ns = 0.0;
  real    power_end_ns = 0.0;

  always @(posedge core_clk) begin
    if (fe_rx_valid && fe_rx_ready && core_rst_n) begin
      if (fe_rx_bin == 349 && fe_rx_frame == power_frame) begin
        power_open = 1'b1;
        power_start_ns = $realtime;
      end
      if (fe_rx_bin == 1187 && fe_rx_frame < 16) begin
        band_last_cycle[fe_rx_frame] = cycle;
      end
    end
    if (power_open) begin
      power_cycles++;
      power_td += (td_valid && td_ant < num_antennas) ? 1 : 0;
      power_uf += uf_valid ? 1 : 0;
      power_eg += (eg_tvalid && eg_tready) ? 1 : 0;
      power_rx += (fe_rx_valid && fe_rx_ready) ? 1 : 0;
    end
    if (fe_rx_valid && fe_rx_ready && core_rst_n) begin
      if (fe_rx_bin == 1187 && fe_rx_frame == power_frame) begin
        power_open = 1'b0;
        power_end_ns = $realtime;
      end
      if (fe_rx_last) begin
        if (fe_rx_frame < prach_frames_expected) begin
          known_complete(PRACH, cycle);
        end
        if (fe_rx_frame < 16) begin
          frame_end_cycle[fe_rx_frame] = cycle;
        end
        fe_rx_frame++;
        fe_rx_bin = 0;
      end else begin
        fe_rx_bin++;
      end
    end
    if (fe_rx_valid && !fe_rx_ready && core_rst_n) begin
      fe_rx_stalls++;
    end
  end

  //--------------------------------------------------------------------------
  // Ports closed while their logic is in reset
  //--------------------------------------------------------------------------

  bit     reset_checks = 1'b0;
  int     core_low_edges = 0;
  int     reg_low_edges = 0;
  int     reset_errors = 0;

  function automatic void reset_fail(string text);
    reset_errors++;
    if (reset_errors <= 20) begin
      fail(text);
    end
  endfunction

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_low_edges++;
    end else begin
      core_low_edges = 0;
    end
    if (reset_checks && core_low_edges > CORE_RESET_ENTRY) begin
      if (cp_ready !== 1'b0) reset_fail("cp_ready is not low in core reset");
      if (pu_tready !== 1'b0) reset_fail("pu_tready is not low in core reset");
      if (fe_rx_ready !== 1'b0) reset_fail("fe_rx_ready is not low in core reset");
      if (fe_tx_valid !== 1'b0) reset_fail("fe_tx_valid is not low in core reset");
      if (eg_tvalid !== 1'b0) reset_fail("eg_tvalid is not low in core reset");
    end
  end

  always @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      reg_low_edges++;
    end else begin
      reg_low_edges = 0;
    end
    if (reset_checks && reg_low_edges > REG_RESET_ENTRY) begin
      if (csr_awready !== 1'b0) reset_fail("csr_awready is not low in register port reset");
      if (csr_wready !== 1'b0) reset_fail("csr_wready is not low in register port reset");
      if (csr_arready !== 1'b0) reset_fail("csr_arready is not low in register port reset");
      if (csr_bvalid !== 1'b0) reset_fail("csr_bvalid is not low in register port reset");
      if (csr_rvalid !== 1'b0) reset_fail("csr_rvalid is not low in register port reset");
    end
  end

  //--------------------------------------------------------------------------
  // Common steps
  //--------------------------------------------------------------------------

  // Hold every reset past its longest minimum, then release together
  task automatic power_on_reset();
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    trst_n = 1'b0;
    shadow_defaults();
    reset_checks = 1'b1;
    core_wait(32);
    core_rst_n <= 1'b1;
    reg_rst_n <= 1'b1;
    trst_n <= 1'b1;
    core_wait(16);
    mac_check_enable = 1'b1;
    tap_idle(1);
  endtask

  // Size the run by the antenna count in ID, and find its vector set
  task automatic read_antenna_count();
    logic [31:0] value;
    power_on_reset();
    reg_read(REG_ID, value);
    num_antennas = int'(value[7:0]);
    num_macros = num_antennas + 7;
    status_bits = 1 + num_macros + 16;
    case_folder = $sformatf("tests/cases/antennas_%0d/", num_antennas);
    $display("ID %h: %0d antennas, %0d macros, BIST_STATUS of %0d bits", value, num_antennas, num_macros,
             status_bits);
    if (value[31:16] !== 16'h5350 || num_antennas < 2 || num_antennas > MAX_ANTENNAS) begin
      fail($sformatf("ID reads %h, expected 5350 in bits 31:16 and 2 to %0d antennas in bits 7:0", value,
                     MAX_ANTENNAS));
      finish_run();
    end
    if (!file_exists({case_folder, "workload_setup.hex"})) begin
      fail($sformatf("no vector set for %0d antennas in %s; write one with tests/gen_cases.py --antennas %0d",
                     num_antennas, case_folder, num_antennas));
      finish_run();
    end
  endtask

  function automatic int case_register(logic [11:0] address);
    for (int k = 0; k + 1 < setup_registers.size(); k += 2) begin
      if (setup_registers[k] == int'(address)) begin
        return setup_registers[k + 1];
      end
    end
    return 0;
  endfunction

  task automatic apply_case_registers();
    for (int k = 0; k + 1 < setup_registers.size(); k += 2) begin
      reg_write(12'(setup_registers[k]), 32'(setup_registers[k + 1]));
    end
  endtask

  task automatic send_case_descriptors();
    foreach (setup_descriptors[k]) begin
      send_descriptor(setup_descriptors[k]);
    end
  endtask

  task automatic map_pusch_entries(int count);
    for (int i = 0; i < count; i++) begin
      reg_write(REG_PUSCH_MAP + 12'(4 * i), {1'b1, 7'b0, 8'(8'h30 + i), 16'(16'h0C00 + i)});
    end
  endtask

  // Wait until every expected packet has left, within a limit
  task automatic wait_packets_out(int limit_cycles, int only_kind = 0);
    longint stop;
    int     waiting;
    stop = cycle + limit_cycles;
    do begin
      @(posedge core_clk);
      waiting = (only_kind == 0) ? expect_list.size() : expect_count(only_kind);
    end while (cycle < stop && (waiting > 0 || pusch_queue.size() > 0 || pusch_active));
    for (int kind = PRACH; kind <= PUSCH; kind++) begin
      if ((only_kind == 0 || only_kind == kind) && expect_count(kind) > 0) begin
        fail($sformatf("%0d expected %s packets never left, the first is packet %0d",
                       expect_count(kind), kind_name(kind), expect_head(kind).tag));
      end
    end
  endtask

  task automatic pusch_round_trip(string when);
    int earlier;
    earlier = received[PUSCH];
    send_pusch(16'h0C00, 3, 18 + 28 * 5);
    wait_packets_out(4000);
    expect_equal({"PUSCH packets through the block ", when}, received[PUSCH] - earlier, 1);
  endtask

  function automatic counters_t counters_zero(int packets);
    counters_t want;
    for (int k = 0; k < COUNTERS; k++) begin
      want[k] = 0;
    end
    want[11] = packets;
    return want;
  endfunction

  //--------------------------------------------------------------------------
  // BIST through the TAP
  //--------------------------------------------------------------------------

  int bist_expected_fail = 0;
  int bist_count = 0;

  function automatic int stuck_fail_mask();
    string macro_name;
    if (!$value$plusargs("stuck_macro=%s", macro_name)) begin
      return 0;
    end
    case (macro_name)
      "fakeram7_2048x39": return (1 << num_antennas) - 1;
      "fakeram7_128x64": return 1 << num_antennas;
      "fakeram_256x64": return ((1 << 6) - 1) << (num_antennas + 1);
      default: begin
        fail({"unknown macro in +stuck_macro: ", macro_name});
        return 0;
      end
    endcase
  endfunction

  // Start BIST and poll BIST_STATUS until done; every read is checked
  task automatic run_bist(string when, output status_t final_status);
    status_t status;
    status_t previous;
    longint start_cycle;
    longint done_capture;
    bit     done_seen;
    int     reads;
    int     after_done;
    int     count;
    bist_control(1'b1, 1'b0);
    start_cycle = tap_update_cycle;
    tap_instruction(IR_BIST_STATUS);
    previous = '0;
    done_seen = 1'b0;
    after_done = 0;
    reads = 0;
    final_status = '0;
    while (after_done < 3) begin
      bist_status(status);
      reads++;
      checks++;
      if (!done_seen) begin
        if (status_count(status) < status_count(previous)) begin
          fail($sformatf("BIST count fell from %0d to %0d (%s)", status_count(previous), status_count(status),
                         when));
        end
        if ((status_fail(previous) & ~status_fail(status)) != 0) begin
          fail($sformatf("a BIST fail bit cleared while running: %s then %s (%s)", status_text(previous),
                         status_text(status), when));
        end
        if (status[0]) begin
          done_seen = 1'b1;
          final_status = status;
          done_capture = tap_capture_cycle;
        end
        previous = status;
      end else begin
        after_done++;
        if (status !== final_status) begin
          fail($sformatf("BIST_STATUS changed after done read 1: %s, then %s (%s)", status_text(final_status),
                         status_text(status), when));
        end
      end
      if (!done_seen && cycle - start_cycle > 60000) begin
        fail($sformatf("BIST not done %0d cycles after start (%s): %s", cycle - start_cycle, when,
                       status_text(status)));
        return;
      end
    end
    count = status_count(final_status);
    $display("BIST %s: %s after %0d reads, done seen at most %0d cycles after start", when,
             status_text(final_status), reads, done_capture - start_cycle);
    expect_equal({"BIST fail bits ", when}, status_fail(final_status), bist_expected_fail);
    checks++;
    if (count < 10 * 2048 || count > 24999) begin
      fail($sformatf("BIST count %0d is outside 20,480 (March C- over 2,048 words) to 24,999 (%s)", count, when));
    end
    if (count > done_capture - start_cycle) begin
      fail($sformatf("BIST count %0d exceeds the %0d core cycles between start and the read of done (%s)",
                     count, done_capture - start_cycle, when));
    end
    bist_count = count;
  endtask

  // Release the core after BIST; its counters start from zero
  task automatic release_bist();
    bist_control(1'b0, 1'b0);
    packets_counted = 0;
    core_wait(64);
  endtask

  task automatic expect_status_cleared(string when);
    status_t status;
    tap_instruction(IR_BIST_STATUS);
    bist_status(status);
    checks++;
    if (status !== '0) begin
      fail($sformatf("BIST_STATUS %s reads %s, expected all zero", when, status_text(status)));
    end
  endtask

  task automatic test_bist();
    status_t status;
    status_t first_status;
    logic [63:0] data;
    logic [31:0] register;
    watchdog_limit = 250000;
    bist_expected_fail = stuck_fail_mask();
    power_on_reset();
    map_pusch_entries(1);

    // Check the TAP's own registers
    tap_idle(2);
    tap_expect_idcode("after trst_n");
    tap_instruction(IR_BYPASS);
    tap_shift_dr(64'hA5C3, 16, data);
    expect_equal("BYPASS output", data[15:0], {16'hA5C3, 1'b0} & 16'hFFFF);
    tap_instruction(4'b0101);
    tap_shift_dr(64'h3C5A, 16, data);
    expect_equal("BYPASS output for code 0101", data[15:0], {16'h3C5A, 1'b0} & 16'hFFFF);
    tap_instruction(IR_IDCODE);
    tap_expect_idcode("selected");
    tap_instruction(IR_BYPASS);
    tap_paused_idcode();
    expect_status_cleared("before any BIST");

    // Run BIST and read its results
    run_bist("first run", first_status);
    $display("FIGURE bist_cycles %0d", bist_count);

    // Check the register's length by the ones shifted in after its last bit
    tap_shift_dr('1, status_bits + 8, data);
    expect_equal("BIST_STATUS read with 8 more shifts", data & ((64'd1 << status_bits) - 64'd1), first_status);
    expect_equal($sformatf("the 8 bits shifted out after the %0d of BIST_STATUS", status_bits),
                 data[status_bits +: 8], 8'hFF);
    reg_read(REG_STATUS, register);
    $display("STATUS with BIST done and start held: %b", register[3:0]);
    expect_equal("STATUS bit 2 (BIST done) after done", register[2], 1);
    expect_equal("STATUS bit 3 (BIST failed) after done", register[3], bist_expected_fail != 0);
    expect_equal("cp_ready with start held", cp_ready, 0);
    expect_equal("pu_tready with start held", pu_tready, 0);
    expect_equal("fe_rx_ready with start held", fe_rx_ready, 0);

    // A second Update-DR with start 1 is no rising edge
    bist_control(1'b1, 1'b0);
    tap_instruction(IR_BIST_STATUS);
    for (int k = 0; k < 6; k++) begin
      bist_status(status);
      checks++;
      if (status !== first_status) begin
        fail($sformatf("BIST_STATUS changed after start was written 1 again: %s", status_text(status)));
        break;
      end
    end

    // Release the core and clear the results
    bist_control(1'b0, 1'b1);
    packets_counted = 0;
    expect_status_cleared("after clear");
    core_wait(64);
    pusch_round_trip("after BIST");
    expect_counters(counters_zero(packets_counted));

    // Start again: the same results
    run_bist("second run", status);
    release_bist();
    pusch_round_trip("after the second BIST");

    // trst_n stops a running BIST and releases the core
    bist_control(1'b1, 1'b1);
    core_wait(1000);
    trst_n <= 1'b0;
    #(20.0);
    trst_n <= 1'b1;
    core_wait(200);
    checks++;
    if (!pu_tready) begin
      fail("pu_tready still low 200 cycles after trst_n stopped a running BIST");
    end
    pusch_round_trip("after trst_n stopped BIST");
    tap_idle(1);
    tap_expect_idcode("after trst_n stopped BIST");
  endtask

  //--------------------------------------------------------------------------
  // PUSCH packets over 2,048 bytes
  //--------------------------------------------------------------------------

  // Every beat offered on pu_* must be taken at once
  bit pu_ready_check = 1'b0;
  always @(posedge core_clk) begin
    if (pu_ready_check && core_rst_n && pu_tvalid && !pu_tready) begin
      fail("pu_tready low while a PUSCH beat is offered");
    end
  end

  // PUSCH packets as the port sees them
  bit     pu_open = 1'b0;
  int     pu_starts = 0;
  longint pu_first_start = 0;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      pu_open = 1'b0;
    end else if (pu_tvalid && pu_tready) begin
      if (!pu_open) begin
        pu_starts++;
        if (pu_first_start == 0) begin
          pu_first_start = cycle;
        end
      end
      pu_open = !pu_tlast;
    end
  end

  // Packets of odd and even beat counts, each with every last-beat keep, so
  // that packet ends fall on both halves of a queue row in both halves of
  // its pointer range
  task automatic pusch_last_beats();
    int beats;
    int bytes;
    int sent;

    // Alone in the block, so that its queue is read up to each packet's end
    sent = received[PUSCH];
    for (int round = 0; round < 3; round++) begin
      for (int rest = 1; rest <= 8; rest++) begin
        for (int parity = 0; parity < 2; parity++) begin
          beats = 17 + 8 * round + 2 * rest + parity;
          bytes = 8 * (beats - 1) + rest;
          send_pusch(16'h0C00 + parity, rest, bytes);
          wait_packets_out(2000);
        end
      end
      $display("note %0d: round %0d of lone PUSCH packets out, %0d in all", cycle, round,
               received[PUSCH] - sent);
    end

    // Back to back into a MAC that takes about half of the beats
    mac_ready_percent = 7'd55;
    mac_ready_mode = 2'd1;
    for (int round = 0; round < 3; round++) begin
      for (int rest = 1; rest <= 8; rest++) begin
        for (int parity = 0; parity < 2; parity++) begin
          beats = 35 - 8 * round - 2 * rest + parity;
          bytes = 8 * (beats - 1) + rest;
          while (pusch_queue.size() > 0 || expect_count(PUSCH) >= 12
                 || expected_rows(PUSCH) + (bytes + 15) / 16 > 192) begin
            @(posedge core_clk);
          end
          send_pusch(16'h0C01 - parity, 13 - rest, bytes);
        end
      end
    end
    wait_packets_out(20000);
    mac_ready_mode = 2'd0;
    mac_ready_percent = 7'd100;
    expect_equal("PUSCH packets of every last-beat keep out", received[PUSCH] - sent, 96);
    reg_expect(REG_PUSCH_DROP, 0, "PUSCH_DROP after packets of every last-beat keep");
  endtask

  // Fifteen PUSCH packets wait behind held egress with an open of 64 ticks,
  // behind one that opens at once. Each keeps counting down to its open in
  // every place of the queue, so all have opened when egress is released and
  // must leave with no idle cycle.
  task automatic pusch_open_wait();
    localparam int SYMBOL = 9;
    localparam int OPEN = 64;
    int sent;
    sent = received[PUSCH];
    reg_write(REG_PUSCH_WINDOW + 12'(4 * SYMBOL), {16'h7FFF, 16'(OPEN)});
    hold_egress_with_blocker();
    for (int k = 0; k < 15; k++) begin
      send_pusch(16'h0C00 + (k & 1), SYMBOL, 24 + 8 * (k % 4));
    end
    wait_pusch_sent();
    core_wait(16 * OPEN + 400);
    $display("note %0d: releasing egress with 15 opened PUSCH packets waiting", cycle);
    idle_check = 1'b1;
    mac_ready_mode = 2'd0;
    wait_packets_out(4000);
    idle_check = 1'b0;
    reg_write(REG_PUSCH_WINDOW + 12'(4 * SYMBOL), 32'h7FFF_0000);
    expect_equal("PUSCH packets out after waiting for their open", received[PUSCH] - sent, 16);
  endtask

  // A PUSCH packet whose window closes after 4 ticks joins eight that wait
  // behind a held blocker. It must be discarded, because egress stays held
  // until it has closed. The first step pushes it behind seven with no start,
  // and the others sweep its last beat a cycle a step across the start of the
  // head, so that it is pushed into the eighth place in the cycle of a pop.
  task automatic pusch_close_behind_eight(output int discards, output int packets_out);
    localparam int SYMBOL = 12;
    localparam int CLOSE = 4;
    localparam int FIRST_STEP = -7;
    localparam int LAST_STEP = 5;
    int     sent;
    int     tag;
    int     starts;
    int     gap;
    int     adjust;
    int     first_gap;
    int     last_gap;
    longint begin_cycle;
    longint release_cycle;
    longint push_cycle;
    bit     released;
    bit     pushed;
    sent = received[PUSCH];
    begin_cycle = cycle;
    discards = 0;
    adjust = 0;
    first_gap = 1 << 30;
    last_gap = -(1 << 30);
    reg_write(REG_PUSCH_WINDOW + 12'(4 * SYMBOL), {16'(CLOSE), 16'd0});

    for (int step = FIRST_STEP - 1; step <= LAST_STEP; step++) begin
      hold_egress_with_blocker();
      starts = eg_starts;

      // Queue seven or eight, the first long enough to hold in flight
      for (int k = 0; k < ((step < FIRST_STEP) ? 7 : 8); k++) begin
        send_pusch(16'h0C00 + (k & 1), 2, (k == 0) ? 240 : 24);
      end
      wait_pusch_sent();
      core_wait(PUSCH_SETTLE);

      if (step < FIRST_STEP) begin
        send_pusch(16'h0C01, SYMBOL, 40);
        wait_pusch_sent();
        mac_ready_mode = 2'd0;
        while (eg_starts == starts) begin
          core_edge();
        end
        mac_ready_mode = 2'd2;
      end else begin
        // Release egress and push the short-window packet near the head's start
        release_cycle = cycle + 40;
        push_cycle = release_cycle + 8 + step + adjust;
        released = 1'b0;
        pushed = 1'b0;
        while (!released || !pushed) begin
          core_edge();
          if (!pushed && cycle >= push_cycle) begin
            send_pusch(16'h0C01, SYMBOL, 40);
            pushed = 1'b1;
          end
          if (!released && cycle >= release_cycle) begin
            mac_ready_mode = 2'd0;
            released = 1'b1;
          end
        end
        while (eg_starts == starts) begin
          core_edge();
        end
        mac_ready_mode = 2'd2;
        wait_pusch_sent();
        gap = int'(pusch_last_cycle - eg_start_cycle);
        adjust += step - gap;
        if (gap < first_gap) begin
          first_gap = gap;
        end
        if (gap > last_gap) begin
          last_gap = gap;
        end
      end
      tag = pusch_tag_next - 1;
      drop_expected(PUSCH, tag);

      // Hold the head until the last one has closed, then let all drain
      core_wait(PUSCH_SETTLE + 16 * CLOSE + 120);
      discards++;
      mac_ready_mode = 2'd0;
      wait_packets_out(4000);
      expect_equal($sformatf("PUSCH packets out after step %0d of a short window behind eight", step),
                   received[PUSCH] - sent, (step < FIRST_STEP) ? 8 : 9);
      sent = received[PUSCH];
    end
    reg_write(REG_PUSCH_WINDOW + 12'(4 * SYMBOL), 32'h7FFF_0000);
    $display("short window behind eight: %0d discarded, last beats from %0d to %0d cycles after the head's start, %0d cycles",
             discards, first_gap, last_gap, cycle - begin_cycle);
    reg_expect(REG_EG_DISCARD_PUSCH, discards, "EG_DISCARD_PUSCH after short windows behind eight");
    packets_out = (discards - 1) * 9 + 8;
  endtask

  task automatic test_pusch_oversize();
    counters_t want;
    int        close_discards;
    int        close_packets;
    watchdog_limit = 80000;
    power_on_reset();
    map_pusch_entries(2);
    core_wait(16);
    pu_ready_check = 1'b1;
    pusch_last_beats();
    pusch_open_wait();
    pusch_close_behind_eight(close_discards, close_packets);

    // A full 273-PRB symbol between two good packets
    send_pusch(16'h0C00, 4, 18 + 28 * 72);
    send_pusch(16'h0C00, 5, 18 + 28 * 273);
    send_pusch(16'h0C01, 6, 18 + 28 * 35);
    wait_packets_out(20000);
    reg_expect(REG_PUSCH_OVERSIZE, 1, "PUSCH_OVERSIZE after one 7,662-byte packet");

    // The limit itself, with egress stalled
    mac_ready_mode = 2'd2;
    send_pusch(16'h0C01, 7, 18 + 28 * 35);
    send_pusch(16'h0C00, 8, 2049);
    send_pusch(16'h0C00, 9, 2048);
    wait_pusch_sent();
    core_wait(200);
    mac_ready_mode = 2'd0;
    send_pusch(16'h0C01, 10, 46);
    wait_packets_out(20000);

    // Unmapped eAxC and a symbol above 13
    send_pusch(16'h0D00, 3, 200);
    send_pusch(16'h0C00, 14, 200);
    send_pusch(16'h0C01, 63, 200);
    send_pusch(16'h0C00, 13, 200);
    wait_packets_out(20000);
    pu_ready_check = 1'b0;
    want = counters_zero(received[PUSCH]);
    want[3] = 2;
    want[4] = 3;
    want[8] = close_discards;
    expect_counters(want);
    expect_equal("PUSCH packets out", received[PUSCH], 6 + 96 + 16 + close_packets);
  endtask

  //--------------------------------------------------------------------------
  // Occasions
  //--------------------------------------------------------------------------

  // Take the case's counter values over the defaults. A ring parity bit
  // stuck at 1 turns every occasion word whose parity bit is 0 bad.
  function automatic counters_t case_counters(int packets);
    counters_t want;
    string     macro_name;
    int        stuck_bit;
    int        stuck_value;
    want = counters_zero(packets);
    for (int k = 0; k + 1 < setup_counters.size(); k += 2) begin
      want[(setup_counters[k] - int'(REG_DESC_REJECT)) / 4] = setup_counters[k + 1];
    end
    if ($value$plusargs("stuck_macro=%s", macro_name) && macro_name == "fakeram7_2048x39") begin
      void'($value$plusargs("stuck_bit=%d", stuck_bit));
      void'($value$plusargs("stuck_value=%d", stuck_value));
      want[9] = (stuck_bit == 38 && stuck_value == 1) ? parity_zero_words : -1;
    end
    return want;
  endfunction

  // Wait until the returned frames reach a count, within a limit
  // Long waits rely on the watchdog, which names what was awaited
  task automatic wait_frames_returned(int frames);
    waiting_for = $sformatf("%0d frames to come back on fe_rx", frames);
    wait (fe_rx_frame >= frames);
  endtask

  task automatic start_occasion_case(string name, int first_slot = -1);
    load_case(name);
    if (first_slot >= 0) begin
      move_case_slots(first_slot);
    end
    power_on_reset();
    apply_case_registers();
    send_case_descriptors();
    td_restart();
  endtask

  task automatic test_workload();
    real    occasion_cycles;
    longint window_cycles;
    int     overlapping;
    int     last;
    int     last_full_band;
    string  text;
    watchdog_limit = 600000;
    start_occasion_case("workload");
    $display("FIGURE antennas %0d", num_antennas);
    map_pusch_entries(16);
    expect_vectors(0);
    prach_frames_expected = num_antennas;
    power_frame = 1;
    idle_check = 1'b1;
    uf_allowed = 2;
    td_run = 1'b1;

    // A few PUSCH packets while the rings fill
    for (int k = 0; k < 8; k++) begin
      send_pusch(16'h0C00 + k, k, 18 + 28 * (1 + 9 * k));
    end
    wait_packets_out(10000, PUSCH);

    // PUSCH fills egress from the first frame on
    waiting_for = "the first frame on fe_tx";
    wait (fe_tx_frames_started >= 1);
    $display("note %0d: the first frame starts on fe_tx", cycle);
    pusch_busy_limit = 3584;
    pusch_busy = 1'b1;

    // Full-band SRS fills lane 1 from the first frame's return on
    waiting_for = "bin 100 of frame 0";
    wait (fe_rx_bin >= 100);
    uf_allowed = setup_symbols.size();
    wait_frames_returned(num_antennas);
    waiting_for = "the SRS symbols";
    wait (uf_done >= setup_symbols.size());
    core_wait(2000);
    pusch_busy = 1'b0;
    td_run = 1'b0;
    wait_packets_out(20000);
    idle_check = 1'b0;

    // The lane is measured from the bins taken, whose queue writes follow at a fixed latency
    expect_equal("frames sent on fe_tx", fe_tx_frame, num_antennas);
    expect_equal("cycles with fe_rx_valid high and fe_rx_ready low", fe_rx_stalls, 0);
    last = num_antennas - 1;
    occasion_cycles = real'(band_last_cycle[last] - band_last_cycle[0]) / real'(last);
    text = "";
    for (int a = 0; a < num_antennas; a++) begin
      text = $sformatf("%s %0d", text, band_last_cycle[a]);
    end
    $display("note: bin 1,187 taken at cycles%s", text);
    if (prach_end_cycles.size() == num_antennas) begin
      text = "";
      foreach (prach_end_cycles[k]) begin
        text = $sformatf("%s %0d", text, prach_end_cycles[k]);
      end
      $display("note: PRACH packets end on eg_* at cycles%s, mean step %0.1f", text,
               real'(prach_end_cycles[last] - prach_end_cycles[0]) / real'(last));
    end
    $display("FIGURE occasion_cycles %0.1f", occasion_cycles);
    checks++;
    if (occasion_cycles > 1600.0) begin
      fail($sformatf("occasion_cycles %0.1f is over the 1,600 cycles of lane 0", occasion_cycles));
    end

    // The power window must hold all four activities in every cycle
    window_cycles = power_cycles;
    $display("power window: %0d cycles, td %0d, uf %0d, eg beats %0d, fe_rx bins %0d", power_cycles,
             power_td, power_uf, power_eg, power_rx);
    expect_equal("power window length in cycles", power_cycles, 839);
    expect_equal("power window cycles with a td_* sample", power_td, window_cycles);
    expect_equal("power window cycles with a uf_* RE", power_uf, window_cycles);
    expect_equal("power window cycles with an eg_* beat", power_eg, window_cycles);
    expect_equal("power window cycles with an fe_rx_* bin", power_rx, window_cycles);
    $display("FIGURE power_start_ns %0.3f", power_start_ns);
    $display("FIGURE power_end_ns %0.3f", power_end_ns);

    // A PRACH packet must have left while the SRS queue filled. The full
    // bands are symbols 2 on, two for each antenna.
    last_full_band = 1 + 2 * num_antennas;
    overlapping = 0;
    foreach (prach_end_cycles[k]) begin
      if (prach_end_cycles[k] > uf_start_cycle[2] && prach_end_cycles[k] < uf_end_cycle[last_full_band]) begin
        overlapping++;
      end
    end
    $display("note: %0d PRACH packets ended on eg_* during the full-band SRS symbols (cycles %0d to %0d)",
             overlapping, uf_start_cycle[2], uf_end_cycle[last_full_band]);
    checks++;
    if (overlapping == 0) begin
      fail("no PRACH packet was on eg_* while the full-band SRS symbols came in");
    end

    expect_counters(case_counters(packets_counted));
    $display("packets: %0d PRACH, %0d SRS, %0d PUSCH; at most %0d PUSCH packets and %0d rows in the block",
             received[PRACH], received[SRS], received[PUSCH], pusch_most_packets, pusch_most_rows);
  endtask


  //--------------------------------------------------------------------------
  // BIST started in mid-traffic
  //--------------------------------------------------------------------------

  // Keep only what must still leave: the packet in flight, and a PUSCH packet
  // that the source offers but the block has not begun to take
  function automatic void flush_for_hold(int in_flight_kind);
    expect_t kept [$];
    if (in_flight_kind > 0 && expect_count(in_flight_kind) > 0) begin
      kept.push_back(expect_head(in_flight_kind));
    end
    if (pusch_active && pusch_beat == 0 && !pu_open && pusch_current.flow >= 0) begin
      foreach (expect_list[k]) begin
        if (expect_list[k].kind == PUSCH && expect_list[k].tag == pusch_current.tag) begin
          kept.push_back(expect_list[k]);
        end
      end
    end
    expect_list = kept;
  endfunction

  // Start BIST with a PRACH packet at beat 60 on eg_*, frame 1 under way on
  // fe_tx_* to a streaming engine, and a PUSCH packet open on pu_*
  task automatic bist_mid_packet();
    status_t status;
    status_t final_status;
    logic [63:0] unused;
    logic [31:0] register;
    longint start_seen;
    bit     open_at_start;
    bit     open_done;
    int     eg_kind_at_start;
    int     eg_starts_at_start;
    int     frames_at_start;
    int     pu_starts_at_start;
    bit     bist_done;
    bit     cp_reported;
    bit     rx_reported;
    counters_t want;
    mac_ready_mode = 2'd1;
    mac_ready_percent = 7'd40;
    td_run = 1'b1;
    tap_instruction(IR_BIST_CTRL);

    // Sparse PUSCH packets keep one open on pu_* most of the time
    waiting_for = "the first frame on fe_tx";
    wait (fe_tx_frames_started >= 1);
    pusch_busy_entries = 2;
    pusch_busy_gap = 3;
    pusch_busy_prbs = 12;
    pusch_busy_limit = 3000;
    pusch_busy = 1'b1;

    // Shift start 1 and wait in Pause-DR for the moment
    tap_release = 1'b0;
    tap_done = 1'b0;
    fork
      begin
        tap_shift_dr(64'b01, 2, unused, 1'b1);
        tap_done = 1'b1;
      end
    join_none
    // Hold the PRACH packet at beat 60 until frame 1 is under way on fe_tx
    waiting_for = "beat 60 of the PRACH packet on eg_*";
    while (!(eg_busy && eg_kind == PRACH && rx_count >= 60)) begin
      core_edge();
    end
    mac_ready_mode = 2'd2;
    // Release the start early in a long PUSCH packet, so that the packet is
    // still open when the core sees the start
    waiting_for = "sample 100 of frame 1 on fe_tx with a long PUSCH packet just opened";
    while (!(fe_tx_frame == 1 && fe_tx_sample >= 100 && pu_open && pusch_current.beats - pusch_beat > 30)) begin
      core_edge();
    end
    mac_ready_mode = 2'd1;
    $display("note %0d: BIST start released with PRACH beat %0d on eg_*, fe_tx frame 1 sample %0d, a PUSCH packet open",
             cycle, rx_count, fe_tx_sample);
    tap_release = 1'b1;
    while (!tap_done) begin
      core_edge();
    end

    // The start as the core sees it: cp_ready falls
    start_seen = 0;
    for (int k = 0; k < 200; k++) begin
      core_edge();
      if (!cp_ready) begin
        start_seen = cycle;
        break;
      end
    end
    if (start_seen == 0) begin
      fail("cp_ready did not fall within 200 cycles of the BIST start");
      return;
    end
    $display("note %0d: cp_ready fell %0d cycles after Update-DR", start_seen, start_seen - tap_update_cycle);
    pusch_busy = 1'b0;
    open_at_start = pu_open;
    open_done = !pu_open;
    eg_kind_at_start = eg_busy ? eg_kind : 0;
    eg_starts_at_start = eg_starts;
    frames_at_start = fe_tx_frames_started;
    pu_starts_at_start = pu_starts;
    checks++;
    if (!open_at_start) begin
      fail("the test meant a PUSCH packet to be open when BIST started, and none was");
    end
    if (eg_kind_at_start != PRACH) begin
      fail("the test meant the PRACH packet to be in flight when BIST started");
    end

    // Poll BIST_STATUS while every cycle is checked
    bist_done = 1'b0;
    cp_reported = 1'b0;
    rx_reported = 1'b0;
    fork
      begin
        tap_instruction(IR_BIST_STATUS);
        do begin
          bist_status(status);
        end while (!status[0] && cycle - start_seen < 60000);
        final_status = status;
        bist_done = 1'b1;
      end
      begin
        core_wait(3000);
        reg_read(REG_STATUS, register);
        $display("STATUS during BIST: %b", register[3:0]);
        expect_equal("STATUS bit 1 (BIST running) during BIST", register[1], 1);
        reg_read(REG_PACKETS_SENT, register);
        expect_equal("PACKETS_SENT during BIST", register, 0);
      end
      while (!bist_done) begin
        core_edge();
        if (cp_ready && !cp_reported) begin
          fail("cp_ready rose again while BIST holds the core");
          cp_reported = 1'b1;
        end
        if (!pu_open) begin
          open_done = 1'b1;
        end
        if (!open_done && pu_tvalid && !pu_tready) begin
          fail("pu_tready low before pu_tlast of the PUSCH packet open at BIST start");
          open_done = 1'b1;
        end
        if (cycle == start_seen + 4) begin
          flush_for_hold(eg_busy ? eg_kind : 0);
        end
        if (engine_frames_out < engine_frames_in && fe_rx_valid && !fe_rx_ready && !rx_reported) begin
          fail("fe_rx_ready low after BIST start while frames sent are still coming back");
          rx_reported = 1'b1;
        end
      end
    join
    checks++;
    if (!final_status[0]) begin
      fail("BIST not done 60,000 cycles after it started in mid-traffic");
    end
    $display("BIST in mid-traffic: %s", status_text(final_status));
    expect_equal("BIST fail bits after a start in mid-traffic", status_fail(final_status), 0);
    expect_equal("PUSCH packets started on pu_* after BIST start", pu_starts - pu_starts_at_start, 0);
    expect_equal("packets started on eg_* after BIST start", eg_starts - eg_starts_at_start, 0);
    expect_equal("fe_tx frames started after BIST start", fe_tx_frames_started - frames_at_start, 0);
    expect_equal("fe_tx frames completed, the one in flight included", fe_tx_frame, frames_at_start);
    expect_equal("frames still in the FFT engine when BIST is done", engine_frames_in - engine_frames_out, 0);
    expect_equal("fe_rx_ready when BIST is done", fe_rx_ready, 0);
    expect_equal("pu_tready when BIST is done", pu_tready, 0);
    expect_equal("eg_tvalid when BIST is done", eg_tvalid, 0);
    expect_equal("PRACH packets out, the one in flight at BIST start", received[PRACH], 1);

    // Release the core: results survive, queues and counters start empty
    td_run = 1'b0;
    release_bist();
    tap_instruction(IR_BIST_STATUS);
    bist_status(status);
    checks++;
    if (status !== final_status) begin
      fail($sformatf("BIST_STATUS after release reads %s, expected %s", status_text(status),
                     status_text(final_status)));
    end
    wait_packets_out(10000);
    pusch_round_trip("after BIST in mid-traffic");
    want = counters_zero(packets_counted);
    want[12] = 4;
    expect_counters(want);
  endtask

  //--------------------------------------------------------------------------
  // Core reset in mid-occasion, with an FFT engine that is not reset
  //--------------------------------------------------------------------------

  function automatic void limit_unread_antennas();
    for (int a = 3; a < num_antennas; a++) begin
      td_share[a] = 16 * 64;
    end
  endfunction

  // Wait for the nth PRACH start on eg_* and hold it to its window. The last
  // write is no earlier than bin 1,187 of the frame and no later than its last
  // bin, and the open is counted in ticks from it.
  localparam int PRACH_START_SLACK = 16;

  task automatic expect_prach_start(int nth, int frame, int open_ticks, longint free_from);
    longint earliest;
    longint latest;
    earliest = band_last_cycle[frame] + 16 * open_ticks - 16;
    latest = frame_end_cycle[frame] + 16 * open_ticks;
    if (free_from > latest) begin
      latest = free_from;
    end
    latest += PRACH_START_SLACK;
    waiting_for = $sformatf("PRACH start %0d on eg_*", nth);
    while (prach_start_cycles.size() <= nth && cycle <= latest) begin
      core_edge();
    end
    checks++;
    if (prach_start_cycles.size() <= nth) begin
      fail($sformatf("the PRACH packet of frame %0d, open %0d ticks, has not started by cycle %0d (bin 1,187 at %0d, egress free from %0d)",
                     frame, open_ticks, latest, band_last_cycle[frame], free_from));
    end else if (prach_start_cycles[nth] < earliest || prach_start_cycles[nth] > latest) begin
      fail($sformatf("the PRACH packet of frame %0d, open %0d ticks, started at cycle %0d, expected %0d to %0d",
                     frame, open_ticks, prach_start_cycles[nth], earliest, latest));
    end else begin
      $display("note %0d: the PRACH packet of frame %0d, open %0d ticks, started %0d cycles after bin 1,187",
               cycle, frame, open_ticks, prach_start_cycles[nth] - band_last_cycle[frame]);
    end
  endtask

  task automatic test_occasion_cuts();
    localparam int FIRST_OPEN = 128;
    localparam int SECOND_OPEN = 96;
    logic [31:0] prach_window;
    longint egress_free;
    longint release_edge;
    int     stalls_before;
    int     occasion_end;
    int     prach_delay;
    int     srs_delay;
    longint symbol_cycle;
    watchdog_limit = 1100000;
    start_occasion_case("r7_r9_occasion_cuts", 0);
    map_pusch_entries(2);
    engine_follows_reset = 1'b0;
    engine_hold_after = 3;
    expect_vectors(0);
    td_ignored_period = 61;

    // Each antenna trails the one before by 150 samples, so that its slot
    // marks arrive after antenna 0's have created the occasion
    td_lag = 150;

    // A core reset must leave no slot mark behind. A stray one would be at
    // ring word 0 with the key of frame 0, subframe 0, slot 0, so the case is
    // moved to that slot and antenna 2 (the last but one) sends ten ring words
    // before its first slot start, which puts its own mark elsewhere.
    td_lead_antenna = num_antennas - 2;
    td_lead = 10 * 64;

    // Neither cut reads a frame of antenna 3 or above, so those antennas send
    // their first 16 ring words, their first slot marks among them, and then
    // leave the time-domain port to the others
    limit_unread_antennas();

    // The first PRACH packet opens during the egress hold, after the second is
    // queued behind it. The second opens only once the first has left.
    prach_window = 32'(case_register(REG_PRACH_WINDOW));
    reg_write(REG_PRACH_WINDOW, {prach_window[31:16], 16'(FIRST_OPEN)});
    mac_ready_mode = 2'd2;
    td_run = 1'b1;

    // Start an SRS symbol so that its lookup meets the PRACH lookup of the
    // second slot. cp_ready falls for each lookup, which gives the delay of the
    // PRACH lookup from the last sample of antenna 0's first group in a slot,
    // and that of the SRS lookup from its symbol's start.
    lookup_watch = 1'b1;
    waiting_for = "the PRACH lookup of the first slot";
    wait (lookup_falls.size() >= 1);
    prach_delay = int'(lookup_falls[0] - td_group_end_cycle);
    core_wait(2000);
    uf_allowed = 1;
    waiting_for = "the lookup of an SRS symbol";
    wait (lookup_falls.size() >= 2);
    srs_delay = int'(lookup_falls[1] - uf_start_cycle[0]);
    waiting_for = "the second slot on td_*";
    wait (td_group_ends >= 2);
    symbol_cycle = td_group_end_cycle + prach_delay - srs_delay;
    while (cycle < symbol_cycle - 2) begin
      core_edge();
    end
    uf_allowed = 2;
    waiting_for = "the lookups of the second slot";
    wait (uf_done >= 2);
    lookup_watch = 1'b0;
    $display("note %0d: lookup delays %0d cycles for PRACH and %0d for SRS; the second slot's SRS symbol started at cycle %0d, lookups at cycles %0d and %0d",
             cycle, prach_delay, srs_delay, uf_start_cycle[1], lookup_falls[2], lookup_falls[lookup_falls.size() - 1]);
    checks++;
    if (prach_delay <= srs_delay || uf_start_cycle[1] != symbol_cycle) begin
      fail($sformatf("the bench could not start the SRS symbol at cycle %0d, to meet the PRACH lookup", symbol_cycle));
    end

    // PRACH_WINDOW is taken when a packet's header is built, at its first
    // PRB. Halve the open later in frame 0, before the packet's last write,
    // and the first packet must still keep its own open.
    waiting_for = "bin 700 of frame 0 on fe_rx";
    wait (fe_rx_frame >= 1 || fe_rx_bin >= 700);
    reg_write(REG_PRACH_WINDOW, {prach_window[31:16], 16'(FIRST_OPEN / 2)});
    checks++;
    if (fe_rx_frame != 0 || fe_rx_bin >= 1187) begin
      fail($sformatf("the halved PRACH open was written at frame %0d bin %0d, not inside frame 0's in-band bins",
                     fe_rx_frame, fe_rx_bin));
    end

    // Set the second open before any in-band bin of frame 1
    waiting_for = "the first frame back on fe_rx";
    wait (fe_rx_frame >= 1);
    reg_write(REG_PRACH_WINDOW, {prach_window[31:16], 16'(SECOND_OPEN)});
    checks++;
    if (fe_rx_frame != 1 || fe_rx_bin >= 349) begin
      fail($sformatf("the second PRACH open was written at frame %0d bin %0d, after in-band bins of frame 1", fe_rx_frame,
                     fe_rx_bin));
    end

    // With egress held the PRACH queue fills after two packets, and only
    // then may fe_rx_ready fall
    waiting_for = "fe_rx_ready to fall with two PRACH packets queued";
    wait (fe_rx_stalls > 0);
    checks++;
    if (fe_rx_frame != 2) begin
      fail($sformatf("fe_rx_ready fell in frame %0d with egress held; the PRACH queue holds two packets", fe_rx_frame));
    end
    core_wait(200);
    mac_ready_mode = 2'd0;

    // Check each queued packet against its own open
    expect_prach_start(0, 0, FIRST_OPEN, cycle);
    waiting_for = "the first queued PRACH packet";
    wait (received[PRACH] >= 1);
    checks++;
    if (prach_start_cycles[0] <= frame_end_cycle[1]) begin
      fail("the test meant the second PRACH packet to be queued while the first waits for its open");
    end
    egress_free = eg_end_cycle + 1;
    expect_prach_start(1, 1, SECOND_OPEN, egress_free);

    // At two antennas the third frame, and so the release, comes a slot later
    checks++;
    if (band_last_cycle[1] + 16 * SECOND_OPEN - 16 <= egress_free) begin
      if (fe_tx_frames_expected > num_antennas) begin
        $display("note %0d: the second PRACH packet opened during the egress hold, so its start does not test its open",
                 cycle);
      end else begin
        fail("the test meant the second PRACH packet to open after the first had left");
      end
    end
    waiting_for = "the two queued PRACH packets";
    wait (received[PRACH] >= 2);
    pusch_busy_entries = 2;
    pusch_busy_gap = 2;
    pusch_busy_prbs = 8;
    pusch_busy_limit = 1500;
    pusch_busy = 1'b1;

    // Cut the occasion once frame 2 is in the engine, with a PUSCH packet open
    waiting_for = "frame 2 in the FFT engine with a PUSCH packet open";
    while (!(engine_frames_in >= 3 && pu_open)) begin
      core_edge();
    end
    $display("note %0d: core reset with %0d frames in the engine, %0d returned, a PUSCH packet open",
             cycle, engine_frames_in, engine_frames_out);
    checks++;
    if (engine_frames_out >= engine_frames_in) begin
      fail("the test meant a frame to be left in the FFT engine at the core reset");
    end
    @(posedge core_clk);
    core_rst_n <= 1'b0;
    td_run = 1'b0;
    core_wait(16);
    core_rst_n <= 1'b1;
    engine_hold_after = 0;
    release_edge = cycle + 1;
    expect_equal("PUSCH packets cut by the core reset", pusch_aborted, 1);

    // The bins of the removed frames are taken and discarded
    wait_until_cycle(release_edge + 8);
    stalls_before = fe_rx_stalls;
    while (engine_frames_out < engine_frames_in && cycle < release_edge + 8000) begin
      @(posedge core_clk);
    end
    expect_equal("frames left in the FFT engine 8,000 cycles after the core reset",
                 engine_frames_in - engine_frames_out, 0);
    expect_equal("cycles with fe_rx_ready low while the engine returns removed frames",
                 fe_rx_stalls - stalls_before, 0);
    expect_equal("fe_tx frames started after the core reset", fe_tx_frames_started, 3);
    core_wait(500);
    pusch_busy = 1'b0;
    wait_packets_out(10000);
    for (int kind = PRACH; kind <= PUSCH; kind++) begin
      received[kind] = 0;
    end

    // The BIST cut needs the first packet on eg_* while frame 1 is on fe_tx_*
    reg_write(REG_PRACH_WINDOW, prach_window);

    // The same occasion again from a fresh stream, cut this time by BIST
    engine_follows_reset = 1'b1;
    engine_streaming = 1'b1;
    fe_rx_frame = 0;
    fe_rx_bin = 0;
    fe_tx_frame = 0;
    fe_tx_sample = 0;
    fe_tx_frames_started = 0;
    td_restart();
    limit_unread_antennas();
    send_case_descriptors();
    expect_vectors(PRACH, 0, 1);

    // Antenna 2 now runs 128 ring words ahead, so that its mark of the third
    // slot lands on ring word 2,048 while antenna 3 is still on the first lap.
    // An occasion in that slot, cut by BIST before it is read, must not count
    // as overwritten.
    send_descriptor(descriptor(1'b0, td_first_slot + 2, 0, 12'h9C, 0, 0, 0, 0));
    td_lead = 128 * 64;
    $display("note %0d: the occasion again with antenna %0d %0d ring words ahead, and another in slot %0d",
             cycle, td_lead_antenna, td_lead / 64, td_first_slot + 2);

    // Hold fe_tx_ready low until 400 ring writes after the occasion's last
    // sample, short of the 512 that overwrite its first, so nothing is lost.
    // Once the antennas still sending hold the occasion, antenna 0 runs on
    // alone past its mark of the third slot, which looks up the added
    // descriptor, and then the leading antenna alone past its own mark to the
    // 400 writes. The others wait, since nothing in their rings is read or
    // near overwrite.
    occasion_end = td_pre_samples + (case_register(REG_PRACH_OFFSET) + 198 + 1536) * 64;
    engine_hold = 1'b1;
    td_run = 1'b1;
    waiting_for = "the occasion on every antenna still sending";
    while (td_trailing() < occasion_end) begin
      @(posedge core_clk);
    end
    td_solo_antenna = 0;
    td_solo = td_pre_samples + 2 * SLOT_SAMPLES + 128 - td_count[0];
    waiting_for = "antenna 0's mark of the third slot";
    while (td_solo > 0) begin
      @(posedge core_clk);
    end
    td_solo_antenna = td_lead_antenna;
    td_solo = occasion_end + 400 * 64 - td_count[td_lead_antenna];
    waiting_for = "400 ring writes after the occasion";
    while (td_solo > 0) begin
      @(posedge core_clk);
    end

    // Release the hold before the inputs pass to the block, so that the block
    // and the bench's checks see fe_tx_ready rise at the same edge
    #(period_ns / 4.0);
    engine_hold = 1'b0;
    reg_expect(REG_RING_OVERRUN, 0, "RING_OVERRUN after fe_tx_ready was held low for 400 ring writes");
    bist_mid_packet();
  endtask

  //--------------------------------------------------------------------------
  // No second BIST after a reset
  //--------------------------------------------------------------------------

  // Watch that BIST does not run again: pu_tready stays high if the core is
  // free, and BIST_STATUS keeps one value
  task automatic watch_no_bist(int cycles, bit core_free, status_t want, string when);
    status_t status;
    longint stop;
    bit     reported;
    stop = cycle + cycles;
    reported = 1'b0;
    fork
      begin
        tap_instruction(IR_BIST_STATUS);
        while (cycle < stop) begin
          bist_status(status);
          checks++;
          if (status !== want && !reported) begin
            fail($sformatf("BIST_STATUS %s reads %s, expected %s", when, status_text(status), status_text(want)));
            reported = 1'b1;
          end
        end
      end
      while (cycle < stop) begin
        core_edge();
        if (core_free && !pu_tready && !reported) begin
          fail($sformatf("pu_tready low %s, as if BIST had started again", when));
          reported = 1'b1;
        end
      end
    join
  endtask

  task automatic pulse_core_reset(int length);
    @(posedge core_clk);
    core_rst_n <= 1'b0;
    core_wait(length);
    core_rst_n <= 1'b1;
  endtask

  task automatic pulse_trst();
    trst_n = 1'b0;
    #(20.0);
    trst_n = 1'b1;
  endtask

  task automatic test_bist_no_restart();
    status_t status;
    status_t none;
    counters_t want;
    watchdog_limit = 400000;
    power_on_reset();
    map_pusch_entries(2);
    pusch_busy_entries = 2;
    pusch_busy_prbs = 10;
    pusch_busy_limit = 1500;
    none = '0;

    // A core reset after a finished BIST, with traffic
    run_bist("before a core reset", status);
    release_bist();
    pusch_busy = 1'b1;
    core_wait(1000);
    pulse_core_reset(16);
    core_wait(16);
    watch_no_bist(10000, 1'b1, none, "after a core reset that followed a finished BIST");
    pusch_busy = 1'b0;
    wait_packets_out(10000);

    // trst_n after a finished BIST, with packets waiting in the queue
    run_bist("before trst_n", status);
    release_bist();
    mac_ready_mode = 2'd2;
    for (int k = 0; k < 3; k++) begin
      send_pusch(16'h0C00 + k % 2, k, 18 + 28 * (20 + k));
    end
    wait_pusch_sent();
    core_wait(100);
    pulse_trst();
    tap_idle(1);
    tap_expect_idcode("after trst_n that followed a finished BIST");
    watch_no_bist(10000, 1'b1, status, "after trst_n that followed a finished BIST");
    mac_ready_mode = 2'd0;
    wait_packets_out(10000);

    // A core reset while start is held after done
    run_bist("with start held through a core reset", status);
    pulse_core_reset(16);
    core_wait(16);
    watch_no_bist(10000, 1'b0, none, "after a core reset with start held");
    expect_equal("pu_tready while start is held", pu_tready, 0);
    release_bist();
    pusch_round_trip("after start was released");

    // trst_n while start is held after done releases the core
    run_bist("with start held through trst_n", status);
    pulse_trst();
    packets_counted = 0;
    core_wait(64);
    expect_equal("pu_tready 64 cycles after trst_n cleared start", pu_tready, 1);
    tap_idle(1);
    watch_no_bist(10000, 1'b1, status, "after trst_n cleared start");
    pusch_round_trip("after trst_n cleared start");
    want = counters_zero(packets_counted);
    want[12] = 4;
    expect_counters(want);
  endtask

  //--------------------------------------------------------------------------
  // Transmit windows at their edges
  //--------------------------------------------------------------------------

  function automatic void drop_expected(int kind, int tag);
    foreach (expect_list[k]) begin
      if (expect_list[k].kind == kind && expect_list[k].tag == tag) begin
        expect_list.delete(k);
        return;
      end
    end
  endfunction

  function automatic int starts_of_kind(int kind);
    int count;
    count = 0;
    foreach (eg_start_kinds[k]) begin
      if (eg_start_kinds[k] == kind) begin
        count++;
      end
    end
    return count;
  endfunction

  // Present a PUSCH blocker on eg_* and hold it there
  task automatic hold_egress_with_blocker();
    int starts;
    mac_ready_mode = 2'd2;
    starts = eg_starts;
    send_pusch(16'h0C00, 1, 80);
    while (eg_starts == starts) begin
      core_edge();
    end
  endtask

  task automatic test_window_edge();
    localparam int CLOSE = 8;
    int     tag;
    int     starts;
    longint arrival;
    longint blocker_end;
    longint started_at;
    int     sent_count;
    int     discard_count;
    int     last_sent_gap;
    int     first_discard_gap;
    string  order;
    int     srs_before;
    int     pusch_before;
    int     closing [4] = '{0, 2, 12, 14};
    int     slot_number;
    logic [63:0] last_symbol;
    counters_t want;
    watchdog_limit = 300000;
    load_case("r5_window_edge");
    power_on_reset();
    apply_case_registers();
    map_pusch_entries(2);
    send_case_descriptors();
    reg_write(REG_PUSCH_WINDOW + 12'd4, {16'h7FFF, 16'h0000});
    reg_write(REG_PUSCH_WINDOW + 12'd8, {16'(CLOSE), 16'h0000});

    // Sweep the end of a blocker across the close of a waiting packet
    sent_count = 0;
    discard_count = 0;
    last_sent_gap = -1;
    first_discard_gap = 1 << 30;
    for (int gap = 16 * CLOSE - 64; gap <= 16 * CLOSE + 64; gap += 3) begin
      hold_egress_with_blocker();
      send_pusch(16'h0C01, 2, 200);
      tag = pusch_tag_next - 1;
      wait_pusch_sent();
      arrival = pusch_last_cycle;
      starts = eg_starts;
      wait_until_cycle(arrival + gap - 12);
      mac_ready_mode = 2'd0;
      while (eg_busy && eg_starts == starts) begin
        core_edge();
      end
      blocker_end = eg_end_cycle;

      // Hold the waiting packet in mid-packet far past its close once it starts
      while (eg_starts == starts && cycle < arrival + PUSCH_SETTLE + 16 * CLOSE + 200) begin
        core_edge();
      end
      if (eg_starts != starts) begin
        started_at = eg_start_cycle;
        while (rx_count < 3 && eg_busy) begin
          core_edge();
        end
        mac_ready_mode = 2'd2;
        core_wait(400);
        mac_ready_mode = 2'd0;
        while (eg_busy) begin
          core_edge();
        end
        sent_count++;
        if (blocker_end - arrival > last_sent_gap) begin
          last_sent_gap = blocker_end - arrival;
        end
        checks++;
        if (started_at > arrival + PUSCH_SETTLE + 16 * CLOSE + 18) begin
          fail($sformatf("a PUSCH packet taken at cycle %0d started at %0d, after its window of %0d ticks closed",
                         arrival, started_at, CLOSE));
        end
      end else begin
        discard_count++;
        drop_expected(PUSCH, tag);
        if (blocker_end - arrival < first_discard_gap) begin
          first_discard_gap = blocker_end - arrival;
        end
        checks++;
        if (blocker_end + 4 < arrival + 16 * CLOSE - 16) begin
          fail($sformatf("a PUSCH packet taken at cycle %0d was not sent, though egress was free from cycle %0d, inside its window",
                         arrival, blocker_end + 1));
        end
      end
    end
    $display("window edge: %0d sent, %0d discarded; egress free %0d cycles after the last write was the latest sent, %0d the earliest discarded",
             sent_count, discard_count, last_sent_gap, first_discard_gap);
    checks++;
    if (sent_count == 0 || discard_count == 0) begin
      fail("the sweep did not reach both sides of the window's close");
    end
    reg_expect(REG_EG_DISCARD_PUSCH, discard_count, "EG_DISCARD_PUSCH after the sweep");

    // A window that opens late holds the packet back
    reg_write(REG_PUSCH_WINDOW + 12'd12, {16'd60, 16'd20});
    starts = eg_starts;
    send_pusch(16'h0C01, 3, 100);
    wait_pusch_sent();
    arrival = pusch_last_cycle;
    while (eg_starts == starts && cycle < arrival + 2000) begin
      core_edge();
    end
    checks++;
    if (eg_start_cycle < arrival + 16 * 20 - 16 || eg_start_cycle > arrival + PUSCH_SETTLE + 16 * 20 + 18) begin
      fail($sformatf("a packet with open 20 ticks taken at %0d started at %0d, expected %0d to %0d", arrival,
                     eg_start_cycle, arrival + 16 * 20 - 16, arrival + PUSCH_SETTLE + 16 * 20 + 18));
    end
    wait_packets_out(2000);

    // Least slack first across queues
    reg_write(REG_PUSCH_WINDOW + 12'd16, {16'd1000, 16'd0});
    reg_write(REG_PUSCH_WINDOW + 12'd20, {16'd3000, 16'd0});
    reg_write(REG_SRS_WINDOW, {16'd2000, 16'd0});
    expect_vectors(SRS, 0, 3);
    hold_egress_with_blocker();
    starts = eg_start_kinds.size();
    send_pusch(16'h0C00, 4, 300);
    uf_allowed = 3;
    while (uf_done < 3) begin
      core_edge();
    end
    send_pusch(16'h0C01, 5, 300);
    wait_pusch_sent();
    core_wait(SRS_SETTLE + PUSCH_SETTLE);
    mac_ready_mode = 2'd0;
    while (eg_start_kinds.size() < starts + 5) begin
      core_edge();
    end
    wait_packets_out(5000);
    order = "";
    for (int k = starts; k < starts + 5; k++) begin
      order = {order, " ", kind_name(eg_start_kinds[k])};
    end
    checks++;
    if (order != " PUSCH SRS SRS SRS PUSCH") begin
      fail({"egress order by slack:", order, ", expected PUSCH (1,000 ticks), three SRS (2,000), PUSCH (3,000)"});
    end

    // An SRS packet whose window closes while egress is held
    reg_write(REG_SRS_WINDOW, {16'd4, 16'd0});
    expect_vectors(SRS, 3, 3);
    allow_skip[SRS] = 1'b1;
    hold_egress_with_blocker();
    uf_allowed = 4;
    while (uf_done < 4) begin
      core_edge();
    end
    core_wait(SRS_SETTLE + 16 * 4 + 500);
    mac_ready_mode = 2'd0;
    wait_packets_out(2000, PUSCH);
    reg_write(REG_SRS_WINDOW, {16'd2000, 16'd0});
    uf_allowed = 6;
    while (uf_done < 6) begin
      core_edge();
    end
    wait_packets_out(5000);
    expect_equal("SRS packets skipped on eg_* after a window closed", skipped[SRS], 1);

    // Two 72-PRB sections fill the SRS queue, so the last two of a full band are dropped
    expect_vectors(SRS, 6, 5);
    hold_egress_with_blocker();
    uf_allowed = 7;
    while (uf_done < 7) begin
      core_edge();
    end
    core_wait(SRS_SETTLE);
    mac_ready_mode = 2'd0;
    wait_packets_out(2000, PUSCH);
    uf_allowed = 8;
    while (uf_done < 8) begin
      core_edge();
    end
    wait_packets_out(5000);
    expect_equal("SRS packets skipped on eg_* after the SRS queue filled", skipped[SRS], 3);

    // Queue six SRS packets behind held egress and release it after the fifth
    // opens and before the sixth does. The sixth must still wait for its open.
    reg_write(REG_SRS_WINDOW, {16'd4000, 16'd100});
    expect_vectors(SRS, 11, 6);
    hold_egress_with_blocker();
    uf_allowed = 14;
    while (uf_done < 14) begin
      core_edge();
    end
    core_wait(SRS_SETTLE + 200);
    mac_ready_mode = 2'd0;
    wait_packets_out(5000);
    expect_equal("SRS packets skipped on eg_* after six queued together", skipped[SRS], 3);
    checks++;
    if (kind_start_cycle[SRS] < uf_end_cycle[13] + 16 * 100 - 16) begin
      fail($sformatf("the sixth queued SRS packet, whose symbol ended at cycle %0d, started at %0d, before its open of 100 ticks",
                     uf_end_cycle[13], kind_start_cycle[SRS]));
    end

    // Three SRS packets wait together, the second with a window of 4 ticks that
    // closes behind the first. It must be discarded once it reaches the head, and
    // the other two leave whole to a MAC that takes about half of the beats.
    allow_skip[SRS] = 1'b0;
    expect_vectors(SRS, 17, 3);
    srs_before = received[SRS];
    hold_egress_with_blocker();
    for (int k = 0; k < 3; k++) begin
      reg_write(REG_SRS_WINDOW, (k == 1) ? {16'd4, 16'd0} : {16'd4000, 16'd0});
      uf_allowed = 15 + k;
      while (uf_done < 15 + k) begin
        core_edge();
      end
    end
    core_wait(SRS_SETTLE);
    drop_expected(SRS, 18);
    mac_ready_percent = 7'd50;
    mac_ready_mode = 2'd1;
    wait_packets_out(5000);
    expect_equal("SRS packets out after one closed behind another", received[SRS] - srs_before, 2);

    // A write outside the map, at an offset that matches the counter's own in
    // its low bits, is ignored and leaves the discards counted
    csr_write(12'h21C, 32'hFFFF_FFFF);
    reg_expect(REG_EG_DISCARD_SRS, 2, "EG_DISCARD_SRS after two discards and a write to 0x21C");

    // Fifteen PUSCH packets wait together, and four of them close while they
    // wait, the fifteenth at once
    reg_write(REG_PUSCH_WINDOW + 12'd36, {16'd20, 16'd0});
    reg_write(REG_PUSCH_WINDOW + 12'd40, {16'd2000, 16'd0});
    reg_write(REG_PUSCH_WINDOW + 12'd44, {16'd4, 16'd0});
    reg_write(REG_PUSCH_WINDOW + 12'd48, {16'd30, 16'd0});
    reg_write(REG_PUSCH_WINDOW + 12'd52, {16'd0, 16'd0});
    hold_egress_with_blocker();
    tag = pusch_tag_next;
    for (int k = 0; k < 15; k++) begin
      case (k)
        0: send_pusch(16'h0C00, 9, 24);
        2: send_pusch(16'h0C00, 11, 32);
        12: send_pusch(16'h0C00, 12, 24);
        14: send_pusch(16'h0C01, 13, 40);
        default: send_pusch(16'h0C00 + (k & 1), 10, 24 + 8 * (k % 3));
      endcase
    end
    wait_pusch_sent();
    core_wait(PUSCH_SETTLE + 16 * 30 + 200);
    foreach (closing[k]) begin
      drop_expected(PUSCH, tag + closing[k]);
    end
    pusch_before = received[PUSCH];
    mac_ready_mode = 2'd0;
    mac_ready_percent = 7'd100;
    wait_packets_out(5000);
    expect_equal("PUSCH packets out, the blocker and the eleven of fifteen still open", received[PUSCH] - pusch_before, 12);

    // PUSCH takes its window at the second beat and SRS at the first PRB.
    // Behind held egress, begin a packet of each with a window that closes
    // at once and finish it with one that stays open. Both must be discarded,
    // since a window taken earlier or at the last write would send them. The
    // PUSCH packet waits behind the blocker in its own queue, so it is
    // discarded only once the blocker has left.
    hold_egress_with_blocker();
    tag = pusch_tag_next;
    send_pusch(16'h0C01, 6, 18 + 28 * 6, 40);
    waiting_for = "the first beat of the PUSCH packet";
    while (!(pusch_active && pusch_current.tag == tag && pusch_beat >= 1)) begin
      core_edge();
    end
    reg_write(REG_PUSCH_WINDOW + 12'd24, {16'd4, 16'd0});
    checks++;
    if (pusch_beat >= 2) begin
      fail("the closing PUSCH window was written after the packet's second beat");
    end
    waiting_for = "the third beat of the PUSCH packet";
    while (pusch_beat < 3) begin
      core_edge();
    end
    reg_write(REG_PUSCH_WINDOW + 12'd24, {16'h7FFF, 16'd0});
    checks++;
    if (!pusch_active || pusch_beat >= pusch_current.beats - 1) begin
      fail("the open PUSCH window was written after the packet's last beat");
    end
    wait_pusch_sent();
    drop_expected(PUSCH, tag);

    // The SRS packet is 40 PRBs from PRB 100 of symbol 3 in the case's last slot
    last_symbol = setup_symbols[setup_symbols.size() - 1];
    slot_number = slot_index(int'(last_symbol[59:52]), int'(last_symbol[51:48]), int'(last_symbol[47]));
    send_descriptor(descriptor(1'b1, slot_number, 3, 12'h530, 0, 100, 40, 12'hFFF));
    reg_write(REG_SRS_WINDOW, {16'h7FFF, 16'd0});
    setup_symbols.push_back(symbol_word(slot_number, 3, 0, 430));
    uf_allowed = setup_symbols.size();
    waiting_for = "RE 600 of the SRS symbol";
    while (!(uf_active && uf_re >= 600)) begin
      core_edge();
    end
    reg_write(REG_SRS_WINDOW, {16'd4, 16'd0});
    checks++;
    if (uf_re >= 12 * 100) begin
      fail("the closing SRS window was written after the packet's first PRB");
    end
    waiting_for = "RE 1,400 of the SRS symbol";
    while (uf_re < 1400) begin
      core_edge();
    end
    reg_write(REG_SRS_WINDOW, {16'h7FFF, 16'd0});
    checks++;
    if (uf_re >= 12 * 140) begin
      fail("the open SRS window was written after the packet's last PRB");
    end
    while (uf_done < setup_symbols.size()) begin
      core_edge();
    end
    core_wait(SRS_SETTLE + 16 * 4 + 100);
    reg_expect(REG_EG_DISCARD_SRS, 3, "EG_DISCARD_SRS after a packet begun with a window that closes at once");
    mac_ready_mode = 2'd0;
    wait_packets_out(2000);
    core_wait(16);
    reg_expect(REG_EG_DISCARD_PUSCH, discard_count + 5,
               "EG_DISCARD_PUSCH after a packet begun with a window that closes at once");

    want = counters_zero(packets_counted);
    want[2] = 2;
    want[7] = 3;
    want[8] = discard_count + 5;
    expect_counters(want);
  endtask

  //--------------------------------------------------------------------------
  // Egress order while a PUSCH packet completes near the end of the one in flight
  //--------------------------------------------------------------------------

  // Play the case's next SRS symbol and wait until its packet is complete
  task automatic play_order_symbol(inout int played);
    if (played == setup_symbols.size()) begin
      fail($sformatf("the case's %0d SRS symbols ran out", played));
      return;
    end
    expect_vectors(SRS, played, 1);
    played++;
    uf_allowed = played;
    while (uf_done < played) begin
      core_edge();
    end
    core_wait(SRS_SETTLE);
  endtask

  // Hold the PUSCH packet that starts next on eg_*, a few beats in
  task automatic hold_next_pusch();
    while (!(eg_busy && eg_kind == PUSCH)) begin
      core_edge();
    end
    mac_ready_mode = 2'd2;
  endtask

  task automatic test_egress_order();
    localparam int SYMBOL = 6;
    localparam int BYTES = 18 + 28 * 18;
    localparam int FIRST_GAP = -60;
    localparam int LAST_GAP = 4;
    localparam int LATE_OPEN = 1600;
    longint late_known;
    int     played;
    int     starts;
    int     next_kind;
    int     gap;
    int     pusch_next;
    int     srs_next;
    int     pusch_latest;
    int     srs_earliest;
    longint release_cycle;
    longint push_cycle;
    longint in_flight_end;
    bit     released;
    bit     pushed;
    int     srs_delay;
    int     left;
    int     adjust;
    int     first_step;
    int     last_step;
    counters_t want;
    watchdog_limit = 400000;
    load_case("egress_order");
    power_on_reset();
    apply_case_registers();
    map_pusch_entries(2);
    send_case_descriptors();
    reg_write(REG_PUSCH_WINDOW + 12'(4 * SYMBOL), {16'd400, 16'd0});
    played = 0;
    pusch_next = 0;
    srs_next = 0;
    pusch_latest = FIRST_GAP - 1;
    srs_earliest = LAST_GAP + 1;

    // Sixteen SRS packets wait behind held egress. The sixth and the last have
    // windows of 4 ticks, which close while they wait. The tenth opens
    // LATE_OPEN ticks after it is complete, long after egress is released.
    hold_egress_with_blocker();
    for (int k = 0; k < 16; k++) begin
      if (k == 5 || k == 15) begin
        reg_write(REG_SRS_WINDOW, {16'd4, 16'd0});
      end else if (k == 9) begin
        reg_write(REG_SRS_WINDOW, {16'h7FFF, 16'(LATE_OPEN)});
      end else begin
        reg_write(REG_SRS_WINDOW, {16'h7FFF, 16'd0});
      end
      play_order_symbol(played);
    end

    // Let the last one's window close before it moves up
    core_wait(16 * 8);
    drop_expected(SRS, 5);
    drop_expected(SRS, 15);

    // The idle check follows each queue's packets by their starts, so count the
    // two that are discarded as started
    started[SRS] += 2;
    mac_ready_mode = 2'd0;

    // Check that the tenth, which moves up a place with every start ahead of
    // it, starts no earlier than its open. It is the ninth SRS packet to start.
    late_known = known_at[SRS][9];
    waiting_for = "the tenth of sixteen waiting SRS packets to start";
    while (starts_of_kind(SRS) < 9) begin
      core_edge();
    end
    $display("note %0d: the SRS packet with an open of %0d ticks starts %0d cycles after it is known complete",
             cycle, LATE_OPEN, cycle - late_known);
    checks++;
    if (cycle < late_known + 16 * LATE_OPEN - 128) begin
      fail($sformatf("an SRS packet with an open of %0d ticks, complete at cycle %0d, starts at cycle %0d",
                     LATE_OPEN, late_known, cycle));
    end
    wait_packets_out(5000);
    expect_equal("SRS packets out of sixteen that waited together", received[SRS], 14);
    reg_write(REG_SRS_WINDOW, {16'h7FFF, 16'd0});

    // Start a PUSCH packet and hold it in flight
    idle_check = 1'b1;
    mac_ready_mode = 2'd2;
    send_pusch(16'h0C00, SYMBOL, BYTES);
    hold_next_pusch();

    // Each step ends the next PUSCH packet on pu_* one cycle later relative to
    // the end of the one in flight, with an SRS packet of more slack waiting
    for (int offset = FIRST_GAP; offset <= LAST_GAP; offset++) begin
      if (expect_count(SRS) == 0) begin
        play_order_symbol(played);
      end

      // Release egress, and start the next packet so that it ends near the same time
      starts = eg_starts;
      release_cycle = cycle + 80;
      push_cycle = release_cycle + offset;
      released = 1'b0;
      pushed = 1'b0;
      while (!released || !pushed) begin
        core_edge();
        if (!pushed && cycle >= push_cycle) begin
          send_pusch(16'h0C00 + (offset & 1), SYMBOL, BYTES);
          pushed = 1'b1;
        end
        if (!released && cycle >= release_cycle) begin
          mac_ready_mode = 2'd0;
          released = 1'b1;
        end
      end
      while (eg_busy && eg_starts == starts) begin
        core_edge();
      end
      in_flight_end = eg_end_cycle;
      while (eg_starts == starts) begin
        core_edge();
      end
      next_kind = eg_start_kinds[starts];
      hold_next_pusch();
      wait_pusch_sent();

      // A packet still arriving must not go first, and one complete well before must
      gap = int'(pusch_last_cycle - in_flight_end);
      if (next_kind == PUSCH) begin
        pusch_next++;
        if (gap > pusch_latest) begin
          pusch_latest = gap;
        end
      end else begin
        srs_next++;
        if (gap < srs_earliest) begin
          srs_earliest = gap;
        end
      end
      checks++;
      if (gap >= 0 && next_kind != SRS) begin
        fail($sformatf("a PUSCH packet whose last beat came %0d cycles after eg_tlast went next, ahead of a waiting SRS packet",
                       gap));
      end else if (gap < -(PUSCH_SETTLE + 16) && next_kind != PUSCH) begin
        fail($sformatf("%s went next, though a PUSCH packet of less slack ended %0d cycles before eg_tlast",
                       kind_name(next_kind), -gap));
      end
    end
    mac_ready_mode = 2'd0;
    wait_packets_out(5000);
    idle_check = 1'b0;
    $display("egress order: PUSCH went next in %0d steps, its last beat at most %0d cycles from eg_tlast; SRS in %0d, from %0d cycles; %0d SRS symbols",
             pusch_next, pusch_latest, srs_next, srs_earliest, played);
    checks++;
    if (pusch_next == 0 || srs_next == 0) begin
      fail("the sweep did not reach both orders");
    end

    // An SRS packet that completes while the head of its queue starts must
    // still leave. The delay from a symbol's end to its packet's first beat on
    // free egress places each step.
    starts = eg_starts;
    expect_vectors(SRS, played, 1);
    played++;
    uf_allowed = played;
    while (eg_starts == starts) begin
      core_edge();
    end
    srs_delay = int'(eg_start_cycle - uf_end_cycle[(played - 1) % 64]);
    wait_packets_out(2000);

    // One SRS packet in flight and two waiting behind it
    mac_ready_mode = 2'd2;
    starts = eg_starts;
    play_order_symbol(played);
    while (eg_starts == starts) begin
      core_edge();
    end
    play_order_symbol(played);
    play_order_symbol(played);

    // Each step releases egress so that the next head starts near the end of the
    // packet now arriving, one cycle later than the step before
    adjust = 0;
    first_step = 1 << 30;
    last_step = -(1 << 30);
    for (int step = -14; step <= 4; step++) begin
      if (played == setup_symbols.size()) begin
        fail($sformatf("the case's %0d SRS symbols ran out in the SRS sweep", played));
        break;
      end
      starts = eg_starts;
      left = (expect_head(SRS).bytes + 7) / 8 - rx_count;
      expect_vectors(SRS, played, 1);
      played++;
      uf_allowed = played;
      while (!uf_active) begin
        core_edge();
      end
      release_cycle = uf_start_cycle[(played - 1) % 64] + SYMBOL_RES + srs_delay + step + adjust - left - 2;
      while (cycle < release_cycle) begin
        core_edge();
      end
      mac_ready_mode = 2'd0;
      while (eg_starts == starts) begin
        core_edge();
      end
      mac_ready_mode = 2'd2;
      while (uf_done < played) begin
        core_edge();
      end
      gap = int'(eg_start_cycle - uf_end_cycle[(played - 1) % 64]) - srs_delay;
      adjust += step - gap;
      if (gap < first_step) begin
        first_step = gap;
      end
      if (gap > last_step) begin
        last_step = gap;
      end
      core_wait(SRS_SETTLE);
    end
    mac_ready_mode = 2'd0;
    wait_packets_out(5000);
    $display("SRS sweep: heads started from %0d to %0d cycles after the delay of %0d from a symbol's end to its packet on free egress; %0d SRS symbols",
             first_step, last_step, srs_delay, played);
    want = counters_zero(packets_counted);
    want[7] = 2;
    expect_counters(want);
  endtask

  //--------------------------------------------------------------------------
  // Register map and flows
  //--------------------------------------------------------------------------

  task automatic test_flows();
    logic [31:0] value;
    logic [11:0] address;
    logic [11:0] unmapped [9];
    pusch_packet_t filler;
    int          rejects;
    int          slot_number;
    counters_t   want;
    watchdog_limit = 400000;
    power_on_reset();

    // Reset values and unmapped addresses, the flows of the first absent antenna among them
    unmapped = '{12'h014, 12'h01C, REG_PRACH_FLOW + 12'(4 * num_antennas), REG_SRS_FLOW + 12'(4 * num_antennas),
                 12'h0D8, 12'h0FC, 12'h134, 12'h800, 12'hFFC};
    reg_expect(REG_ID, {16'h5350, 8'd1, 8'(num_antennas)}, "ID");
    reg_expect(REG_NCO_FREQ, 0, "NCO_FREQ after reset");
    reg_expect(REG_PRACH_OFFSET, 0, "PRACH_OFFSET after reset");
    reg_expect(REG_PRACH_WINDOW, 32'h7FFF_0000, "PRACH_WINDOW after reset");
    reg_expect(REG_SRS_WINDOW, 32'h7FFF_0000, "SRS_WINDOW after reset");
    for (int a = 0; a < num_antennas; a++) begin
      reg_expect(REG_PRACH_FLOW + 12'(4 * a), 0, $sformatf("PRACH_FLOW[%0d] after reset", a));
      reg_expect(REG_SRS_FLOW + 12'(4 * a), 0, $sformatf("SRS_FLOW[%0d] after reset", a));
    end
    for (int i = 0; i < 16; i++) begin
      reg_expect(REG_PUSCH_MAP + 12'(4 * i), 0, $sformatf("PUSCH_MAP[%0d] after reset", i));
    end
    for (int k = 0; k < 14; k++) begin
      reg_expect(REG_PUSCH_WINDOW + 12'(4 * k), 32'h7FFF_0000, $sformatf("PUSCH_WINDOW[%0d] after reset", k));
    end
    expect_counters(counters_zero(0));
    foreach (unmapped[k]) begin
      address = unmapped[k];
      csr_write(address, 32'hFFFF_FFFF);
      reg_expect(address, 0, $sformatf("unmapped address %03h", address));
    end
    csr_write(REG_ID, 32'h0);
    reg_expect(REG_ID, {16'h5350, 8'd1, 8'(num_antennas)}, "ID after a write");

    // Byte strobes, field widths and read-back of every table word
    csr_write(REG_NCO_FREQ, 32'h1122_3344, 4'b0101);
    reg_expect(REG_NCO_FREQ, 32'h0022_0044, "NCO_FREQ after a write with strobes 0101");
    csr_write(REG_NCO_FREQ, 32'hAABB_CCDD, 4'b1010);
    reg_expect(REG_NCO_FREQ, 32'hAA22_CC44, "NCO_FREQ after a write with strobes 1010");
    csr_write(REG_PRACH_OFFSET, 32'hFFFF_FFFF);
    reg_expect(REG_PRACH_OFFSET, 32'h0000_07FF, "PRACH_OFFSET after writing all ones");
    csr_write(REG_PUSCH_MAP, 32'hFFFF_FFFF);
    reg_expect(REG_PUSCH_MAP, 32'h80FF_FFFF, "PUSCH_MAP[0] after writing all ones");
    csr_write(REG_SRS_FLOW, 32'hFFFF_FFFF);
    reg_expect(REG_SRS_FLOW, 32'h00FF_FFFF, "SRS_FLOW[0] after writing all ones");
    for (int k = 0; k < 14; k++) begin
      csr_write(REG_PUSCH_WINDOW + 12'(4 * k), mix32(k));
    end
    for (int k = 0; k < 14; k++) begin
      reg_expect(REG_PUSCH_WINDOW + 12'(4 * k), mix32(k), $sformatf("PUSCH_WINDOW[%0d]", k));
      reg_write(REG_PUSCH_WINDOW + 12'(4 * k), 32'h7FFF_0000);
    end

    // Every PUSCH_MAP entry, a repeated eAxC and an invalid entry
    load_case("r8_flows");
    apply_case_registers();
    map_pusch_entries(16);
    reg_write(REG_PUSCH_MAP + 12'd36, {1'b1, 7'b0, 8'h99, 16'h0C05});
    reg_write(REG_PUSCH_MAP + 12'd48, {1'b0, 7'b0, 8'h3C, 16'h0C0C});
    for (int i = 0; i < 16; i++) begin
      send_pusch(16'h0C00 + i, i % 14, 18 + 28 * (1 + i));
    end
    send_pusch(16'h0C00, 14, 100);
    send_pusch(16'h0C00, 63, 100);
    wait_packets_out(10000);
    reg_write(REG_PUSCH_MAP + 12'd20, {1'b0, 7'b0, 8'h35, 16'h0C05});
    send_pusch(16'h0C05, 6, 300);
    wait_packets_out(5000);

    // Entry 9 now holds entry 5's eAxC, so 0C09 is unmapped like 0C0C
    reg_expect(REG_PUSCH_UNMAPPED, 4, "PUSCH_UNMAPPED after two eAxCs without an entry and two symbols above 13");

    // SRS on every antenna, the last descriptor taken four cycles before its symbol starts
    send_case_descriptors();
    expect_vectors(SRS);
    uf_allowed = num_antennas;
    while (uf_done < num_antennas) begin
      core_edge();
    end
    core_wait(100);
    cp_queue.push_back(setup_timed[0]);
    while (cp_queue.size() > 0) begin
      core_edge();
    end
    checks++;
    if (cycle != cp_taken_cycle) begin
      fail("the bench lost the cycle of the timed descriptor");
    end
    core_edge();
    core_edge();
    uf_allowed = num_antennas + 1;
    core_edge();
    checks++;
    if (!(uf_valid && uf_sym_start && cycle == cp_taken_cycle + 3)) begin
      fail("the bench did not start the symbol four cycles after the descriptor");
    end
    while (uf_done < num_antennas + 1) begin
      core_edge();
    end
    wait_packets_out(5000);

    // A symbol that no descriptor names sends nothing
    uf_allowed = num_antennas + 2;
    while (uf_done < num_antennas + 2) begin
      core_edge();
    end
    core_wait(SRS_SETTLE);
    expect_equal("SRS packets out after a symbol that no descriptor names", received[SRS], num_antennas + 1);

    // Descriptors out of range, repeated, and beyond a full table
    slot_number = 900;
    rejects = 0;
    send_descriptor(descriptor(1'b1, slot_number, 14, 1, 0, 0, 1, 12'hFFF));
    send_descriptor(descriptor(1'b1, slot_number, 1, 2, num_antennas, 0, 1, 12'hFFF));
    send_descriptor(descriptor(1'b1, slot_number, 1, 3, 0, 0, 0, 12'hFFF));
    send_descriptor(descriptor(1'b1, slot_number, 1, 4, 0, 200, 74, 12'hFFF));
    send_descriptor(descriptor(1'b1, slot_number, 1, 5, 0, 273, 1, 12'hFFF));
    send_descriptor(descriptor(1'b1, slot_number, 1, 6, 0, 0, 1, 12'h000));
    send_descriptor(descriptor(1'b1, slot_number, 1, 7, 0, 0, 1, 12'hFFF) | 64'd1);
    send_descriptor(descriptor(1'b0, slot_number, 14, 8, 0, 0, 0, 0));
    rejects += 8;
    send_descriptor(descriptor(1'b0, slot_number, 0, 9, 0, 0, 0, 0));
    send_descriptor(descriptor(1'b0, slot_number, 2, 10, 0, 0, 0, 0));
    send_descriptor(descriptor(1'b1, slot_number, 0, 11, 0, 0, 1, 12'hFFF));
    send_descriptor(descriptor(1'b1, slot_number, 0, 12, 0, 100, 1, 12'h00F));
    send_descriptor(descriptor(1'b1, slot_number, 1, 13, num_antennas - 1, 272, 1, 12'h001));
    send_descriptor(descriptor(1'b1, slot_number, 0, 14, 1, 0, 273, 12'hFFF));
    rejects += 2;
    core_wait(20);
    reg_expect(REG_DESC_REJECT, rejects, "DESC_REJECT after out-of-range and repeated descriptors");

    // Fill the table with every PRB count from 1 to 124, each range ending at PRB 272
    for (int k = 0; k < 124; k++) begin
      send_descriptor(descriptor(1'b1, slot_number + 1 + k / (14 * num_antennas), k % 14, 15,
                                 (k / 14) % num_antennas, 272 - k, k + 1, 12'hFFF));
    end
    core_wait(20);
    reg_expect(REG_DESC_REJECT, rejects, "DESC_REJECT after 124 descriptors of 1 to 124 PRBs");
    send_descriptor(descriptor(1'b1, slot_number + 10, 0, 16, 0, 0, 1, 12'hFFF));
    rejects += 1;
    core_wait(20);
    reg_expect(REG_DESC_REJECT, rejects, "DESC_REJECT after 128 descriptors and one more");

    // A counter holds at 16'hFFFF and a write clears it. One-beat packets
    // carry no symbol, so each is unmapped and takes a single cycle.
    filler = pusch_build(16'h0D00, 0, 8);
    for (int k = 0; k < 65540; k++) begin
      pusch_queue.push_back(filler);
    end
    wait_pusch_sent();
    core_wait(50);
    reg_expect(REG_PUSCH_UNMAPPED, 32'hFFFF, "PUSCH_UNMAPPED after 65,544 unmapped packets");
    reg_write(REG_PUSCH_UNMAPPED, 32'h0);
    reg_expect(REG_PUSCH_UNMAPPED, 0, "PUSCH_UNMAPPED after a write");
    want = counters_zero(packets_counted);
    want[0] = rejects;
    expect_counters(want);
  endtask

  //--------------------------------------------------------------------------
  // Resets alone and together, at their minimum lengths, in mid-traffic
  //--------------------------------------------------------------------------

  // Wait for a core edge on which reg_clk rises (phase 0) or falls (phase 1)
  task automatic align_phase(int phase);
    do begin
      @(posedge core_clk);
    end while (reg_clk != (phase == 0));
  endtask

  // Stop PUSCH traffic and let the last packet pass the map lookup
  task automatic pause_pusch();
    pusch_busy = 1'b0;
    wait_pusch_sent();
    core_wait(PUSCH_SETTLE);
  endtask

  // The first access after a core reset: a descriptor and a PUSCH packet,
  // both offered from the first cycle after the release
  task automatic check_core_release(longint release_edge, string when);
    while (cycle < release_edge + 40) begin
      @(posedge core_clk);
    end
    checks += 2;
    if (cp_first_taken < release_edge || cp_first_taken > release_edge + 8) begin
      fail($sformatf("descriptor offered through the %s taken at cycle %0d, release at %0d", when, cp_first_taken,
                     release_edge));
    end
    if (pu_first_start < release_edge || pu_first_start > release_edge + 8) begin
      fail($sformatf("first PUSCH beat after the %s taken at cycle %0d, release at %0d", when, pu_first_start,
                     release_edge));
    end
  endtask

  task automatic reset_core_event(int phase, int length, bit read_inside);
    logic [31:0] value;
    longint      release_edge;
    engine_inject = 1'b1;
    @(posedge core_clk);
    engine_inject = 1'b0;
    core_wait(50 + $urandom_range(20));
    align_phase(phase);
    core_rst_n <= 1'b0;
    core_wait(CORE_RESET_ENTRY + 1);
    cp_first_taken = 0;
    pu_first_start = 0;
    cp_queue.push_back(descriptor(1'b1, 0, 15, 0, 0, 0, 1, 12'hFFF));
    send_pusch(16'h0C01, 3, 120);
    if (read_inside) begin
      reg_read(REG_STATUS, value);
      expect_equal("STATUS bit 0 in core reset", value[0], 1);
      reg_read(REG_PUSCH_DROP, value);
      expect_equal("a counter in core reset", value, 0);
      reg_read(REG_NCO_FREQ, value);
      expect_equal("NCO_FREQ in core reset", value, 32'h0BAD_F00D);
    end
    while (core_low_edges < length) begin
      @(posedge core_clk);
    end
    core_rst_n <= 1'b1;
    release_edge = cycle + 1;
    check_core_release(release_edge, $sformatf("core reset of %0d cycles", length));
    core_wait(200);
    reg_expect(REG_DESC_REJECT, 1, "DESC_REJECT after a bad descriptor offered through a core reset");
  endtask

  // Reset the register port with a transfer at a given stage
  task automatic reset_reg_event(int stage, int phase);
    logic [31:0] value;
    longint      release_cycle;
    bit          taken;
    pause_pusch();
    fork
      case (stage)
        0: csr_write(REG_PUSCH_WINDOW, 32'h0100_0000, 4'hF, 1);
        1: csr_write(REG_PUSCH_WINDOW, 32'h0100_0000, 4'hF, 2);
        2: csr_write(REG_PUSCH_WINDOW, 32'h0100_0000, 4'hF, 0);
        3: csr_read(REG_ID, value);
        default: ;
      endcase
    join_none
    do begin
      reg_sample();
      taken = (stage == 0 && csr_awvalid && csr_awready) || (stage == 1 && csr_wvalid && csr_wready)
              || (stage == 2 && csr_wvalid && csr_wready) || (stage == 3 && csr_arvalid && csr_arready)
              || stage > 3;
      @(posedge reg_clk);
    end while (!taken);
    if (phase == 1) begin
      @(posedge core_clk);
    end
    reg_rst_n <= 1'b0;
    shadow_defaults();
    core_wait(16);
    reg_rst_n <= 1'b1;
    release_cycle = cycle;
    csr_write(REG_NCO_FREQ, 32'h0BAD_F00D);
    checks++;
    if (!csr_ok || csr_address_cycle > release_cycle + 10) begin
      fail($sformatf("first write after a register port reset (stage %0d, phase %0d) taken at cycle %0d, release at %0d",
                     stage, phase, csr_address_cycle, release_cycle));
    end
    reg_expect(REG_NCO_FREQ, 32'h0BAD_F00D, "NCO_FREQ written first after a register port reset");
    reg_expect(REG_PUSCH_WINDOW, 32'h7FFF_0000, "PUSCH_WINDOW[0] after a register port reset");
    reg_expect(REG_PUSCH_MAP, 0, "PUSCH_MAP[0] after a register port reset");
    map_pusch_entries(4);
    pusch_busy = 1'b1;
  endtask

  task automatic reset_trst_event();
    logic unused;
    tap_instruction(IR_IDCODE);
    tap_cycle(1'b1, 1'b0, unused);
    tap_cycle(1'b0, 1'b0, unused);
    tap_cycle(1'b0, 1'b0, unused);
    repeat (10) tap_cycle(1'b0, 1'b1, unused);
    #($urandom_range(19) * 1.0);
    trst_n = 1'b0;
    tms = 1'b1;
    #(20.0);
    trst_n = 1'b1;
    tap_cycle(1'b0, 1'b0, unused);
    tap_expect_idcode("first after trst_n in mid-shift");
  endtask

  // Every reset at once, each at its minimum length, released apart
  task automatic reset_all_event(int phase, int core_extra, int reg_extra, bit with_trst);
    logic [31:0] value;
    longint      core_release;
    pause_pusch();
    align_phase(phase);
    core_rst_n <= 1'b0;
    reg_rst_n <= 1'b0;
    if (with_trst) begin
      trst_n <= 1'b0;
    end
    shadow_defaults();
    core_release = 0;
    for (int k = 1; k <= 24; k++) begin
      @(posedge core_clk);
      if (k == 16 + core_extra) begin
        core_rst_n <= 1'b1;
        core_release = cycle + 1;
      end
      if (k == 16 + reg_extra) begin
        reg_rst_n <= 1'b1;
      end
      if (with_trst && k == 23) begin
        trst_n <= 1'b1;
      end
      if (k == CORE_RESET_ENTRY + 2) begin
        cp_first_taken = 0;
        pu_first_start = 0;
        cp_queue.push_back(descriptor(1'b1, 0, 15, 0, 0, 0, 1, 12'hFFF));
        send_pusch(16'h0C00, 2, 64);
      end
    end
    check_core_release(core_release, "resets together");
    csr_write(REG_NCO_FREQ, 32'h0BAD_F00D);
    if (with_trst) begin
      tap_idle(1);
      tap_expect_idcode("after every reset together");
    end
    reg_expect(REG_NCO_FREQ, 32'h0BAD_F00D, "NCO_FREQ written first after the resets together");
    reg_expect(REG_PUSCH_UNMAPPED, 1, "PUSCH_UNMAPPED after a packet sent before the map was written again");
    reg_expect(REG_DESC_REJECT, 1, "DESC_REJECT after a bad descriptor offered through the resets");
    map_pusch_entries(4);
    pusch_busy = 1'b1;
  endtask

  // Reset the core alone with a PUSCH packet half taken on pu_* and another
  // half sent on eg_*. The PUSCH source and the MAC are reset with it, so
  // neither packet may leave, in part or whole. The next packets wait in the
  // source, which offers the first from the first cycle after the release.
  task automatic reset_core_mid_packets();
    int earlier;
    int aborted;
    pause_pusch();
    mac_ready_mode = 2'd0;
    wait_packets_out(10000);

    // Hold a packet of 129 beats on eg_* after its 64th
    send_pusch(16'h0C00, 2, 18 + 28 * 36);
    while (!(eg_busy && rx_count >= 64)) begin
      core_edge();
    end
    mac_ready_mode = 2'd2;

    // Reset once 128 beats of a packet of 255 are taken on pu_*
    send_pusch(16'h0C01, 5, 18 + 28 * 72);
    while (!(pu_open && pusch_beat >= 128)) begin
      core_edge();
    end
    $display("note %0d: core reset alone with beat %0d of a PUSCH packet taken and beat %0d of a packet sent on eg_*",
             cycle, pusch_beat, rx_count);
    checks++;
    if (!eg_busy || rx_count < 64) begin
      fail("the packet meant to be in mid-packet on eg_* was not");
    end
    aborted = pusch_aborted;
    @(posedge core_clk);
    core_rst_n <= 1'b0;
    core_wait(8);
    earlier = received[PUSCH];
    for (int k = 0; k < 4; k++) begin
      send_pusch(16'h0C00 + k, 3 + k, 18 + 28 * (5 + 9 * k));
    end
    core_wait(8);
    core_rst_n <= 1'b1;
    mac_ready_mode = 2'd1;
    expect_equal("PUSCH packets cut on pu_* by the core reset", pusch_aborted - aborted, 1);

    // Only the new packets may leave, whole and byte-exact
    wait_packets_out(10000);
    expect_equal("PUSCH packets out after the core reset in mid-packet", received[PUSCH] - earlier, 4);
    expect_equal("packets on eg_* since the core reset", packets_counted, 4);
    reg_expect(REG_PACKETS_SENT, 4, "PACKETS_SENT after the core reset in mid-packet");
    pusch_busy = 1'b1;
  endtask

  task automatic pulse_test_clk(int count);
    repeat (count) begin
      #2.5;
      test_clk = 1'b1;
      #2.5;
      test_clk = 1'b0;
    end
  endtask

  // In scan capture mode test_clk drives the core, so a core reset released
  // there opens pu_tready on test_clk edges alone. The mode changes only with
  // the core in reset. The port checks count core_clk edges, and are off
  // meanwhile.
  task automatic reset_in_capture_mode();
    pause_pusch();
    wait_packets_out(10000);
    @(posedge core_clk);
    core_rst_n <= 1'b0;
    core_wait(16);
    reset_checks = 1'b0;
    test_mode = 1'b1;
    pulse_test_clk(16);
    @(posedge core_clk);
    core_rst_n <= 1'b1;
    core_wait(1);
    pulse_test_clk(12);
    expect_equal("pu_tready 12 test_clk cycles after a core reset released in scan capture mode", pu_tready, 1);
    @(posedge core_clk);
    core_rst_n <= 1'b0;
    core_wait(1);
    pulse_test_clk(12);
    expect_equal("pu_tready 12 test_clk cycles into a core reset in scan capture mode", pu_tready, 0);
    test_mode = 1'b0;
    core_wait(16);
    reset_checks = 1'b1;
    core_rst_n <= 1'b1;
    core_wait(16);
    pusch_round_trip("after a core reset in scan capture mode");
  endtask

  task automatic test_resets();
    int events [$];
    watchdog_limit = 300000;
    power_on_reset();
    map_pusch_entries(4);
    reg_write(REG_NCO_FREQ, 32'h0BAD_F00D);
    mac_ready_mode = 2'd1;
    mac_ready_percent = 7'd80;
    td_tone_base = 16'h1234;
    td_first_slot = 100;
    td_run = 1'b1;
    pusch_busy_entries = 4;
    pusch_busy_prbs = 20;
    pusch_busy_limit = 2000;
    pusch_busy_gap = 0;

    // Few packets at a time: the workload covers a queue holding many
    pusch_busy_packets = 6;
    pusch_busy = 1'b1;

    // A random start, then every event once in a random order
    core_wait($urandom_range(3000, 500));
    for (int k = 0; k < 16; k++) begin
      events.push_back(k);
    end
    events.shuffle();
    foreach (events[k]) begin
      pusch_busy_gap = $urandom_range(2);
      $display("note %0d: reset event %0d", cycle, events[k]);
      case (events[k])
        0: reset_core_event(0, 16, 1'b0);
        1: reset_core_event(1, 16, 1'b0);
        2: reset_core_event(0, 17, 1'b0);
        3: reset_core_event(1, 17, 1'b0);
        4: reset_core_event($urandom_range(1), 40, 1'b1);
        5: reset_reg_event(0, 0);
        6: reset_reg_event(1, 1);
        7: reset_reg_event(2, 0);
        8: reset_reg_event(3, 1);
        9: reset_reg_event(4, $urandom_range(1));
        10: reset_trst_event();
        11: reset_all_event(0, 0, 0, 1'b0);
        12: reset_all_event(1, 0, 0, 1'b0);
        13: reset_all_event($urandom_range(1), $urandom_range(3), $urandom_range(3), 1'b1);
        14: reset_all_event($urandom_range(1), 3, 0, 1'b1);
        15: reset_all_event($urandom_range(1), 0, 3, 1'b1);
        default: ;
      endcase
      core_wait($urandom_range(1500, 300));
    end
    reset_core_mid_packets();
    reset_in_capture_mode();
    pusch_busy = 1'b0;
    wait_packets_out(10000);
    expect_equal("reset checks that failed", reset_errors, 0);
    $display("packets: %0d PUSCH through %0d resets", received[PUSCH], events.size());
  endtask

  //--------------------------------------------------------------------------
  // Packets built by the bench
  //--------------------------------------------------------------------------

  typedef logic [7:0] bytes_t [$];

  function automatic bytes_t section_header(int eaxc, int sequence_id, int filter_index, int slot_number, int symbol,
                                            int section, int start_prb, int num_prb);
    bytes_t      header;
    int          payload;
    logic [15:0] time_field;
    logic [31:0] section_field;
    payload = 14 + 28 * num_prb;
    time_field = {4'((slot_number % 20) / 2), 6'(slot_number % 2), 6'(symbol)};
    section_field = {12'(section), 2'b00, 10'(start_prb), 8'(num_prb)};
    header.push_back(8'h10);
    header.push_back(8'h00);
    header.push_back(8'(payload >> 8));
    header.push_back(8'(payload));
    header.push_back(8'(eaxc >> 8));
    header.push_back(8'(eaxc));
    header.push_back(8'(sequence_id));
    header.push_back(8'h80);
    header.push_back(8'(8'h10 | filter_index));
    header.push_back(8'(slot_number / 20));
    header.push_back(time_field[15:8]);
    header.push_back(time_field[7:0]);
    for (int k = 3; k >= 0; k--) begin
      header.push_back(section_field[8 * k +: 8]);
    end
    header.push_back(8'h91);
    header.push_back(8'h00);
    return header;
  endfunction

  // Compress one PRB given as I0, Q0 to I11, Q11
  function automatic bytes_t compress_prb(int values [24]);
    bytes_t       result;
    logic [215:0] bits;
    int           exponent;
    bit           fits;
    exponent = 10;
    for (int e = 0; e <= 10; e++) begin
      fits = 1'b1;
      for (int k = 0; k < 24; k++) begin
        if ((values[k] >>> e) < -256 || (values[k] >>> e) > 255) begin
          fits = 1'b0;
        end
      end
      if (fits) begin
        exponent = e;
        break;
      end
    end
    bits = '0;
    for (int k = 0; k < 24; k++) begin
      bits[215 - 9 * k -: 9] = 9'(values[k] >>> exponent);
    end
    result.push_back(8'(exponent));
    for (int j = 0; j < 27; j++) begin
      result.push_back(bits[215 - 8 * j -: 8]);
    end
    return result;
  endfunction

  // Place a built packet beside the PUSCH packets and expect it on eg_*
  function automatic void expect_built(int kind, int flow, bytes_t packet);
    expect_t     entry;
    logic [63:0] word;
    int          beats;
    beats = (packet.size() + 7) / 8;
    for (int b = 0; b < beats; b++) begin
      word = '0;
      for (int j = 0; j < 8; j++) begin
        if (8 * b + j < packet.size()) begin
          word[8 * j +: 8] = packet[8 * b + j];
        end
      end
      pusch_store[(pusch_store_next + b) % STORE_BEATS] = word;
    end
    entry.kind = kind;
    entry.from_store = 1;
    entry.offset = pusch_store_next;
    entry.bytes = packet.size();
    entry.flow = flow;
    entry.tag = pusch_tag_next;
    pusch_tag_next++;
    pusch_store_next = (pusch_store_next + beats) % STORE_BEATS;
    expect_list.push_back(entry);
  endfunction

  // A PRACH packet of zero bins, from an occasion of zero samples
  function automatic void expect_zero_prach(int antenna, int sequence_id, int slot_number, int section);
    bytes_t packet;
    packet = section_header(int'(shadow_prach_flow[antenna][15:0]), sequence_id, 1, slot_number, 0, section, 0, 70);
    repeat (70 * 28) begin
      packet.push_back(8'h00);
    end
    expect_built(PRACH, int'(shadow_prach_flow[antenna][23:16]), packet);
  endfunction

  // An SRS packet of whole PRBs of one uplink FFT symbol, every RE kept
  function automatic void expect_srs(int antenna, int slot_number, int symbol, int section, int start_prb,
                                     int num_prb, int seed_value);
    bytes_t      packet;
    bytes_t      prb_bytes;
    int          values [24];
    logic [31:0] value;
    packet = section_header(int'(shadow_srs_flow[antenna][15:0]), 0, 0, slot_number, symbol, section, start_prb,
                            num_prb);
    for (int prb = start_prb; prb < start_prb + num_prb; prb++) begin
      for (int k = 0; k < 12; k++) begin
        value = uf_value(seed_value, 12 * prb + k);
        values[2 * k] = int'($signed(value[15:0]));
        values[2 * k + 1] = int'($signed(value[31:16]));
      end
      prb_bytes = compress_prb(values);
      foreach (prb_bytes[j]) begin
        packet.push_back(prb_bytes[j]);
      end
    end
    expect_built(SRS, int'(shadow_srs_flow[antenna][23:16]), packet);
  endfunction

  task automatic set_flows();
    for (int a = 0; a < num_antennas; a++) begin
      reg_write(REG_PRACH_FLOW + 12'(4 * a), {8'h00, 8'(8'h10 + a), 16'(16'h0A00 + a)});
      reg_write(REG_SRS_FLOW + 12'(4 * a), {8'h00, 8'(8'h20 + a), 16'(16'h0B00 + a)});
    end
  endtask

  //--------------------------------------------------------------------------
  // Descriptor expiry before the first slot
  //--------------------------------------------------------------------------

  // Take an SRS descriptor 400 cycles after the core opens and play its
  // symbol at 800. No slot has arrived meanwhile, so it must not expire.
  task automatic srs_after_release(longint release_edge, string when);
    localparam int SLOT = 164 * 20 + 5 * 2 + 1;
    localparam int SEED = 1645;
    logic [31:0] value;
    int          earlier;
    earlier = received[SRS];
    wait_until_cycle(release_edge + 398);
    send_descriptor(descriptor(1'b1, SLOT, 0, 12'h164, 0, 0, 2, 12'hFFF));
    $display("note %0d: SRS descriptor of frame 164, subframe 5, slot 1 taken %0d cycles after the %s", cycle,
             cp_taken_cycle - release_edge, when);
    wait_until_cycle(release_edge + 700);
    reg_read(REG_DESC_EXPIRED, value);
    checks++;
    if (value != 0) begin
      fail($sformatf("DESC_EXPIRED reads %0d before any slot has arrived on td_* or uf_* since the %s; no descriptor may expire until one has",
                     value, when));
    end

    // Play the symbol
    expect_srs(0, SLOT, 0, 12'h164, 0, 2, SEED);
    wait_until_cycle(release_edge + 799);
    setup_symbols.push_back(symbol_word(SLOT, 0, 0, SEED));
    uf_allowed = setup_symbols.size();
    waiting_for = "the SRS symbol of frame 164, subframe 5, slot 1";
    wait (uf_done >= setup_symbols.size());
    $display("note %0d: symbol 0 of frame 164, subframe 5, slot 1 started on uf_* %0d cycles after the %s", cycle,
             uf_start_cycle[(uf_done - 1) % 64] - release_edge, when);
    wait_packets_out(2000, SRS);
    checks++;
    if (received[SRS] == earlier) begin
      fail($sformatf("no SRS packet for the descriptor taken before the first slot after the %s; it must wait for its symbol",
                     when));
    end
    reg_expect(REG_DESC_EXPIRED, 0, {"DESC_EXPIRED after the SRS descriptor taken before the first slot after the ", when});
  endtask

  // Release a core reset of 16 cycles and return the first cycle out of it
  task automatic core_reset_release(output longint release_edge);
    pulse_core_reset(16);
    release_edge = cycle + 1;
  endtask

  task automatic test_desc_expiry_reset();
    localparam int PRACH_SLOT = 180 * 20 + 3 * 2 + 1;
    localparam int PAST_SLOT = 5117;
    longint release_edge;
    longint start_cycle;
    logic [31:0] value;
    status_t status;
    counters_t want;
    watchdog_limit = cycle + 250000;
    power_on_reset();
    set_flows();

    // An SRS descriptor after a core reset
    core_reset_release(release_edge);
    srs_after_release(release_edge, "core reset");

    // A PRACH descriptor 300 cycles before its slot starts on td_*. Only
    // antenna 0 sends the whole occasion, so only its frame is read.
    core_reset_release(release_edge);
    core_wait(100);
    send_descriptor(descriptor(1'b0, PRACH_SLOT, 0, 12'h180, 0, 0, 0, 0));
    expect_zero_prach(0, 0, PRACH_SLOT, 12'h180);
    fe_tx_frames_expected = 1;
    for (int k = 0; k < FRAME; k++) begin
      vector_fe_tx[k] = '0;
    end
    td_zero = 1'b1;
    td_first_slot = PRACH_SLOT;
    td_pre_samples = 0;
    td_restart();
    for (int a = 1; a < num_antennas; a++) begin
      td_share[a] = 2 * 64;
    end
    start_cycle = cp_taken_cycle + 300;
    wait_until_cycle(start_cycle - 2);
    core_edge();
    td_run = 1'b1;
    waiting_for = "the PRACH descriptor's frame on fe_tx";
    wait (fe_tx_frames_started >= 1 || td_count[0] >= (198 + 1536 + 16) * 64);
    $display("note %0d: slot of frame 180, subframe 3, slot 1 began on td_* at cycle %0d, %0d fe_tx frames", cycle,
             start_cycle, fe_tx_frames_started);
    td_run = 1'b0;
    checks++;
    if (fe_tx_frames_started == 0) begin
      fail("no fe_tx frame for the PRACH descriptor taken 300 cycles before its slot, the first after a core reset");
    end
    wait_packets_out(6000, PRACH);
    expect_equal("fe_tx frames of the PRACH occasion, antenna 0 alone having sent it", fe_tx_frames_started, 1);
    reg_expect(REG_DESC_EXPIRED, 0, "DESC_EXPIRED after the PRACH descriptor taken before the first slot after a core reset");

    // Slots of frame 164 on both ports, then BIST. A slot kept across BIST
    // would expire the descriptor of an earlier slot of that frame.
    td_first_slot = 164 * 20 + 8 * 2;
    td_restart();
    td_run = 1'b1;
    setup_symbols.push_back(symbol_word(164 * 20 + 8 * 2, 3, 1, 7));
    uf_allowed = setup_symbols.size();
    waiting_for = "a symbol of frame 164, subframe 8 on uf_*";
    wait (uf_done >= setup_symbols.size());
    td_run = 1'b0;
    run_bist("after slots of frame 164", status);
    release_bist();
    srs_after_release(cycle - 64, "release from BIST");

    // Frame 0, subframe 0, slot 0 on td_* is a slot like any other
    core_reset_release(release_edge);
    core_wait(100);
    send_descriptor(descriptor(1'b0, PAST_SLOT, 0, 12'h511, 0, 0, 0, 0));
    core_wait(400);
    reg_expect(REG_DESC_EXPIRED, 0, "DESC_EXPIRED after a core reset, with no slot since on td_* or uf_*");
    td_first_slot = 0;
    td_restart();
    td_run = 1'b1;
    core_wait(400);
    td_run = 1'b0;
    core_wait(400);
    reg_read(REG_DESC_EXPIRED, value);
    checks++;
    if (value != 1) begin
      fail($sformatf("DESC_EXPIRED reads %0d after frame 0, subframe 0, slot 0 arrived on td_*, three slots after a descriptor's own; expected 1",
                     value));
    end

    // The same slot on uf_*
    core_reset_release(release_edge);
    core_wait(100);
    send_descriptor(descriptor(1'b1, PAST_SLOT, 4, 12'h512, 0, 0, 1, 12'hFFF));
    core_wait(400);
    reg_expect(REG_DESC_EXPIRED, 0, "DESC_EXPIRED after another core reset, with no slot since on td_* or uf_*");
    setup_symbols.push_back(symbol_word(0, 2, 1, 11));
    uf_allowed = setup_symbols.size();
    waiting_for = "a symbol of frame 0, subframe 0, slot 0 on uf_*";
    wait (uf_done >= setup_symbols.size());
    core_wait(400);
    want = counters_zero(packets_counted);
    want[1] = 1;
    expect_counters(want);
  endtask

  //--------------------------------------------------------------------------
  // Slot marks that meet the creation of an occasion
  //--------------------------------------------------------------------------

  localparam int RACE_OFFSET = 312;
  localparam int RACE_SAMPLES = (RACE_OFFSET + 198 + 1536) * 64;

  bit     race_watch = 1'b0;
  int     race_frames = 0;
  int     race_sample = 0;

  // Samples of its antenna that a frame of the run needs written
  function automatic int race_needed(int frame);
    return td_delay[frame % num_antennas] + (frame / num_antennas) * 2 * SLOT_SAMPLES + RACE_SAMPLES;
  endfunction

  always @(posedge core_clk) begin
    int antenna;
    if (race_watch && core_rst_n) begin
      if (fe_tx_valid && fe_tx_ready) begin
        if (race_sample == 0) begin
          antenna = race_frames % num_antennas;
          checks++;
          if (td_count[antenna] < race_needed(race_frames)) begin
            fail($sformatf("fe_tx frame %0d, antenna %0d, starts with %0d of its antenna's samples sent on td_*; it may be read only once all %0d are written",
                           race_frames, antenna, td_count[antenna], race_needed(race_frames)));
          end
        end
        race_sample++;
        if (fe_tx_last) begin
          race_frames++;
          race_sample = 0;
        end
      end

    end
  end

  task automatic test_ring_mark_race();
    localparam int SLOT = 40;
    localparam int SECTION = 12'h3A0;
    longint written_cycle;
    bit     written;
    watchdog_limit = cycle + 300000;
    power_on_reset();
    set_flows();
    reg_write(REG_PRACH_OFFSET, RACE_OFFSET);
    send_descriptor(descriptor(1'b0, SLOT, 0, SECTION, 0, 0, 0, 0));
    expect_zero_prach(0, 0, SLOT, SECTION);
    expect_zero_prach(1, 0, SLOT, SECTION);
    fe_tx_frames_expected = 2;
    for (int k = 0; k < fe_tx_frames_expected * FRAME; k++) begin
      vector_fe_tx[k] = '0;
    end

    // Antennas 0 and 1 take turns, and antenna 1's slot starts three samples
    // later, so that its slot mark arrives in the cycle in which antenna 0's
    // lookup creates the occasion. The other antennas stay silent, since a
    // frame of theirs would cost another 130,944 samples each.
    td_zero = 1'b1;
    td_first_slot = SLOT;
    td_pre_samples = 0;
    td_restart();
    for (int a = 2; a < num_antennas; a++) begin
      td_share[a] = 0;
    end
    td_delay[1] = 3;
    race_watch = 1'b1;
    td_run = 1'b1;

    // Both frames must follow once both antennas have written the occasion
    waiting_for = "the occasion's samples on antennas 0 and 1";
    do begin
      @(posedge core_clk);
      written = td_count[0] >= race_needed(0) && td_count[1] >= race_needed(1);
    end while (!written);
    td_run = 1'b0;
    written_cycle = cycle;
    $display("note %0d: occasion written on antennas 0 and 1, %0d fe_tx frames so far", cycle, race_frames);
    while (race_frames < 2 && cycle < written_cycle + 2 * 1600 + 2000) begin
      core_edge();
    end
    checks++;
    if (race_frames < 2) begin
      fail($sformatf("fe_tx sent %0d of the frames of antennas 0 and 1 in %0d cycles after both had written the occasion; each antenna's frame must follow once written, in antenna order",
                     race_frames, cycle - written_cycle));
    end
    wait_packets_out(4000, PRACH);
    core_wait(2000);
    race_watch = 1'b0;
    expect_equal("fe_tx frames with antennas 2 and up silent", race_frames, 2);
    expect_counters(counters_zero(packets_counted));
  endtask

  //--------------------------------------------------------------------------
  // The packet after a beat held by eg_tready
  //--------------------------------------------------------------------------

  localparam int GAP_FIRST_BYTES = 96;
  localparam int GAP_FIRST_BEATS = GAP_FIRST_BYTES / 8;
  localparam int GAP_SECOND_BYTES = 18;
  localparam int GAP_HOLD = 199;

  // A beat of a packet written on pu_*, as egress must send it
  function automatic logic [63:0] stored_beat(int offset, int beat);
    expect_t entry;
    entry.from_store = 1;
    entry.offset = offset;
    return expected_beat(entry, beat);
  endfunction

  // Hold one beat of a 12-beat PUSCH packet with eg_tready low, and write an 18-byte packet
  // behind it whose last beat is taken delay cycles after the first packet's
  task automatic ready_gap_case(int held, int delay, output int arrival);
    int     starts;
    int     first_offset;
    int     second_offset;
    int     idle;
    longint first_written;
    longint shown;
    longint rise;
    longint taken;
    bit     last;
    string  name;
    last = (held == GAP_FIRST_BEATS - 1);
    name = last ? "last beat" : $sformatf("beat %0d", held);

    // Write the first packet on one core clock parity, since the queue writes on every other cycle
    starts = eg_starts;
    first_offset = pusch_store_next;
    align_phase(0);
    send_pusch(16'h0C00, 2, GAP_FIRST_BYTES);
    wait_pusch_sent();
    first_written = pusch_last_cycle;
    second_offset = pusch_store_next;

    fork
      // Write the second packet
      begin
        while (cycle < first_written + delay - 4) begin
          core_edge();
        end
        send_pusch(16'h0C01, 3, GAP_SECOND_BYTES);
        wait_pusch_sent();
      end

      // Hold eg_tready low from the held beat
      begin
        waiting_for = $sformatf("beat %0d of the first PUSCH packet on eg_*", held);
        while (!(eg_starts > starts && eg_busy && rx_count >= held - 1)) begin
          core_edge();
        end
        mac_ready_mode = 2'd2;
        core_edge();
        shown = cycle;
        checks++;
        if (eg_tready || !eg_tvalid || eg_tlast != last || eg_starts != starts + 1 || rx_count != held
            || eg_tdata !== stored_beat(first_offset, held)) begin
          fail($sformatf("the bench did not hold the %s of the first PUSCH packet: at cycle %0d eg_tready %b, eg_tvalid %b, eg_tlast %b, %0d packets begun and %0d beats taken",
                         name, shown, eg_tready, eg_tvalid, eg_tlast, eg_starts - starts, rx_count));
        end
      end
    join
    arrival = int'(pusch_last_cycle - shown);
    checks++;
    if (arrival > GAP_HOLD - PUSCH_SETTLE) begin
      fail($sformatf("the second PUSCH packet's last beat was taken %0d cycles after the held %s showed, too late to be complete when eg_tready rises",
                     arrival, name));
    end

    // Raise eg_tready and keep it high
    while (cycle < shown + GAP_HOLD - 1) begin
      core_edge();
    end
    mac_ready_mode = 2'd0;
    core_edge();
    rise = cycle;

    // Take the held beat and the rest of the first packet on consecutive cycles
    for (int beat = held; beat < GAP_FIRST_BEATS; beat++) begin
      checks++;
      if (!eg_tvalid || !eg_tready || eg_tlast != (beat == GAP_FIRST_BEATS - 1)
          || eg_tdata !== stored_beat(first_offset, beat)) begin
        fail($sformatf("beat %0d of the first PUSCH packet not taken at cycle %0d, %0d cycles after eg_tready rose under its held %s (eg_tvalid %b, eg_tready %b, eg_tlast %b); the beats from the held one to the last must follow on consecutive cycles",
                       beat, cycle, cycle - rise, name, eg_tvalid, eg_tready, eg_tlast));
      end
      taken = cycle;
      core_edge();
    end

    // Expect the second packet's first beat in the next cycle
    idle = 0;
    while (!eg_tvalid && idle < 100) begin
      idle++;
      core_edge();
    end
    $display("note %0d: %s held from cycle %0d to %0d, second packet written %0d cycles after the first and %0d after the held beat showed, eg_tvalid low for %0d cycles after the last beat was taken",
             cycle, name, shown, rise, delay, arrival, idle);
    checks++;
    if (idle > 0) begin
      fail($sformatf("eg_tvalid low for %0d cycles after the first PUSCH packet's last beat was taken at cycle %0d, with its %s held by eg_tready from cycle %0d until eg_tready rose for good at cycle %0d, and the second packet's last beat written %0d cycles after the held beat showed; egress must not idle between packets, so the second packet's first beat must show at cycle %0d",
                     idle, taken, name, shown, rise, arrival, taken + 1));
    end
    checks++;
    if (eg_tvalid && eg_tdata !== stored_beat(second_offset, 0)) begin
      fail($sformatf("the beat at cycle %0d, after the first PUSCH packet's last, is not the second packet's first", cycle));
    end
    wait_packets_out(2000);
  endtask

  task automatic test_egress_ready_gap();
    int held_beats [2] = '{GAP_FIRST_BEATS - 1, GAP_FIRST_BEATS - 2};
    int delays [12] = '{6, 10, 12, 14, 15, 17, 19, 24, 34, 44, 74, 174};
    int arrival;
    int earliest;
    int latest;
    watchdog_limit = cycle + 60000;
    power_on_reset();
    map_pusch_entries(2);
    reg_write(REG_PUSCH_WINDOW + 12'd8, 32'h7FFF_0000);
    reg_write(REG_PUSCH_WINDOW + 12'd12, 32'h7FFF_0000);
    core_wait(16);

    // Sweep the second packet under the last beat, then under the beat before it. Delays up to
    // 19 cycles write it before the held beat shows.
    foreach (held_beats[h]) begin
      earliest = GAP_HOLD;
      latest = -GAP_HOLD;
      foreach (delays[k]) begin
        ready_gap_case(held_beats[h], delays[k], arrival);
        earliest = (arrival < earliest) ? arrival : earliest;
        latest = (arrival > latest) ? arrival : latest;
      end
      checks++;
      if (earliest >= 0 || latest < 100) begin
        fail($sformatf("the second packets were written from %0d to %0d cycles after beat %0d showed; the sweep must reach from before that beat to 100 cycles after it",
                       earliest, latest, held_beats[h]));
      end
    end
    expect_equal("PUSCH packets out", received[PUSCH], 2 * $size(held_beats) * $size(delays));
  endtask

  //--------------------------------------------------------------------------
  // BIST_CTRL written on the falling tck edge of Update-DR
  //--------------------------------------------------------------------------

  longint tap_fall_cycle = 0;
  bit     tap_fell = 1'b0;

  // Write BIST_CTRL from Run-Test/Idle and back, marking the falling tck
  // edge in Update-DR
  task automatic tap_write_start(logic start);
    logic unused;
    tap_instruction(IR_BIST_CTRL);
    tap_cycle(1'b1, 1'b0, unused);
    tap_cycle(1'b0, 1'b0, unused);
    tap_cycle(1'b0, 1'b0, unused);
    tap_cycle(1'b0, start, unused);
    tap_cycle(1'b1, 1'b0, unused);
    tap_cycle(1'b1, 1'b0, unused);
    @(negedge tck);
    tap_fall_cycle = cycle;
    tap_fell = 1'b1;
    tms <= 1'b0;
    tdi <= 1'b0;
    @(posedge tck);
  endtask

  // Write start and count core cycles from that edge until the ports close or open
  task automatic bist_edge(logic start, string when);
    int     latency;
    bit     seen;
    real    tck_ns;
    tck_ns = 2.0 * tck_half_ns;
    tap_fell = 1'b0;
    latency = -1;
    fork
      tap_write_start(start);
      begin
        wait (tap_fell);
        seen = 1'b0;
        while (!seen && cycle < tap_fall_cycle + 400) begin
          core_edge();
          seen = start ? !cp_ready : (cp_ready && pu_tready);
        end
        if (seen) begin
          latency = int'(cycle - tap_fall_cycle);
        end
      end
    join
    $display("note %0d: %s at tck %0.0f ns: %s %0d core cycles after the falling tck edge in Update-DR", cycle, when,
             tck_ns, start ? "cp_ready fell" : "cp_ready and pu_tready rose", latency);
    checks++;
    if (start && (latency < 0 || latency > 8)) begin
      fail($sformatf("cp_ready fell %0d core cycles after the falling tck edge in the Update-DR that wrote BIST_CTRL start 1 (%s, tck %0.0f ns); that edge updates BIST_CTRL, and cp_ready must fall within 8",
                     latency, when, tck_ns));
    end else if (!start && (latency < 0 || latency > 8)) begin
      fail($sformatf("cp_ready and pu_tready rose %0d core cycles after the falling tck edge in the Update-DR that wrote BIST_CTRL start 0 (%s, tck %0.0f ns); that edge updates BIST_CTRL, and the ports must open within 8",
                     latency, when, tck_ns));
    end
  endtask

  task automatic test_tap_update_edge();
    real         periods [2] = '{20.0, 80.0};
    logic [31:0] value;
    longint      stop;
    watchdog_limit = cycle + 150000;
    power_on_reset();
    foreach (periods[p]) begin
      tck_half_ns = periods[p] / 2.0;
      repeat (2) @(posedge tck);
      trst_n = 1'b0;
      #(periods[p]);
      trst_n = 1'b1;
      tap_idle(1);

      // Start, wait for done and release
      bist_edge(1'b1, "start");
      stop = cycle + 30000;
      do begin
        core_wait(500);
        reg_read(REG_STATUS, value);
      end while (!value[2] && cycle < stop);
      checks++;
      if (!value[2]) begin
        fail($sformatf("BIST not done 30,000 cycles after start at tck %0.0f ns", periods[p]));
      end
      bist_edge(1'b0, "release after done");

      // Start again and stop early
      core_wait(200);
      bist_edge(1'b1, "second start");
      core_wait(2000);
      bist_edge(1'b0, "stop while running");
      core_wait(100);
    end
    tck_half_ns = 10.0;
  endtask

  // Start the FFT engine's frame counts afresh for the next check
  function automatic void restart_frame_counts();
    fe_rx_frame = 0;
    fe_rx_bin = 0;
    fe_tx_frame = 0;
    fe_tx_sample = 0;
    fe_tx_frames_started = 0;
  endfunction

  // Run the four port defect checks in one run, since the bench may have twelve runs
  task automatic test_port_defects();
    test_tap_update_edge();
    test_egress_ready_gap();
    restart_frame_counts();
    test_desc_expiry_reset();
    restart_frame_counts();
    test_ring_mark_race();
  endtask

  //--------------------------------------------------------------------------
  // Run selection
  //--------------------------------------------------------------------------

  // Stop a run that hangs
  initial begin
    forever begin
      #(1000.0 * period_ns);
      if (cycle > watchdog_limit) begin
        fail($sformatf("watchdog: %s still running after %0d cycles, waiting for %s (fe_tx frames %0d, fe_rx frames %0d, symbols %0d, packets expected %0d)",
                       test_name, watchdog_limit, waiting_for, fe_tx_frame, fe_rx_frame, uf_done, expect_list.size()));
        finish_run();
      end
    end
  end


  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int kind = PRACH; kind <= PUSCH; kind++) begin
      allow_skip[kind] = 1'b0;
      skipped[kind] = 0;
      received[kind] = 0;
      known_count[kind] = 0;
      started[kind] = 0;
    end
    shadow_defaults();
    $display("%s: seed %0d, core_clk period %0.6f ns", test_name, seed, period_ns);
    read_antenna_count();
    read_queue_fault();
    td_restart();
    case (test_name)
      "bist": test_bist();
      "bist_stuck": test_bist();
      "r1_oversize": test_pusch_oversize();
      "workload": test_workload();
      "r6_bist_no_restart": test_bist_no_restart();
      "r7_r9_occasion_cuts": test_occasion_cuts();
      "r5_window_edge": test_window_edge();
      "egress_order": test_egress_order();
      "r8_flows": test_flows();
      "resets": test_resets();
      "port_defects": test_port_defects();
      default: fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

endmodule
