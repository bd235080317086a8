// JTAG test access port
module tap #(
  parameter int NUM_MACROS = 11
) (
  input  logic                  tck,
  input  logic                  trst_n,
  input  logic                  tms,
  input  logic                  tdi,
  output logic                  tdo,
  input  logic                  bist_done,
  input  logic [NUM_MACROS-1:0] bist_fail,
  input  logic [15:0]           bist_count,
  output logic                  bist_start,
  output logic                  bist_clear
);

  localparam int STATUS_W = 1 + NUM_MACROS + 16;
  localparam int DR_W = 32;
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_BIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_BIST_STATUS = 4'b1001;
  localparam logic [31:0] IDCODE_VALUE = 32'h15E0_1001;

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR_SCAN,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR_SCAN,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  tap_state_t          state;
  tap_state_t          state_next;
  logic [3:0]          ir_shift;
  logic [3:0]          instruction;
  logic [DR_W-1:0]     dr_shift;
  logic [DR_W-1:0]     dr_shifted;
  logic [DR_W-1:0]     dr_capture;
  logic [4:0]          dr_last;
  logic [STATUS_W-1:0] status_sync;

  // Follow the standard state diagram
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   state_next = tms ? SELECT_IR_SCAN : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      default:          state_next = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // Capture and shift the instruction
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift <= IR_IDCODE;
    end else begin
      case (state)
        CAPTURE_IR: ir_shift <= 4'b0001;
        SHIFT_IR:   ir_shift <= {tdi, ir_shift[3:1]};
        default:    ;
      endcase
    end
  end

  // Update the instruction on the falling edge in Update-IR
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction <= IR_IDCODE;
    end else begin
      case (state)
        TEST_LOGIC_RESET: instruction <= IR_IDCODE;
        UPDATE_IR:        instruction <= ir_shift;
        default:          ;
      endcase
    end
  end

  // Bring the BIST status into the tck domain
  sync_2ff #(
    .WIDTH (STATUS_W)
  ) u_status_sync (
    .clk      (tck),
    .async_in ({bist_count, bist_fail, bist_done}),
    .sync_out (status_sync)
  );

  // Select the data register
  always_comb begin
    dr_capture = '0;
    dr_last = 5'd0;
    case (instruction)
      IR_IDCODE: begin
        dr_capture = IDCODE_VALUE;
        dr_last = 5'd31;
      end
      IR_BIST_CTRL: begin
        dr_capture[1:0] = {bist_clear, bist_start};
        dr_last = 5'd1;
      end
      IR_BIST_STATUS: begin
        dr_capture[STATUS_W-1:0] = status_sync;
        dr_last = 5'(STATUS_W - 1);
      end
      default: ;
    endcase
  end

  // Enter tdi at the last bit of the selected register
  always_comb begin
    for (int i = 0; i < DR_W - 1; i++) begin
      dr_shifted[i] = (5'(i) == dr_last) ? tdi : dr_shift[i+1];
    end
    dr_shifted[DR_W-1] = tdi;
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      dr_shift <= '0;
    end else if (state == CAPTURE_DR) begin
      dr_shift <= dr_capture;
    end else if (state == SHIFT_DR) begin
      dr_shift <= dr_shifted;
    end
  end

  // Write BIST_CTRL on the falling edge in Update-DR
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      bist_start <= 1'b0;
      bist_clear <= 1'b0;
    end else if (state == TEST_LOGIC_RESET) begin
      bist_start <= 1'b0;
      bist_clear <= 1'b0;
    end else if (state == UPDATE_DR && instruction == IR_BIST_CTRL) begin
      bist_start <= dr_shift[0];
      bist_clear <= dr_shift[1];
    end
  end

  // Drive tdo on the falling edge
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo <= ir_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo <= dr_shift[0];
    end else begin
      tdo <= 1'b0;
    end
  end

endmodule
