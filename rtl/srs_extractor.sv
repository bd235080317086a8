// SRS resource element extractor
module srs_extractor #(
  parameter int NUM_ANTENNAS = 4
) (
  input  logic        clk,
  input  logic        rst_in,
  input  logic        uf_valid,
  input  logic [31:0] uf_data,
  input  logic [2:0]  uf_ant,
  input  logic        uf_sym_start,
  input  logic [3:0]  uf_symbol,
  input  logic [7:0]  uf_frame,
  input  logic [3:0]  uf_subframe,
  input  logic        uf_slot,
  input  logic        sl_done,
  input  logic        sl_hit,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] sl_desc,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        sl_req,
  output logic [12:0] sl_key,
  output logic [2:0]  sl_ant,
  output logic [3:0]  sl_symbol,
  output logic [12:0] uf_key,
  output logic        uf_key_valid,
  output logic        re1_valid,
  output logic [37:0] re1_data,
  output logic        re1_first,
  output logic        re1_last,
  output logic [47:0] re1_hdr
);
  import spex_pkg::*;

  // Cycles that the REs wait for the lookup answer
  localparam int DELAY = 12;

  logic        rst;
  logic        in_valid;
  logic [31:0] in_data;
  logic [2:0]  in_ant;
  logic        in_sym_start;
  logic [3:0]  in_symbol;
  logic [12:0] in_key;

  logic        delay_valid [DELAY];
  logic        delay_start [DELAY];
  logic [31:0] delay_data [DELAY];

  // Descriptor of the coming symbol and of the symbol leaving the delay
  logic        next_hit;
  logic [62:1] next_desc;
  logic [9:0]  next_end;
  logic        symbol_hit;
  logic [28:0] symbol_fields;
  logic [2:0]  symbol_ant;
  logic [8:0]  symbol_first_prb;
  logic [9:0]  symbol_end;
  logic [11:0] symbol_mask;
  logic [15:0] mask_wide;

  // Position of each RE in the symbol
  logic [3:0]  re_count;
  logic [8:0]  prb_count;
  logic        place_valid;
  logic [31:0] place_data;
  logic [3:0]  place_re;
  logic [8:0]  place_prb;
  logic signed [10:0] place_left;
  logic        in_range;
  logic        section_open;
  logic [6:0]  section_left;
  logic [6:0]  section_prbs;

  always_ff @(posedge clk) begin
    rst <= rst_in;
  end

  // Register the inputs
  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= uf_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= uf_data;
    in_ant <= uf_ant;
    in_sym_start <= uf_sym_start;
    in_symbol <= uf_symbol;
    in_key <= {uf_frame, uf_subframe, uf_slot};
  end

  // Look up the symbol's descriptor as it starts
  always_ff @(posedge clk) begin
    if (rst) begin
      sl_req <= 1'b0;
      uf_key <= '0;
      uf_key_valid <= 1'b0;
    end else begin
      sl_req <= in_valid && in_sym_start && (32'(in_ant) < NUM_ANTENNAS);
      uf_key_valid <= in_valid && in_sym_start;
      if (in_valid && in_sym_start) begin
        uf_key <= in_key;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid && in_sym_start) begin
      sl_key <= in_key;
      sl_ant <= in_ant;
      sl_symbol <= in_symbol;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      next_hit <= 1'b0;
    end else if (in_valid && in_sym_start) begin
      next_hit <= 1'b0;
    end else if (sl_done) begin
      next_hit <= sl_hit;
    end
  end

  always_ff @(posedge clk) begin
    if (sl_done) begin
      next_desc <= sl_desc[62:1];
    end
  end

  assign next_end = {1'b0, next_desc[30:22]} + {1'b0, next_desc[21:13]};

  // Delay the REs until the answer is in
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int s = 0; s < DELAY; s++) begin
        delay_valid[s] <= 1'b0;
      end
    end else begin
      delay_valid[0] <= in_valid;
      for (int s = 1; s < DELAY; s++) begin
        delay_valid[s] <= delay_valid[s-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    delay_start[0] <= in_sym_start;
    delay_data[0] <= in_data;
    for (int s = 1; s < DELAY; s++) begin
      delay_start[s] <= delay_start[s-1];
      delay_data[s] <= delay_data[s-1];
    end
  end

  // Take the descriptor with the symbol's first RE and count the REs
  always_ff @(posedge clk) begin
    if (rst) begin
      symbol_hit <= 1'b0;
      re_count <= '0;
      prb_count <= '0;
      place_valid <= 1'b0;
    end else begin
      place_valid <= delay_valid[DELAY-1];
      if (delay_valid[DELAY-1]) begin
        if (delay_start[DELAY-1]) begin
          symbol_hit <= next_hit;
          re_count <= 4'd1;
          prb_count <= '0;
        end else if (re_count == 4'd11) begin
          re_count <= '0;
          prb_count <= prb_count + 9'd1;
        end else begin
          re_count <= re_count + 4'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (delay_valid[DELAY-1] && delay_start[DELAY-1]) begin
      symbol_fields <= next_desc[62:34];
      symbol_ant <= next_desc[33:31];
      symbol_first_prb <= next_desc[30:22];
      symbol_end <= next_end;
      symbol_mask <= next_desc[12:1];
    end
  end

  always_ff @(posedge clk) begin
    place_data <= delay_data[DELAY-1];
    if (delay_start[DELAY-1]) begin
      place_re <= '0;
      place_prb <= '0;
      place_left <= $signed({1'b0, next_end});
    end else begin
      place_re <= re_count;
      place_prb <= prb_count;
      place_left <= $signed({1'b0, symbol_end}) - $signed({2'b0, prb_count});
    end
  end

  assign mask_wide = {4'd0, symbol_mask};

  // Keep the PRBs of the range, cut into sections of at most 72
  assign in_range = symbol_hit && (place_prb >= symbol_first_prb) && (place_left > 0);
  assign section_open = (section_left != '0);
  assign section_prbs = (place_left > 11'sd72) ? 7'(MAX_SECTION_PRBS) : 7'(place_left);

  always_ff @(posedge clk) begin
    if (rst) begin
      section_left <= '0;
      re1_valid <= 1'b0;
      re1_first <= 1'b0;
      re1_last <= 1'b0;
    end else begin
      re1_valid <= place_valid && in_range;
      re1_first <= place_valid && in_range && place_re == 4'd0 && !section_open;
      re1_last <= place_valid && in_range && place_re == 4'd11 && section_left == 7'd1;
      if (place_valid && place_re == 4'd0 && place_prb == '0) begin
        section_left <= '0;
      end
      if (place_valid && in_range && place_re == 4'd0 && !section_open) begin
        section_left <= section_prbs;
      end else if (place_valid && in_range && place_re == 4'd11) begin
        section_left <= section_left - 7'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (mask_wide[place_re]) begin
      re1_data <= {{3{place_data[31]}}, place_data[31:16], {3{place_data[15]}}, place_data[15:0]};
    end else begin
      re1_data <= '0;
    end
    if (place_valid && in_range && place_re == 4'd0 && !section_open) begin
      re1_hdr <= {symbol_fields, place_prb, section_prbs, symbol_ant};
    end
  end

endmodule
