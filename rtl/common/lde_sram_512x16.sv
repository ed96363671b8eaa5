// Two-port 512x16 SRAM, functional reads on port A and writes on port B
module lde_sram_512x16 (
  input  logic        clk,
  input  logic        a_read,
  input  logic [8:0]  a_addr,
  output logic [15:0] a_data,
  input  logic        b_write,
  input  logic [8:0]  b_addr,
  input  logic [15:0] b_data,
  input  logic        bist_en,
  input  logic        bist_a_men,
  input  logic        bist_a_wen,
  input  logic        bist_a_ren,
  input  logic [8:0]  bist_a_addr,
  input  logic [15:0] bist_a_din,
  input  logic        bist_b_men,
  input  logic        bist_b_wen,
  input  logic        bist_b_ren,
  input  logic [8:0]  bist_b_addr,
  input  logic [15:0] bist_b_din,
  output logic [15:0] b_dout
);

  RM_IHPSG13_2P_512x16_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (a_read),
    .A_WEN       (1'b0),
    .A_REN       (a_read),
    .A_ADDR      (a_addr),
    .A_DIN       (16'h0000),
    .A_DLY       (1'b1),
    .A_DOUT      (a_data),
    .A_BM        (16'hFFFF),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_a_men),
    .A_BIST_WEN  (bist_a_wen),
    .A_BIST_REN  (bist_a_ren),
    .A_BIST_ADDR (bist_a_addr),
    .A_BIST_DIN  (bist_a_din),
    .A_BIST_BM   (16'hFFFF),
    .B_CLK       (clk),
    .B_MEN       (b_write),
    .B_WEN       (b_write),
    .B_REN       (1'b0),
    .B_ADDR      (b_addr),
    .B_DIN       (b_data),
    .B_DLY       (1'b1),
    .B_DOUT      (b_dout),
    .B_BM        (16'hFFFF),
    .B_BIST_CLK  (clk),
    .B_BIST_EN   (bist_en),
    .B_BIST_MEN  (bist_b_men),
    .B_BIST_WEN  (bist_b_wen),
    .B_BIST_REN  (bist_b_ren),
    .B_BIST_ADDR (bist_b_addr),
    .B_BIST_DIN  (bist_b_din),
    .B_BIST_BM   (16'hFFFF)
  );

  // Same-address collision
  // The macro has no conflict logic, so a read beside a write to the same
  // word returns undefined data. The user must suppress the read.
  assert property (@(posedge clk) !(a_read && b_write && (a_addr == b_addr)));

  // BIST_EN switches only with every enable low at the edges on both sides
  logic any_enable;

  assign any_enable = a_read || b_write || bist_a_men || bist_b_men;

  assert property (@(posedge clk) !(any_enable && (bist_en != $past(bist_en))));
  assert property (@(posedge clk) !($past(any_enable) && (bist_en != $past(bist_en))));

endmodule
