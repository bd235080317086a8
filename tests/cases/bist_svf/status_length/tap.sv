// TAP that shifts BIST_STATUS one bit longer than it captures
module tap #(
  parameter int NUM_MACROS = 11
) (
  input  logic                  tck,
  input  logic                  bist_done,
  input  logic [NUM_MACROS-1:0] bist_fail,
  input  logic [15:0]           bist_count
);

  localparam int STATUS_W = 1 + NUM_MACROS + 16;
  localparam int DR_W = 32;
  localparam logic [3:0] IR_BIST_STATUS = 4'b1001;

  logic [3:0]          instruction;
  logic [DR_W-1:0]     dr_capture;
  logic [4:0]          dr_last;
  logic [STATUS_W-1:0] status_sync;

  sync_2ff #(
    .WIDTH (STATUS_W)
  ) u_status_sync (
    .clk      (tck),
    .async_in ({bist_count, bist_fail, bist_done}),
    .sync_out (status_sync)
  );

  always_comb begin
    dr_capture = '0;
    dr_last = 5'd0;
    case (instruction)
      IR_BIST_STATUS: begin
        dr_capture[STATUS_W-1:0] = status_sync;
        dr_last = 5'(STATUS_W);
      end
      default: ;
    endcase
  end

endmodule
