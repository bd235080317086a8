// Packet queue
module packet_queue #(
  parameter bit DROP = 1'b0,
  parameter int PACKETS = 16,
  parameter int WAITING = PACKETS
) (
  input  logic                        clk,
  input  logic                        rst_in,
  input  logic                        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [spex_pkg::TICK_W-1:0] now,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                        wr_valid,
  input  logic [63:0]                 wr_data,
  input  logic [7:0]                  wr_keep,
  input  logic                        wr_last,
  input  logic                        wr_abort,
  input  logic [7:0]                  wr_flow,
  input  logic [15:0]                 wr_open,
  input  logic [15:0]                 wr_close,
  output logic                        wr_ready,
  output logic                        drop,
  output logic                        rd_valid,
  output logic [63:0]                 rd_data,
  output logic [7:0]                  rd_keep,
  output logic                        rd_last,
  input  logic [3:0]                  rd_popped,
  input  logic                        head_start,
  input  logic                        head_skip,
  output logic                        head_valid,
  output logic                        head_eligible,
  output logic                        head_closed,
  output logic [15:0]                 head_slack,
  output logic [7:0]                  head_flow,
  output logic                        next_valid,
  output logic                        next_eligible,
  output logic [15:0]                 next_slack,
  output logic [7:0]                  next_flow,
  input  logic [spex_pkg::BIST_W-1:0] bist_bus,
  output logic [1:0]                  bist_fail
);
  localparam int INDEX_W = $clog2(PACKETS);
  localparam logic [3:0] PREFETCH_DEPTH = 4'd8;
  localparam logic [2:0] SETTLE_CYCLES = 3'd4;

  logic                 rst;
  logic                 write_phase;
  logic                 now_last;
  logic                 step;

  logic                 accept;
  logic                 fits;
  logic                 store;
  logic                 overflow;
  logic                 commit;
  logic                 rewind;
  logic                 discarding;
  logic                 room;
  logic                 entry_room;
  logic [9:0]           write_ptr;
  logic [9:0]           packet_begin;
  logic [7:0]           packet_beats;

  logic                 low_pending;
  logic                 high_pending;
  logic [7:0]           low_row;
  logic [7:0]           high_row;
  logic [63:0]          low_data;
  logic [63:0]          high_data;
  logic                 low_ce;
  logic                 high_ce;
  logic [7:0]           low_addr;
  logic [7:0]           high_addr;
  logic [63:0]          low_rdata;
  logic [63:0]          high_rdata;

  logic [9:0]           read_pos;
  logic [9:0]           read_pos_plus;
  logic [9:0]           head_begin;
  logic [9:0]           head_end;
  logic [9:0]           free_begin;
  logic [3:0]           issued;
  logic [3:0]           space;
  logic                 read_issue;
  logic                 read_low;
  logic                 read_high;
  logic [7:0]           read_row;
  logic                 fetch_low;
  logic                 fetch_high;
  logic                 row_low;
  logic                 row_high;
  logic [127:0]         row_data;
  logic                 take_two;
  logic                 take_one;

  logic [2:0]           commit_age;
  logic                 head_settled;
  logic                 next_settled;
  logic [INDEX_W:0]     write_index;
  logic [INDEX_W:0]     start_index;
  logic [INDEX_W:0]     emit_index;
  logic [INDEX_W:0]     live_emit;
  logic [INDEX_W:0]     live_start;
  logic [INDEX_W:0]     live;
  logic [7:0]           info_length [PACKETS];
  logic [7:0]           info_keep [PACKETS];
  logic                 length_loaded;
  logic                 advanced;
  logic [INDEX_W-1:0]   emit_next;
  logic [7:0]           first_length;
  logic [7:0]           next_length;
  logic [7:0]           first_keep;
  logic [7:0]           next_keep;
  logic [7:0]           beats_left;
  logic [7:0]           current_left;

  logic                 pop;
  logic [WAITING-1:0]   entry_valid;
  logic [WAITING-1:0]   last_valid;
  logic [WAITING-1:0]   first_free;
  logic [WAITING-1:0]   push;
  logic [7:0]           entry_length [WAITING];
  logic [7:0]           entry_flow [WAITING];
  logic [15:0]          entry_open [WAITING];
  logic                 entry_opened [WAITING];
  logic [15:0]          entry_close [WAITING];
  logic                 entry_closed [WAITING];
  logic [WAITING:0]     aged_valid;
  logic [7:0]           aged_length [WAITING+1];
  logic [7:0]           aged_flow [WAITING+1];
  logic [15:0]          aged_open [WAITING+1];
  logic                 aged_opened [WAITING+1];
  logic [15:0]          aged_close [WAITING+1];
  logic                 aged_closed [WAITING+1];

  always_ff @(posedge clk) begin
    rst <= rst_in;
  end

  // Alternate write and read cycles
  always_ff @(posedge clk) begin
    if (rst) begin
      write_phase <= 1'b0;
    end else begin
      write_phase <= ~write_phase;
    end
  end

  // Detect each tick of now
  always_ff @(posedge clk) begin
    if (rst) begin
      now_last <= 1'b0;
    end else begin
      now_last <= now[0];
    end
  end

  assign step = now[0] ^ now_last;

  // Accept, store or drop a beat
  assign wr_ready = DROP ? 1'b1 : (room & entry_room);
  assign accept = wr_valid & wr_ready;
  assign fits = room & (entry_room | ~wr_last);
  assign store = accept & ~wr_abort & ~discarding & fits;
  assign overflow = accept & ~wr_abort & ~discarding & ~fits;
  assign commit = store & wr_last;
  assign rewind = (accept & wr_abort) | overflow;

  always_ff @(posedge clk) begin
    if (rst) begin
      discarding <= 1'b0;
    end else if (accept) begin
      discarding <= (overflow | discarding) & ~wr_last & ~wr_abort;
    end
  end

  // Count a dropped packet at its end, and not at all if an abort ends it
  always_ff @(posedge clk) begin
    if (rst) begin
      drop <= 1'b0;
    end else begin
      drop <= accept & wr_last & ~wr_abort & (overflow | discarding);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= '0;
      packet_begin <= '0;
      packet_beats <= '0;
    end else begin
      if (rewind) begin
        write_ptr <= packet_begin;
        packet_beats <= '0;
      end else if (store) begin
        write_ptr <= write_ptr + 10'd1;
        packet_beats <= commit ? 8'd0 : packet_beats + 8'd1;
      end
      if (commit) begin
        packet_begin <= write_ptr + 10'd1;
      end
    end
  end

  // Hold each beat for the next write cycle of its half
  always_ff @(posedge clk) begin
    if (store && !write_ptr[0]) begin
      low_data <= wr_data;
      low_row <= write_ptr[8:1];
    end
    if (store && write_ptr[0]) begin
      high_data <= wr_data;
      high_row <= write_ptr[8:1];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      low_pending <= 1'b0;
      high_pending <= 1'b0;
    end else begin
      if (store && !write_ptr[0]) begin
        low_pending <= 1'b1;
      end else if (write_phase) begin
        low_pending <= 1'b0;
      end
      if (store && write_ptr[0]) begin
        high_pending <= 1'b1;
      end else if (write_phase) begin
        high_pending <= 1'b0;
      end
    end
  end

  // Keep the head packet's beats until it starts, because a skip restarts the read behind it
  always_ff @(posedge clk) begin
    if ((packet_begin - read_pos) > (packet_begin - head_begin)) begin
      free_begin <= read_pos;
    end else begin
      free_begin <= head_begin;
    end
  end

  // Two beats of slack, because room is judged from the previous cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      room <= 1'b0;
    end else begin
      room <= (write_ptr - free_begin) < 10'd511;
    end
  end

  assign live_emit = write_index - emit_index;
  assign live_start = write_index - start_index;
  assign live = (live_emit > live_start) ? live_emit : live_start;

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_room <= 1'b0;
    end else begin
      entry_room <= commit ? (live < (INDEX_W + 1)'(PACKETS - 1)) : (live < (INDEX_W + 1)'(PACKETS));
    end
  end

  // Memory halves side by side
  assign low_ce = write_phase ? low_pending : (read_issue & read_low);
  assign high_ce = write_phase ? high_pending : (read_issue & read_high);
  assign low_addr = write_phase ? low_row : read_row;
  assign high_addr = write_phase ? high_row : read_row;

  sram_1p #(
    .DEPTH (spex_pkg::QUEUE_ROWS),
    .WIDTH (64)
  ) u_low (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (low_ce),
    .we        (write_phase),
    .addr      (low_addr),
    .wdata     (low_data),
    .rdata     (low_rdata),
    .bist_bus  (bist_bus),
    .bist_fail (bist_fail[0])
  );

  sram_1p #(
    .DEPTH (spex_pkg::QUEUE_ROWS),
    .WIDTH (64)
  ) u_high (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (high_ce),
    .we        (write_phase),
    .addr      (high_addr),
    .wdata     (high_data),
    .rdata     (high_rdata),
    .bist_bus  (bist_bus),
    .bist_fail (bist_fail[1])
  );

  // Decide each read one cycle ahead, in the write cycle
  assign read_pos_plus = read_pos + 10'd1;
  assign space = PREFETCH_DEPTH - (issued - rd_popped);
  assign take_two = !read_pos[0] && (packet_begin != read_pos) && (packet_begin != read_pos_plus) && (space >= 4'd2);
  assign take_one = (packet_begin != read_pos) && (space != 4'd0) && !take_two;
  assign head_end = head_begin + {2'b00, entry_length[0]} + 10'd1;

  always_ff @(posedge clk) begin
    if (rst || head_skip) begin
      read_issue <= 1'b0;
      issued <= '0;
    end else if (write_phase && (take_two || take_one)) begin
      read_issue <= 1'b1;
      issued <= issued + (take_two ? 4'd2 : 4'd1);
    end else begin
      read_issue <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pos <= '0;
    end else if (head_skip) begin
      read_pos <= head_end;
    end else if (write_phase && (take_two || take_one)) begin
      read_pos <= read_pos + (take_two ? 10'd2 : 10'd1);
    end
  end

  always_ff @(posedge clk) begin
    if (write_phase) begin
      read_row <= read_pos[8:1];
      read_low <= !read_pos[0];
      read_high <= read_pos[0] || take_two;
    end
  end

  // Register the row next to the macros
  always_ff @(posedge clk) begin
    if (rst || head_skip) begin
      fetch_low <= 1'b0;
      fetch_high <= 1'b0;
    end else begin
      fetch_low <= read_issue & read_low;
      fetch_high <= read_issue & read_high;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || head_skip) begin
      row_low <= 1'b0;
      row_high <= 1'b0;
    end else if (write_phase) begin
      row_low <= fetch_low;
      row_high <= fetch_high;
    end
  end

  always_ff @(posedge clk) begin
    if (write_phase && (fetch_low || fetch_high)) begin
      row_data <= {high_rdata, low_rdata};
    end
  end

  // Send the low beat in read cycles and the high beat in write cycles
  assign rd_valid = write_phase ? row_high : row_low;
  assign rd_data = write_phase ? row_data[127:64] : row_data[63:0];
  assign current_left = length_loaded ? beats_left : (advanced ? next_length : first_length);
  assign rd_last = (current_left == 8'd0);
  assign rd_keep = rd_last ? (advanced ? next_keep : first_keep) : 8'hFF;

  always_ff @(posedge clk) begin
    if (rst) begin
      emit_index <= '0;
      length_loaded <= 1'b0;
      advanced <= 1'b0;
    end else if (head_skip) begin
      emit_index <= start_index + 1'b1;
      length_loaded <= 1'b0;
      advanced <= 1'b0;
    end else begin
      advanced <= rd_valid & rd_last;
      if (rd_valid) begin
        if (rd_last) begin
          emit_index <= emit_index + 1'b1;
          length_loaded <= 1'b0;
        end else begin
          length_loaded <= 1'b1;
        end
      end
    end
  end

  // Look up the packet being sent and the one after it a cycle early
  always_ff @(posedge clk) begin
    first_length <= info_length[emit_index[INDEX_W-1:0]];
    first_keep <= info_keep[emit_index[INDEX_W-1:0]];
    next_length <= info_length[emit_next];
    next_keep <= info_keep[emit_next];
  end

  assign emit_next = emit_index[INDEX_W-1:0] + 1'b1;

  always_ff @(posedge clk) begin
    if (rd_valid) begin
      beats_left <= current_left - 8'd1;
    end
  end

  // Record length and keep of each packet for the read side
  always_ff @(posedge clk) begin
    if (commit) begin
      info_length[write_index[INDEX_W-1:0]] <= packet_beats;
      info_keep[write_index[INDEX_W-1:0]] <= wr_keep;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_index <= '0;
      start_index <= '0;
      head_begin <= '0;
    end else begin
      if (commit) begin
        write_index <= write_index + 1'b1;
      end
      if (pop) begin
        start_index <= start_index + 1'b1;
        head_begin <= head_end;
      end
    end
  end

  // Push behind the last valid entry, which moves up one place on a pop
  assign pop = head_start | head_skip;
  assign last_valid = entry_valid & ~{1'b0, entry_valid[WAITING-1:1]};
  assign first_free = ~entry_valid & {entry_valid[WAITING-2:0], 1'b1};
  assign push = {WAITING{commit}} & (pop ? last_valid : first_free);

  // Check that every push finds a free place. A queue with fewer places than length entries
  // relies on its data holding no more waiting packets than it has places.
  always_ff @(posedge clk) begin
    if (!rst && commit && !pop) begin
      assert (!entry_valid[WAITING-1]);
    end
  end

  // Count every waiting packet down to its open and close ticks. Counting instead of comparing
  // absolute times keeps slack and eligibility in registers and lets a window span all 16 bits.
  for (genvar i = 0; i < WAITING; i++) begin : g_age
    always_comb begin
      aged_valid[i] = entry_valid[i];
      aged_length[i] = entry_length[i];
      aged_flow[i] = entry_flow[i];
      aged_open[i] = entry_open[i];
      aged_opened[i] = entry_opened[i];
      aged_close[i] = entry_close[i];
      aged_closed[i] = entry_closed[i];
      if (step) begin
        if (!entry_opened[i]) begin
          aged_open[i] = entry_open[i] - 16'd1;
          aged_opened[i] = (entry_open[i] == 16'd1);
        end
        if (!entry_closed[i]) begin
          aged_close[i] = entry_close[i] - 16'd1;
          aged_closed[i] = (entry_close[i] == 16'd0);
        end
      end
    end
  end

  assign aged_valid[WAITING] = 1'b0;
  assign aged_length[WAITING] = '0;
  assign aged_flow[WAITING] = '0;
  assign aged_open[WAITING] = '0;
  assign aged_opened[WAITING] = 1'b0;
  assign aged_close[WAITING] = '0;
  assign aged_closed[WAITING] = 1'b0;

  // Shift the descriptor FIFO on a pop and push behind the last entry
  for (genvar i = 0; i < WAITING; i++) begin : g_entry
    always_ff @(posedge clk) begin
      if (rst) begin
        entry_valid[i] <= 1'b0;
      end else if (push[i]) begin
        entry_valid[i] <= 1'b1;
      end else begin
        entry_valid[i] <= pop ? aged_valid[i+1] : aged_valid[i];
      end
    end

    always_ff @(posedge clk) begin
      if (push[i]) begin
        entry_length[i] <= packet_beats;
        entry_flow[i] <= wr_flow;
        entry_open[i] <= wr_open;
        entry_opened[i] <= (wr_open == 16'd0);
        entry_close[i] <= wr_close;
        entry_closed[i] <= 1'b0;
      end else if (pop) begin
        entry_length[i] <= aged_length[i+1];
        entry_flow[i] <= aged_flow[i+1];
        entry_open[i] <= aged_open[i+1];
        entry_opened[i] <= aged_opened[i+1];
        entry_close[i] <= aged_close[i+1];
        entry_closed[i] <= aged_closed[i+1];
      end else begin
        entry_open[i] <= aged_open[i];
        entry_opened[i] <= aged_opened[i];
        entry_close[i] <= aged_close[i];
        entry_closed[i] <= aged_closed[i];
      end
    end
  end

  // Hold back a new packet until the read side can stream into it without a pause, so a packet
  // committed just before the one in flight ends never leaves the link idle
  always_ff @(posedge clk) begin
    if (rst || commit) begin
      commit_age <= '0;
    end else if (commit_age != SETTLE_CYCLES) begin
      commit_age <= commit_age + 3'd1;
    end
  end

  assign head_settled = entry_valid[1] | (commit_age == SETTLE_CYCLES);
  assign next_settled = aged_valid[2] | (commit_age == SETTLE_CYCLES);

  // Show the head and the packet after it
  assign head_valid = entry_valid[0];
  assign head_eligible = entry_opened[0] & ~entry_closed[0] & head_settled;
  assign head_closed = entry_closed[0];
  assign head_slack = entry_close[0];
  assign head_flow = entry_flow[0];
  assign next_valid = entry_valid[1];
  assign next_eligible = entry_opened[1] & ~entry_closed[1] & next_settled;
  assign next_slack = entry_close[1];
  assign next_flow = entry_flow[1];

endmodule
