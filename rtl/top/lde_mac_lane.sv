// One multiply-accumulate lane of the convolution

module lde_mac_lane #(
  parameter bit HAS_HEAD = 1'b0
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               step,
  input  logic               restart,
  input  logic               split,
  input  logic signed [7:0]  pixel,
  input  logic signed [7:0]  weight,
  output logic signed [19:0] sum,
  output logic signed [19:0] head
);

  logic               product_clk;
  logic               sum_clk;
  logic signed [15:0] product;
  logic               step_q;
  logic               restart_q;

  // multiply
  lde_clock_gate u_product_gate (
    .clk       (clk),
    .enable    (step),
    .scan_en   (scan_en),
    .gated_clk (product_clk)
  );

  always_ff @(posedge product_clk or negedge rst_n) begin
    if (!rst_n) begin
      product <= '0;
    end else begin
      product <= pixel * weight;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_q    <= 1'b0;
      restart_q <= 1'b0;
    end else begin
      step_q    <= step;
      restart_q <= restart;
    end
  end

  // accumulate
  lde_clock_gate u_sum_gate (
    .clk       (clk),
    .enable    (step_q),
    .scan_en   (scan_en),
    .gated_clk (sum_clk)
  );

  always_ff @(posedge sum_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum <= '0;
    end else if (restart_q) begin
      sum <= 20'(product);
    end else begin
      sum <= sum + 20'(product);
    end
  end

  // first partial of a lane that serves two sums
  if (HAS_HEAD) begin : g_head
    logic head_clk;
    logic split_q;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        split_q <= 1'b0;
      end else begin
        split_q <= split;
      end
    end

    lde_clock_gate u_head_gate (
      .clk       (clk),
      .enable    (step_q & split_q),
      .scan_en   (scan_en),
      .gated_clk (head_clk)
    );

    always_ff @(posedge head_clk or negedge rst_n) begin
      if (!rst_n) begin
        head <= '0;
      end else begin
        head <= sum;
      end
    end
  end else begin : g_no_head
    assign head = '0;
  end

endmodule
