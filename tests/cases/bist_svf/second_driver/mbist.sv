// BIST sequencer that also loads the results straight from the wrappers
module mbist #(
  parameter int NUM_ANTENNAS = 4,
  parameter int NUM_MACROS = NUM_ANTENNAS + 7
) (
  input  logic                  clk,
  input  logic [NUM_MACROS-1:0] bist_fail,
  output logic                  bist_done,
  output logic [NUM_MACROS-1:0] bist_fail_q,
  output logic [15:0]           bist_count
);

  logic                  rst;
  logic                  bypass;
  logic [NUM_MACROS-1:0] fail_in;

  always_ff @(posedge clk) begin
    fail_in <= bist_fail;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bist_fail_q <= '0;
    end else if (bypass) begin
      bist_fail_q <= bist_fail;
    end else begin
      bist_fail_q <= fail_in;
    end
  end

endmodule
