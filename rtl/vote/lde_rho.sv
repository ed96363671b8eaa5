// Rho for the partition's eight local angles, four units wide.
// A vote is held for two cycles: unit k computes local angle 2k in the first
// and 2k+1 in the second. Each unit multiplies, offsets and scales in three
// stages and flags results outside bins 0 to 255, which are dropped and
// counted. The end-of-frame token takes one cycle and follows the votes.
module lde_rho (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [9:0]       in_x,
  input  logic [8:0]       in_y,
  input  logic             in_eof,
  input  logic [7:0][31:0] angle,
  input  logic [15:0]      rho_offset,
  input  logic [7:0]       rho_scale,
  input  logic             rd_start,
  output logic [3:0]       out_valid,
  output logic [3:0][8:0]  out_addr,
  output logic             out_eof,
  output logic [31:0]      oor_count
);

  // Issue stage
  logic       issue_valid;
  logic       issue_phase;
  logic       issue_eof;
  logic [9:0] issue_x;
  logic [8:0] issue_y;
  logic       take;
  logic       issue_clk;

  assign in_ready = !issue_valid || issue_phase || issue_eof;
  assign take     = in_valid && in_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      issue_phase <= 1'b0;
    end else begin
      issue_valid <= take || (issue_valid && !issue_phase && !issue_eof);
      issue_phase <= !take && issue_valid && !issue_phase && !issue_eof;
    end
  end

  lde_clock_gate u_issue_gate (
    .clk       (clk),
    .enable    (take),
    .scan_en   (scan_en),
    .gated_clk (issue_clk)
  );

  always_ff @(posedge issue_clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_eof <= 1'b0;
      issue_x   <= '0;
      issue_y   <= '0;
    end else begin
      issue_eof <= in_eof;
      issue_x   <= in_x;
      issue_y   <= in_y;
    end
  end

  // Control through the three stages
  logic [1:0] stage_valid;
  logic [1:0] stage_phase;
  logic [2:0] stage_eof;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_phase <= '0;
      stage_eof   <= '0;
    end else begin
      stage_valid <= {stage_valid[0], issue_valid && !issue_eof};
      stage_phase <= {stage_phase[0], issue_phase};
      stage_eof   <= {stage_eof[1:0], issue_valid && issue_eof};
    end
  end

  // Datapath per unit
  logic [3:0][26:0] product_x;
  logic [3:0][25:0] product_y;
  logic [3:0][16:0] shifted;
  logic [3:0]       scaled_valid;
  logic [3:0][9:0]  scaled_high;
  logic [3:0]       miss;

  for (genvar unit = 0; unit < 4; unit++) begin : g_unit
    logic signed [15:0] cosine;
    logic signed [15:0] sine;
    logic signed [27:0] sum;
    logic signed [16:0] offset_sum;
    logic signed [25:0] scaled;
    logic        [17:0] bin;

    assign cosine = issue_phase ? angle[2 * unit + 1][15:0]  : angle[2 * unit][15:0];
    assign sine   = issue_phase ? angle[2 * unit + 1][31:16] : angle[2 * unit][31:16];

    // Stage 1, products
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        product_x[unit] <= '0;
        product_y[unit] <= '0;
      end else begin
        product_x[unit] <= $signed({1'b0, issue_x}) * cosine;
        product_y[unit] <= $signed({1'b0, issue_y}) * sine;
      end
    end

    // Stage 2, sum and offset
    assign sum        = 28'($signed(product_x[unit])) + 28'($signed(product_y[unit]));
    assign offset_sum = 17'(sum >>> 14) + 17'($signed(rho_offset));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        shifted[unit] <= '0;
      end else begin
        shifted[unit] <= offset_sum;
      end
    end

    // Stage 3, scale
    // The range check reads the registered high bits of the bin, because the
    // multiply with the compare behind it does not fit one cycle.
    assign scaled = $signed(shifted[unit]) * $signed({1'b0, rho_scale});
    assign bin    = 18'(scaled >>> 8);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        scaled_valid[unit] <= 1'b0;
        scaled_high[unit]  <= '0;
        out_addr[unit]     <= '0;
      end else begin
        scaled_valid[unit] <= stage_valid[1];
        scaled_high[unit]  <= bin[17:8];
        out_addr[unit]     <= {stage_phase[1], bin[7:0]};
      end
    end

    // Range
    assign out_valid[unit] = scaled_valid[unit] && (scaled_high[unit] == '0);
    assign miss[unit]      = scaled_valid[unit] && (scaled_high[unit] != '0);
  end

  assign out_eof = stage_eof[2];

  // Out-of-range count
  // The misses go into the low half, and its carry reaches the high half one
  // cycle later. A carry still pending at rd_start is added into the copy,
  // so the count is exact and saturates at 2^32 - 1 as one 32-bit counter.
  logic [15:0] oor_low;
  logic [15:0] oor_high;
  logic        oor_carry;
  logic        oor_full;
  logic [16:0] low_sum;
  logic        saturated;
  logic [2:0]  miss_count;
  logic        total_clk;
  logic        last_clk;

  assign miss_count = 3'(miss[0]) + 3'(miss[1]) + 3'(miss[2]) + 3'(miss[3]);
  assign low_sum    = {1'b0, oor_low} + 17'(miss_count);
  assign saturated  = oor_full || (oor_carry && (oor_high == 16'hFFFF));

  lde_clock_gate u_total_gate (
    .clk       (clk),
    .enable    (rd_start || (miss != '0) || oor_carry),
    .scan_en   (scan_en),
    .gated_clk (total_clk)
  );

  always_ff @(posedge total_clk or negedge rst_n) begin
    if (!rst_n) begin
      oor_low   <= '0;
      oor_high  <= '0;
      oor_carry <= 1'b0;
      oor_full  <= 1'b0;
    end else if (rd_start) begin
      oor_low   <= '0;
      oor_high  <= '0;
      oor_carry <= 1'b0;
      oor_full  <= 1'b0;
    end else begin
      oor_low   <= low_sum[15:0];
      oor_high  <= oor_high + 16'(oor_carry);
      oor_carry <= low_sum[16];
      oor_full  <= saturated;
    end
  end

  lde_clock_gate u_last_gate (
    .clk       (clk),
    .enable    (rd_start),
    .scan_en   (scan_en),
    .gated_clk (last_clk)
  );

  always_ff @(posedge last_clk or negedge rst_n) begin
    if (!rst_n) begin
      oor_count <= '0;
    end else begin
      oor_count <= saturated ? 32'hFFFF_FFFF : {oor_high + 16'(oor_carry), oor_low};
    end
  end

endmodule
