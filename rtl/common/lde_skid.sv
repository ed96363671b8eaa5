// Two-entry skid buffer for a registered valid/ready boundary
module lde_skid #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             in_take;
  logic             stall;
  logic             out_load;
  logic             skid_load;
  logic             out_clk;
  logic             skid_clk;

  assign in_take   = in_valid && in_ready;
  assign stall     = out_valid && !out_ready;
  assign out_load  = !stall && (skid_valid || in_take);
  assign skid_load = stall && in_take;

  // Output stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (!stall) begin
      out_valid <= skid_valid || in_take;
    end
  end

  lde_clock_gate u_out_gate (
    .clk       (clk),
    .enable    (out_load),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  always_ff @(posedge out_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_data <= '0;
    end else begin
      out_data <= skid_valid ? skid_data : in_data;
    end
  end

  // Skid stage, filled when the output stalls
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
    end else if (stall) begin
      if (in_take) begin
        skid_valid <= 1'b1;
      end
    end else begin
      skid_valid <= 1'b0;
    end
  end

  lde_clock_gate u_skid_gate (
    .clk       (clk),
    .enable    (skid_load),
    .scan_en   (scan_en),
    .gated_clk (skid_clk)
  );

  always_ff @(posedge skid_clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_data <= '0;
    end else begin
      skid_data <= in_data;
    end
  end

  // Ready follows the next skid state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= !(stall && (skid_valid || in_take));
    end
  end

endmodule
