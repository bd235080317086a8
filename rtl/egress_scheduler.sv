// Egress scheduler
module egress_scheduler (
  input  logic                        clk,
  input  logic                        rst_in,
  input  logic                        quiesce,
  input  logic                        eg_tready,
  input  logic [2:0]                  rd_valid,
  input  logic [3*64-1:0]             rd_data,
  input  logic [3*8-1:0]              rd_keep,
  input  logic [2:0]                  rd_last,
  output logic [3*4-1:0]              rd_popped,
  output logic [2:0]                  head_start,
  output logic [2:0]                  head_skip,
  input  logic [2:0]                  head_valid,
  input  logic [2:0]                  head_eligible,
  input  logic [2:0]                  head_closed,
  input  logic [3*16-1:0]             head_slack,
  input  logic [3*8-1:0]              head_flow,
  input  logic [2:0]                  next_valid,
  input  logic [2:0]                  next_eligible,
  input  logic [3*16-1:0]             next_slack,
  input  logic [3*8-1:0]              next_flow,
  output logic                        eg_tvalid,
  output logic [63:0]                 eg_tdata,
  output logic [7:0]                  eg_tkeep,
  output logic                        eg_tlast,
  output logic [7:0]                  eg_tuser,
  output logic [spex_pkg::TICK_W-1:0] now,
  output logic [2:0]                  discard,
  output logic                        packet_sent,
  output logic                        eg_idle
);
  localparam int DEPTH = 8;

  logic        rst;
  logic        quiesce_q;
  logic [3:0]  prescale;
  logic        tick;
  logic [spex_pkg::TICK_W-1:0] now_plus;

  logic [63:0] fifo_data [3][DEPTH];
  logic [7:0]  fifo_keep [3][DEPTH];
  logic        fifo_last [3][DEPTH];
  logic [DEPTH-1:0] write_ring [3];
  logic [DEPTH-1:0] read_ring [3];
  logic [DEPTH-1:0] read_rotated [3];
  logic [DEPTH-1:0] read_held [3];
  logic [2:0]  write_lap;
  logic [2:0]  read_lap;
  logic [2:0]  lap_rotated;
  logic [2:0]  lap_held;
  logic [2:0]  read_restart;
  logic [3:0]  popped [3];
  logic [2:0]  popped_last;
  logic [2:0]  filled;
  logic [63:0] front_data [3];
  logic [7:0]  front_keep [3];
  logic [2:0]  front_last;

  logic [2:0]  sending;
  logic [2:0]  take;
  logic [2:0]  pop;
  logic        advance;
  logic        stage_load;
  logic        ending;
  logic        idle;
  logic        boundary;
  logic        may_start;
  logic [7:0]  flow;
  logic [2:0]  chosen;
  logic [7:0]  chosen_flow;

  logic        stage_valid;
  logic [63:0] stage_data;
  logic [7:0]  stage_keep;
  logic        stage_last;
  logic [7:0]  stage_user;
  logic [63:0] take_data;
  logic [7:0]  take_keep;

  logic [2:0]  ready;
  logic [7:0]  candidate_flow [3];
  logic [7:0]  chosen_flows [3];
  logic        head_head [2][3];
  logic        next_head [2][3];
  logic        head_next [2][3];
  logic        less_equal [2][3];
  logic [2:0]  win;
  logic [2:0]  skip_now;

  always_ff @(posedge clk) begin
    rst <= rst_in;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      quiesce_q <= 1'b0;
    end else begin
      quiesce_q <= quiesce;
    end
  end

  // Count ticks of 16 cycles, with the increment ready a cycle ahead
  always_ff @(posedge clk) begin
    if (rst) begin
      prescale <= '0;
      tick <= 1'b0;
      now <= '0;
    end else begin
      prescale <= prescale + 4'd1;
      tick <= (prescale == 4'd14);
      if (tick) begin
        now <= now_plus;
      end
    end
  end

  always_ff @(posedge clk) begin
    now_plus <= now + 1'b1;
  end

  // Prefetch FIFO of each queue, with ring pointers so a pop only rotates
  for (genvar q = 0; q < 3; q++) begin : g_fifo
    for (genvar i = 0; i < DEPTH; i++) begin : g_entry
      always_ff @(posedge clk) begin
        if (rd_valid[q] && write_ring[q][i]) begin
          fifo_data[q][i] <= rd_data[64*q +: 64];
          fifo_keep[q][i] <= rd_keep[8*q +: 8];
          fifo_last[q][i] <= rd_last[q];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (rst || head_skip[q]) begin
        write_ring[q] <= DEPTH'(1);
        write_lap[q] <= 1'b0;
      end else if (rd_valid[q]) begin
        write_ring[q] <= {write_ring[q][DEPTH-2:0], write_ring[q][DEPTH-1]};
        write_lap[q] <= write_lap[q] ^ write_ring[q][DEPTH-1];
      end
    end

    assign read_restart[q] = rst | head_skip[q];
    assign read_rotated[q] = read_restart[q] ? DEPTH'(1) : {read_ring[q][DEPTH-2:0], read_ring[q][DEPTH-1]};
    assign read_held[q] = read_restart[q] ? DEPTH'(1) : read_ring[q];
    assign lap_rotated[q] = ~read_restart[q] & (read_lap[q] ^ read_ring[q][DEPTH-1]);
    assign lap_held[q] = ~read_restart[q] & read_lap[q];

    // eg_tready reaches only this select and the enables of the output registers
    always_ff @(posedge clk) begin
      read_ring[q] <= pop[q] ? read_rotated[q] : read_held[q];
      read_lap[q] <= pop[q] ? lap_rotated[q] : lap_held[q];
    end

    // Count pops a cycle late for the queue's credit
    always_ff @(posedge clk) begin
      if (rst || head_skip[q]) begin
        popped[q] <= '0;
      end else if (popped_last[q]) begin
        popped[q] <= popped[q] + 4'd1;
      end
    end

    assign filled[q] = (write_ring[q] != read_ring[q]) || (write_lap[q] != read_lap[q]);
    assign rd_popped[4*q +: 4] = popped[q];

    always_comb begin
      front_data[q] = '0;
      front_keep[q] = '0;
      front_last[q] = 1'b0;
      for (int i = 0; i < DEPTH; i++) begin
        front_data[q] = front_data[q] | ({64{read_ring[q][i]}} & fifo_data[q][i]);
        front_keep[q] = front_keep[q] | ({8{read_ring[q][i]}} & fifo_keep[q][i]);
        front_last[q] = front_last[q] | (read_ring[q][i] & fifo_last[q][i]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      popped_last <= '0;
    end else begin
      popped_last <= pop;
    end
  end

  // Feed the output stage from the queue that is sending. The stage register also loads while
  // it is empty and eg_tready is low, so that the next packet can start behind a stalled last beat.
  // The next packet is chosen when the last beat is popped and in every cycle in which nothing is
  // being sent, so that it follows the last beat directly wherever that beat waits in the stage.
  assign take = sending & filled;
  assign advance = eg_tready | ~eg_tvalid;
  assign stage_load = advance | ~stage_valid;
  assign pop = take & {3{stage_load}};
  assign ending = |(take & front_last);
  assign idle = ~|sending;
  assign boundary = idle | (stage_load & ending);
  assign may_start = ~quiesce_q & ~|head_start;

  always_comb begin
    take_data = '0;
    take_keep = '0;
    for (int q = 0; q < 3; q++) begin
      take_data = take_data | (front_data[q] & {64{take[q]}});
      take_keep = take_keep | (front_keep[q] & {8{take[q]}});
    end
  end

  // Switch to the chosen queue at a boundary
  always_ff @(posedge clk) begin
    if (rst) begin
      sending <= '0;
      head_start <= '0;
    end else if (boundary) begin
      sending <= may_start ? chosen : 3'b000;
      head_start <= may_start ? chosen : 3'b000;
    end else begin
      head_start <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (boundary) begin
      flow <= chosen_flow;
    end
  end

  // Two output registers
  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= 1'b0;
      eg_tvalid <= 1'b0;
    end else begin
      if (stage_load) begin
        stage_valid <= |take;
      end
      if (advance) begin
        eg_tvalid <= stage_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stage_load) begin
      stage_data <= take_data;
      stage_keep <= take_keep;
      stage_last <= ending;
      stage_user <= flow;
    end
    if (advance) begin
      eg_tdata <= stage_data;
      eg_tkeep <= stage_keep;
      eg_tlast <= stage_last;
      eg_tuser <= stage_user;
    end
  end

  // Take the packet after the head while its start is still popping
  for (genvar q = 0; q < 3; q++) begin : g_candidate
    assign ready[q] = ~head_skip[q] & (sending[q] | filled[q]) & (head_start[q] ? (next_valid[q] & next_eligible[q]) : (head_valid[q] & head_eligible[q]));
    assign candidate_flow[q] = head_start[q] ? next_flow[8*q +: 8] : head_flow[8*q +: 8];
  end

  // Compare every pairing of heads and next packets, then pick by the start flags
  for (genvar a = 0; a < 2; a++) begin : g_first
    for (genvar b = a + 1; b < 3; b++) begin : g_second
      assign head_head[a][b] = (head_slack[16*a +: 16] <= head_slack[16*b +: 16]);
      assign next_head[a][b] = (next_slack[16*a +: 16] <= head_slack[16*b +: 16]);
      assign head_next[a][b] = (head_slack[16*a +: 16] <= next_slack[16*b +: 16]);
      assign less_equal[a][b] = head_start[a] ? next_head[a][b] : (head_start[b] ? head_next[a][b] : head_head[a][b]);
    end
  end

  // Choose the least slack, ties to the lower queue
  assign win[0] = ready[0] & (~ready[1] | less_equal[0][1]) & (~ready[2] | less_equal[0][2]);
  assign win[1] = ready[1] & (~ready[0] | ~less_equal[0][1]) & (~ready[2] | less_equal[1][2]);
  assign win[2] = ready[2] & (~ready[0] | ~less_equal[0][2]) & (~ready[1] | ~less_equal[1][2]);

  always_ff @(posedge clk) begin
    if (rst || quiesce_q) begin
      chosen <= '0;
    end else begin
      chosen <= win;
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < 3; q++) begin
      chosen_flows[q] <= candidate_flow[q];
    end
  end

  assign chosen_flow = ({8{chosen[0]}} & chosen_flows[0]) | ({8{chosen[1]}} & chosen_flows[1]) | ({8{chosen[2]}} & chosen_flows[2]);

  // Skip a closed head once its queue is quiet on the output. A closed packet behind the one
  // being sent waits, because flushing its prefetched beats would cut the packet in flight.
  assign skip_now = head_valid & head_closed & ~sending & ~head_start & ~chosen & ~head_skip;

  always_ff @(posedge clk) begin
    if (rst) begin
      head_skip <= '0;
    end else begin
      head_skip <= skip_now;
    end
  end

  assign discard = head_skip;

  // Count pulses and idle level
  always_ff @(posedge clk) begin
    if (rst) begin
      packet_sent <= 1'b0;
      eg_idle <= 1'b0;
    end else begin
      packet_sent <= eg_tvalid & eg_tready & eg_tlast;
      eg_idle <= quiesce_q & idle & ~stage_valid & ~eg_tvalid;
    end
  end

endmodule
