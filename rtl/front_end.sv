// Mixer, decimation and ring writes
module front_end #(
  parameter int NUM_ANTENNAS = 4
) (
  input  logic                        clk,
  input  logic                        rst_in,
  input  logic                        scan_en,
  input  logic                        td_valid,
  input  logic [31:0]                 td_data,
  input  logic [2:0]                  td_ant,
  input  logic                        td_slot_start,
  input  logic [7:0]                  td_frame,
  input  logic [3:0]                  td_subframe,
  input  logic                        td_slot,
  input  logic [31:0]                 nco_freq,
  output logic [NUM_ANTENNAS-1:0]     ring_wr_valid,
  output logic [NUM_ANTENNAS*11-1:0]  ring_wr_addr,
  output logic [NUM_ANTENNAS*39-1:0]  ring_wr_data,
  output logic [NUM_ANTENNAS*11-1:0]  ring_wr_ptr,
  output logic [NUM_ANTENNAS-1:0]     slot_mark_valid,
  output logic [NUM_ANTENNAS*11-1:0]  slot_mark_addr,
  output logic [12:0]                 slot_mark_key,
  output logic                        slot_key_valid
);

  // Cycles from the input registers to the mixer output
  localparam int MIXER_LATENCY = 6;

  logic               rst;
  logic               sample_valid;
  logic [31:0]        sample_data;
  logic [2:0]         sample_ant;
  logic               sample_slot_start;
  logic [12:0]        sample_key;

  logic [5:0]         next_n [NUM_ANTENNAS];
  logic               group_mark [NUM_ANTENNAS];
  logic [5:0]         n_d;
  logic               group_mark_d;
  logic [2:0]         tag_ant [1:MIXER_LATENCY];
  logic [5:0]         tag_n [1:MIXER_LATENCY];
  logic               tag_mark [1:MIXER_LATENCY];

  logic               mixed_valid;
  logic signed [17:0] mixed_i;
  logic signed [17:0] mixed_q;

  logic               cic_valid;
  logic [2:0]         cic_ant;
  logic               cic_job;
  logic               cic_mark;
  logic signed [17:0] cic_i;
  logic signed [17:0] cic_q;

  always_ff @(posedge clk) begin
    rst <= rst_in;
  end

  // Register the inputs
  always_ff @(posedge clk) begin
    if (rst) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= td_valid && (32'(td_ant) < NUM_ANTENNAS);
    end
  end

  always_ff @(posedge clk) begin
    sample_data <= td_data;
    sample_ant <= td_ant;
    sample_slot_start <= td_slot_start;
    sample_key <= {td_frame, td_subframe, td_slot};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_mark_key <= '0;
      slot_key_valid <= 1'b0;
    end else begin
      slot_key_valid <= sample_valid && sample_slot_start;
      if (sample_valid && sample_slot_start) begin
        slot_mark_key <= sample_key;
      end
    end
  end

  // Count each antenna's samples in groups of 64
  always_comb begin
    n_d = next_n[0];
    group_mark_d = group_mark[0];
    for (int a = 1; a < NUM_ANTENNAS; a++) begin
      if (sample_ant == 3'(a)) begin
        n_d = next_n[a];
        group_mark_d = group_mark[a];
      end
    end
    if (sample_slot_start) begin
      n_d = '0;
      group_mark_d = 1'b1;
    end else if (n_d == 6'd0) begin
      group_mark_d = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    for (int a = 0; a < NUM_ANTENNAS; a++) begin
      if (rst) begin
        next_n[a] <= '0;
        group_mark[a] <= 1'b0;
      end else if (sample_valid && sample_ant == 3'(a)) begin
        next_n[a] <= n_d + 6'd1;
        group_mark[a] <= group_mark_d;
      end
    end
  end

  // Carry the counts alongside the mixer
  always_ff @(posedge clk) begin
    tag_ant[1] <= sample_ant;
    tag_n[1] <= n_d;
    tag_mark[1] <= group_mark_d;
    for (int s = 2; s <= MIXER_LATENCY; s++) begin
      tag_ant[s] <= tag_ant[s-1];
      tag_n[s] <= tag_n[s-1];
      tag_mark[s] <= tag_mark[s-1];
    end
  end

  // Mix to baseband
  nco_mixer #(.NUM_ANTENNAS(NUM_ANTENNAS)) u_nco_mixer (
    .clk           (clk),
    .rst           (rst),
    .nco_freq      (nco_freq),
    .in_valid      (sample_valid),
    .in_ant        (sample_ant),
    .in_slot_start (sample_slot_start),
    .in_data       (sample_data),
    .out_valid     (mixed_valid),
    .out_i         (mixed_i),
    .out_q         (mixed_q)
  );

  // Decimate by 16
  cic_filter #(.NUM_ANTENNAS(NUM_ANTENNAS)) u_cic_filter (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .in_valid  (mixed_valid),
    .in_ant    (tag_ant[MIXER_LATENCY]),
    .in_n      (tag_n[MIXER_LATENCY]),
    .in_mark   (tag_mark[MIXER_LATENCY]),
    .in_i      (mixed_i),
    .in_q      (mixed_q),
    .out_valid (cic_valid),
    .out_ant   (cic_ant),
    .out_job   (cic_job),
    .out_mark  (cic_mark),
    .out_i     (cic_i),
    .out_q     (cic_q)
  );

  // Filter and decimate by 4 on each antenna
  for (genvar a = 0; a < NUM_ANTENNAS; a++) begin : g_fir
    fir_filter u_fir_filter (
      .clk        (clk),
      .rst        (rst),
      .scan_en    (scan_en),
      .in_valid   (cic_valid && cic_ant == 3'(a)),
      .in_job     (cic_job),
      .in_mark    (cic_mark),
      .in_i       (cic_i),
      .in_q       (cic_q),
      .wr_valid   (ring_wr_valid[a]),
      .wr_addr    (ring_wr_addr[a*11 +: 11]),
      .wr_data    (ring_wr_data[a*39 +: 39]),
      .wr_ptr     (ring_wr_ptr[a*11 +: 11]),
      .mark_valid (slot_mark_valid[a]),
      .mark_addr  (slot_mark_addr[a*11 +: 11])
    );
  end

endmodule
