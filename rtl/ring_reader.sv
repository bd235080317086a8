// PRACH occasion reader
module ring_reader #(
  parameter int NUM_ANTENNAS = 4
) (
  input  logic                       clk,
  input  logic                       rst_in,
  input  logic                       quiesce,
  input  logic [10:0]                prach_offset,
  input  logic [NUM_ANTENNAS*11-1:0] ring_wr_ptr,
  input  logic [NUM_ANTENNAS-1:0]    slot_mark_valid,
  input  logic [NUM_ANTENNAS*11-1:0] slot_mark_addr,
  input  logic [12:0]                slot_mark_key,
  input  logic                       pl_done,
  input  logic                       pl_hit,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]                pl_desc,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [NUM_ANTENNAS-1:0]    rd_grant,
  input  logic [NUM_ANTENNAS-1:0]    rd_valid,
  input  logic [NUM_ANTENNAS*39-1:0] rd_data,
  input  logic                       fe_tx_ready,
  output logic                       pl_req,
  output logic [12:0]                pl_key,
  output logic [NUM_ANTENNAS-1:0]    rd_req,
  output logic [10:0]                rd_addr,
  output logic                       fe_tx_valid,
  output logic [37:0]                fe_tx_data,
  output logic                       fe_tx_last,
  output logic                       occ_valid,
  output logic [47:0]                occ_hdr,
  output logic                       parity_error,
  output logic                       overrun,
  output logic                       tx_idle
);
  import spex_pkg::*;
  import spex_tables_pkg::*;

  localparam int A = NUM_ANTENNAS;
  localparam int OCCASIONS = 4;
  localparam int EXT_W = 13;
  localparam int FIFO_DEPTH = 16;

  logic                rst;

  // Offsets from the slot mark
  logic [10:0]         start_offset;
  logic [11:0]         ready_count;
  logic [12:0]         overrun_base;

  // Write counts extended over four ring laps
  logic [10:0]         ptr_seen [A];
  logic [1:0]          lap [A];
  logic [EXT_W-1:0]    written [A];

  // Latest slot mark of each antenna
  logic                mark_seen [A];
  logic [12:0]         mark_key [A];
  logic [EXT_W-1:0]    mark_ext [A];
  logic [A-1:0]        mark_arrived;

  // Occasion queue
  logic                entry_valid [OCCASIONS];
  logic [12:0]         entry_key [OCCASIONS];
  logic [28:0]         entry_fields [OCCASIONS];
  logic [A-1:0]        entry_known [OCCASIONS];
  logic [EXT_W-1:0]    entry_mark [OCCASIONS][A];
  logic                entry_overrun [OCCASIONS];
  logic [12:0]         entry_key_next [OCCASIONS];
  logic [OCCASIONS-1:0] entry_key_match;
  logic [1:0]          head;
  logic [1:0]          tail;
  logic                lookup_busy;
  logic                create;
  logic                create_dropped;
  logic                pop;

  // Frame reading
  logic [2:0]          current;
  logic                reading;
  logic [10:0]         issued;
  logic [10:0]         next_addr;
  logic [4:0]          reserved;
  logic                granted;
  logic                issue;
  logic                start_frame;
  logic [EXT_W-1:0]    head_written;
  logic [EXT_W-1:0]    head_mark;
  logic [EXT_W-1:0]    head_distance;
  logic                head_known;
  logic                ready_known;
  logic [1:0]          stamp_head;
  logic [2:0]          stamp_current;
  logic [1:0]          ready_head;
  logic [2:0]          ready_current;
  logic                ready;
  logic [47:0]         frame_hdr;

  // Overrun scan
  logic [1:0]          scan_entry;
  logic [2:0]          scan_ant;
  logic                scan_live;
  logic [EXT_W-1:0]    scan_distance;
  logic [10:0]         scan_read;
  logic [1:0]          scan_entry_q [2];
  logic [1:0]          scan_head_q;
  logic                scan_live_q;
  logic [EXT_W-1:0]    scan_limit;
  logic [EXT_W-1:0]    scan_written;
  logic [EXT_W-1:0]    scan_mark;
  logic                scan_known;
  logic                scan_hit;

  // Sample pipeline
  logic [10:0]         returned;
  logic [38:0]         word_d;
  logic                word_valid;
  logic [38:0]         word;
  logic [10:0]         word_n;
  logic [4:0]          tap_valid;
  logic signed [18:0]  tap_i [4];
  logic signed [18:0]  tap_q [4];
  logic [4:0]          tap_taper;
  logic [4:0]          tap_odd;
  logic [4:0]          tap_first;
  logic [4:0]          tap_last;
  logic signed [15:0]  weight;
  logic signed [34:0]  product_i;
  logic signed [34:0]  product_q;
  logic signed [18:0]  scaled_i;
  logic signed [18:0]  scaled_q;
  logic signed [18:0]  signed_i;
  logic signed [18:0]  signed_q;

  // Output queue
  logic [39:0]         fifo [FIFO_DEPTH];
  logic [3:0]          fifo_write;
  logic [3:0]          fifo_read;
  logic [4:0]          fifo_count;
  logic                fifo_push;
  logic                fifo_pop;
  logic                out_first;

  always_ff @(posedge clk) begin
    rst <= rst_in;
  end

  always_ff @(posedge clk) begin
    start_offset <= prach_offset + 11'(PRACH_CP);
    ready_count <= 12'(prach_offset) + 12'(PRACH_CP + PRACH_SEQ);
    overrun_base <= 13'(prach_offset) + 13'(PRACH_CP + RING_DEPTH + 1);
  end

  // Extend each write pointer by its lap count
  always_ff @(posedge clk) begin
    for (int a = 0; a < A; a++) begin
      if (rst) begin
        ptr_seen[a] <= '0;
        lap[a] <= '0;
      end else begin
        ptr_seen[a] <= ring_wr_ptr[a*11 +: 11];
        if (ring_wr_ptr[a*11 +: 11] < ptr_seen[a]) begin
          lap[a] <= lap[a] + 2'd1;
        end
      end
    end
  end

  always_comb begin
    for (int a = 0; a < A; a++) begin
      written[a] = {lap[a], ptr_seen[a]};
    end
  end

  // Record each antenna's latest slot mark with the slot it belongs to
  always_ff @(posedge clk) begin
    for (int a = 0; a < A; a++) begin
      if (rst) begin
        mark_seen[a] <= 1'b0;
        mark_arrived[a] <= 1'b0;
      end else begin
        mark_arrived[a] <= slot_mark_valid[a];
        if (slot_mark_valid[a]) begin
          mark_seen[a] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int a = 0; a < A; a++) begin
      if (slot_mark_valid[a]) begin
        mark_key[a] <= slot_mark_key;
        mark_ext[a] <= {lap[a] - 2'(slot_mark_addr[a*11 +: 11] > ptr_seen[a]), slot_mark_addr[a*11 +: 11]};
      end
    end
  end

  // Look up the slot's PRACH descriptor when antenna 0 marks a slot
  always_ff @(posedge clk) begin
    if (rst) begin
      pl_req <= 1'b0;
      lookup_busy <= 1'b0;
    end else begin
      pl_req <= slot_mark_valid[0];
      if (slot_mark_valid[0]) begin
        lookup_busy <= 1'b1;
      end else if (pl_done) begin
        lookup_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (slot_mark_valid[0]) begin
      pl_key <= slot_mark_key;
    end
  end

  assign create = lookup_busy && pl_done && pl_hit && !entry_valid[tail];
  assign create_dropped = lookup_busy && pl_done && pl_hit && entry_valid[tail];

  // Match a mark against the key that an entry created in the same cycle takes, since the
  // mark_key that the entry copies at creation does not yet hold that mark.
  always_comb begin
    for (int e = 0; e < OCCASIONS; e++) begin
      entry_key_next[e] = (create && tail == 2'(e)) ? pl_key : entry_key[e];
    end
  end

  // Hold each occasion until every antenna is read
  always_ff @(posedge clk) begin
    for (int e = 0; e < OCCASIONS; e++) begin
      entry_key_match[e] <= (entry_key_next[e] == slot_mark_key);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head <= '0;
      tail <= '0;
      for (int e = 0; e < OCCASIONS; e++) begin
        entry_valid[e] <= 1'b0;
        entry_known[e] <= '0;
        entry_overrun[e] <= 1'b0;
      end
    end else begin
      for (int e = 0; e < OCCASIONS; e++) begin
        for (int a = 0; a < A; a++) begin
          if (mark_arrived[a] && entry_valid[e] && !entry_known[e][a] && entry_key_match[e]) begin
            entry_known[e][a] <= 1'b1;
          end
        end
        if (scan_hit && scan_entry_q[1] == 2'(e)) begin
          entry_overrun[e] <= 1'b1;
        end
      end
      if (create) begin
        entry_valid[tail] <= 1'b1;
        entry_overrun[tail] <= 1'b0;
        for (int a = 0; a < A; a++) begin
          entry_known[tail][a] <= mark_seen[a] && (mark_key[a] == pl_key);
        end
        tail <= tail + 2'd1;
      end
      if (pop) begin
        entry_valid[head] <= 1'b0;
        head <= head + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < OCCASIONS; e++) begin
      for (int a = 0; a < A; a++) begin
        if (mark_arrived[a] && entry_valid[e] && !entry_known[e][a] && entry_key_match[e]) begin
          entry_mark[e][a] <= mark_ext[a];
        end
      end
    end
    if (create) begin
      entry_key[tail] <= pl_key;
      entry_fields[tail] <= pl_desc[62:34];
      for (int a = 0; a < A; a++) begin
        entry_mark[tail][a] <= mark_ext[a];
      end
    end
  end

  // Judge whether the current antenna of the head occasion is fully written
  always_comb begin
    head_written = written[0];
    head_mark = entry_mark[head][0];
    head_known = entry_known[head][0];
    for (int a = 1; a < A; a++) begin
      if (current == 3'(a)) begin
        head_written = written[a];
        head_mark = entry_mark[head][a];
        head_known = entry_known[head][a];
      end
    end
  end

  always_ff @(posedge clk) begin
    head_distance <= head_written - head_mark;
    ready_known <= entry_valid[head] && head_known;
    stamp_head <= head;
    stamp_current <= current;
    ready_head <= stamp_head;
    ready_current <= stamp_current;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ready <= 1'b0;
    end else begin
      ready <= ready_known && (head_distance >= 13'(ready_count));
    end
  end

  // Start a frame, one antenna at a time
  assign start_frame = !reading && !quiesce && ready && ready_head == head && ready_current == current
                       && entry_valid[head];

  always_ff @(posedge clk) begin
    if (rst) begin
      reading <= 1'b0;
      current <= '0;
      issued <= '0;
    end else if (start_frame) begin
      reading <= 1'b1;
      issued <= '0;
    end else if (reading && issue && issued == 11'(PRACH_SEQ - 1)) begin
      reading <= 1'b0;
      current <= (current == 3'(A - 1)) ? 3'd0 : current + 3'd1;
    end else if (issue) begin
      issued <= issued + 11'd1;
    end
  end

  assign pop = reading && issue && issued == 11'(PRACH_SEQ - 1) && current == 3'(A - 1);

  always_ff @(posedge clk) begin
    if (start_frame) begin
      next_addr <= head_mark[10:0] + start_offset;
      frame_hdr <= {entry_fields[head], 9'd0, 7'(PRACH_PRBS), current};
    end else if (issue) begin
      next_addr <= next_addr + 11'd1;
    end
  end

  // Request ring words while the output queue has room for them
  assign granted = |(rd_req & rd_grant);
  assign issue = reading && (reserved < 5'(FIFO_DEPTH)) && (rd_req == '0 || granted);

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_req <= '0;
    end else if (issue) begin
      rd_req <= A'(1) << current;
    end else if (granted) begin
      rd_req <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      rd_addr <= next_addr;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      reserved <= '0;
    end else begin
      reserved <= reserved + 5'(issue) - 5'(fifo_pop);
    end
  end

  // Scan one antenna of one queued occasion a cycle for overwritten samples
  always_ff @(posedge clk) begin
    if (rst) begin
      scan_entry <= '0;
      scan_ant <= '0;
    end else if (scan_ant == 3'(A - 1)) begin
      scan_ant <= '0;
      scan_entry <= scan_entry + 2'd1;
    end else begin
      scan_ant <= scan_ant + 3'd1;
    end
  end

  always_comb begin
    scan_written = written[0];
    scan_mark = entry_mark[scan_entry][0];
    scan_known = entry_known[scan_entry][0];
    for (int a = 1; a < A; a++) begin
      if (scan_ant == 3'(a)) begin
        scan_written = written[a];
        scan_mark = entry_mark[scan_entry][a];
        scan_known = entry_known[scan_entry][a];
      end
    end
    scan_live = entry_valid[scan_entry] && scan_known && !entry_overrun[scan_entry];
    scan_read = '0;
    if (scan_entry == head) begin
      if (scan_ant < current) begin
        scan_live = 1'b0;
      end else if (scan_ant == current && reading) begin
        scan_read = issued;
      end
    end
  end

  always_ff @(posedge clk) begin
    scan_distance <= scan_written - scan_mark;
    scan_limit <= overrun_base + 13'(scan_read);
    scan_entry_q[0] <= scan_entry;
    scan_entry_q[1] <= scan_entry_q[0];
    scan_head_q <= head;
  end

  // Drop a hit on an occasion that has just left the queue
  always_ff @(posedge clk) begin
    if (rst) begin
      scan_live_q <= 1'b0;
      scan_hit <= 1'b0;
    end else begin
      scan_live_q <= scan_live;
      scan_hit <= scan_live_q && (scan_distance >= scan_limit)
                  && !(scan_entry_q[0] == scan_head_q && head != scan_head_q);
    end
  end

  // Count an overwritten or dropped occasion once
  always_ff @(posedge clk) begin
    if (rst) begin
      overrun <= 1'b0;
    end else begin
      overrun <= (scan_hit && !entry_overrun[scan_entry_q[1]]) || create_dropped;
    end
  end

  // Collect the returned words in order
  always_comb begin
    word_d = '0;
    for (int a = 0; a < A; a++) begin
      if (rd_valid[a]) begin
        word_d = word_d | rd_data[a*39 +: 39];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      returned <= '0;
      word_valid <= 1'b0;
    end else begin
      word_valid <= |rd_valid;
      if (|rd_valid) begin
        returned <= (returned == 11'(PRACH_SEQ - 1)) ? 11'd0 : returned + 11'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    word <= word_d;
    word_n <= returned;
  end

  // Check parity and choose the taper weight
  always_ff @(posedge clk) begin
    if (rst) begin
      parity_error <= 1'b0;
    end else begin
      parity_error <= word_valid && (^word);
    end
  end

  always_ff @(posedge clk) begin
    tap_i[0] <= $signed(word[18:0]);
    tap_q[0] <= $signed(word[37:19]);
    weight <= $signed(TAPER[(word_n < 11'd16) ? word_n[3:0] : ~word_n[3:0]]);
    tap_taper[0] <= (word_n < 11'd16) || (word_n >= 11'(PRACH_SEQ - 16));
    tap_odd[0] <= word_n[0];
    tap_first[0] <= (word_n == 11'd0);
    tap_last[0] <= (word_n == 11'(PRACH_SEQ - 1));
    for (int s = 1; s < 4; s++) begin
      tap_i[s] <= tap_i[s-1];
      tap_q[s] <= tap_q[s-1];
    end
    for (int s = 1; s < 5; s++) begin
      tap_taper[s] <= tap_taper[s-1];
      tap_odd[s] <= tap_odd[s-1];
      tap_first[s] <= tap_first[s-1];
      tap_last[s] <= tap_last[s-1];
    end
  end

  // Taper the ends
  pipelined_multiplier #(.A_W(19), .B_W(16)) u_taper_i (
    .clk     (clk),
    .a       (tap_i[0]),
    .b       (weight),
    .product (product_i)
  );

  pipelined_multiplier #(.A_W(19), .B_W(16)) u_taper_q (
    .clk     (clk),
    .a       (tap_q[0]),
    .b       (weight),
    .product (product_q)
  );

  always_ff @(posedge clk) begin
    scaled_i <= tap_taper[2] ? 19'((product_i + 35'sd16384) >>> 15) : tap_i[2];
    scaled_q <= tap_taper[2] ? 19'((product_q + 35'sd16384) >>> 15) : tap_q[2];
  end

  // Negate odd samples, saturating the one value that has no negative
  always_ff @(posedge clk) begin
    signed_i <= !tap_odd[3] ? scaled_i : (scaled_i == -19'sd262144) ? 19'sd262143 : -scaled_i;
    signed_q <= !tap_odd[3] ? scaled_q : (scaled_q == -19'sd262144) ? 19'sd262143 : -scaled_q;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tap_valid <= '0;
    end else begin
      tap_valid <= {tap_valid[3:0], word_valid};
    end
  end

  // Queue the samples for the FFT engine
  assign fifo_push = tap_valid[4];
  assign fifo_pop = (fifo_count != '0) && (!fe_tx_valid || fe_tx_ready);

  always_ff @(posedge clk) begin
    if (fifo_push) begin
      fifo[fifo_write] <= {tap_first[4], tap_last[4], signed_q, signed_i};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_write <= '0;
      fifo_read <= '0;
      fifo_count <= '0;
    end else begin
      if (fifo_push) begin
        fifo_write <= fifo_write + 4'd1;
      end
      if (fifo_pop) begin
        fifo_read <= fifo_read + 4'd1;
      end
      fifo_count <= fifo_count + 5'(fifo_push) - 5'(fifo_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fe_tx_valid <= 1'b0;
    end else if (fifo_pop) begin
      fe_tx_valid <= 1'b1;
    end else if (fe_tx_ready) begin
      fe_tx_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_pop) begin
      {out_first, fe_tx_last, fe_tx_data} <= fifo[fifo_read];
    end
  end

  // Announce each frame's header with its first sample
  always_ff @(posedge clk) begin
    if (rst) begin
      occ_valid <= 1'b0;
    end else begin
      occ_valid <= fe_tx_valid && fe_tx_ready && out_first;
    end
  end

  always_ff @(posedge clk) begin
    occ_hdr <= frame_hdr;
  end

  // Report idle once no frame is in flight
  always_ff @(posedge clk) begin
    if (rst) begin
      tx_idle <= 1'b0;
    end else begin
      tx_idle <= !reading && !start_frame && (reserved == '0) && !fe_tx_valid;
    end
  end

endmodule
