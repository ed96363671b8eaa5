// Reset synchronizer with timed assertion and release
module lde_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic stage1;
  logic stage2;

  // These two flops sample the reset instead of being cleared by it, so the
  // output asserts on a clock edge as well and no register sees a reset edge
  // between clock edges.
  always_ff @(posedge clk) begin
    stage1 <= rst_in_n;
    stage2 <= stage1;
  end

  assign rst_out_n = test_mode ? rst_in_n : stage2;

endmodule
