// PRACH and SRS uplink extractor-packetizer
module spex #(
  // The four receive antennas of the chip plan, with four rings and eleven macros
  parameter int NUM_ANTENNAS = 4
) (
  // Clocks, resets and test
  input  logic        core_clk,
  input  logic        reg_clk,
  input  logic        core_rst_n,
  input  logic        reg_rst_n,
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  input  logic        test_clk,
  input  logic        test_mode,
  input  logic        scan_en,
  // The chains are stitched after placement
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [15:0] scan_out,

  // Time-domain IQ
  input  logic        td_valid,
  input  logic [31:0] td_data,
  input  logic [2:0]  td_ant,
  input  logic        td_slot_start,
  input  logic [7:0]  td_frame,
  input  logic [3:0]  td_subframe,
  input  logic        td_slot,

  // Uplink FFT
  input  logic        uf_valid,
  input  logic [31:0] uf_data,
  input  logic [2:0]  uf_ant,
  input  logic        uf_sym_start,
  input  logic [3:0]  uf_symbol,
  input  logic [7:0]  uf_frame,
  input  logic [3:0]  uf_subframe,
  input  logic        uf_slot,

  // FFT engine
  output logic        fe_tx_valid,
  input  logic        fe_tx_ready,
  output logic [37:0] fe_tx_data,
  output logic        fe_tx_last,
  input  logic        fe_rx_valid,
  output logic        fe_rx_ready,
  input  logic [37:0] fe_rx_data,
  input  logic        fe_rx_last,

  // C-plane descriptors
  input  logic        cp_valid,
  output logic        cp_ready,
  input  logic [63:0] cp_data,

  // PUSCH
  input  logic        pu_tvalid,
  output logic        pu_tready,
  input  logic [63:0] pu_tdata,
  input  logic [7:0]  pu_tkeep,
  input  logic        pu_tlast,

  // MAC egress
  output logic        eg_tvalid,
  input  logic        eg_tready,
  output logic [63:0] eg_tdata,
  output logic [7:0]  eg_tkeep,
  output logic        eg_tlast,
  output logic [7:0]  eg_tuser,

  // AXI4-Lite register port
  input  logic        csr_awvalid,
  output logic        csr_awready,
  input  logic [11:0] csr_awaddr,
  input  logic        csr_wvalid,
  output logic        csr_wready,
  input  logic [31:0] csr_wdata,
  input  logic [3:0]  csr_wstrb,
  output logic        csr_bvalid,
  input  logic        csr_bready,
  output logic [1:0]  csr_bresp,
  input  logic        csr_arvalid,
  output logic        csr_arready,
  input  logic [11:0] csr_araddr,
  output logic        csr_rvalid,
  input  logic        csr_rready,
  output logic [31:0] csr_rdata,
  output logic [1:0]  csr_rresp
);
  import spex_pkg::*;

  localparam int A = NUM_ANTENNAS;
  localparam int NUM_MACROS = NUM_ANTENNAS + 7;
  localparam int TABLE_MACRO = A;
  localparam int PRACH_QUEUE_MACRO = A + 1;
  localparam int SRS_QUEUE_MACRO = A + 3;
  localparam int PUSCH_QUEUE_MACRO = A + 5;

  // Clocks and resets
  logic core_clk_tree;
  logic reg_clk_tree;
  logic core_rst_sync;
  logic core_rst_req;
  logic reg_rst_req;

  // Test
  logic                  bist_start;
  logic                  bist_clear;
  logic                  quiesce;
  logic                  bist_hold;
  logic [BIST_W-1:0]     bist_bus;
  logic [NUM_MACROS-1:0] bist_fail;
  logic [NUM_MACROS-1:0] bist_fail_q;
  logic                  bist_done;
  logic                  bist_failed;
  logic                  bist_running;
  logic [15:0]           bist_count;

  // Register tables
  logic [31:0]                    nco_freq;
  logic [10:0]                    prach_offset;
  logic [31:0]                    prach_window;
  logic [31:0]                    srs_window;
  logic [A*24-1:0]                prach_flow;
  logic [A*24-1:0]                srs_flow;
  logic [PUSCH_MAP_ENTRIES*33-1:0] pusch_map;
  logic [SYMBOLS*32-1:0]          pusch_window;

  // Rings
  logic [A-1:0]             ring_wr_valid;
  logic [A*RING_ADDR_W-1:0] ring_wr_addr;
  logic [A*RING_W-1:0]      ring_wr_data;
  logic [A*RING_ADDR_W-1:0] ring_wr_ptr;
  logic [A-1:0]             slot_mark_valid;
  logic [A*RING_ADDR_W-1:0] slot_mark_addr;
  logic [SLOT_KEY_W-1:0]    slot_mark_key;
  logic                     slot_key_valid;
  logic [A-1:0]             rd_req;
  logic [RING_ADDR_W-1:0]   rd_addr;
  logic [A-1:0]             rd_grant;
  logic [A-1:0]             rd_valid;
  logic [A*RING_W-1:0]      rd_data;

  // Lookups
  logic                  pl_req;
  logic [SLOT_KEY_W-1:0] pl_key;
  logic                  pl_done;
  logic                  pl_hit;
  logic [63:0]           pl_desc;
  logic                  sl_req;
  logic [SLOT_KEY_W-1:0] sl_key;
  logic [2:0]            sl_ant;
  logic [3:0]            sl_symbol;
  logic                  sl_done;
  logic                  sl_hit;
  logic [63:0]           sl_desc;
  logic [SLOT_KEY_W-1:0] uf_key;
  logic                  uf_key_valid;

  // PRACH occasions and lane 0
  logic                occ_valid;
  logic [HDR_W-1:0]    occ_hdr;
  logic                re0_valid;
  logic                re0_ready;
  logic [SAMPLE_W-1:0] re0_data;
  logic                re0_first;
  logic                re0_last;
  logic [HDR_W-1:0]    re0_hdr;

  // SRS lane 1
  logic                re1_valid;
  logic [SAMPLE_W-1:0] re1_data;
  logic                re1_first;
  logic                re1_last;
  logic [HDR_W-1:0]    re1_hdr;

  // Compressed PRBs
  logic                  prb0_valid;
  logic                  prb0_ready;
  logic [EXP_W-1:0]      prb0_exp;
  logic [PRB_MANT_W-1:0] prb0_mant;
  logic                  prb0_first;
  logic                  prb0_last;
  logic [HDR_W-1:0]      prb0_hdr;
  logic                  prb1_valid;
  logic                  prb1_ready;
  logic [EXP_W-1:0]      prb1_exp;
  logic [PRB_MANT_W-1:0] prb1_mant;
  logic                  prb1_first;
  logic                  prb1_last;
  logic [HDR_W-1:0]      prb1_hdr;

  // Queue writes: 0 PRACH, 1 SRS, 2 PUSCH
  logic              q0_wr_valid;
  logic              q0_wr_ready;
  logic [63:0]       q0_wr_data;
  logic [7:0]        q0_wr_keep;
  logic              q0_wr_last;
  logic              q0_wr_abort;
  logic [FLOW_W-1:0] q0_wr_flow;
  logic [TICK_W-1:0] q0_wr_open;
  logic [TICK_W-1:0] q0_wr_close;
  logic              q1_wr_valid;
  logic              q1_wr_ready;
  logic [63:0]       q1_wr_data;
  logic [7:0]        q1_wr_keep;
  logic              q1_wr_last;
  logic              q1_wr_abort;
  logic [FLOW_W-1:0] q1_wr_flow;
  logic [TICK_W-1:0] q1_wr_open;
  logic [TICK_W-1:0] q1_wr_close;
  logic              q2_wr_valid;
  logic              q2_wr_ready;
  logic [63:0]       q2_wr_data;
  logic [7:0]        q2_wr_keep;
  logic              q2_wr_last;
  logic              q2_wr_abort;
  logic [FLOW_W-1:0] q2_wr_flow;
  logic [TICK_W-1:0] q2_wr_open;
  logic [TICK_W-1:0] q2_wr_close;

  // Queue reads and egress, queue q at bits of index q
  logic [2:0]          queue_rd_valid;
  logic [3*64-1:0]     queue_rd_data;
  logic [3*8-1:0]      queue_rd_keep;
  logic [2:0]          queue_rd_last;
  logic [3*4-1:0]      queue_rd_popped;
  logic [2:0]          head_start;
  logic [2:0]          head_skip;
  logic [2:0]          head_valid;
  logic [2:0]          head_eligible;
  logic [2:0]          head_closed;
  logic [3*TICK_W-1:0] head_slack;
  logic [3*FLOW_W-1:0] head_flow;
  logic [2:0]          next_valid;
  logic [2:0]          next_eligible;
  logic [3*TICK_W-1:0] next_slack;
  logic [3*FLOW_W-1:0] next_flow;
  logic [TICK_W-1:0]   now;

  // Counter events and idle levels
  logic       desc_reject;
  logic       desc_expired;
  logic       srs_drop;
  logic       pusch_oversize;
  logic       pusch_unmapped;
  logic       pusch_drop;
  logic [2:0] eg_discard;
  logic       parity_error;
  logic       overrun;
  logic       packet_sent;
  logic       tx_idle;
  logic       rx_idle;
  logic       eg_idle;
  logic       pu_idle;

  assign scan_out = '0;

  // Clock roots and resets
  clock_reset u_clock_reset (
    .core_clk      (core_clk),
    .reg_clk       (reg_clk),
    .test_clk      (test_clk),
    .test_mode     (test_mode),
    .core_rst_n    (core_rst_n),
    .reg_rst_n     (reg_rst_n),
    .bist_hold     (bist_hold),
    .core_clk_tree (core_clk_tree),
    .reg_clk_tree  (reg_clk_tree),
    .core_rst_sync (core_rst_sync),
    .core_rst_req  (core_rst_req),
    .reg_rst_req   (reg_rst_req)
  );

  // Time-domain input and rings
  front_end #(
    .NUM_ANTENNAS (A)
  ) u_front_end (
    .clk             (core_clk_tree),
    .rst_in          (core_rst_req),
    .scan_en         (scan_en),
    .td_valid        (td_valid),
    .td_data         (td_data),
    .td_ant          (td_ant),
    .td_slot_start   (td_slot_start),
    .td_frame        (td_frame),
    .td_subframe     (td_subframe),
    .td_slot         (td_slot),
    .nco_freq        (nco_freq),
    .ring_wr_valid   (ring_wr_valid),
    .ring_wr_addr    (ring_wr_addr),
    .ring_wr_data    (ring_wr_data),
    .ring_wr_ptr     (ring_wr_ptr),
    .slot_mark_valid (slot_mark_valid),
    .slot_mark_addr  (slot_mark_addr),
    .slot_mark_key   (slot_mark_key),
    .slot_key_valid  (slot_key_valid)
  );

  for (genvar a = 0; a < A; a++) begin : g_ring
    ring_channel u_ring_channel (
      .clk       (core_clk_tree),
      .rst_in    (core_rst_req),
      .test_mode (test_mode),
      .wr_valid  (ring_wr_valid[a]),
      .wr_addr   (ring_wr_addr[a*RING_ADDR_W+:RING_ADDR_W]),
      .wr_data   (ring_wr_data[a*RING_W+:RING_W]),
      .rd_req    (rd_req[a]),
      .rd_addr   (rd_addr),
      .bist_bus  (bist_bus),
      .rd_grant  (rd_grant[a]),
      .rd_valid  (rd_valid[a]),
      .rd_data   (rd_data[a*RING_W+:RING_W]),
      .bist_fail (bist_fail[a])
    );
  end

  // PRACH occasions out to the FFT engine
  ring_reader #(
    .NUM_ANTENNAS (A)
  ) u_ring_reader (
    .clk             (core_clk_tree),
    .rst_in          (core_rst_req),
    .quiesce         (quiesce),
    .prach_offset    (prach_offset),
    .ring_wr_ptr     (ring_wr_ptr),
    .slot_mark_valid (slot_mark_valid),
    .slot_mark_addr  (slot_mark_addr),
    .slot_mark_key   (slot_mark_key),
    .pl_done         (pl_done),
    .pl_hit          (pl_hit),
    .pl_desc         (pl_desc),
    .rd_grant        (rd_grant),
    .rd_valid        (rd_valid),
    .rd_data         (rd_data),
    .fe_tx_ready     (fe_tx_ready),
    .pl_req          (pl_req),
    .pl_key          (pl_key),
    .rd_req          (rd_req),
    .rd_addr         (rd_addr),
    .fe_tx_valid     (fe_tx_valid),
    .fe_tx_data      (fe_tx_data),
    .fe_tx_last      (fe_tx_last),
    .occ_valid       (occ_valid),
    .occ_hdr         (occ_hdr),
    .parity_error    (parity_error),
    .overrun         (overrun),
    .tx_idle         (tx_idle)
  );

  // Section descriptors
  descriptor_table #(
    .NUM_ANTENNAS (A)
  ) u_descriptor_table (
    .clk          (core_clk_tree),
    .rst_in       (core_rst_req),
    .test_mode    (test_mode),
    .quiesce      (quiesce),
    .cp_valid     (cp_valid),
    .cp_data      (cp_data),
    .pl_req       (pl_req),
    .pl_key       (pl_key),
    .sl_req       (sl_req),
    .sl_key       (sl_key),
    .sl_ant       (sl_ant),
    .sl_symbol    (sl_symbol),
    .td_key       (slot_mark_key),
    .td_key_valid (slot_key_valid),
    .uf_key       (uf_key),
    .uf_key_valid (uf_key_valid),
    .bist_bus     (bist_bus),
    .cp_ready     (cp_ready),
    .pl_done      (pl_done),
    .pl_hit       (pl_hit),
    .pl_desc      (pl_desc),
    .sl_done      (sl_done),
    .sl_hit       (sl_hit),
    .sl_desc      (sl_desc),
    .desc_reject  (desc_reject),
    .desc_expired (desc_expired),
    .bist_fail    (bist_fail[TABLE_MACRO])
  );

  // PRACH bins back from the FFT engine
  bin_selector #(
    .NUM_ANTENNAS (A)
  ) u_bin_selector (
    .clk         (core_clk_tree),
    .rst_in      (core_rst_req),
    .quiesce     (quiesce),
    .fe_rx_valid (fe_rx_valid),
    .fe_rx_data  (fe_rx_data),
    .fe_rx_last  (fe_rx_last),
    .occ_valid   (occ_valid),
    .occ_hdr     (occ_hdr),
    .re0_ready   (re0_ready),
    .fe_rx_ready (fe_rx_ready),
    .re0_valid   (re0_valid),
    .re0_data    (re0_data),
    .re0_first   (re0_first),
    .re0_last    (re0_last),
    .re0_hdr     (re0_hdr),
    .rx_idle     (rx_idle)
  );

  // SRS REs from the uplink FFT
  srs_extractor #(
    .NUM_ANTENNAS (A)
  ) u_srs_extractor (
    .clk          (core_clk_tree),
    .rst_in       (core_rst_req),
    .uf_valid     (uf_valid),
    .uf_data      (uf_data),
    .uf_ant       (uf_ant),
    .uf_sym_start (uf_sym_start),
    .uf_symbol    (uf_symbol),
    .uf_frame     (uf_frame),
    .uf_subframe  (uf_subframe),
    .uf_slot      (uf_slot),
    .sl_done      (sl_done),
    .sl_hit       (sl_hit),
    .sl_desc      (sl_desc),
    .sl_req       (sl_req),
    .sl_key       (sl_key),
    .sl_ant       (sl_ant),
    .sl_symbol    (sl_symbol),
    .uf_key       (uf_key),
    .uf_key_valid (uf_key_valid),
    .re1_valid    (re1_valid),
    .re1_data     (re1_data),
    .re1_first    (re1_first),
    .re1_last     (re1_last),
    .re1_hdr      (re1_hdr)
  );

  // Compression lanes
  bfp_lane #(
    .STALL (1)
  ) u_lane0 (
    .clk       (core_clk_tree),
    .rst_in    (core_rst_req),
    .re_valid  (re0_valid),
    .re_data   (re0_data),
    .re_first  (re0_first),
    .re_last   (re0_last),
    .re_hdr    (re0_hdr),
    .prb_ready (prb0_ready),
    .re_ready  (re0_ready),
    .prb_valid (prb0_valid),
    .prb_exp   (prb0_exp),
    .prb_mant  (prb0_mant),
    .prb_first (prb0_first),
    .prb_last  (prb0_last),
    .prb_hdr   (prb0_hdr)
  );

  // Lane 1 takes an RE in every cycle, so its ready is left open
  // verilator lint_off PINCONNECTEMPTY
  bfp_lane #(
    .STALL (0)
  ) u_lane1 (
    .clk       (core_clk_tree),
    .rst_in    (core_rst_req),
    .re_valid  (re1_valid),
    .re_data   (re1_data),
    .re_first  (re1_first),
    .re_last   (re1_last),
    .re_hdr    (re1_hdr),
    .prb_ready (prb1_ready),
    .re_ready  (),
    .prb_valid (prb1_valid),
    .prb_exp   (prb1_exp),
    .prb_mant  (prb1_mant),
    .prb_first (prb1_first),
    .prb_last  (prb1_last),
    .prb_hdr   (prb1_hdr)
  );
  // verilator lint_on PINCONNECTEMPTY

  // Packet headers and queue writes
  framer #(
    .NUM_ANTENNAS (A)
  ) u_framer (
    .clk          (core_clk_tree),
    .rst_in       (core_rst_req),
    .prb0_valid   (prb0_valid),
    .prb0_exp     (prb0_exp),
    .prb0_mant    (prb0_mant),
    .prb0_first   (prb0_first),
    .prb0_last    (prb0_last),
    .prb0_hdr     (prb0_hdr),
    .prb1_valid   (prb1_valid),
    .prb1_exp     (prb1_exp),
    .prb1_mant    (prb1_mant),
    .prb1_first   (prb1_first),
    .prb1_last    (prb1_last),
    .prb1_hdr     (prb1_hdr),
    .prach_flow   (prach_flow),
    .srs_flow     (srs_flow),
    .prach_window (prach_window),
    .srs_window   (srs_window),
    .q0_wr_ready  (q0_wr_ready),
    .q1_wr_ready  (q1_wr_ready),
    .prb0_ready   (prb0_ready),
    .prb1_ready   (prb1_ready),
    .q0_wr_valid  (q0_wr_valid),
    .q0_wr_data   (q0_wr_data),
    .q0_wr_keep   (q0_wr_keep),
    .q0_wr_last   (q0_wr_last),
    .q0_wr_abort  (q0_wr_abort),
    .q0_wr_flow   (q0_wr_flow),
    .q0_wr_open   (q0_wr_open),
    .q0_wr_close  (q0_wr_close),
    .q1_wr_valid  (q1_wr_valid),
    .q1_wr_data   (q1_wr_data),
    .q1_wr_keep   (q1_wr_keep),
    .q1_wr_last   (q1_wr_last),
    .q1_wr_abort  (q1_wr_abort),
    .q1_wr_flow   (q1_wr_flow),
    .q1_wr_open   (q1_wr_open),
    .q1_wr_close  (q1_wr_close)
  );

  // PUSCH packets in
  pusch_ingress u_pusch_ingress (
    .clk          (core_clk_tree),
    .rst_in       (core_rst_req),
    .quiesce      (quiesce),
    .pu_tvalid    (pu_tvalid),
    .pu_tdata     (pu_tdata),
    .pu_tkeep     (pu_tkeep),
    .pu_tlast     (pu_tlast),
    .pusch_map    (pusch_map),
    .pusch_window (pusch_window),
    .wr_ready     (q2_wr_ready),
    .pu_tready    (pu_tready),
    .wr_valid     (q2_wr_valid),
    .wr_data      (q2_wr_data),
    .wr_keep      (q2_wr_keep),
    .wr_last      (q2_wr_last),
    .wr_abort     (q2_wr_abort),
    .wr_flow      (q2_wr_flow),
    .wr_open      (q2_wr_open),
    .wr_close     (q2_wr_close),
    .oversize     (pusch_oversize),
    .unmapped     (pusch_unmapped),
    .pu_idle      (pu_idle)
  );

  // Packet queues (PRACH, SRS, PUSCH)
  // The PRACH queue stops lane 0 instead of dropping, so its drop output is left open.
  // verilator lint_off PINCONNECTEMPTY
  // A PRACH packet is 1,978 bytes, 124 of the queue's 256 rows, so two fit whole and at most two
  // wait to start. With the tail of the packet being sent and the start of the one being written,
  // four length entries cover every state that the data allows.
  packet_queue #(
    .DROP    (0),
    .PACKETS ((spex_pkg::QUEUE_ROWS * 16) / (spex_pkg::PRACH_PRBS * 28 + 18) + 2),
    .WAITING ((spex_pkg::QUEUE_ROWS * 16) / (spex_pkg::PRACH_PRBS * 28 + 18))
  ) u_queue_prach (
    .clk           (core_clk_tree),
    .rst_in        (core_rst_req),
    .test_mode     (test_mode),
    .now           (now),
    .wr_valid      (q0_wr_valid),
    .wr_data       (q0_wr_data),
    .wr_keep       (q0_wr_keep),
    .wr_last       (q0_wr_last),
    .wr_abort      (q0_wr_abort),
    .wr_flow       (q0_wr_flow),
    .wr_open       (q0_wr_open),
    .wr_close      (q0_wr_close),
    .wr_ready      (q0_wr_ready),
    .drop          (),
    .rd_valid      (queue_rd_valid[0]),
    .rd_data       (queue_rd_data[0*64+:64]),
    .rd_keep       (queue_rd_keep[0*8+:8]),
    .rd_last       (queue_rd_last[0]),
    .rd_popped     (queue_rd_popped[0*4+:4]),
    .head_start    (head_start[0]),
    .head_skip     (head_skip[0]),
    .head_valid    (head_valid[0]),
    .head_eligible (head_eligible[0]),
    .head_closed   (head_closed[0]),
    .head_slack    (head_slack[0*TICK_W+:TICK_W]),
    .head_flow     (head_flow[0*FLOW_W+:FLOW_W]),
    .next_valid    (next_valid[0]),
    .next_eligible (next_eligible[0]),
    .next_slack    (next_slack[0*TICK_W+:TICK_W]),
    .next_flow     (next_flow[0*FLOW_W+:FLOW_W]),
    .bist_bus      (bist_bus),
    .bist_fail     (bist_fail[PRACH_QUEUE_MACRO+:2])
  );
  // verilator lint_on PINCONNECTEMPTY

  packet_queue #(
    .DROP (1)
  ) u_queue_srs (
    .clk           (core_clk_tree),
    .rst_in        (core_rst_req),
    .test_mode     (test_mode),
    .now           (now),
    .wr_valid      (q1_wr_valid),
    .wr_data       (q1_wr_data),
    .wr_keep       (q1_wr_keep),
    .wr_last       (q1_wr_last),
    .wr_abort      (q1_wr_abort),
    .wr_flow       (q1_wr_flow),
    .wr_open       (q1_wr_open),
    .wr_close      (q1_wr_close),
    .wr_ready      (q1_wr_ready),
    .drop          (srs_drop),
    .rd_valid      (queue_rd_valid[1]),
    .rd_data       (queue_rd_data[1*64+:64]),
    .rd_keep       (queue_rd_keep[1*8+:8]),
    .rd_last       (queue_rd_last[1]),
    .rd_popped     (queue_rd_popped[1*4+:4]),
    .head_start    (head_start[1]),
    .head_skip     (head_skip[1]),
    .head_valid    (head_valid[1]),
    .head_eligible (head_eligible[1]),
    .head_closed   (head_closed[1]),
    .head_slack    (head_slack[1*TICK_W+:TICK_W]),
    .head_flow     (head_flow[1*FLOW_W+:FLOW_W]),
    .next_valid    (next_valid[1]),
    .next_eligible (next_eligible[1]),
    .next_slack    (next_slack[1*TICK_W+:TICK_W]),
    .next_flow     (next_flow[1*FLOW_W+:FLOW_W]),
    .bist_bus      (bist_bus),
    .bist_fail     (bist_fail[SRS_QUEUE_MACRO+:2])
  );

  packet_queue #(
    .DROP (1)
  ) u_queue_pusch (
    .clk           (core_clk_tree),
    .rst_in        (core_rst_req),
    .test_mode     (test_mode),
    .now           (now),
    .wr_valid      (q2_wr_valid),
    .wr_data       (q2_wr_data),
    .wr_keep       (q2_wr_keep),
    .wr_last       (q2_wr_last),
    .wr_abort      (q2_wr_abort),
    .wr_flow       (q2_wr_flow),
    .wr_open       (q2_wr_open),
    .wr_close      (q2_wr_close),
    .wr_ready      (q2_wr_ready),
    .drop          (pusch_drop),
    .rd_valid      (queue_rd_valid[2]),
    .rd_data       (queue_rd_data[2*64+:64]),
    .rd_keep       (queue_rd_keep[2*8+:8]),
    .rd_last       (queue_rd_last[2]),
    .rd_popped     (queue_rd_popped[2*4+:4]),
    .head_start    (head_start[2]),
    .head_skip     (head_skip[2]),
    .head_valid    (head_valid[2]),
    .head_eligible (head_eligible[2]),
    .head_closed   (head_closed[2]),
    .head_slack    (head_slack[2*TICK_W+:TICK_W]),
    .head_flow     (head_flow[2*FLOW_W+:FLOW_W]),
    .next_valid    (next_valid[2]),
    .next_eligible (next_eligible[2]),
    .next_slack    (next_slack[2*TICK_W+:TICK_W]),
    .next_flow     (next_flow[2*FLOW_W+:FLOW_W]),
    .bist_bus      (bist_bus),
    .bist_fail     (bist_fail[PUSCH_QUEUE_MACRO+:2])
  );

  // Egress to the MAC
  egress_scheduler u_egress_scheduler (
    .clk           (core_clk_tree),
    .rst_in        (core_rst_req),
    .quiesce       (quiesce),
    .eg_tready     (eg_tready),
    .rd_valid      (queue_rd_valid),
    .rd_data       (queue_rd_data),
    .rd_keep       (queue_rd_keep),
    .rd_last       (queue_rd_last),
    .rd_popped     (queue_rd_popped),
    .head_start    (head_start),
    .head_skip     (head_skip),
    .head_valid    (head_valid),
    .head_eligible (head_eligible),
    .head_closed   (head_closed),
    .head_slack    (head_slack),
    .head_flow     (head_flow),
    .next_valid    (next_valid),
    .next_eligible (next_eligible),
    .next_slack    (next_slack),
    .next_flow     (next_flow),
    .eg_tvalid     (eg_tvalid),
    .eg_tdata      (eg_tdata),
    .eg_tkeep      (eg_tkeep),
    .eg_tlast      (eg_tlast),
    .eg_tuser      (eg_tuser),
    .now           (now),
    .discard       (eg_discard),
    .packet_sent   (packet_sent),
    .eg_idle       (eg_idle)
  );

  // Register port
  csr #(
    .NUM_ANTENNAS (A)
  ) u_csr (
    .reg_clk        (reg_clk_tree),
    .reg_rst_in     (reg_rst_req),
    .core_clk       (core_clk_tree),
    .core_rst_in    (core_rst_sync),
    .scan_en        (scan_en),
    .csr_awvalid    (csr_awvalid),
    .csr_awready    (csr_awready),
    .csr_awaddr     (csr_awaddr),
    .csr_wvalid     (csr_wvalid),
    .csr_wready     (csr_wready),
    .csr_wdata      (csr_wdata),
    .csr_wstrb      (csr_wstrb),
    .csr_bvalid     (csr_bvalid),
    .csr_bready     (csr_bready),
    .csr_bresp      (csr_bresp),
    .csr_arvalid    (csr_arvalid),
    .csr_arready    (csr_arready),
    .csr_araddr     (csr_araddr),
    .csr_rvalid     (csr_rvalid),
    .csr_rready     (csr_rready),
    .csr_rdata      (csr_rdata),
    .csr_rresp      (csr_rresp),
    .desc_reject    (desc_reject),
    .desc_expired   (desc_expired),
    .srs_drop       (srs_drop),
    .pusch_oversize (pusch_oversize),
    .pusch_unmapped (pusch_unmapped),
    .pusch_drop     (pusch_drop),
    .eg_discard     (eg_discard),
    .ring_parity    (parity_error),
    .ring_overrun   (overrun),
    .packet_sent    (packet_sent),
    .core_in_reset  (core_rst_req),
    .bist_running   (bist_running),
    .bist_done      (bist_done),
    .bist_failed    (bist_failed),
    .nco_freq       (nco_freq),
    .prach_offset   (prach_offset),
    .prach_window   (prach_window),
    .srs_window     (srs_window),
    .prach_flow     (prach_flow),
    .srs_flow       (srs_flow),
    .pusch_map      (pusch_map),
    .pusch_window   (pusch_window)
  );

  // JTAG and memory BIST
  tap #(
    .NUM_MACROS (NUM_MACROS)
  ) u_tap (
    .tck        (tck),
    .trst_n     (trst_n),
    .tms        (tms),
    .tdi        (tdi),
    .tdo        (tdo),
    .bist_done  (bist_done),
    .bist_fail  (bist_fail_q),
    .bist_count (bist_count),
    .bist_start (bist_start),
    .bist_clear (bist_clear)
  );

  mbist #(
    .NUM_ANTENNAS (A)
  ) u_mbist (
    .clk          (core_clk_tree),
    .rst_in       (core_rst_sync),
    .bist_start   (bist_start),
    .bist_clear   (bist_clear),
    .tx_idle      (tx_idle),
    .rx_idle      (rx_idle),
    .eg_idle      (eg_idle),
    .pu_idle      (pu_idle),
    .bist_fail    (bist_fail),
    .quiesce      (quiesce),
    .bist_hold    (bist_hold),
    .bist_bus     (bist_bus),
    .bist_done    (bist_done),
    .bist_failed  (bist_failed),
    .bist_running (bist_running),
    .bist_fail_q  (bist_fail_q),
    .bist_count   (bist_count)
  );

endmodule
