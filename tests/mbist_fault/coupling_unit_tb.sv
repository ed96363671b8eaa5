`timescale 1ns/1ps
// A coupling fault escapes a plain write/read and a checkerboard but not March C-
module coupling_unit_tb;

  logic        clk = 1'b0;
  logic        men = 1'b0;
  logic        wen = 1'b0;
  logic        ren = 1'b0;
  logic [8:0]  addr = '0;
  logic [15:0] din = '0;
  logic [15:0] dout;
  int          errors;

  always #5 clk = ~clk;

  RM_IHPSG13_2P_512x16_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (1'b0),
    .A_WEN       (1'b0),
    .A_REN       (1'b0),
    .A_ADDR      (9'd0),
    .A_DIN       (16'h0000),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        (16'hFFFF),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (1'b1),
    .A_BIST_MEN  (men),
    .A_BIST_WEN  (wen),
    .A_BIST_REN  (ren),
    .A_BIST_ADDR (addr),
    .A_BIST_DIN  (din),
    .A_BIST_BM   (16'hFFFF),
    .B_CLK       (clk),
    .B_MEN       (1'b0),
    .B_WEN       (1'b0),
    .B_REN       (1'b0),
    .B_ADDR      (9'd0),
    .B_DIN       (16'h0000),
    .B_DLY       (1'b1),
    .B_DOUT      (),
    .B_BM        (16'hFFFF),
    .B_BIST_CLK  (clk),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (9'd0),
    .B_BIST_DIN  (16'h0000),
    .B_BIST_BM   (16'hFFFF)
  );

  function automatic logic [15:0] background(input int pattern, input int address);
    case (pattern)
      0:       return 16'h0000;
      1:       return 16'hFFFF;
      2:       return address[0] ? 16'hAAAA : 16'h5555;
      default: return address[0] ? 16'h5555 : 16'hAAAA;
    endcase
  endfunction

  task automatic write(input int address, input int pattern);
    @(negedge clk);
    men  = 1'b1;
    wen  = 1'b1;
    ren  = 1'b0;
    addr = address[8:0];
    din  = background(pattern, address);
    @(negedge clk);
    men = 1'b0;
    wen = 1'b0;
  endtask

  task automatic read(input int address, input int pattern);
    @(negedge clk);
    men  = 1'b1;
    wen  = 1'b0;
    ren  = 1'b1;
    addr = address[8:0];
    @(negedge clk);
    men = 1'b0;
    ren = 1'b0;
    if (dout !== background(pattern, address)) errors++;
  endtask

  // one March element, two operations at most
  task automatic element(input bit down, input int first, input int second, input bit two);
    for (int step = 0; step < 512; step++) begin
      int address;
      address = down ? 511 - step : step;
      if (first >= 10) read(address, first - 10);
      else write(address, first);
      if (two) begin
        if (second >= 10) read(address, second - 10);
        else write(address, second);
      end
    end
  endtask

  int plain_errors;
  int checker_errors;
  int march_errors;

  initial begin
    // plain: up(w0); up(r0); up(w1); up(r1)
    errors = 0;
    element(1'b0, 0, 0, 1'b0);
    element(1'b0, 10, 0, 1'b0);
    element(1'b0, 1, 0, 1'b0);
    element(1'b0, 11, 0, 1'b0);
    plain_errors = errors;

    // checkerboard
    errors = 0;
    element(1'b0, 2, 0, 1'b0);
    element(1'b0, 12, 0, 1'b0);
    element(1'b0, 3, 0, 1'b0);
    element(1'b0, 13, 0, 1'b0);
    checker_errors = errors;

    // March C-: up(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); up(r0)
    errors = 0;
    element(1'b0, 0, 0, 1'b0);
    element(1'b0, 10, 1, 1'b1);
    element(1'b0, 11, 0, 1'b1);
    element(1'b1, 10, 1, 1'b1);
    element(1'b1, 11, 0, 1'b1);
    element(1'b0, 10, 0, 1'b0);
    march_errors = errors;

    $display("mismatches: plain %0d, checkerboard %0d, March C- %0d", plain_errors, checker_errors, march_errors);
    if (plain_errors == 0 && checker_errors == 0 && march_errors > 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
