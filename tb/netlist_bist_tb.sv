// BIST of the netlist, replayed from SVF
module netlist_bist_tb;

  localparam real CORE_HALF_PERIOD = 0.4444445;
  localparam real TCK_HALF_PERIOD = 10.0;
  localparam int MAX_BITS = 256;
  localparam real WATCHDOG_NS = 200000.0;

  typedef logic [MAX_BITS-1:0] bits_t;

  // Ports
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
  logic        td_valid = 1'b0;
  logic [31:0] td_data = '0;
  logic [2:0]  td_ant = '0;
  logic        td_slot_start = 1'b0;
  logic [7:0]  td_frame = '0;
  logic [3:0]  td_subframe = '0;
  logic        td_slot = 1'b0;
  logic        uf_valid = 1'b0;
  logic [31:0] uf_data = '0;
  logic [2:0]  uf_ant = '0;
  logic        uf_sym_start = 1'b0;
  logic [3:0]  uf_symbol = '0;
  logic [7:0]  uf_frame = '0;
  logic [3:0]  uf_subframe = '0;
  logic        uf_slot = 1'b0;
  logic        fe_tx_valid;
  logic        fe_tx_ready = 1'b1;
  logic [37:0] fe_tx_data;
  logic        fe_tx_last;
  logic        fe_rx_valid = 1'b0;
  logic        fe_rx_ready;
  logic [37:0] fe_rx_data = '0;
  logic        fe_rx_last = 1'b0;
  logic        cp_valid = 1'b0;
  logic        cp_ready;
  logic [63:0] cp_data = '0;
  logic        pu_tvalid = 1'b0;
  logic        pu_tready;
  logic [63:0] pu_tdata = '0;
  logic [7:0]  pu_tkeep = '0;
  logic        pu_tlast = 1'b0;
  logic        eg_tvalid;
  logic        eg_tready = 1'b1;
  logic [63:0] eg_tdata;
  logic [7:0]  eg_tkeep;
  logic        eg_tlast;
  logic [7:0]  eg_tuser;
  logic        csr_awvalid = 1'b0;
  logic        csr_awready;
  logic [11:0] csr_awaddr = '0;
  logic        csr_wvalid = 1'b0;
  logic        csr_wready;
  logic [31:0] csr_wdata = '0;
  logic [3:0]  csr_wstrb = '0;
  logic        csr_bvalid;
  logic        csr_bready = 1'b1;
  logic [1:0]  csr_bresp;
  logic        csr_arvalid = 1'b0;
  logic        csr_arready;
  logic [11:0] csr_araddr = '0;
  logic        csr_rvalid;
  logic        csr_rready = 1'b1;
  logic [31:0] csr_rdata;
  logic [1:0]  csr_rresp;

  spex dut (.*);

  // Toggle reg_clk in the same step as every core_clk rise. Its rising edges then
  // meet every second core edge, as at the pins, and neither tree's registers
  // see the other's update first. Each edge is placed from the count of half
  // periods, so the picosecond rounding of each edge never adds up and the mean
  // period stays 888.889 ps.
  longint core_half_periods = 0;
  longint core_cycles = 0;
  realtime core_last_rise = 0.0;

  initial begin
    forever begin
      core_half_periods++;
      #(core_half_periods * CORE_HALF_PERIOD - $realtime);
      core_clk = ~core_clk;
      if (core_clk) begin
        reg_clk = ~reg_clk;
        core_cycles++;
        core_last_rise = $realtime;
      end
    end
  end

  always #(TCK_HALF_PERIOD) tck = ~tck;

  initial begin
    #(WATCHDOG_NS);
    $fatal(1, "NETLIST BIST FAIL: the SVF replay did not end within %0.0f ns", WATCHDOG_NS);
  end

  // Drive tms and tdi on the falling edge and read tdo on the rising edge
  task automatic tap_step(input logic tms_value, input logic tdi_value, output logic tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  int failures = 0;
  int compares = 0;
  int statements = 0;
  int line_number = 0;
  string tap_state = "RESET";
  string svf_path;

  task automatic miss(string message);
    $error("%s", message);
    failures++;
  endtask

  // Stop on anything the player does not know, so that no statement is skipped
  task automatic unsupported(string statement);
    $fatal(1, "NETLIST BIST FAIL: %s line %0d: statement not supported: %s", svf_path, line_number, statement);
  endtask

  function automatic int hex_digit(byte character);
    if (character >= "0" && character <= "9") begin
      return character - "0";
    end
    if (character >= "A" && character <= "F") begin
      return character - "A" + 10;
    end
    return -1;
  endfunction

  // Turn a hex string, most significant digit first, into length bits
  function automatic bit parse_hex(string text, int length, output bits_t value);
    value = '0;
    if (length > MAX_BITS || text.len() == 0 || text.len() * 4 < length || text.len() * 4 > length + 3) begin
      return 1'b0;
    end
    for (int index = 0; index < text.len(); index++) begin
      int digit;
      digit = hex_digit(text[index]);
      if (digit < 0) begin
        return 1'b0;
      end
      value = (value << 4) | bits_t'(digit);
    end
    return (value >> length) == '0;
  endfunction

  function automatic string hex_text(bits_t value, int length);
    string text = "";
    for (int nibble = (length + 3) / 4 - 1; nibble >= 0; nibble--) begin
      logic [3:0] digit;
      digit = value[nibble * 4 +: 4];
      text = {text, $isunknown(digit) ? "X" : $sformatf("%h", digit)};
    end
    return text.toupper();
  endfunction

  // Move between the stable states that the SVF names
  task automatic go_to(string target);
    logic ignored;
    if (target == "RESET") begin
      repeat (5) tap_step(1'b1, 1'b0, ignored);
    end else if (target == "IDLE") begin
      if (tap_state == "RESET") begin
        tap_step(1'b0, 1'b0, ignored);
      end
    end else begin
      unsupported($sformatf("stable state %s", target));
    end
    tap_state = target;
  endtask

  // Shift one SIR or SDR from Run-Test/Idle and return there
  task automatic shift(string kind, int length, bits_t data_in, bit compare, bits_t expected, bits_t mask);
    logic ignored;
    bits_t data_out;
    bits_t wrong;
    if (trst_n !== 1'b1) begin
      unsupported($sformatf("%s with TRST on", kind));
    end
    go_to("IDLE");
    tap_step(1'b1, 1'b0, ignored);
    if (kind == "SIR") begin
      tap_step(1'b1, 1'b0, ignored);
    end
    tap_step(1'b0, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
    data_out = '0;
    for (int bit_index = 0; bit_index < length; bit_index++) begin
      tap_step(bit_index == length - 1, data_in[bit_index], data_out[bit_index]);
    end
    tap_step(1'b1, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
    if (!compare) begin
      $display("  %s %0d TDI %s at %0t", kind, length, hex_text(data_in, length), $realtime);
      return;
    end
    compares++;
    wrong = '0;
    for (int bit_index = 0; bit_index < length; bit_index++) begin
      wrong[bit_index] = mask[bit_index] && data_out[bit_index] !== expected[bit_index];
    end
    $display("  %s %0d TDI %s read %s, expected %s under mask %s at %0t: %0s", kind, length,
             hex_text(data_in, length), hex_text(data_out, length), hex_text(expected, length),
             hex_text(mask, length), $realtime, wrong == '0 ? "match" : "MISMATCH");
    if (wrong != '0) begin
      miss($sformatf("%s line %0d: %s read %s where %s was expected, bits %s differ", svf_path, line_number,
                     kind, hex_text(data_out, length), hex_text(expected, length), hex_text(wrong, length)));
    end
  endtask

  // Split a statement into words, each hex field as one word without its parentheses
  function automatic void split_words(string statement, ref string words[$]);
    string word = "";
    bit in_field = 1'b0;
    words.delete();
    for (int index = 0; index < statement.len(); index++) begin
      byte character;
      character = statement[index];
      if (character == "(") begin
        if (word.len()) words.push_back(word);
        word = "";
        in_field = 1'b1;
      end else if (character == ")") begin
        words.push_back(word);
        word = "";
        in_field = 1'b0;
      end else if (character == " " || character == "\t" || character == "\n" || character == "\r") begin
        if (!in_field && word.len()) begin
          words.push_back(word);
          word = "";
        end
      end else begin
        word = {word, string'(character)};
      end
    end
    if (word.len()) words.push_back(word);
  endfunction

  task automatic run_scan(string statement, string words[$]);
    int length;
    bits_t data_in;
    bits_t expected;
    bits_t mask;
    bit has_tdi;
    bit has_tdo;
    bit has_mask;
    if (words.size() < 2 || $sscanf(words[1], "%d", length) != 1 || length < 1 || length > MAX_BITS) begin
      unsupported(statement);
    end
    has_tdi = 1'b0;
    has_tdo = 1'b0;
    has_mask = 1'b0;
    for (int index = 2; index < words.size(); index += 2) begin
      bits_t value;
      if (index + 1 >= words.size() || !parse_hex(words[index + 1], length, value)) begin
        unsupported(statement);
      end
      case (words[index])
        "TDI": begin data_in = value; has_tdi = 1'b1; end
        "TDO": begin expected = value; has_tdo = 1'b1; end
        "MASK": begin mask = value; has_mask = 1'b1; end
        default: unsupported(statement);
      endcase
    end
    // Every scan gives its own TDI, and every compare its own mask
    if (!has_tdi || has_tdo != has_mask) begin
      unsupported(statement);
    end
    shift(words[0], length, data_in, has_tdo, expected, mask);
  endtask

  task automatic run_test(string statement, string words[$]);
    int index = 1;
    int count;
    real seconds;
    string run_state = "IDLE";
    string end_state = "IDLE";
    logic ignored;
    if (index < words.size() && (words[index] == "IDLE" || words[index] == "RESET")) begin
      run_state = words[index];
      index++;
    end
    if (index + 1 >= words.size() || $sscanf(words[index], "%d", count) != 1 || words[index + 1] != "TCK") begin
      unsupported(statement);
    end
    index += 2;
    end_state = run_state;
    if (index + 1 < words.size() && words[index + 1] == "SEC") begin
      if ($sscanf(words[index], "%f", seconds) != 1 || count * 2 * TCK_HALF_PERIOD * 1e-9 < seconds) begin
        unsupported(statement);
      end
      index += 2;
    end
    if (index + 1 < words.size() && words[index] == "ENDSTATE") begin
      end_state = words[index + 1];
      index += 2;
    end
    if (index != words.size() || end_state != run_state) begin
      unsupported(statement);
    end
    if (run_state == "RESET") begin
      tap_state = "RESET";
      repeat (count) tap_step(1'b1, 1'b0, ignored);
    end else begin
      go_to("IDLE");
      repeat (count) tap_step(1'b0, 1'b0, ignored);
    end
    $display("  RUNTEST %s %0d TCK, done at %0t", run_state, count, $realtime);
  endtask

  task automatic run_statement(string statement);
    string words[$];
    split_words(statement.toupper(), words);
    if (words.size() == 0) begin
      return;
    end
    statements++;
    case (words[0])
      "FREQUENCY": ;
      "ENDIR", "ENDDR": if (words.size() != 2 || words[1] != "IDLE") unsupported(statement);
      "HIR", "TIR", "HDR", "TDR": if (words.size() != 2 || words[1] != "0") unsupported(statement);
      "TRST": begin
        @(negedge tck);
        if (words.size() == 2 && words[1] == "ON") begin
          trst_n = 1'b0;
          tap_state = "RESET";
        end else if (words.size() == 2 && words[1] == "OFF") begin
          trst_n = 1'b1;
        end else begin
          unsupported(statement);
        end
        $display("  TRST %s at %0t", words[1], $realtime);
      end
      "STATE": begin
        if (words.size() < 2) unsupported(statement);
        for (int index = 1; index < words.size(); index++) begin
          go_to(words[index]);
        end
      end
      "RUNTEST": run_test(statement, words);
      "SIR", "SDR": run_scan(statement, words);
      default: unsupported(statement);
    endcase
  endtask

  initial begin
    int file;
    string line;
    string statement;

    if (!$value$plusargs("svf=%s", svf_path)) begin
      $fatal(1, "NETLIST BIST FAIL: no +svf=FILE");
    end
    file = $fopen(svf_path, "r");
    if (file == 0) begin
      $fatal(1, "NETLIST BIST FAIL: can't open %s", svf_path);
    end
    $timeformat(-9, 3, " ns", 0);
    $display("Netlist BIST: replaying %s", svf_path);

    // Reset the core and register port; the SVF resets the TAP
    repeat (32) @(posedge core_clk);
    reg_rst_n = 1'b1;
    repeat (8) @(posedge core_clk);
    core_rst_n = 1'b1;
    repeat (16) @(posedge core_clk);
    $display("Resets released at %0t", $realtime);

    // Run each statement at its semicolon, with comments taken off every line
    statement = "";
    while ($fgets(line, file)) begin
      int cut;
      line_number++;
      cut = line.len();
      for (int index = 0; index < line.len(); index++) begin
        if (line[index] == "!" || (line[index] == "/" && index + 1 < line.len() && line[index + 1] == "/")) begin
          cut = index;
          break;
        end
      end
      for (int index = 0; index < cut; index++) begin
        if (line[index] == ";") begin
          run_statement(statement);
          statement = "";
        end else begin
          statement = {statement, string'(line[index])};
        end
      end
      statement = {statement, " "};
    end
    $fclose(file);
    for (int index = 0; index < statement.len(); index++) begin
      if (!(statement[index] inside {" ", "\t", "\n", "\r"})) begin
        unsupported({statement, " (no semicolon at the end of the file)"});
      end
    end
    if (compares == 0) begin
      miss("the SVF compares nothing");
    end

    $display("Mean core_clk period %0t over %0d cycles", core_last_rise / (core_cycles - 0.5), core_cycles);
    if (failures) begin
      $fatal(1, "NETLIST BIST FAIL: %0d of %0d compares missed in %0d statements of %s", failures, compares,
             statements, svf_path);
    end
    $display("NETLIST BIST PASS: %0d statements of %s, %0d compares matched", statements, svf_path, compares);
    $finish;
  end

endmodule
