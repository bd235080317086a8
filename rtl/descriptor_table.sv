// Section descriptor table
module descriptor_table #(
  parameter int NUM_ANTENNAS = 4
) (
  input  logic                        clk,
  input  logic                        rst_in,
  input  logic                        test_mode,
  input  logic                        quiesce,
  input  logic                        cp_valid,
  input  logic [63:0]                 cp_data,
  input  logic                        pl_req,
  input  logic [12:0]                 pl_key,
  input  logic                        sl_req,
  input  logic [12:0]                 sl_key,
  input  logic [2:0]                  sl_ant,
  input  logic [3:0]                  sl_symbol,
  input  logic [12:0]                 td_key,
  input  logic                        td_key_valid,
  input  logic [12:0]                 uf_key,
  input  logic                        uf_key_valid,
  input  logic [spex_pkg::BIST_W-1:0] bist_bus,
  output logic                        cp_ready,
  output logic                        pl_done,
  output logic                        pl_hit,
  output logic [63:0]                 pl_desc,
  output logic                        sl_done,
  output logic                        sl_hit,
  output logic [63:0]                 sl_desc,
  output logic                        desc_reject,
  output logic                        desc_expired,
  output logic                        bist_fail
);
  import spex_pkg::*;

  localparam int ENTRIES = 128;
  localparam int INDEX_W = 7;
  localparam int GROUPS = 8;
  localparam int GROUP_W = ENTRIES / GROUPS;
  localparam int SLOTS = 5120;

  typedef struct packed {
    logic        srs;
    logic [12:0] key;
    logic [2:0]  ant;
    logic [3:0]  symbol;
  } tag_t;

  logic                 rst;

  // Tag store
  logic [ENTRIES-1:0]   valid;
  tag_t                 tag [ENTRIES];

  // Lookups waiting for a free slot in the pipeline
  logic                 pending_pl;
  logic                 pending_sl;
  logic [12:0]          pending_pl_key;
  logic [12:0]          pending_sl_key;
  logic [2:0]           pending_sl_ant;
  logic [3:0]           pending_sl_symbol;
  logic                 issue;
  logic                 issue_sl;
  logic                 issue_pl;
  logic                 pending_sl_next;
  logic                 pending_pl_next;

  // Compare stage
  logic                 compare_insert;
  logic                 compare_lookup;
  logic                 compare_srs_lookup;
  logic [63:0]          compare_data;
  tag_t                 compare_tag;
  logic                 compare_bad;
  logic [ENTRIES-1:0]   compare_match;
  logic                 compare_same;

  // Decide stage
  logic                 decide_insert;
  logic                 decide_lookup;
  logic                 decide_srs_lookup;
  logic [63:0]          decide_data;
  tag_t                 decide_tag;
  logic                 decide_bad;
  logic [ENTRIES-1:0]   decide_match;
  logic                 decide_same;
  logic                 previous_accepted;
  logic [GROUPS-1:0]    group_free;
  logic [ENTRIES-1:0]   free_onehot;
  logic                 full;
  logic                 duplicate;
  logic                 accept;
  logic                 hit;
  logic [ENTRIES-1:0]   select_onehot;
  logic [INDEX_W-1:0]   select_index;

  // Memory access and answer
  logic                 mem_ce;
  logic                 mem_we;
  logic [INDEX_W-1:0]   mem_addr;
  logic [63:0]          mem_wdata;
  logic [63:0]          mem_rdata;
  logic                 access_lookup;
  logic                 access_srs;
  logic                 access_hit;
  logic                 answer_lookup;
  logic                 answer_srs;
  logic                 answer_hit;

  // Expiry scan
  logic                 td_seen;
  logic                 uf_seen;
  logic [12:0]          td_number;
  logic [12:0]          uf_number;
  logic                 td_seen_q;
  logic                 uf_seen_q;
  logic [12:0]          td_number_q;
  logic [12:0]          uf_number_q;
  logic signed [13:0]   key_gap;
  logic [12:0]          current_slot;
  logic                 current_live;
  logic [INDEX_W-1:0]   scan_index;
  logic [INDEX_W-1:0]   scan_index_q [4];
  logic [12:0]          scan_key;
  logic [2:0]           scan_live;
  logic [12:0]          scan_number;
  logic signed [13:0]   scan_age;
  logic                 age_live;
  logic                 scan_expired;
  logic [ENTRIES-1:0]   touched;
  logic [ENTRIES-1:0]   touched_q;

  always_ff @(posedge clk) begin
    rst <= rst_in;
  end

  // Hold each lookup until a cycle with no descriptor taken, SRS first
  assign issue = !cp_ready && (pending_sl || pending_pl);
  assign issue_sl = issue && pending_sl;
  assign issue_pl = issue && !pending_sl;
  assign pending_sl_next = sl_req || (pending_sl && !issue_sl);
  assign pending_pl_next = pl_req || (pending_pl && !issue_pl);

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_sl <= 1'b0;
      pending_pl <= 1'b0;
    end else begin
      pending_sl <= pending_sl_next;
      pending_pl <= pending_pl_next;
    end
  end

  always_ff @(posedge clk) begin
    if (pl_req) begin
      pending_pl_key <= pl_key;
    end
    if (sl_req) begin
      pending_sl_key <= sl_key;
      pending_sl_ant <= sl_ant;
      pending_sl_symbol <= sl_symbol;
    end
  end

  // Take descriptors except in a lookup's issue and memory cycles
  always_ff @(posedge clk) begin
    if (rst) begin
      cp_ready <= 1'b0;
    end else begin
      cp_ready <= !quiesce && !pending_sl_next && !pending_pl_next && !decide_lookup;
    end
  end

  // Load a descriptor or a lookup into the compare stage
  always_ff @(posedge clk) begin
    if (rst) begin
      compare_insert <= 1'b0;
      compare_lookup <= 1'b0;
    end else begin
      compare_insert <= cp_valid && cp_ready;
      compare_lookup <= issue;
    end
  end

  always_ff @(posedge clk) begin
    compare_data <= cp_data;
    compare_srs_lookup <= issue_sl;
    if (issue) begin
      compare_tag.srs <= issue_sl;
      compare_tag.key <= issue_sl ? pending_sl_key : pending_pl_key;
      compare_tag.ant <= issue_sl ? pending_sl_ant : 3'd0;
      compare_tag.symbol <= issue_sl ? pending_sl_symbol : 4'd0;
    end else begin
      compare_tag.srs <= cp_data[63];
      compare_tag.key <= cp_data[62:50];
      compare_tag.ant <= cp_data[33:31];
      compare_tag.symbol <= cp_data[49:46];
    end
  end

  // Check the fields
  always_comb begin
    compare_bad = compare_data[0] || (compare_data[49:46] > 4'd13);
    if (compare_data[63]) begin
      if ((32'(compare_data[33:31]) >= NUM_ANTENNAS) || (compare_data[21:13] == '0)
          || ({1'b0, compare_data[30:22]} + {1'b0, compare_data[21:13]} > 10'(CARRIER_PRBS))
          || (compare_data[12:1] == '0)) begin
        compare_bad = 1'b1;
      end
    end
  end

  // Compare with every held entry; PRACH entries match on type and slot alone
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      compare_match[e] = valid[e] && (tag[e].srs == compare_tag.srs) && (tag[e].key == compare_tag.key)
                         && (!compare_tag.srs || (tag[e].ant == compare_tag.ant && tag[e].symbol == compare_tag.symbol));
    end
    compare_same = decide_insert && (decide_tag.srs == compare_tag.srs) && (decide_tag.key == compare_tag.key)
                   && (!compare_tag.srs || (decide_tag.ant == compare_tag.ant && decide_tag.symbol == compare_tag.symbol));
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      decide_insert <= 1'b0;
      decide_lookup <= 1'b0;
    end else begin
      decide_insert <= compare_insert;
      decide_lookup <= compare_lookup;
    end
  end

  always_ff @(posedge clk) begin
    decide_srs_lookup <= compare_srs_lookup;
    decide_data <= compare_data;
    decide_tag <= compare_tag;
    decide_bad <= compare_bad;
    decide_match <= compare_match;
    decide_same <= compare_same;
  end

  // Find the lowest free entry, sixteen entries to a group
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_free[g] = !(&valid[g*GROUP_W +: GROUP_W]);
    end
    for (int e = 0; e < ENTRIES; e++) begin
      free_onehot[e] = !valid[e]
                       && (&(valid[(e/GROUP_W)*GROUP_W +: GROUP_W] | ~GROUP_W'((1 << (e % GROUP_W)) - 1)))
                       && !(|(group_free & GROUPS'((1 << (e / GROUP_W)) - 1)));
    end
    full = !(|group_free);
  end

  // Accept or reject a descriptor, or answer a lookup
  always_comb begin
    duplicate = (|decide_match) || (decide_same && previous_accepted);
    accept = decide_insert && !decide_bad && !duplicate && !full;
    hit = decide_lookup && (|decide_match);
    select_onehot = decide_lookup ? decide_match : free_onehot;
    select_index = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (select_onehot[e]) begin
        select_index = select_index | INDEX_W'(e);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      previous_accepted <= 1'b0;
      desc_reject <= 1'b0;
    end else begin
      previous_accepted <= accept;
      desc_reject <= decide_insert && !accept;
    end
  end

  // Update the tags: new entries, lookup hits and expired entries
  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (rst) begin
        valid[e] <= 1'b0;
      end else if (accept && free_onehot[e]) begin
        valid[e] <= 1'b1;
      end else if ((hit && decide_match[e]) || (scan_expired && scan_index_q[3] == INDEX_W'(e))) begin
        valid[e] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (accept && free_onehot[e]) begin
        tag[e] <= decide_tag;
      end
    end
  end

  // Write a new descriptor or read the hit entry
  always_ff @(posedge clk) begin
    if (rst) begin
      mem_ce <= 1'b0;
      mem_we <= 1'b0;
    end else begin
      mem_ce <= accept || hit;
      mem_we <= accept;
    end
  end

  always_ff @(posedge clk) begin
    mem_addr <= select_index;
    mem_wdata <= decide_data;
  end

  sram_1p #(.DEPTH(ENTRIES), .WIDTH(64)) u_sram (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (mem_ce),
    .we        (mem_we),
    .addr      (mem_addr),
    .wdata     (mem_wdata),
    .rdata     (mem_rdata),
    .bist_bus  (bist_bus),
    .bist_fail (bist_fail)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      access_lookup <= 1'b0;
      answer_lookup <= 1'b0;
    end else begin
      access_lookup <= decide_lookup;
      answer_lookup <= access_lookup;
    end
  end

  always_ff @(posedge clk) begin
    access_srs <= decide_srs_lookup;
    access_hit <= hit;
    answer_srs <= access_srs;
    answer_hit <= access_hit;
  end

  // Answer from the registered memory word, zero on a miss
  always_ff @(posedge clk) begin
    if (rst) begin
      pl_done <= 1'b0;
      sl_done <= 1'b0;
    end else begin
      pl_done <= answer_lookup && !answer_srs;
      sl_done <= answer_lookup && answer_srs;
    end
  end

  always_ff @(posedge clk) begin
    if (answer_lookup && !answer_srs) begin
      pl_hit <= answer_hit;
      pl_desc <= answer_hit ? mem_rdata : '0;
    end
    if (answer_lookup && answer_srs) begin
      sl_hit <= answer_hit;
      sl_desc <= answer_hit ? mem_rdata : '0;
    end
  end

  // Note each port's first slot since reset, in step with its key's slot number
  always_ff @(posedge clk) begin
    if (rst) begin
      td_seen <= 1'b0;
      uf_seen <= 1'b0;
      td_seen_q <= 1'b0;
      uf_seen_q <= 1'b0;
    end else begin
      if (td_key_valid) begin
        td_seen <= 1'b1;
      end
      if (uf_key_valid) begin
        uf_seen <= 1'b1;
      end
      td_seen_q <= td_seen;
      uf_seen_q <= uf_seen;
    end
  end

  // Place both slot keys in the 5,120-slot cycle
  always_ff @(posedge clk) begin
    td_number <= slot_number(td_key);
    uf_number <= slot_number(uf_key);
    td_number_q <= td_number;
    uf_number_q <= uf_number;
    key_gap <= $signed({1'b0, uf_number}) - $signed({1'b0, td_number});
  end

  // Take the later key, allowing for the wrap at 5,120
  always_ff @(posedge clk) begin
    if (!uf_seen_q) begin
      current_slot <= td_number_q;
    end else if (!td_seen_q) begin
      current_slot <= uf_number_q;
    end else if (key_gap >= 0) begin
      current_slot <= (key_gap < 14'sd2560) ? uf_number_q : td_number_q;
    end else begin
      current_slot <= (key_gap < -14'sd2560) ? uf_number_q : td_number_q;
    end
  end

  // Expire nothing until a slot has arrived on either port
  always_ff @(posedge clk) begin
    if (rst) begin
      current_live <= 1'b0;
      age_live <= 1'b0;
    end else begin
      current_live <= td_seen_q || uf_seen_q;
      age_live <= current_live;
    end
  end

  // Scan one entry a cycle for descriptors two or more slots old
  always_ff @(posedge clk) begin
    if (rst) begin
      scan_index <= '0;
    end else begin
      scan_index <= scan_index + INDEX_W'(1);
    end
  end

  always_ff @(posedge clk) begin
    scan_key <= tag[scan_index].key;
    scan_number <= slot_number(scan_key);
    scan_age <= $signed({1'b0, current_slot}) - $signed({1'b0, scan_number});
    scan_index_q[0] <= scan_index;
    for (int s = 1; s < 4; s++) begin
      scan_index_q[s] <= scan_index_q[s-1];
    end
  end

  // Skip an entry that a hit or a new descriptor has touched since it was read
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      touched[e] = (hit && decide_match[e]) || (accept && free_onehot[e]);
    end
  end

  always_ff @(posedge clk) begin
    touched_q <= touched;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      scan_live <= '0;
      scan_expired <= 1'b0;
    end else begin
      scan_live[0] <= valid[scan_index];
      for (int s = 1; s < 3; s++) begin
        scan_live[s] <= scan_live[s-1] && !touched_q[scan_index_q[s-1]];
      end
      scan_expired <= scan_live[2] && !touched_q[scan_index_q[2]] && age_live && expired(scan_age);
    end
  end

  // Count only an entry that no hit took in the meantime
  always_ff @(posedge clk) begin
    if (rst) begin
      desc_expired <= 1'b0;
    end else begin
      desc_expired <= scan_expired && !touched_q[scan_index_q[3]] && !(hit && decide_match[scan_index_q[3]]);
    end
  end

  function automatic logic [12:0] slot_number(input logic [12:0] key);
    return {key[12:5], 4'd0} + {2'd0, key[12:5], 2'd0} + {8'd0, key[4:1], 1'b0} + 13'(key[0]);
  endfunction

  function automatic logic expired(input logic signed [13:0] age);
    logic signed [13:0] wrapped;
    wrapped = (age < 0) ? age + 14'(SLOTS) : age;
    return (wrapped >= 14'sd2) && (wrapped < 14'sd2560);
  endfunction

endmodule
