// Fused 3x3 convolution, ReLU, 1x1 reduction and probability.
// The 40 products of a pixel (36 taps, 4 reduction terms) are laid out lane by
// lane: lane l takes products l*CYCLES to l*CYCLES+CYCLES-1, one per cycle, so a
// lane adds up at most two sums and keeps the first in its head register. The
// reduction terms of a pixel run in a later period than its taps, whenever its
// ReLU outputs are ready, so results still come out in pixel order.

module lde_conv #(
  parameter int LANES = 10
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          kill,

  input  logic          job_valid,
  output logic          job_ready,
  input  logic [71:0]   job_luma,
  input  logic          credit,

  input  logic [287:0]  w1,
  input  logic [31:0]   w2,
  input  logic [95:0]   bias1,
  input  logic [23:0]   bias2,
  input  logic [4:0]    shift1,
  input  logic [4:0]    shift2,

  output logic          result_valid,
  output logic [7:0]    result_prob,
  output logic          busy
);

  localparam int CYCLES     = (40 + LANES - 1) / LANES;
  localparam int CYCLE_BITS = $clog2(CYCLES);

  function automatic int group_of(int product);
    return (product < 36) ? product / 9 : 4;
  endfunction

  function automatic bit lane_split(int lane);
    return group_of(lane * CYCLES) != group_of(lane * CYCLES + CYCLES - 1);
  endfunction

  // period control
  logic       active;
  logic [CYCLE_BITS-1:0] cycle;
  logic [CYCLES-1:0]     slot;
  logic       last;
  logic       can_start;
  logic       start;
  logic       take_job;
  logic       take_h;
  logic       conv_on;
  logic       red_on;
  logic       h_valid;

  assign last      = cycle == CYCLE_BITS'(CYCLES - 1);
  assign can_start = !active || last;
  assign job_ready = can_start && credit;
  assign take_job  = job_valid && job_ready;
  assign take_h    = can_start && h_valid;
  assign start     = take_job || take_h;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active  <= 1'b0;
      cycle   <= '0;
      conv_on <= 1'b0;
      red_on  <= 1'b0;
    end else if (kill) begin
      active  <= 1'b0;
      cycle   <= '0;
      conv_on <= 1'b0;
      red_on  <= 1'b0;
    end else if (start) begin
      active  <= 1'b1;
      cycle   <= '0;
      conv_on <= take_job;
      red_on  <= take_h;
    end else if (active) begin
      active  <= !last;
      cycle   <= cycle + 1'b1;
    end
  end

  // The operand select has its own one-hot copy of the cycle, which fans out
  // to every lane, so that the period control is not slowed by that load.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= CYCLES'(1);
    end else if (kill || start) begin
      slot <= CYCLES'(1);
    end else if (active) begin
      slot <= {slot[CYCLES-2:0], slot[CYCLES-1]};
    end
  end

  // period operands
  logic        window_clk;
  logic        relu_clk;
  logic [71:0] window;
  logic [27:0] relu_in;
  logic [27:0] h;

  lde_clock_gate u_window_gate (
    .clk       (clk),
    .enable    (take_job),
    .scan_en   (scan_en),
    .gated_clk (window_clk)
  );

  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      window <= '0;
    end else begin
      window <= job_luma;
    end
  end

  lde_clock_gate u_relu_gate (
    .clk       (clk),
    .enable    (take_h),
    .scan_en   (scan_en),
    .gated_clk (relu_clk)
  );

  always_ff @(posedge relu_clk or negedge rst_n) begin
    if (!rst_n) begin
      relu_in <= '0;
    end else begin
      relu_in <= h;
    end
  end

  // operand select, one register per lane
  logic                     operand_clk;
  logic signed [7:0]        operand_pixel  [LANES];
  logic signed [7:0]        operand_weight [LANES];
  logic [LANES-1:0]         operand_restart;
  logic [LANES-1:0]         operand_split;
  logic                     operand_step;
  logic [1:0]               finish_operand;
  logic [1:0]               finish_product;
  logic [1:0]               finish_sum;
  logic signed [19:0]       lane_sum  [LANES];
  logic signed [19:0]       lane_head [LANES];

  lde_clock_gate u_operand_gate (
    .clk       (clk),
    .enable    (active),
    .scan_en   (scan_en),
    .gated_clk (operand_clk)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic signed [7:0] pixel_choice  [CYCLES];
    logic signed [7:0] weight_choice [CYCLES];
    logic [CYCLES-1:0] restart_choice;
    logic [CYCLES-1:0] split_choice;

    for (genvar turn = 0; turn < CYCLES; turn++) begin : g_slot
      localparam int P = lane * CYCLES + turn;

      if (P < 36) begin : g_tap
        // lane value is luma - 128, which is the luma with its top bit inverted
        assign pixel_choice[turn]  = $signed(window[8*(P%9) +: 8] ^ 8'h80);
        assign weight_choice[turn] = $signed(w1[8*P +: 8]);
      end else if (P < 40) begin : g_reduce
        assign pixel_choice[turn]  = $signed({1'b0, relu_in[7*(P-36) +: 7]});
        assign weight_choice[turn] = $signed(w2[8*(P-36) +: 8]);
      end else begin : g_idle
        assign pixel_choice[turn]  = '0;
        assign weight_choice[turn] = '0;
      end

      if (turn == 0) begin : g_first
        assign restart_choice[turn] = 1'b1;
        assign split_choice[turn]   = 1'b0;
      end else begin : g_next
        assign restart_choice[turn] = group_of(P) != group_of(P - 1);
        assign split_choice[turn]   = group_of(P) != group_of(P - 1);
      end
    end

    logic [7:0] pixel_select;
    logic [7:0] weight_select;

    always_comb begin
      pixel_select  = '0;
      weight_select = '0;
      for (int index = 0; index < CYCLES; index++) begin
        pixel_select  = pixel_select | (pixel_choice[index] & {8{slot[index]}});
        weight_select = weight_select | (weight_choice[index] & {8{slot[index]}});
      end
    end

    always_ff @(posedge operand_clk or negedge rst_n) begin
      if (!rst_n) begin
        operand_pixel[lane]  <= '0;
        operand_weight[lane] <= '0;
      end else begin
        operand_pixel[lane]  <= pixel_select;
        operand_weight[lane] <= weight_select;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        operand_restart[lane] <= 1'b0;
        operand_split[lane]   <= 1'b0;
      end else begin
        operand_restart[lane] <= |(restart_choice & slot);
        operand_split[lane]   <= |(split_choice & slot);
      end
    end

    lde_mac_lane #(
      .HAS_HEAD (lane_split(lane))
    ) u_lane (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .step    (operand_step),
      .restart (operand_restart[lane]),
      .split   (operand_split[lane]),
      .pixel   (operand_pixel[lane]),
      .weight  (operand_weight[lane]),
      .sum     (lane_sum[lane]),
      .head    (lane_head[lane])
    );
  end

  // end of period through the lane stages, {taps, reduction}
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_step   <= 1'b0;
      finish_operand <= '0;
      finish_product <= '0;
      finish_sum     <= '0;
    end else if (kill) begin
      operand_step   <= 1'b0;
      finish_operand <= '0;
      finish_product <= '0;
      finish_sum     <= '0;
    end else begin
      operand_step   <= active;
      finish_operand <= {conv_on, red_on} & {2{active && last}};
      finish_product <= finish_operand;
      finish_sum     <= finish_product;
    end
  end

  // channel and reduction sums with their biases
  logic signed [23:0] group_total [5];

  always_comb begin
    for (int group = 0; group < 5; group++) begin
      if (group < 4) begin
        group_total[group] = $signed(bias1[24*group +: 24]);
      end else begin
        group_total[group] = $signed(bias2);
      end
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane * CYCLES < 40) begin
          if (group_of(lane * CYCLES) == group) begin
            if (lane_split(lane)) begin
              group_total[group] = group_total[group] + 24'(lane_head[lane]);
            end else begin
              group_total[group] = group_total[group] + 24'(lane_sum[lane]);
            end
          end
          if (lane_split(lane) && group_of(lane * CYCLES + CYCLES - 1) == group) begin
            group_total[group] = group_total[group] + 24'(lane_sum[lane]);
          end
        end
      end
    end
  end

  logic               total_clk;
  logic signed [23:0] total [5];
  logic [1:0]         total_valid;

  lde_clock_gate u_total_gate (
    .clk       (clk),
    .enable    (|finish_sum),
    .scan_en   (scan_en),
    .gated_clk (total_clk)
  );

  always_ff @(posedge total_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int group = 0; group < 5; group++) begin
        total[group] <= '0;
      end
    end else begin
      for (int group = 0; group < 5; group++) begin
        total[group] <= group_total[group];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      total_valid <= '0;
    end else if (kill) begin
      total_valid <= '0;
    end else begin
      total_valid <= finish_sum;
    end
  end

  // ReLU, shift and clamp
  logic [27:0] h_next;
  logic [7:0]  prob_next;

  always_comb begin
    logic [22:0] shifted;
    for (int channel = 0; channel < 4; channel++) begin
      shifted = total[channel][23] ? '0 : total[channel][22:0] >> shift1;
      h_next[7*channel +: 7] = (shifted > 23'd127) ? 7'd127 : shifted[6:0];
    end
    shifted   = total[4][23] ? '0 : total[4][22:0] >> shift2;
    prob_next = (shifted > 23'd255) ? 8'd255 : shifted[7:0];
  end

  logic h_clk;
  logic prob_clk;

  lde_clock_gate u_h_gate (
    .clk       (clk),
    .enable    (total_valid[1]),
    .scan_en   (scan_en),
    .gated_clk (h_clk)
  );

  always_ff @(posedge h_clk or negedge rst_n) begin
    if (!rst_n) begin
      h <= '0;
    end else begin
      h <= h_next;
    end
  end

  lde_clock_gate u_prob_gate (
    .clk       (clk),
    .enable    (total_valid[0]),
    .scan_en   (scan_en),
    .gated_clk (prob_clk)
  );

  always_ff @(posedge prob_clk or negedge rst_n) begin
    if (!rst_n) begin
      result_prob <= '0;
    end else begin
      result_prob <= prob_next;
    end
  end

  // A new h may land in the same edge that hands the previous one to a period,
  // so the set takes priority over the clear.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      h_valid      <= 1'b0;
      result_valid <= 1'b0;
    end else if (kill) begin
      h_valid      <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      h_valid      <= total_valid[1] || (h_valid && !take_h);
      result_valid <= total_valid[0];
    end
  end

  // an h set is always handed to a period before the next one lands
  assert property (@(posedge clk) disable iff (!rst_n) !(total_valid[1] && h_valid && !take_h));

  assign busy = active || h_valid || (|finish_operand) || (|finish_product) || (|finish_sum)
             || (|total_valid) || result_valid;

endmodule
