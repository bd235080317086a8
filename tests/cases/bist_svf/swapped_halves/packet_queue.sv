// Packet queue with its halves' fail bits swapped
module packet_queue #(
  parameter int DROP = 1
) (
  output logic [1:0] bist_fail
);

  sram_1p #(
    .DEPTH (spex_pkg::QUEUE_ROWS),
    .WIDTH (64)
  ) u_low (
    .bist_fail (bist_fail[1])
  );

  sram_1p #(
    .DEPTH (spex_pkg::QUEUE_ROWS),
    .WIDTH (64)
  ) u_high (
    .bist_fail (bist_fail[0])
  );

endmodule
