// Top that rotates the registered fail bits into the TAP by six places
module spex #(
  parameter int NUM_ANTENNAS = 4
) ();

  localparam int A = NUM_ANTENNAS;
  localparam int NUM_MACROS = NUM_ANTENNAS + 7;
  localparam int TABLE_MACRO = A;
  localparam int PRACH_QUEUE_MACRO = A + 1;
  localparam int SRS_QUEUE_MACRO = A + 3;
  localparam int PUSCH_QUEUE_MACRO = A + 5;

  logic [NUM_MACROS-1:0] bist_fail;
  logic [NUM_MACROS-1:0] bist_fail_q;
  logic                  bist_done;
  logic [15:0]           bist_count;

  for (genvar a = 0; a < A; a++) begin : g_ring
    ring_channel u_ring_channel (
      .bist_fail (bist_fail[a])
    );
  end

  descriptor_table #(
    .NUM_ANTENNAS (A)
  ) u_descriptor_table (
    .bist_fail (bist_fail[TABLE_MACRO])
  );

  packet_queue #(
    .DROP (0)
  ) u_queue_prach (
    .bist_fail (bist_fail[PRACH_QUEUE_MACRO+:2])
  );

  packet_queue #(
    .DROP (1)
  ) u_queue_srs (
    .bist_fail (bist_fail[SRS_QUEUE_MACRO+:2])
  );

  packet_queue #(
    .DROP (1)
  ) u_queue_pusch (
    .bist_fail (bist_fail[PUSCH_QUEUE_MACRO+:2])
  );

  tap #(
    .NUM_MACROS (NUM_MACROS)
  ) u_tap (
    .bist_done  (bist_done),
    .bist_fail  ({bist_fail_q[5:0], bist_fail_q[NUM_MACROS-1:6]}),
    .bist_count (bist_count)
  );

  mbist #(
    .NUM_ANTENNAS (A)
  ) u_mbist (
    .bist_fail    (bist_fail),
    .bist_done    (bist_done),
    .bist_fail_q  (bist_fail_q),
    .bist_count   (bist_count)
  );

endmodule
